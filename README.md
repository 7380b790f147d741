# neston-iqc

neston-iqc is the frequency-dependent IQ-imbalance equalizer slice of an 800G
coherent DSP. Every 32 cycles it takes a 512-bin slice block (16 complex bins
a cycle), pairs each bin with its mirror, corrects each pair with a 2x2
widely-linear matrix with a unit diagonal, and returns the bins in their
arrival order exactly 48 cycles later. Estimator lanes measure the residual
image of the corrected pairs, and an update engine steps the 512 coefficients
once per window of slice blocks. It is one flat block, `neston_iqc`, in ASAP7
on a seven-layer stack (M1 to M7), with about 103,000 placed cells and 42
register-file macros. One layout serves two speed grades: 1.5 GHz
(`core_clk` at 666 ps) for the DSP's 144 GS/s part and 1.4 GHz (714 ps).

<img src="doc/images/neston_iqc_placed.png" width="300" alt="placed layout"> <img src="doc/images/neston_iqc_routed.png" width="300" alt="routed layout">

The placed and the routed layout of release 1.3 (run flow-7, commit
fdac0f4): bin ports on the west edge, the reorder column next to them,
the pairing columns straddling the second feed line, the coefficient and
correlation columns around the third and the power column in the east.

**Release 1.3, commit fdac0f4. Status: not signed off.** Release 1.3
adds the 1.5 GHz grade on release 1.2's outline, pins, pin order, feed
points and macros, with release 1.2's cycle behaviour at every port and
register. The update count of release 1.2 is now in `rtl/`; no other RTL
change was needed. `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout with an empty build folder at fdac0f4 built the layout (flow-7)
and ran both sign-off levels on it: SIGNOFF OPEN at both levels (signoff-8 at 1.5 GHz and signoff-9 at 1.4 GHz), 27 checks passed in each and only the static IR drop open. Every own check passed
but the hand-off view check, whose report reader did not know the new bound
on `scan_en`; mended in a07159e, `make handoff handoff-test RUN=flow-7`,
run afterwards from the committed tree at 4a8fd49 on the same layout, passes
its view check at both grades and its negative test. The drop check of the sign-off command adds
its macro power to the macros' Liberty power, so it counts the macros twice;
the project's own drop check at each grade's figures stands in for it and
passes. The figures below come from the runs named in the table, all at
commit fdac0f4 or, for the views, at 4a8fd49 with the same
layout; the commits after 4a8fd49 change documents, and in d2573cb the
routing stage's scripts share one procedure that opens the routed database,
with the same final DEF (sha256 ea8c9bee...) and drop figures. The release notes
(neston-iqc release notes) say how releases 1.2,
1.1 and 1.0 are rebuilt from their commits. The integration notes
(neston-iqc integration notes) are in `doc/`, and the run table in `runs/`
lists every run.

## Targets and results

| target | limit | result | run (commit) |
|---|---|---|---|
| both levels on one layout | SIGNOFF PASS, or OPEN with only the drop's `tool:` row | 1.5 GHz: OPEN, 27 passed, only ir open; 1.4 GHz: OPEN, 27 passed, only ir open | signoff-8, signoff-9 (fdac0f4) |
| pins, layers, order, outline, feed points | release 1.2's | all 798 pins, both edges' order, the die and the 40 feed points as in release 1.2's final layout | flow-7 (fdac0f4) |
| throughput | 16 bins a cycle | 16 at both grades | signoff-8, signoff-9 (fdac0f4) |
| latency, bin in to bin out | 1.5 GHz: exactly 48; 1.4 GHz: fixed, at most 56 | 48 in every run at both grades, spread 0 | signoff-8, signoff-9 (fdac0f4) |
| coefficient feedback at 8 lanes | 1.5 GHz: within 2 blocks; 1.4 GHz: within 4 | 2 blocks at both grades | signoff-8, signoff-9 (fdac0f4) |
| setup, func and shift, SS/TT/FF | 666 ps / 714 ps, 21 ps uncertainty, 5% OCV; positive | 1.5 GHz: +7.8 ps (func, SS, `bin_in_data[178]`); 1.4 GHz: +24.8 ps (func, SS, the same input) | signoff-8, signoff-9 (fdac0f4) |
| hold, func and shift | 8 ps uncertainty; positive | +7.7 ps (func, FF) at both grades | signoff-8, signoff-9 (fdac0f4) |
| port registers to mean clock | within 30 ps at both grades | 10.8 ps at both grades (release 1.2: 7.6 ps) | signoff-8, signoff-9 (fdac0f4) |
| TT workload power | reported at both grades | 457.9 mW at 1.5 GHz (macros 354.0 mW); 428.2 mW at 1.4 GHz (macros 331.0 mW; release 1.2: 429.1 mW) | signoff-8, signoff-9 (fdac0f4) |
| cells | reported, with the change from release 1.2 | 103,373 placed (release 1.2: 100,004, +3,369); 90,902 synthesized | flow-7, signoff-8 (fdac0f4) |
| SLVT share | at most 35% | 14.0% of the final cells (release 1.2: 29.9%) | flow-7 (fdac0f4) |
| utilization in the fixed outline | reported | 62% at the floorplan, 70.2% final (release 1.2: 61.1% and 69.3%) | flow-7 (fdac0f4) |
| hold buffers | reported | 2,325 (release 1.2: 2,558), 539 of them on scan links | flow-7 (fdac0f4) |
| `scan_en` arrival at its sinks in shift | reported | 16,644 sinks, 148 to 1,760 ps at SS, 68 to 810 ps at FF | flow-7 (fdac0f4) |
| static IR drop, own check | 3% per rail at each grade's figures | 1.5 GHz (2.15 / 3.22 mW macros): 2.67% VDD, 2.84% VSS at 198.5 mW; 1.4 GHz (2.0 / 3.0 mW): 2.50% VDD, 2.65% VSS at 185.2 mW | flow-7 with signoff-8's and signoff-9's power (fdac0f4) |
| static IR drop, as sign-off judges it | 3% per rail | 6.61% VDD, 6.17% VSS (1.5 GHz); 6.18% VDD, 5.77% VSS (1.4 GHz); open (tool) | signoff-8, signoff-9 (fdac0f4) |
| M6 / M7 grid tracks | 15% / 25% | 14.6% / 22.3% | flow-7 (fdac0f4) |
| router violations, DRC, LVS | 0 | 0; drc and lvs pass at both levels | signoff-8, signoff-9 (fdac0f4) |
| no shape on M8, M9, V7, V8 | none | none in the final GDS | flow-7 (fdac0f4) |
| scan shift through 16 chains | all return | all 16 pass | flow-7 (fdac0f4) |
| no control output unknown after reset | none | none, and STATUS reads 0x00000002 (four-state run) | flow-7 (fdac0f4) |
| convergence of the RTL at (4,6), (10,4), (0,1), (5,1) | the specification's levels | 3.11, 1.17, 69.5, 5.63 LSB, equal to the model at every window | flow-7 checkout (fdac0f4) |
| coverage, lines and branches | 90% | 100% and 100% at both levels | signoff-8, signoff-9 (fdac0f4) |
| mutants, all and control | 85% and 70%; at least release 1.2's (27 of 30, 19 of 20) | 1.5 GHz: 26 of 30 (one survivor that cannot be seen at the ports) and 19 of 20; 1.4 GHz: 27 of 30 and 19 of 20 | signoff-8, signoff-9 (fdac0f4) |
| equivalence, final netlist to the RTL | proved | sign-off equiv and rtl pass; `make equiv` proves it | signoff-8, flow-7 (fdac0f4) |
| hand-off views against each other and the block's timing | consistent, models within 3 ps | 42 of 42 items pass at both grades; worst 2.82 ps at the bin ports (`bin_in_data[171]`), 0.43 ps at the register port, 0.75 ps at the scan ports; `scan_en` setup not compared (a bound in the constraints) | flow-7 hand-off (4a8fd49) |

## What is closed and what is open

Closed: the specification with its interface, floorplan and clocking
(`doc/`), the design reviews of the plan, of the smoothing change, of the
register-file clock gates, of the update count and of the 1.5 GHz grade, a
bit-exact reference model with its checks and test vectors, the full-size
RTL at `EST_LANES` = 8 with the update count, a self-checking bench written
from the specification (locked), convergence runs of the RTL against the
model, one set of constraints for `func` and `shift` at both grades (and the
flow's `layout` mode, which times both), with `scan_en` timed in shift, the
derived seven-layer platform, synthesis, floorplan with the fixed outline,
power grid with its floorplan drop estimate, scan swap and stitch by
clock-gate domain, placement with the bin and scan input buffers at their
pins, clock trees with the macro lead through the gates, routing to zero
router violations, threshold recovery after routing, the bin inputs'
balancing on hold at SS and FF, the final GDS, the check of pins, outline
and feed points against release 1.2, the route check and the table of worst
paths by class at both grades, the hold-link census and the macro power
table, the hand-off views at both grades with their check at the bin,
register and scan ports, and the integration and release notes.

Open, with its row in `signoff/pending`:

- the sign-off's static drop at each level (`tool:` rows), for the reason
  above; the own check `make check-drop-grades` stands in.

Missed, with no pending row since the sign-off check itself passes (86.7%
against its 85%): the release target of at least release 1.2's mutant
score at the 1.5 GHz level, 26 of 30 against 27 of 30 (see below).

Known weaknesses: at the 1.5 GHz level the mutant draw catches 26 of 30,
one fewer than release 1.2's 27: the new survivor (the reset value of
`u_csr.ready_seen` inverted) cannot be seen at any port, since the
synchronizer it is compared with is cleared by the same reset; a scratch
proof and port traces in 32 runs found no difference, and no better test
exists (the run record gives the argument). Survivors 0, 16 and 29 (the
reorder buffer and a register-file wrapper) and control survivor 98 stay as
in release 1.2. One bin input's timing model arc is 2.82 ps from the
block's own timing, near the 3 ps bound: hold repair put a buffer between
the pin and the port buffer on four bin inputs. Setup at 1.5 GHz has 7.8 ps
left at a bin input (`bin_in_data[178]`), which sign-off reads 4.3 ps worse
than our extraction, and hold 7.7 ps (a register of the update engine); the
bin inputs' balancing floors rely on our extraction's measured optimism
over sign-off's (2.4 ps at FF, 2.9 ps at SS, on release 1.2's layout).
Shift is timed at 100 MHz only, so capture at speed is not timed. An update
count answer held across a swap is judged only over the read's window. The
DRC deck runs on 66 of 330 windows, and LVS is a trace of metal and vias,
as the kit has no LVS deck. The register files have a typical view only.

Known limitation: the estimator gives one correlation per pair for two
coefficients, so the loop removes an image that is equal at k and -k and
leaves half of the difference; an I/Q skew (odd in frequency) is not
corrected. The specification (Convergence) states the settling point.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run signoff/neston_iqc_1500.toml --only
lock,design,bench,coverage,mutants` (the locked bench at 0.666 ns) after
checking that `design_1500.json` is `design.json` at 0.666 ns, the model
checks, the stack check, the bench vectors at 4 and 1 lanes, the update
count's wrap, the convergence runs and their negative test, the GDS layer
check's negative test, the flow at full size with the 1.5 GHz constraints
through detailed routing to GDS with the floorplan's drop estimate and its
negative test, the early sign-off on the placed layout at both levels, and
on the final layout the route check at both grades in func and shift
(negative slack passes only where `signoff/pending` lists it) with its
negative test, the floorplan and scan check, the pin, outline and feed-point
check against release 1.2 with its negative test, the GDS layer check, the
final-layout check with its negative test, the scan shift and four-state
reset runs with their negative tests, the hold-link census with its negative
test, the table of worst paths by class at both grades with its negative
test, and the equivalence of the final netlist with the RTL.

`make signoff` builds the flow to GDS, runs both levels' whole sign-off
(`signoff/neston_iqc_1500.toml` into `build/signoff/release_1500`, then
`signoff/neston_iqc.toml` into `build/signoff/release_1400`), and then every
own check with its negative test: lanes, wrap, convergence, floorplan drop,
floorplan and scan, pins against release 1.2, route at both grades, GDS
layers, final layout, the own drop at each grade's figures, scan shift,
four-state reset, hold-link census, macro power at each grade, path classes
at both grades, `scan_en`'s arrival in shift, equivalence, and the hand-off
views. No negative test is left to CI. It fails if any part fails.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

Other targets: `make synth`, `make floorplan place cts route final`, `make
picture` and `make picture-final`, `make model`, `make vectors`, `make
lanes`, `make converge`, `make count-wrap`, `make path-classes` (or `make
path-classes-grade GRADE=1400`, with `PATHS_ODB` for another layout), `make
hold-links`, `make macro-power`, `make scan-en-arrival`, `make pin-table`
(the table of a released layout), `make design-grades`, and `make handoff`,
which writes the views that chip integration takes into `build/handoff`:
the GDS, an abstract LEF, the netlist, a func and a shift timing model and
the SPEF at SS, TT and FF, standalone SDC for func and shift at each grade,
the stack derivation with its check, and `MANIFEST.tsv` (size, sha256,
commit and `RUN` of each view). It then checks the views against each other,
the DEF and the block's own timing at every bin, register and scan port at
SS, TT and FF, and `make handoff-test` shows that check failing on spoiled
copies.

The project needs the sign-off command `signoff`, Python 3, Tcl, the ASAP7
kit in `$FLOW_HOME/platforms/asap7` with OpenROAD-flow-scripts, OpenROAD and
KLayout, and the tools listed in `tools/README.rst`, which also says which
tool runs each step. The build folder `build/` is not part of the
repository; every result in it is rebuilt from committed files.
`design_1500.json` is generated from `design.json` by
`flow/design_grade.py` and `flow/release12_pins.tsv` from release 1.2's
final DEF by `flow/pin_table.py`.

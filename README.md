# neston-iqc

neston-iqc is the frequency-dependent IQ-imbalance equalizer slice of an 800G
coherent DSP. Every 32 cycles it takes a 512-bin slice block (16 complex bins
a cycle), pairs each bin with its mirror, corrects each pair with a 2x2
widely-linear matrix with a unit diagonal, and returns the bins in their
arrival order exactly 48 cycles later. Estimator lanes measure the residual
image of the corrected pairs, and an update engine steps the 512 coefficients
once per window of slice blocks. It is one flat block, `neston_iqc`, in ASAP7
on a seven-layer stack (M1 to M7) at 1.4 GHz, with about 88,000 cells and 42
register-file macros.

<img src="doc/images/neston_iqc_placed.png" width="300" alt="placed layout"> <img src="doc/images/neston_iqc_eco.png" width="300" alt="ECO layout">

Left, the placed layout of run flow-6 (commit d086057, release 1.1): bin
ports on the west edge, the reorder column next to them, the pairing
columns straddling the second feed line, the coefficient and correlation
columns around the third and the power column in the east. The black bands
are the pin channels between facing columns. Right, the ECO of release 1.2
(run eco-1, commit cedf3b4): the 16 update-count registers in yellow and
the 95 other cells that the ECO added in magenta, next to the access
transfer's logic. The routed layout of release 1.1 is in
`doc/images/neston_iqc_routed.png`.

**Release 1.2, commit cedf3b4. Status: not signed off.** Release 1.2 adds
`STATUS` [31:16] `update_count`, the number of coefficient bank swaps since
the core reset, as a functional ECO on the frozen release 1.1: the RTL,
bench, vectors and constraints of release 1.1 stay as they are, the RTL and
bench changes are patches in `eco/` that make applies to a copy, and the
layout is a scripted ECO on flow-6's routed database (111 cells added, none
moved, 30 s). `make signoff` from a clean checkout with an empty build
folder at cedf3b4 rebuilt flow-6 byte for byte, ran the ECO (eco-1) and its
sign-off (signoff-7, `signoff/neston_iqc_eco.toml`): SIGNOFF OPEN, 28
checks pass and one is open, the static IR drop, and every own check passes
on the ECO layout; `make eco-handoff RUN=eco-1` passes its view check. The
drop check adds the requirements' macro power to the macros' Liberty power,
so it judges 331 mW of macros where the requirements set 88 mW; the
project's own drop check at the requirements' figures stands in for it and
passes. The figures below come from the runs named in the table; the
commits after cedf3b4 change documents and records, and reorganise the ECO's
scripts with the same final DEF. The release notes (neston-iqc release
notes) say how releases 1.1 and 1.0 are rebuilt: release 1.1 is the frozen
flow that every `make signoff` rebuilds first (or `git checkout d086057`,
then `make signoff` and `make handoff RUN=flow-6`), and release 1.0 is
rebuilt from its commit 0e3e04f. The integration notes (neston-iqc
integration notes) are in `doc/`, and the run table in `runs/` lists every
run.

## Targets and results

| target | limit | result | run (commit) |
|---|---|---|---|
| ECO: cells added, start cells moved | at most 300, none | 111 added, 0 removed, resized or moved; frozen check passes | signoff-7 (cedf3b4) |
| ECO: clock tree, pins, pin order, outline | unchanged but for the new sinks | unchanged, 16 new sinks on 5 leaves | signoff-7 (cedf3b4) |
| ECO stage time | minutes | 30 s from flow-6's database | eco-1 (cedf3b4) |
| start rebuilt | flow-6's final DEF | byte for byte (sha256 137bcb7d...) | eco-1 (cedf3b4) |
| throughput | 16 bins a cycle | 16 | signoff-7 (cedf3b4) |
| latency, bin in to bin out | fixed, at most 56 cycles | 48 in every run, spread 0 | signoff-7 (cedf3b4) |
| coefficient feedback at 8 lanes | within 4 blocks | 2 blocks | signoff-7 (cedf3b4) |
| setup, func and shift, SS/TT/FF | 714 ps, 21 ps uncertainty, 5% OCV; release 1.2: at most 2 ps below +10.6 | +10.4 ps worst (func, SS, a bin input) | signoff-7 (cedf3b4) |
| hold, func and shift | 8 ps uncertainty; release 1.2: at most 2 ps below +6.5 | +6.3 ps worst (func, FF, a bin input) | signoff-7 (cedf3b4) |
| port registers to mean clock | within 30 ps | 5.8 ps at SS, 7.6 ps at FF | signoff-7 (cedf3b4) |
| TT workload power | (release 1.1: 80% of a predicted 80.0 mW saving) | 429.1 mW, macros 330.9 mW | signoff-7 (cedf3b4) |
| SLVT share | at most 35% | 29.9% of the final cells | eco-1 (cedf3b4) |
| starting utilization | 61% | 61.1% at the floorplan, 69.3% final | flow-6, eco-1 (cedf3b4) |
| outline | fixed at RTL freeze | die 141.405 x 211.028 um (29,840 um2), core 139.212 x 208.710 um; goal passes | signoff-7 (cedf3b4) |
| static IR drop, macros at 2.0 / 3.0 mW | 3% per rail | 2.54% VDD, 2.64% VSS at 186.2 mW (own check) | eco-1 (cedf3b4) |
| static IR drop, as sign-off judges it | 3% per rail | 6.22% VDD, 5.84% VSS at 429.1 mW, open (tool) | signoff-7 (cedf3b4) |
| M6 / M7 grid tracks | 15% / 25% | 14.6% / 22.3% | eco-1 (cedf3b4) |
| router violations, DRC, LVS | 0 | 0; drc and lvs pass | signoff-7 (cedf3b4) |
| no shape on M8, M9, V7, V8 | none | none in the final GDS | eco-1 (cedf3b4) |
| scan shift through 16 chains | all return, chains equal | all 16 pass; core_clk chains 1,096 each | eco-1 (cedf3b4) |
| no control output unknown after reset | none | none, and STATUS reads 0x00000002 (four-state run) | eco-1 (cedf3b4) |
| convergence of the RTL at (4,6), (10,4), (0,1), (5,1) | the specification's levels | 3.11, 1.17, 69.5, 5.63 LSB, equal to the model at every window | eco-1 checkout (cedf3b4) |
| coverage, lines and branches | 90% | 100% and 100% | signoff-7 (cedf3b4) |
| mutants, all and control | 85% and 70%; release 1.2: at least release 1.1's | 27 of 30 and 19 of 20 | signoff-7 (cedf3b4) |
| equivalence, ECO netlist to the patched RTL | proved | sign-off equiv and rtl pass; eqcheck proves it | signoff-7, eco-1 (cedf3b4) |
| hand-off views against each other and the block's timing | consistent, models within 3 ps | 20 of 20 items pass, 0.35 ps worst at SS, TT and FF | eco-1 checkout (cedf3b4) |

## What is closed and what is open

Closed: the specification with its interface, floorplan and clocking
(`doc/`), the design review of the plan, of the smoothing change, of the
register-file clock gates and of the update count, a bit-exact reference
model with its checks and test vectors, the full-size RTL at `EST_LANES` =
8, frozen as release 1.1 with its listed changes, a self-checking bench
written from the specification, convergence runs of the RTL against the
model, the constraints for `func` and `shift` (and the flow's `layout`
mode, which times both), the derived seven-layer platform, synthesis,
floorplan with the fixed outline, power grid with its floorplan drop
estimate, scan swap and stitch by clock-gate domain, placement with the bin
input buffers at their pins, clock trees with the macro lead through the
gates, routing to zero router violations with an ECO that balances the bin
inputs' hold, the final GDS, the hold-link census and the macro power
table, the hand-off views with their check at every bin port and corner,
the integration and release notes, and release 1.2's update count: the RTL
and bench patches in `eco/`, the patched copy (`make eco-src`), its
synthesis, the ECO stage on flow-6's database (`make eco`), its sign-off
configuration with a frozen table, the project's checks on the ECO layout
(`make eco-checks`) and the equivalence of the ECO netlist with the
patched RTL (`make eco-equiv`).

Open, with its row in `signoff/pending`:

- the sign-off's static drop (`tool:` row), for the reason above; the own
  check `make eco-check-drop` stands in.

Known weaknesses: the frozen bench expects `STATUS` [31:2] to be 0, so its
runs `traffic`, `readback` and `framing` fail as they stand on the patched
RTL; the bench patch changes only those comparisons. The new bench run
judges a `STATUS` answer held across a swap over the read's window only,
since the bench may not look inside the design. One clock leaf took four
new sinks, one more than the design review asked, with no loss of hold.
Setup at SS has 10.4 ps left and hold at FF 6.3 ps, both at bin inputs. The
mutant draw leaves four survivors, three of the draw over all modules and
one of the control draw, all in the reorder buffer or a memory wrapper;
survivor 16 (a macro write enable stuck at 1) is invisible in function
behind its gated write clock. `scan_en` into the clock gates is not timed, and the
integration notes state how the tester must settle it. The DRC deck runs
on 66 of 330 windows, and LVS is a trace of metal and vias, as the kit has
no LVS deck. The register files have a typical view only. Only the bin
ports of the timing models are compared with the block's own timing.

Known limitation: the estimator gives one correlation per pair for two
coefficients, so the loop removes an image that is equal at k and -k and
leaves half of the difference; an I/Q skew (odd in frequency) is not
corrected. The specification (Convergence) states the settling point.

## Building and testing

The test command, which CI runs:

    make ci

It makes the patched copy of release 1.2 (`make eco-src`) and runs
`signoff run signoff/neston_iqc_eco.toml --only
lock,design,bench,coverage,mutants` on it (the lock compares the frozen
files), the model checks, the stack check, the bench vectors at 4 and 1
lanes, the update count's wrap and the convergence runs with their negative
test on the patched copy, the frozen flow at full size with the floorplan's
drop estimate and its negative test and its final DEF held to flow-6's,
the early sign-off on the placed layout, the ECO stage, and on the ECO
layout the floorplan and scan check, the route check in both modes, the GDS
layer check, the final-layout check, the hold-link census, the scan shift
and four-state reset runs, each with its negative test where it has one,
and the equivalence of the ECO netlist with the patched RTL.

`make signoff` rebuilds the frozen flow to GDS, runs the ECO stage and the
ECO's whole sign-off into `build/signoff/release`, and then every own check
on the ECO layout and the patched copy (the start against flow-6,
convergence runs and their negative test, floorplan drop estimate and its
negative test, floorplan and scan, route in both modes, GDS layers, final
layout, drop and its negative test, scan shift, four-state reset, the
hold-link census and the macro power table with their negative tests,
equivalence, and the hand-off views with their negative test). It fails if
any part fails. Other targets: `make synth`, `make floorplan place cts
route final` (release 1.1's layout), `make eco-src`, `make eco-synth`,
`make eco`, `make eco-checks`, `make eco-equiv`, `make eco-wrap`, `make
eco-picture`, `make picture`, `make model`, `make vectors`, `make lanes`,
`make converge`, `make path-classes`, which sorts the worst paths of the
final layout by class, `make hold-links`, which counts its hold buffers by
link class, and `make macro-power`, which gives the register files' port
duty and power from a sign-off run. Each check of the flow runs on the ECO
layout as `make eco-NAME` (for example `make eco-check-route`).

`make eco-handoff` (release 1.2) and `make handoff` (release 1.1) write the
views that chip integration takes into `build/handoff` from the final
layout: the GDS, an abstract LEF, the netlist,
Liberty models and SPEF at SS, TT and FF, standalone SDC for func and shift,
the stack derivation with its check, and `MANIFEST.tsv` (size, sha256,
commit and `RUN` of each view). It then checks the views against each other,
the DEF and the block's own timing at every bin port at SS, TT and FF
(`flow/check_views.py`), and `make eco-handoff-test` (or `make
handoff-test`) shows that check failing on spoiled copies.

The project needs the sign-off command `signoff`, Python 3, Tcl, the ASAP7
kit in `$FLOW_HOME/platforms/asap7` with OpenROAD-flow-scripts, OpenROAD and
KLayout, and the tools listed in `tools/README.rst`, which also says which
tool runs each step. The build folder `build/` is not part of the
repository; every result in it is rebuilt from committed files.

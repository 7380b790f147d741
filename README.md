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

<img src="doc/images/neston_iqc_placed.png" width="300" alt="placed layout">

The placed layout of run flow-3 (commit b119054): bin ports on the west
edge, the reorder column next to them, the pairing columns straddling the
second feed line, the coefficient and correlation columns around the third
and the power column in the east. The black bands are the pin channels
between facing columns. The routed layout is in
`doc/images/neston_iqc_routed.png`.

**Status: not signed off.** The last whole sign-off run (signoff-3, `make
signoff` at commit b119054) gives SIGNOFF OPEN: 27 checks pass and one is
open, the static IR drop. That check adds the requirements' macro power to
the macros' Liberty power, which is a placeholder of 7.5 mW a macro, so it
judges 411 mW of macros where the requirements set 88 mW. The project's own
drop check at the requirements' figures stands in for it and passes. The
RTL is frozen (commit bddb465's `rtl/`, declared with 3ae772c), and the
outline is fixed. The figures below come from the runs named in the table;
the run table in `runs/` lists every run.

## Targets and results

| target | limit | result | run (commit) |
|---|---|---|---|
| throughput | 16 bins a cycle | 16 (FIGURE bins_per_cycle) | signoff-3 (b119054) |
| latency, bin in to bin out | fixed, at most 56 cycles | 48 in every run, spread 0 | signoff-3 (b119054) |
| coefficient feedback at 8 lanes | within 4 blocks | 2 blocks | signoff-3 (b119054) |
| setup, func and shift, SS/TT/FF | 714 ps, 21 ps uncertainty, 5% OCV | +5.6 ps worst (func, SS) | signoff-3 (b119054) |
| hold, func and shift | 8 ps uncertainty | +7.6 ps worst (FF) | signoff-3 (b119054) |
| port registers to mean clock | within 30 ps | 8.9 ps at SS | signoff-3 (b119054) |
| SLVT share | at most 35% | 24.6% of the final cells | flow-3 (b119054) |
| starting utilization | 61% | 61.1% at the floorplan, 70.9% final | flow-3 (b119054) |
| outline | fixed at RTL freeze | die 141.405 x 211.028 um (29,840 um2), core 139.212 x 208.710 um | flow-3 (b119054) |
| static IR drop, macros at 2.0 / 3.0 mW | 3% per rail | 2.55% VDD, 2.62% VSS at 184.7 mW (own check) | flow-3 (b119054) |
| static IR drop, as sign-off judges it | 3% per rail | 7.44% VDD, 7.58% VSS at 507.6 mW, open (tool) | signoff-3 (b119054) |
| M6 / M7 grid tracks | 15% / 25% | 14.6% / 22.3% | flow-3 (b119054) |
| router violations, DRC, LVS | 0 | 0; drc and lvs pass | signoff-3 (b119054) |
| no shape on M8, M9, V7, V8 | none | none in the final GDS | flow-3 (b119054) |
| scan shift through 16 chains | all return | all 16 pass | flow-3 (b119054) |
| no control output unknown after reset | none | none (four-state run) | flow-3 (b119054) |
| coverage, lines and branches | 90% | 100% and 100% | signoff-3 (b119054) |
| equivalence, routed netlist to RTL | proved | equivalent (the equivalence check in `make ci`; sign-off equiv and rtl pass) | CI run on b119054, signoff-3 |

## What is closed and what is open

Closed: the specification with its interface, floorplan and clocking
(`doc/`), the design review of the plan and of the smoothing change, a
bit-exact reference model with its checks and test vectors, the full-size
RTL at `EST_LANES` = 8, now frozen, a self-checking bench written from the
specification, the constraints for `func` and `shift` (and the flow's
`layout` mode, which times both), the derived seven-layer platform,
synthesis, floorplan with the fixed outline, power grid, scan swap and
stitch, placement, clock trees, routing to zero router violations, the final
GDS, and `make signoff`, which rebuilds the level and runs the sign-off
command and the project's own checks.

Open, each with its row in `signoff/pending`:

- the sign-off's static drop (`tool:` row), for the reason above; the own
  check `make check-drop` stands in;
- the locked `cells = 170000`, twice the planned 85,000 instances.

Known weaknesses: setup at SS has 5.6 ps left and hold at FF 7.6 ps. The
mutant draw leaves four survivors, and two in control logic. A new bench
run aimed at them (accumulator reads under traffic) catches none, and the
record of signoff-3 gives the reason for each: no input that the
specification allows reaches them. The bench runs
convergence only at (5,1); the long runs at (4,6), (10,4) and (0,1) are in
the model. The DRC deck runs on 66 of 330 windows, and LVS is a trace of
metal and vias, as the kit has no LVS deck.

Known limitation: the estimator gives one correlation per pair for two
coefficients, so the loop removes an image that is equal at k and -k and
leaves half of the difference; an I/Q skew (odd in frequency) is not
corrected. The specification (Convergence) states the settling point.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run signoff/neston_iqc.toml --only
lock,design,bench,coverage,mutants`, the model checks, the stack check, the
bench vectors at 4 and 1 lanes, the flow at full size with the floorplan's
drop estimate and its negative test, the floorplan and scan check, the clock
tree, routing with its check in both modes, the final GDS with its layer
check, the final-layout check and its negative test, the scan shift and
four-state reset runs on the routed netlist, the early sign-off on the
placed layout, and equivalence.

`make signoff` rebuilds the level to GDS, runs the whole sign-off into
`build/signoff/release` and then every own check (floorplan drop estimate
and its negative test, floorplan, route in both modes, GDS layers, final
layout, drop and its negative test, scan shift, four-state reset). It fails
if any part fails. Other targets: `make synth`, `make floorplan place cts
route final`, `make picture`, `make model`, `make vectors`, `make lanes`.

`make handoff` writes the views that chip integration takes into
`build/handoff` from the final layout: the GDS, an abstract LEF, the netlist,
Liberty models and SPEF at SS, TT and FF, standalone SDC for func and shift,
the stack derivation with its check, and `MANIFEST.tsv` (size, sha256,
commit and `RUN` of each view). It then checks the views against each other,
the DEF and the block's own timing at SS (`flow/check_views.py`), and
`make handoff-test` shows that check failing on spoiled copies.

The project needs the sign-off command `signoff`, Python 3, Tcl, the ASAP7
kit in `$FLOW_HOME/platforms/asap7` with OpenROAD-flow-scripts, OpenROAD and
KLayout, and the tools listed in `tools/README.rst`, which also says which
tool runs each step. The build folder `build/` is not part of the
repository; every result in it is rebuilt from committed files.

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

The placed layout of run flow-5 (commit 0e3e04f): bin ports on the west
edge, the reorder column next to them, the pairing columns straddling the
second feed line, the coefficient and correlation columns around the third
and the power column in the east. The black bands are the pin channels
between facing columns. The routed layout is in
`doc/images/neston_iqc_routed.png`.

**Release 1.0, commit 0e3e04f. Status: not signed off.** `make signoff`
from a clean checkout with an empty build folder at that commit built the
layout (flow-5) and ran the whole sign-off (signoff-5): SIGNOFF OPEN, 27
checks pass and one is open, the static IR drop, and every own check
passes. The release run on the same layout (`signoff run --release`,
release-1.0) gives SIGNOFF FAIL, 28 passed, failed: ir, since a release
allows no open row. The drop check adds the requirements' macro
power to the macros' Liberty power, which is a placeholder of 7.5 mW a
macro, so it judges 411 mW of macros where the requirements set 88 mW. The
project's own drop check at the requirements' figures stands in for it and
passes. The RTL is frozen (commit bddb465's `rtl/`), and the outline is
fixed and judged as a goal of the limits. The release notes
(neston-iqc release 1.0) and the integration notes (neston-iqc integration
notes) are in `doc/`, and `make handoff` builds the views. The figures below come from the runs named
in the table; the run table in `runs/` lists every run.

## Targets and results

| target | limit | result | run (commit) |
|---|---|---|---|
| throughput | 16 bins a cycle | 16 | signoff-5 (0e3e04f) |
| latency, bin in to bin out | fixed, at most 56 cycles | 48 in every run, spread 0 | signoff-5 (0e3e04f) |
| coefficient feedback at 8 lanes | within 4 blocks | 2 blocks | signoff-5 (0e3e04f) |
| setup, func and shift, SS/TT/FF | 714 ps, 21 ps uncertainty, 5% OCV | +8.8 ps worst (func, SS, a bin input) | signoff-5 (0e3e04f) |
| hold, func and shift | 8 ps uncertainty | +7.8 ps worst (FF) | signoff-5 (0e3e04f) |
| port registers to mean clock | within 30 ps | 5.0 ps at SS | signoff-5 (0e3e04f) |
| SLVT share | at most 35% | 25.9% of the final cells | flow-5 (0e3e04f) |
| starting utilization | 61% | 61.1% at the floorplan, 71.5% final | flow-5 (0e3e04f) |
| outline | fixed at RTL freeze | die 141.405 x 211.028 um (29,840 um2), core 139.212 x 208.710 um; goal passes | signoff-5 (0e3e04f) |
| static IR drop, macros at 2.0 / 3.0 mW | 3% per rail | 2.57% VDD, 2.53% VSS at 185.1 mW (own check) | flow-5 (0e3e04f) |
| static IR drop, as sign-off judges it | 3% per rail | 7.43% VDD, 7.57% VSS at 508 mW, open (tool) | signoff-5 (0e3e04f) |
| M6 / M7 grid tracks | 15% / 25% | 14.6% / 22.3% | flow-5 (0e3e04f) |
| router violations, DRC, LVS | 0 | 0; drc and lvs pass | signoff-5 (0e3e04f) |
| no shape on M8, M9, V7, V8 | none | none in the final GDS | flow-5 (0e3e04f) |
| scan shift through 16 chains | all return | all 16 pass | flow-5 (0e3e04f) |
| no control output unknown after reset | none | none (four-state run) | flow-5 (0e3e04f) |
| convergence of the RTL at (4,6), (10,4), (0,1), (5,1) | the specification's levels | 3.11, 1.17, 69.5, 5.63 LSB, equal to the model at every window | flow-5 checkout (0e3e04f) |
| coverage, lines and branches | 90% | 100% and 100% | signoff-5 (0e3e04f) |
| equivalence, routed netlist to RTL | proved | sign-off equiv and rtl pass | signoff-5 (0e3e04f) |
| hand-off views against each other | consistent | 19 of 19 items pass | flow-5 checkout (0e3e04f) |

## What is closed and what is open

Closed: the specification with its interface, floorplan and clocking
(`doc/`), the design review of the plan and of the smoothing change, a
bit-exact reference model with its checks and test vectors, the full-size
RTL at `EST_LANES` = 8, now frozen, a self-checking bench written from the
specification, convergence runs of the RTL against the model, the
constraints for `func` and `shift` (and the flow's `layout` mode, which
times both), the derived seven-layer platform, synthesis, floorplan with
the fixed outline, power grid with its floorplan drop estimate, scan swap
and stitch, placement, clock trees, routing to zero router violations with
an ECO on the bin inputs' hold buffers, the final GDS, `make signoff`, which
rebuilds the level and runs the sign-off command and the project's own
checks, the hand-off views with their check, and the integration and
release notes.

Open, each with its row in `signoff/pending`:

- the sign-off's static drop (`tool:` row), for the reason above; the own
  check `make check-drop` stands in;
- the locked `cells = 170000`, twice the planned 85,000 instances.

Known weaknesses: setup at SS has 8.8 ps left and hold at FF 7.8 ps, the
hold on scan links at the repair margin. The mutant draw leaves four
survivors, and two in control logic; the record of flow-3 and signoff-3
gives the reason for each: no input that the specification allows reaches
them. About 8,300 hold buffers sit on scan links between flops under
different clock gates; ordering the stitch by gate would remove most of
them, and was not done. The DRC deck runs on 66 of 330 windows, and LVS is
a trace of metal and vias, as the kit has no LVS deck. The register files
have a typical view only. The timing models were compared with the block's
timing at one input and one output at SS only.

Known limitation: the estimator gives one correlation per pair for two
coefficients, so the loop removes an image that is equal at k and -k and
leaves half of the difference; an I/Q skew (odd in frequency) is not
corrected. The specification (Convergence) states the settling point.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run signoff/neston_iqc.toml --only
lock,design,bench,coverage,mutants`, the model checks, the stack check, the
bench vectors at 4 and 1 lanes, the convergence runs and their negative
test, the flow at full size with the floorplan's
drop estimate and its negative test, the floorplan and scan check, the clock
tree, routing with its check in both modes, the final GDS with its layer
check, the final-layout check and its negative test, the scan shift and
four-state reset runs on the routed netlist, the early sign-off on the
placed layout, and equivalence.

`make signoff` rebuilds the level to GDS, runs the whole sign-off into
`build/signoff/release` and then every own check (convergence runs and
their negative test, floorplan drop estimate and its negative test, floorplan, route in both modes, GDS layers, final
layout, drop and its negative test, scan shift, four-state reset). It fails
if any part fails. Other targets: `make synth`, `make floorplan place cts
route final`, `make picture`, `make model`, `make vectors`, `make lanes`,
`make converge`, and `make path-classes`, which sorts the worst paths of the
final layout by class.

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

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

The placed layout of run flow-6 (commit d086057): bin ports on the west
edge, the reorder column next to them, the pairing columns straddling the
second feed line, the coefficient and correlation columns around the third
and the power column in the east. The black bands are the pin channels
between facing columns. The routed layout is in
`doc/images/neston_iqc_routed.png`.

**Release 1.1, commit d086057. Status: not signed off.** `make signoff`
from a clean checkout with an empty build folder at that commit built the
layout (flow-6) and ran the whole sign-off (signoff-6): SIGNOFF OPEN, 27
checks pass and one is open, the static IR drop, and every own check
passes; `make handoff RUN=flow-6` passes its view check. Release 1.1 gates
each register file's clock pins by its port's enable and stitches the scan
chains by clock-gate domain: the workload power fell from 508.0 to
429.1 mW and the hold buffers on scan links from 8,264 to 528, with the
function, ports and outline of release 1.0. The drop check adds the
requirements' macro power to the macros' Liberty power, so it judges
331 mW of macros where the requirements set 88 mW. The project's own drop
check at the requirements' figures stands in for it and passes. The
release notes (neston-iqc release notes, with how release 1.0 is rebuilt
from its commit 0e3e04f) and the integration notes (neston-iqc integration
notes) are in `doc/`, and `make handoff` builds the views. The figures
below come from the runs named in the table; the run table in `runs/`
lists every run. Release 1.0 (commit 0e3e04f, runs flow-5 and
signoff-5) is rebuilt in a checkout of its own with an empty build folder:
`git checkout 0e3e04f`, then `make signoff` and `make handoff RUN=flow-5`.

## Targets and results

| target | limit | result | run (commit) |
|---|---|---|---|
| throughput | 16 bins a cycle | 16 | signoff-6 (d086057) |
| latency, bin in to bin out | fixed, at most 56 cycles | 48 in every run, spread 0 | signoff-6 (d086057) |
| coefficient feedback at 8 lanes | within 4 blocks | 2 blocks | signoff-6 (d086057) |
| setup, func and shift, SS/TT/FF | 714 ps, 21 ps uncertainty, 5% OCV | +10.6 ps worst (func, SS, a bin input) | signoff-6 (d086057) |
| hold, func and shift | 8 ps uncertainty | +6.5 ps worst (func, FF, a bin input) | signoff-6 (d086057) |
| port registers to mean clock | within 30 ps | 5.8 ps at SS, 7.7 ps at FF | signoff-6 (d086057) |
| TT workload power | release 1.1: 80% of the predicted 80.0 mW saving | 429.1 mW (508.0 in release 1.0), macros 330.9 mW as predicted | signoff-6 (d086057) |
| hold buffers on scan links | release 1.1: at most 1,250 | 528 of 2,558 hold buffers (8,264 of 10,124 on flow-5) | flow-6 (d086057) |
| SLVT share | at most 35% | 30.0% of the final cells | flow-6 (d086057) |
| starting utilization | 61% | 61.1% at the floorplan, 69.2% final | flow-6 (d086057) |
| outline | fixed at RTL freeze | die 141.405 x 211.028 um (29,840 um2), core 139.212 x 208.710 um; goal passes | signoff-6 (d086057) |
| static IR drop, macros at 2.0 / 3.0 mW | 3% per rail | 2.54% VDD, 2.64% VSS at 186.2 mW (own check) | flow-6 (d086057) |
| static IR drop, as sign-off judges it | 3% per rail | 6.22% VDD, 5.84% VSS at 429.1 mW, open (tool) | signoff-6 (d086057) |
| M6 / M7 grid tracks | 15% / 25% | 14.6% / 22.3% | flow-6 (d086057) |
| router violations, DRC, LVS | 0 | 0; drc and lvs pass | signoff-6 (d086057) |
| no shape on M8, M9, V7, V8 | none | none in the final GDS | flow-6 (d086057) |
| scan shift through 16 chains | all return | all 16 pass | flow-6 (d086057) |
| no control output unknown after reset | none | none (four-state run) | flow-6 (d086057) |
| convergence of the RTL at (4,6), (10,4), (0,1), (5,1) | the specification's levels | 3.11, 1.17, 69.5, 5.63 LSB, equal to the model at every window | flow-6 checkout (d086057) |
| coverage, lines and branches | 90% | 100% and 100% | signoff-6 (d086057) |
| equivalence, routed netlist to RTL | proved | sign-off equiv and rtl pass | signoff-6 (d086057) |
| hand-off views against each other and the block's timing | consistent, models within 3 ps | 20 of 20 items pass, 0.65 ps worst at SS, TT and FF | flow-6 checkout (d086057) |

## What is closed and what is open

Closed: the specification with its interface, floorplan and clocking
(`doc/`), the design review of the plan, of the smoothing change and of the
register-file clock gates, a bit-exact reference model with its checks and
test vectors, the full-size RTL at `EST_LANES` = 8, frozen with one listed
change (the register-file clock gates of release 1.1), a self-checking bench
written from the specification, convergence runs of the RTL against the
model, the constraints for `func` and `shift` (and the flow's `layout`
mode, which times both), the derived seven-layer platform, synthesis,
floorplan with the fixed outline, power grid with its floorplan drop
estimate, scan swap and stitch by clock-gate domain, placement with the bin
input buffers at their pins, clock trees with the macro lead through the
gates, routing to zero router violations with an ECO that balances the bin
inputs' hold, the final GDS, `make signoff`, which rebuilds the level and
runs the sign-off command and the project's own checks, the hold-link
census and the macro power table, the hand-off views with their check at
every bin port and corner, and the integration and release notes.

Open, each with its row in `signoff/pending`:

- the sign-off's static drop (`tool:` row), for the reason above; the own
  check `make check-drop` stands in;
- the locked `cells = 170000`, twice the planned 85,000 instances.

Known weaknesses: setup at SS has 10.6 ps left and hold at FF 6.5 ps, both
at bin inputs, whose window between setup and hold is 16 ps narrower than in
release 1.0 since the port buffers sit at the pins. The mutant draw leaves
three survivors, and two in control logic; the records give the reason for
each, and survivor 16 (a macro write enable stuck at 1) is invisible in
function behind its gated write clock. `scan_en` into the clock gates is
not timed, and the integration notes state how the tester must settle it.
The DRC deck runs on 66 of 330 windows, and LVS is a trace of metal and
vias, as the kit has no LVS deck. The register files have a typical view
only. Only the bin ports of the timing models are compared with the block's
own timing.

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
check, the final-layout check and its negative test, the hold-link census
and its negative test, the scan shift and four-state reset runs on the routed netlist, the early sign-off on the
placed layout, and equivalence.

`make signoff` rebuilds the level to GDS, runs the whole sign-off into
`build/signoff/release` and then every own check (convergence runs and
their negative test, floorplan drop estimate and its negative test, floorplan, route in both modes, GDS layers, final
layout, drop and its negative test, scan shift, four-state reset, the
hold-link census and the macro power table with their negative tests). It
fails if any part fails. Other targets: `make synth`, `make floorplan place cts
route final`, `make picture`, `make model`, `make vectors`, `make lanes`,
`make converge`, `make path-classes`, which sorts the worst paths of the
final layout by class, `make hold-links`, which counts its hold buffers by
link class, and `make macro-power`, which gives the register files' port
duty and power from a sign-off run.

`make handoff` writes the views that chip integration takes into
`build/handoff` from the final layout: the GDS, an abstract LEF, the netlist,
Liberty models and SPEF at SS, TT and FF, standalone SDC for func and shift,
the stack derivation with its check, and `MANIFEST.tsv` (size, sha256,
commit and `RUN` of each view). It then checks the views against each other,
the DEF and the block's own timing at every bin port at SS, TT and FF
(`flow/check_views.py`), and
`make handoff-test` shows that check failing on spoiled copies.

The project needs the sign-off command `signoff`, Python 3, Tcl, the ASAP7
kit in `$FLOW_HOME/platforms/asap7` with OpenROAD-flow-scripts, OpenROAD and
KLayout, and the tools listed in `tools/README.rst`, which also says which
tool runs each step. The build folder `build/` is not part of the
repository; every result in it is rebuilt from committed files.

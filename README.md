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

The placed layout of run flow-1 (RTL commit 236625b): bin ports on the west
edge, the reorder column next to them, the folded pairing columns, the
coefficient column in the centre and the two accumulator columns in the east.
The routed layout is in `doc/images/neston_iqc_routed.png`.

**Status: not signed off.** The function is verified at RTL and the layout
reaches detailed routing, but the sign-off command has not yet been run on a
finished layout. The figures below come from the runs named in the table, on
the commit given there; `runs/runs.rst` has every run.

## Targets and results

| target | limit | result | run (commit) |
|---|---|---|---|
| throughput | 16 bins a cycle | 16.000 (FIGURE bins_per_cycle) | sign-off bench, workload (c078093) |
| latency, bin in to bin out | fixed, at most 56 cycles | 48 in every run, spread 0 | sign-off bench (c078093) |
| coefficient feedback at 8 lanes | within 4 blocks | 2 blocks | sign-off bench (c078093) |
| `core_clk` setup at SS with OCV | 714 ps | +0.8 ps at global route (flow estimate, not sign-off) | flow-1 (236625b) |
| hold at FF | 8 ps uncertainty | met with a 10 ps margin (flow estimate) | flow-1 (236625b) |
| port registers to mean clock | within 30 ps | 20.5 ps at SS, 11.1 ps at FF | flow-1 (236625b) |
| macro clock ahead of registers at FF | at least 40 ps (plan) | 20 of 42 macros short, worst -23 ps | flow-1 (236625b), open |
| SLVT share | at most 35% | 21.5% of synthesized cells | flow-1 (236625b) |
| starting utilization | 61% | 61.1% at the floorplan, 72% after routing | flow-1 (236625b) |
| static IR drop | 3% per rail | 4.1% VDD, 5.1% VSS at the floorplan (180 mW estimate) | place-1, open |
| M6 / M7 grid tracks | 15% / 25% | 14.6% / 21.7% | flow-1 (236625b) |
| router violations | 0 | 0 | flow-1 (236625b) |
| no shape on M8, M9, V7, V8 | none | no GDS built yet | open |
| sign-off (`signoff run`) | SIGNOFF PASS | lock, design, bench, coverage and mutants (26 of 30, 18 of 20) pass; the rest not run | 7b4b03f, open |

## What is closed and what is open

Closed: the specification with its interface, floorplan and clocking
(`doc/`), the design review of the plan and of the smoothing change
(`doc/design_review.rst`), a bit-exact reference model with its checks and
test vectors, the full-size RTL at `EST_LANES` = 8, a self-checking bench
written from the specification, the constraints for `func` and `shift`, the
derived seven-layer platform, synthesis, floorplan, power grid, scan swap and
stitch, placement, clock tree and routing to zero router violations.

Open, each with its row in `signoff/pending`:

- static drop at the floorplan above 3%;
- the macro clock branch short of 40 ps at FF for 20 macros;
- the final stage (fill, GDS), the GDS layer check, the scan shift
  simulation, the four-state reset simulation on the netlist, equivalence in
  CI, and the first whole sign-off run;
- RTL freeze and the fixed outline.

Known limitation: the estimator gives one correlation per pair for two
coefficients, so the loop removes an image that is equal at k and -k and
leaves half of the difference; an I/Q skew (odd in frequency) is not
corrected. The specification (Convergence) states the settling point.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run signoff/neston_iqc.toml --only lock,design,bench,mutants`,
the model checks, the stack check, the bench vectors at 4 and 1 lanes, the
flow at full size to placement with the floorplan and scan check, and the
early sign-off on the placed layout. Other targets: `make synth`,
`make floorplan place cts route`, `make picture`, `make model`,
`make vectors`, `make lanes`.

The project needs the sign-off command `signoff`, Python 3, Tcl, the ASAP7
kit in `$FLOW_HOME/platforms/asap7` with OpenROAD-flow-scripts, OpenROAD and
KLayout, and the tools listed in `tools/README.rst`, which also says which
tool runs each step. The build folder `build/` is not part of the
repository; every result in it is rebuilt from committed files.

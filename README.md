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

The placed layout of run flow-2 (commit 1185999): bin ports on the west
edge, the reorder column next to them, the folded pairing columns, the
coefficient column in the centre and the two accumulator columns in the east.
The routed layout is in `doc/images/neston_iqc_routed.png`.

**Status: not signed off.** The last whole sign-off run (signoff-2, on the
layout of commit 76d3e1d) passes 25 checks and fails three: static IR drop,
hold in scan shift at the chain inputs, and two unbuffered scan inputs. The
figures below come from the runs named in the table; `runs/runs.rst` has
every run.

## Targets and results

| target | limit | result | run (commit) |
|---|---|---|---|
| throughput | 16 bins a cycle | 16 (FIGURE bins_per_cycle) | signoff-2 (76d3e1d) |
| latency, bin in to bin out | fixed, at most 56 cycles | 48 in every run, spread 0 | signoff-2 (76d3e1d) |
| coefficient feedback at 8 lanes | within 4 blocks | 2 blocks | signoff-2 (76d3e1d) |
| setup in func, all corners | 714 ps, 21 ps uncertainty, 5% OCV | +6.7 ps worst | signoff-2 (76d3e1d) |
| hold in func | 8 ps uncertainty | met | signoff-2 (76d3e1d) |
| hold in shift | 8 ps uncertainty | -32 ps at SS on 4 chain inputs | signoff-2 (76d3e1d), open |
| port registers to mean clock | within 30 ps | 3.8 ps at SS, 5.5 ps at FF | flow-2 (1185999) |
| macro clock ahead of registers at FF | at least 40 ps (plan) | 52 to 61 ps | flow-2 (1185999) |
| SLVT share | at most 35% | 21.5% of synthesized cells | flow-2 (1185999) |
| starting utilization | 61% | 61.1% at the floorplan, 72% after routing | flow-2 (1185999) |
| static IR drop | 3% per rail | 10.8% VDD, 11.1% VSS at 506 mW | signoff-2 (76d3e1d), open |
| M6 / M7 grid tracks | 15% / 25% | 14.3% / 21.7% | flow-2 (1185999) |
| router violations, DRC, LVS | 0 | 0; drc and lvs pass | signoff-2 (76d3e1d) |
| no shape on M8, M9, V7, V8 | none | none in the final GDS | flow-2 (1185999) |
| scan shift through 16 chains | all return | all 16 pass | flow-2 (1185999) |
| equivalence, routed netlist to RTL | proved | equivalent | flow-2 (1185999) |

## What is closed and what is open

Closed: the specification with its interface, floorplan and clocking
(`doc/`), the design review of the plan and of the smoothing change
(`doc/design_review.rst`), a bit-exact reference model with its checks and
test vectors, the full-size RTL at `EST_LANES` = 8, a self-checking bench
written from the specification, the constraints for `func` and `shift`, the
derived seven-layer platform, synthesis, floorplan, power grid, scan swap and
stitch, placement, clock tree and routing to zero router violations.

Open, each with its row in `signoff/pending`:

- static IR drop: the workload draws 506 mW at TT, nearly three times the
  180 mW the grid was planned for;
- hold in scan shift at the 16 chain inputs, and two scan inputs that lost
  their port buffers in timing repair;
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
flow at full size with the floorplan and scan check, the
early sign-off on the placed layout, then the clock tree, routing with its
check, the final GDS with its layer check, the scan shift and four-state
reset runs on the routed netlist, and equivalence. Other targets: `make synth`,
`make floorplan place cts route`, `make picture`, `make model`,
`make vectors`, `make lanes`.

The project needs the sign-off command `signoff`, Python 3, Tcl, the ASAP7
kit in `$FLOW_HOME/platforms/asap7` with OpenROAD-flow-scripts, OpenROAD and
KLayout, and the tools listed in `tools/README.rst`, which also says which
tool runs each step. The build folder `build/` is not part of the
repository; every result in it is rebuilt from committed files.

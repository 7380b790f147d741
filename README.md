# neston-iqc

neston-iqc is the frequency-dependent IQ-imbalance equalizer slice of an 800G
coherent DSP. Every 32 cycles it takes a 512-bin slice block (16 complex bins
a cycle), pairs each bin with its mirror, corrects each pair with a 2x2
widely-linear matrix with a unit diagonal, and returns the bins in their
arrival order exactly 48 cycles later. Estimator lanes measure the residual
image of the corrected pairs, and an update engine steps the 512 coefficients
once per window of slice blocks. It is one flat block, `neston_iqc`, in ASAP7
on a seven-layer stack (M1 to M7), with about 106,000 placed cells and 42
register-file macros. One layout serves two speed grades: 1.5 GHz
(`core_clk` at 666 ps) for the DSP's 144 GS/s part and 1.4 GHz (714 ps).
From release 1.4 the layout carries 1,792 spare cells for metal-only
fixes, and release 1.4.1 is the first such fix. Release 1.5 adds a
derivative, `neston_iqc_l4`, the same RTL at four estimator lanes for the
DSP's cost-down part: each pair is measured in every second slice block,
on a die 14% smaller, at 1.4 GHz, built by the same scripts with `make
PART=l4`.

<img src="doc/images/neston_iqc_placed.png" width="300" alt="placed layout"> <img src="doc/images/neston_iqc_routed.png" width="300" alt="routed layout">

The placed and the routed layout of release 1.4 (run flow-8, commit
c210d56, drawn from its DEFs by `flow/picture.tcl`): bin ports on the west
edge, the reorder column next to them, the pairing columns straddling the
second feed line, the coefficient and correlation columns around the third
and the power column in the east. The spares are too small to show at this
scale; the hand-off's spare list gives their places.

<img src="doc/images/neston_iqc_l4_placed.png" width="278" alt="placed layout of the four-lane part"> <img src="doc/images/neston_iqc_l4_routed.png" width="278" alt="routed layout of the four-lane part">

The four-lane part's placed and routed layout at the same scale (run
l4-3, from the settings of commit d639223): the same columns in the same
order on a core 10.3 um narrower and 15.4 um shorter, the power column on
the east edge under the fourth pair of feed lines.

**Release 1.5 (`neston_iqc_l4`). Status: not signed off (SIGNOFF OPEN,
with `ir` and `mutants` on rows of `signoff/pending`); release commit
f76acf1.** It was built by the release run, `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of f76acf1 with an empty
build folder and an empty HOME. The run built all three layouts (flow-10,
fix-13 and l4-4, whose final DEFs are byte for byte flow-9's, fix-12's and
l4-3's: sha256 62f7d668..., 0eba5ffe... and 4b75d250...), ran the five
whole sign-off runs one at a time and then every own check with its
negative test, and ended with exit status 0 after 3 h 51 min:

- signoff-26, the four-lane part at 1.4 GHz: SIGNOFF OPEN, 26 passed;
  open: `ir` (its `tool:` row) and `mutants` (25 of 30 against a bar of
  26, its pending row).
- signoff-22 and signoff-23, release 1.4 at 1.5 and 1.4 GHz: SIGNOFF OPEN,
  27 passed, only `ir` open.
- signoff-24 and signoff-25, release 1.4.1 at 1.5 and 1.4 GHz: SIGNOFF
  OPEN, 27 passed; open: `frozen` (the upper masks) and `ir`.

The figures it recorded equal the committed ones at all five levels, so
`runs/signoff.csv` did not change and the checkout stayed clean. `make
PART=l4 handoff handoff-test RUN=l4-4`, `make handoff handoff-test
RUN=flow-10` and `make eco-handoff eco-handoff-test RUN=fix-13` then ran
in the same checkout, and the three manifests name commit f76acf1. The
eight-lane part stays as released: the RTL change of release 1.5
synthesizes to its netlists byte for byte, and its layouts rebuild byte
for byte. The commits after f76acf1 change only documents and run
records; `.ci/run` passed in a fresh clone of 988f477 with an empty HOME
in 28 minutes.

**Releases 1.4 and 1.4.1. Status: not signed off (SIGNOFF OPEN at all
four levels, on rows of `signoff/pending`); release commit a3400d9.**
Release 1.4 (layout flow-9) is release 1.3's RTL, constraints, outline,
pins, pin order, feed points and macros with 1,792 spare cells in its base
layers. Release 1.4.1 (fix-12) adds `STATUS` [15:8] `bad_block_count` as a
metal-only fix on those spares: no cell was added, removed, moved or
resized. Both were built by the release run, `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of a3400d9 with an empty build
folder and an empty HOME, which ran the four whole sign-off runs one at a
time and then every own check, and ended with exit status 0 after 2 h 48 min. Its layouts are
byte for byte those of the earlier runs flow-8 and fix-11 (final DEFs
sha256 62f7d668... and 0eba5ffe...):

- signoff-15, release 1.4 at 1.5 GHz: SIGNOFF OPEN, 27 passed, only `ir`
  open (its `tool:` row).
- signoff-16, release 1.4 at 1.4 GHz: SIGNOFF OPEN, 27 passed, only `ir`
  open.
- signoff-17, release 1.4.1 at 1.5 GHz: SIGNOFF OPEN, 27 passed; open:
  `frozen` (the upper masks, on their pending rows) and `ir`.
- signoff-18, release 1.4.1 at 1.4 GHz: SIGNOFF OPEN, 27 passed; open:
  `frozen` (the upper masks) and `ir`.

The figures it recorded equal the committed ones at all four levels, so
`runs/signoff.csv` did not change and the checkout stayed clean; `make
handoff handoff-test RUN=flow-9` and `make eco-handoff eco-handoff-test
RUN=fix-12` then ran in the same checkout, and the manifests of both
layouts' views name commit a3400d9. `.ci/run` passed in another fresh
clone of a3400d9 with an empty HOME in 19 minutes. The commits after
a3400d9 add release 1.5; with them both layouts still rebuild byte for
byte (rebuild-1 to rebuild-3, and flow-10 and fix-13 in release 1.5's
release run at f76acf1, whose sign-off runs signoff-22 to signoff-25
repeat signoff-15 to signoff-18 figure for figure). The figures below come from
the runs named in each row. The release notes (neston-iqc release notes)
say how release 1.3 and earlier are rebuilt from their commits. The
integration notes (neston-iqc integration notes), with the spare list, are
in `doc/`, and the run table in `runs/` lists every run.

## Targets and results

Release 1.4 (flow-9, built by the release run at a3400d9 and byte for
byte flow-8; sign-off runs signoff-15 at 1.5 GHz and signoff-16 at
1.4 GHz, whose figures equal those of the earlier runs signoff-10,
signoff-14 and signoff-11):

| target | limit | result | run |
|---|---|---|---|
| both levels on one layout | SIGNOFF PASS, or OPEN with only the drop's `tool:` row | 1.5 GHz: OPEN, 27 passed, only `ir` open; 1.4 GHz: OPEN, 27 passed, only `ir` open | signoff-15, signoff-16 |
| setup, func and shift, SS/TT/FF | positive at both grades | 1.5 GHz: +18.2 ps (func, SS, `bin_in_data[271]`); 1.4 GHz: +35.2 ps (func, SS, `bin_in_data[271]`) | signoff-15, signoff-16 |
| hold, func and shift | positive | +3.1 ps (func, FF, `bin_in_data[299]`; our route check, one corner a run, reads +4.3 ps there, and read +8.1 ps with both corners loaded: corner-1) | signoff-15, signoff-16 |
| pins, layers, order, outline, feed points | release 1.2's | all 798 pins, both edges' order, the die and the 40 feed points as in release 1.2 | flow-9 |
| latency, feedback, bins a cycle | 48; within 2 blocks; 16 | 48, 2 blocks, 16 at both grades | signoff-15, signoff-16 |
| coverage | at least 90% | 100% of lines and branches | signoff-15 |
| mutants, all and control | at least release 1.3's (26/30 and 19/20 at 1.5 GHz, 27/30 and 19/20 at 1.4 GHz) | 1.5 GHz: 26 of 30 and 19 of 20; 1.4 GHz: 27 of 30 and 19 of 20 | signoff-15, signoff-16 |
| spares as planned | the floorplan and scan check's spare items pass | 1,792 spares in 20 control and 48 grid clusters, 196 ties, 256 flops on ungated leaves and on chains, 1,536 outputs under M2, no net with a cell's name | flow-9 |
| setup reserve at the read-data D pins | 80 ps at SS at 666 ps | +103.5 ps at 1.5 GHz, +151.5 ps at 1.4 GHz (our extraction); through tapped outputs +20.2 and +68.2 ps (10 ps asked) | flow-9 |
| no hold buffer between a bin pin and its port buffer | none | none (201 in release 1.3) | flow-9 |
| bin-input model arcs | within 3 ps of the block's timing | worst 0.64 ps (`bin_out_data[294]`, SS; 2.82 ps in release 1.3) | flow-9 hand-off |
| SLVT share | at most 35% | 12.9% | flow-9 |
| M6 / M7 grid tracks | 15% / 25% | 14.6% / 22.3% | flow-9 |
| nothing on M8, M9, V7, V8; router violations; DRC; LVS | none; 0; pass | none; 0; drc and lvs pass | flow-9, signoff-15 |
| port registers to the mean clock | within 30 ps at both grades | 5.4 ps | signoff-15 |
| own static drop | at most 3% per rail at each grade's figures | 1.5 GHz (2.15 / 3.22 mW macros): 2.68% VDD, 2.84% VSS at 198.8 mW; 1.4 GHz: 2.50% VDD, 2.65% VSS at 185.4 mW (2.0 / 3.0 mW macros) | flow-9 with signoff-15's and signoff-16's power |
| cells and spares | reported | 105,827 placed (103,373 in release 1.3); spares 1,792 (256 `SDFHx1`, 344 `NAND2x1`, 304 `NOR2x1`, 256 `INVx2`, 128 `XOR2x1`, 88 `XNOR2x1`, 128 each `AOI21x1` and `OAI21x1`, 80 each `AOI22x1` and `OAI22x1`), 1.7% of the cells, 256 um2 (0.9% of the core), and 196 ties | flow-9 |
| utilization | reported | 62% at the floorplan, 71.2% final | flow-9 |
| TT workload power | reported at both grades | 458.2 mW at 1.5 GHz; 428.4 mW at 1.4 GHz | signoff-15, signoff-16 |
| hold buffers | reported | 3,177 | flow-9 |
| gap, our extraction to sign-off's, at the bin inputs | reported; within the flow's allowances | 6.23 ps setup at SS (`bin_in_start`), 2.32 ps hold at FF, 3.56 ps at SS (allowances 6.5, 2.5, 4.0) | flow-9 against signoff-15 |

Release 1.4.1 (fix-12, built by the release run and byte for byte fix-11;
sign-off runs signoff-17 and signoff-18, whose figures equal those of
signoff-12 and signoff-13):

| target | limit | result | run |
|---|---|---|---|
| both levels on the fixed layout | SIGNOFF PASS, or OPEN with only the drop's `tool:` row | 1.5 GHz: OPEN, 27 passed, open `frozen` (the upper-mask layers, on their pending row) and `ir`; 1.4 GHz: OPEN, 27 passed, open `frozen` and `ir` | signoff-17, signoff-18 |
| frozen: base layers, pins, pin order, outline, clock tree | unchanged | all five unchanged; cells added, removed, moved and resized 0 | signoff-17 |
| frozen: M6, M7, V5, V6 held | unchanged | missed: 30 changes on M6 and V5, 20 on M7 and V6, in six of the fix's nets and nine nets the router moved (pending row) | signoff-17 |
| setup and hold | positive at both grades | 1.5 GHz: setup +17.4 ps (func, SS, `in_block` to the estimator's `win_count[14]`), hold +3.1 ps (func, FF); 1.4 GHz: setup +34.5 ps (`bin_in_data[271]`), hold +3.1 ps | signoff-17, signoff-18 |
| only spares used; no new signal wire on M1; chains as release 1.4's | | 76 spares (8 flops, 68 gates, 2 of them turning back inverted taps); no new M1 wire or patch (284 new vias down to spare pins); chains unchanged | fix-12 |
| bench with the count | passes, saturation among its checks | 16 of 16 items, 12 runs, with the count checked in every `STATUS` read, saturation at 255, the exact-cycle read and a core reset at 255; the patched bench fails 11 of 16 on the locked RTL | signoff-17 |
| equivalence, fixed netlist to patched RTL | proved | equivalent (`make eco-equiv`); sign-off `equiv` passes (16,671 registers) | fix-12, signoff-17 |
| coverage; mutants | 90%; at least release 1.4's | 100% lines and branches; 1.5 GHz: 26 of 30 and 19 of 20 (as release 1.4); 27 of 30 and 19 of 20 | signoff-17, signoff-18 |
| own drop; route check and path classes at both grades | 3% per rail; pass | route check, one corner a run, passes at both grades (setup +8.6 ps at 1.5 GHz, +31.9 at 1.4 GHz, hold +4.3 ps, in our extraction); own drop at 1.5 GHz 2.68% VDD, 2.84% VSS at 198.8 mW; at 1.4 GHz 2.50% VDD, 2.65% VSS at 185.5 mW; path classes at both grades, scan shift, four-state reset, pins and hand-off views pass | fix-12 |
| reported | spares used and left, nets rerouted, masks changed, stage time, timing against release 1.4 | spares left: 248 flops, 1,468 gates; 117 nets routed again by the fix stage (164 by sign-off's count); masks M2 to M5, V1 to V4, and M6, M7, V5, V6 in places; 44 s; setup at 1.5 GHz from +13.6 to +8.6 ps and the read-data reserve from 103.5 to 62.1 ps (our extraction) | fix-12 |

Release 1.5, `neston_iqc_l4` (layout l4-4, built by the release run at
f76acf1 and byte for byte l4-3, which was made from the settings of commit
d639223; sign-off run signoff-26 in the release run, whose figures equal
those of the earlier runs signoff-20 at a298ede and signoff-21 at
fc13ffa; own checks by `make l4-own-checks` in the release run, with
signoff-26's power and parasitics):

| target | limit | result | run |
|---|---|---|---|
| level `neston_iqc_l4` | SIGNOFF PASS, or OPEN with only the drop's `tool:` row | missed: OPEN, 26 passed, open `ir` (its `tool:` row) and `mutants` (its pending row) | signoff-26 |
| setup and hold, func and shift, SS/TT/FF | positive | setup +12.4 ps (func, SS, `bin_in_data[223]`); hold +8.1 ps (func, FF, a scan link); our route check +9.9 and +6.7 ps, one corner a run | signoff-26, l4-4 |
| bench at 4 lanes | every test of the 8-lane list passes | 12 runs pass (16 of 16 items), with the step clamp, `PARAM` = 0x3004, accumulator readback and convergence at (1, 1) and a write of (1, 0) | signoff-26 |
| latency, feedback, bins a cycle | 48 exactly; within 2 blocks; 16 | 48 (spread 0), 2 blocks, 16 | signoff-26 |
| coverage | at least 90% | 100% of lines and branches | signoff-26 |
| mutants | reported, each survivor with a better test or a committed proof | 25 of 30 (bar 26) and 19 of 20; a new full-scale test caught one; survivors 24 and 29 proved to change nothing (`make redundant-proof`); 0, 25 and 16 argued in the run record | signoff-26 |
| equivalence to the RTL at 4 lanes | proved | equivalent (`make PART=l4 equiv`, 5,363 points); sign-off `equiv` and `rtl` pass | l4-4 |
| cells | reported against the 8-lane part, within 152,000 | 74,930 synthesized (87,875 for the 8-lane part at 714 ps), of them 19,780 in the estimator (33,214); 91,059 placed with signal pins | l4-synth-2, l4-4 |
| outline | 61% at 1.5:1, `die_area_um2` goal | die 131.058 x 195.480 um, 25,619 um2 (29,840 for the 8-lane part), goal passes; utilization 64% at the floorplan, 74.8% final | l4-4, signoff-26 |
| SLVT share | at most 35% | 11.2% | l4-4 |
| M6 / M7 grid tracks | 15% / 25% | 14.4% / 22.9% | l4-4 |
| nothing above M7; router violations; DRC; LVS | none; 0; pass | none; 0; drc and lvs pass | l4-4, signoff-26 |
| port registers to the mean clock | within 30 ps | `clocks` passes | signoff-26 |
| own static drop | at most 3% per rail at the 1.4 GHz figures, 20 feed points a rail | 2.79% VDD, 2.68% VSS at 172.7 mW, 20 points a rail, all inside the core | l4-4 with signoff-26's power |
| spares | as planned, spare check passes | 1,764 spares in 20 control and 46 grid clusters, 192 ties, every gate output under M2 and M3 blockages, spare flops within 12.1 ps of their anchors' clock | l4-4 |
| setup reserve; tap reserve | 80 ps at the read-data registers; sized for the longest tap (15 ps) | +105.6 ps; +20.3 ps | l4-4 |
| no hold buffer between a bin pin and its port buffer | none | none | l4-4 |
| TT workload power | reported against 428.4 mW | 368.9 mW (sign-off's count, which holds the register files twice, as the 8-lane figure does) | signoff-26 |
| hold buffers; extraction gap at the bin inputs | reported | 4,503 (3,177 on flow-9); 3.97 ps setup at SS, 2.06 ps hold at FF, 3.89 ps at SS (margins 6.5, 2.5, 4.0) | l4-4 against signoff-26 |
| 8-lane part | flow-9, fix-12 byte for byte; the four sign-off runs as in releases 1.4 and 1.4.1; bench figures at least release 1.4's | netlists byte for byte (bca5089); final DEFs byte for byte (flow-10, fix-13); the four runs OPEN as signoff-15 to signoff-18, figure for figure; bench 16 of 16, coverage 100%, mutants 26 of 30 and 19 of 20 at 1.5 GHz, 27 of 30 and 19 of 20 at 1.4 GHz, on both layouts | flow-10, fix-13, signoff-22 to signoff-25 |

## What is closed and what is open

Closed: the specification with its interface, floorplan and clocking
(`doc/`), the design reviews (of the plan, the smoothing change, the
register-file clock gates, the update count, the 1.5 GHz grade, and the
spare plan with the bad block count), a bit-exact reference model with its
checks and vectors, the full-size RTL (locked at release 1.3's), the locked
bench written from the specification, convergence runs, one set of
constraints for `func` and `shift` at both grades, the derived seven-layer
platform, synthesis, the floorplan with the fixed outline, the power grid,
scan swap and stitch, spare insertion after global placement with its
check, placement, clock trees, routing to zero router violations with the
setup reserve for fixes, threshold recovery, the bin inputs' balancing with
their pin nets kept one wire, the final GDS, the route check and path classes
(one corner a run), the extraction gap check, pins against release 1.2, the hand-off views with
the spare list, the metal-only fix stage with its patches, checks and
equivalence, a proof that `ready_seen`'s reset value reaches no port, and
the release run of both releases at a3400d9 (`make signoff
SIGNOFF_FLAGS=--record` from a clean checkout, exit status 0). For the
four-lane part: the design review's rows D1 to D5, the specification,
interface, microarchitecture and model at 4 lanes, the step clamp at the
smallest window for every lane count, the bench with the lane count as a
setting and its four-lane top, convergence runs at 4 lanes, the part as a
setting of the flow (`make PART=l4`) with its outline, feed phase and
spare settings, its layout and route check, its whole sign-off, every own
check with its negative test at its level, the proofs of two redundant
bits, its hand-off views under `neston_iqc_l4`, and release 1.5's release
run of all five levels at f76acf1 (`make signoff SIGNOFF_FLAGS=--record`
from a clean checkout, exit status 0).

Open, with its row in `signoff/pending`:

- the sign-off's static drop at each level (`tool:` rows): the command adds
  its macro power to the macros' Liberty power, which already carries it;
  the own check `make check-drop` at each grade's figures stands in;
- release 1.4.1's upper masks: the fix changes M6, M7, V5 and V6 in a few
  places (rows `neston_iqc_fix_1500:frozen:layer/*` and
  `neston_iqc_fix:frozen:layer/*`), after eleven trials of the fix stage
  (the run record of release 1.4.1);
- the four-lane part's mutants, 25 of 30 against a bar of 26 (row
  `neston_iqc_l4:mutants:all`): two survivors change bits that never take
  the mutant's value (proved), and three change nothing that legal
  stimulus reaches (argued, with a search of 26,226 framing cases).

Known weaknesses:
- On the eight-lane part the flow's stages after routing (threshold
  recovery, the bin inputs' balancing and their SLVT step) time both
  corners in one run, where the port budgets count from a register chosen
  for both corners at once. At FF that reads the bin inputs' hold 3.8 ps
  better than a run with FF alone, so their FF floor of 6.5 ps gave 4.3 ps
  in our extraction and +3.1 ps at sign-off (`bin_in_data[299]`). The
  four-lane part times them one corner a run (`ROUTED_CORNERS`); the
  eight-lane part keeps the released way, since changing it changes its
  layout.
- Mutant 9 at the 1.5 GHz level survives, and it is no reset-value
  inversion that no port can show, as release 1.3 said: it inverts
  `ready_seen`'s next value in every cycle, and the proof's miter shows it
  at `config_req` a few cycles after a reset. The locked bench reaches it at
  1.4 GHz only. Survivors 0, 16 and 29 and control survivor 98 stay as
  before.
- On the eight-lane part the tap reserve of 10 ps was derived for a short
  stub (the fix's tap on `in_block` cost 11.6 ps), and the spares' output
  blockages keep the pin's M2 segment but no way up to M3 (review row R6).
  The four-lane part keeps 15 ps and an M3 blockage over each output, which
  its floorplan check counts. The spare flops' clock against their anchors
  (row R7) is now checked at both parts (within 7.7 ps on flow-9).
- The four-lane part's bin inputs keep the eight-lane part's margins to
  sign-off's parasitics; its measured gap at hold at SS (3.89 ps) stands
  0.11 ps inside the 4.0 ps margin.
- Shift is timed at 100 MHz only; the DRC deck runs on 66 of 330 windows;
  LVS is a trace of metal and vias; the register files have a typical view
  only; an update count answer held across a swap is judged only over the
  read's window.

Known limitation: the estimator gives one correlation per pair for two
coefficients, so the loop removes an image that is equal at k and -k and
leaves half of the difference; an I/Q skew (odd in frequency) is not
corrected. The specification (Convergence) states the settling point.

## Building and testing

The test command, which CI runs:

    make ci

It runs `signoff run signoff/neston_iqc_1500.toml --only
lock,design,bench,coverage,mutants` (the bench at 0.666 ns) after checking
that `design_1500.json` is `design.json` at 0.666 ns, the model checks, the
stack check, the bench vectors at 4 and 1 lanes, the update count's wrap,
the convergence runs and their negative test, the GDS layer check's
negative test, the proof of `ready_seen`'s reset value and its negative
test, the flow at full size with the 1.5 GHz constraints through detailed
routing to GDS with the floorplan's drop estimate and its negative test,
the early sign-off on the placed layout at both levels, and on the final
layout the route check at both grades in func and shift, each corner in a
run of its own (negative slack passes only where `signoff/pending` lists
it), with its negative test, the floorplan and scan check, the spare
check's negative test, the pin, outline and feed-point check against
release 1.2 with its negative test, the GDS layer check, the final-layout
check with its negative test, the scan shift and four-state reset runs
with their negative tests, the hold-link census with its negative test, the
table of worst paths by class at both grades with its negative test, the
connection trial, and the equivalence of the final netlist with the RTL.
For the four-lane part it runs `signoff run signoff/neston_iqc_l4.toml
--only design,bench`, the convergence runs at 4 lanes with their negative
test, the proofs of the redundant bits with their negative test, and the
part's flow through detailed routing to GDS with the floorplan's drop and
its negative test, the early sign-off on its placed layout, its route check
and the equivalence of its final netlist with the RTL at 4 lanes.

`make signoff` builds both layouts, runs the three whole sign-off runs one
at a time (revision B with `signoff/neston_iqc_1500.toml` and
`signoff/neston_iqc.toml`, the four-lane part with
`signoff/neston_iqc_l4.toml`), and then every own check with its negative
test: lanes, wrap, convergence, the proofs of `ready_seen` and of the
surviving mutants, floorplan drop, floorplan and scan with the spares, pins
against release 1.2, route at both grades, GDS layers, final layout, the
own drop at each grade's figures, scan shift, four-state reset, hold-link
census, macro power at each grade, path classes at both grades,
`scan_en`'s arrival, the extraction gap, equivalence, the connection trial
and the hand-off views; then on the four-lane part its convergence runs
and proofs and the same layout checks at its one grade (`make
l4-own-checks`). No negative test is left to CI. It fails if any part
fails. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

`make PART=l4 <target>` runs a flow stage or check of the four-lane part
in `build/l4`, with its settings in `l4/part.mk` and `flow/config_l4.mk`;
`make l4-src`, `l4-bench`, `l4-test`, `l4-converge`, `l4-flow`,
`l4-signoff` and `l4-own-checks` are its own targets (`l4/l4.mk`).

`make connection-trial` wires every pin of the access and framing spare
clusters on a copy of the final database with the fix stage and judges the
result (`build/trial/connection_trial.rpt`); its known misses are listed
with their reasons in `eco/trial_pending`. `make eco FIX_RTL=DIR` runs the
metal-only fix stage for a folder of patched RTL on the final database:
it synthesizes the RTL, maps the difference onto the spare gates, places it
on free spares and routes it on M2 to M5 (its report is `fix.rpt` in the
fix's reports), and `make eco-checks` and `eco-equiv` judge it. The whole
stage with its checks last ran on release 1.4.1's fix, at release 1.5's
commit f76acf1, whose `make signoff` rebuilds releases 1.4 and 1.4.1; on
this commit only the connection trial runs its layout step.

Other targets: `make synth`, `make floorplan place cts route final`, `make
picture` and `make picture-final`, `make model`, `make vectors`, `make
lanes`, `make converge`, `make count-wrap`, `make path-classes` (or `make
path-classes-grade GRADE=1400`, with `PATHS_ODB` for another layout), `make
hold-links`, `make macro-power`, `make scan-en-arrival`, `make
extraction-gap` (with `GAP_SPEF_DIR`, a sign-off run's parasitics), `make
ready-seen-proof`, `make mutant-proofs`, `make pin-table` (the table of a
released layout), `make design-grades`, and `make handoff`, which writes
the views that chip integration takes into `build/handoff`: the GDS, an
abstract LEF, the netlist, a func and a shift timing model and the SPEF at
SS, TT and FF, standalone SDC for func and shift at each grade, the stack
derivation with its check, the spare list (`neston_iqc_spares.tsv`), and
`MANIFEST.tsv` (size, sha256, commit and `RUN` of each view). It then
checks the views against each other, the DEF and the block's own timing at
every bin, register and scan port at SS, TT and FF, and `make
handoff-test` shows that check failing on spoiled copies.

The project needs the sign-off command `signoff`, SymbiYosys with Yices for
the proofs, Python 3, Tcl, the ASAP7 kit in `$FLOW_HOME/platforms/asap7`
with OpenROAD-flow-scripts, OpenROAD and KLayout, and the tools listed in
`tools/README.rst`, which also says which tool runs each step. The build
folder `build/` is not part of the repository; every result in it is
rebuilt from committed files. `design_1500.json` is generated from
`design.json` by `flow/design_grade.py` and `flow/release12_pins.tsv` from
release 1.2's final DEF by `flow/pin_table.py`.

# neston-iqc

neston-iqc is the frequency-dependent IQ-imbalance equalizer slice of an 800G
coherent DSP. Every 32 cycles it takes a 512-bin slice block (16 complex bins
a cycle), pairs each bin with its mirror, corrects each pair with a 2x2
widely-linear matrix with a unit diagonal, and returns the bins in their
arrival order exactly 48 cycles later. Estimator lanes measure the residual
image of the corrected pairs, and an update engine steps the 512 coefficients
once per window of slice blocks. It is one flat block, `neston_iqc`, in ASAP7
on a seven-layer stack (M1 to M7), with about 108,000 placed cells and 42
register-file macros. One layout serves two speed grades: 1.5 GHz
(`core_clk` at 666 ps) for the DSP's 144 GS/s part and 1.4 GHz (714 ps).
The layout carries 1,792 spare cells for metal-only fixes. Release 1.6 is
revision B of this eight-lane part, its next full mask set: release 1.4.1's
`STATUS` [15:8] `bad_block_count`, which was a metal-only fix, is in the
RTL, each block takes its whole configuration set at one edge, and the
layout takes the settings that release 1.4's findings gave. A derivative,
`neston_iqc_l4` (release 1.5), is the same RTL at four estimator lanes for
the DSP's cost-down part: each pair is measured in every second slice
block, on a die 14% smaller, at 1.4 GHz, built by the same scripts with
`make PART=l4`.

<img src="doc/images/neston_iqc_placed.png" width="300" alt="placed layout"> <img src="doc/images/neston_iqc_routed.png" width="300" alt="routed layout">

The placed and the routed layout of revision B (run flow-20, the RTL of
27176a7, rebuilt byte for byte at 11fc856, 76a7aa4 and b7f710c, drawn from its DEFs by
`flow/picture.tcl`): bin ports on the west edge, the reorder column next
to them, the pairing columns straddling the second feed line, the
coefficient and correlation columns around the third and the power column
in the east. The spares are too small to show at this scale; the
hand-off's spare list gives their places.

<img src="doc/images/neston_iqc_l4_placed.png" width="278" alt="placed layout of the four-lane part"> <img src="doc/images/neston_iqc_l4_routed.png" width="278" alt="routed layout of the four-lane part">

The four-lane part's placed and routed layout at the same scale (run
l4-9, commit 76a7aa4, rebuilt byte for byte at b7f710c): the same columns in the same order on a core
10.3 um narrower and 15.4 um shorter, the power column on the east edge
under the fourth pair of feed lines.

**Release 1.6 (revision B). Status: not released.** This commit mends how
a block takes its configuration: `iqc_update` took `step` and `freeze` one
edge after the edge that takes a block's `enable` and its window's n, so a
set that reached the core between the two was split, and at 8 lanes a
one-block window could run with n = 0 and s = 0. Each block now takes all
four fields at its start (neston-iqc specification, RTL freeze). The
bench's new `config_sets` test fails without the mend and passes with it.
Both parts' netlists change, so both have new layouts, flow-20 and l4-9,
each equivalent to the mended RTL. The figures below come from runs in
the working build with the RTL of 27176a7, up to commit 157cfef, named in
each row, with both layouts rebuilt byte for byte at 76a7aa4 and b7f710c:

- signoff-33 and signoff-34, revision B at 1.5 and 1.4 GHz without
  `--record`: SIGNOFF FAIL, 27 passed, `ir` open on its `tool:` row and
  `record` failed, because `runs/signoff.csv` still holds release 1.4's
  figures (51,957 excepted endpoints measured, 51,918 recorded). signoff-33
  ran the bench before `config_sets` was added; signoff-34 and CI run it.
- signoff-35, the four-lane part with `--record`: SIGNOFF OPEN, 26 passed, open `ir` (its `tool:` row) and `mutants` (25 of 30 against a bar of 26, its pending row), figures recorded.
- every own check of both layouts with its negative test, the connection
  trials with their listed misses included, and the hand-off views of both
  layouts with their check, written at b4dbb8c (the worst model arc 0.65 ps
  off the block's timing on flow-20 and 0.63 ps on l4-9, 3 ps allowed).

The release run (`make signoff SIGNOFF_FLAGS=--record` in a clean clone
with an empty build folder) has not been run on these layouts. Until it
has, the eight-lane levels' `record` check fails against release 1.4's
figures. `.ci/run` passed in a fresh clone of 88e0517 with an empty HOME in 40 minutes (2,417 s, beside other runs in its first minutes), and the final DEFs it built were flow-20's and l4-9's byte for byte; the commits after it change only documents.

Releases 1.4, 1.4.1 and 1.5 are described in the release notes (neston-iqc
release notes), with their release commits a3400d9 and f76acf1; `make
signoff` at f76acf1 rebuilds releases 1.4 and 1.4.1, and `make l4-flow`
at 68d6491 rebuilds release 1.5's layout l4-4 byte for byte. The
metal-only fix stage that made release 1.4.1 (`make eco`) stays in `eco/`
outside the build and CI, where the connection trial uses only its layout
step; its last whole run was release 1.4.1's fix at f76acf1. The
integration notes (neston-iqc integration notes), with the spare list, are
in `doc/`, and the run table in `runs/` lists every run.

## Targets and results

Revision B, levels `neston_iqc_1500` and `neston_iqc` (layout flow-20,
sign-off runs signoff-33 and signoff-34, own checks at 157cfef with
signoff-34's power and signoff-33's parasitics):

| target | limit | result | run |
|---|---|---|---|
| both levels on one layout | SIGNOFF PASS, or OPEN with only the drop's `tool:` row | missed: at both grades SIGNOFF FAIL, 27 passed, `ir` open on its `tool:` row, `record` failed against release 1.4's recorded figures (the runs were made without `--record`) | signoff-33, signoff-34 |
| setup, func and shift, SS/TT/FF | positive at both grades (release 1.4: +18.2 and +35.2 ps) | 1.5 GHz: +5.6 ps (func, SS, `bin_in_data[312]`); 1.4 GHz: +22.6 ps (same path); our route check +7.3 and +29.1 ps | signoff-33, signoff-34, flow-20 |
| hold, func and shift | at least +4.0 ps at sign-off (release 1.4: +3.1) | +8.9 ps (FF, a scan link in the reorder); the bin inputs keep +7.7 ps at FF in our route check (floor 7.0) | signoff-33, signoff-34, flow-20 |
| one configuration set a block | `config_sets` fails without the mend and passes with it | fails at 666 and 714 ps before the mend (80 of 80 seeds), passes after it (80 of 80), in the twelfth bench run | signoff-34, CI |
| bench at 8 lanes | every test with release 1.4.1's count checks | 12 runs, 16 of 16 items | signoff-33, signoff-34 |
| coverage; mutants | 90%; at least release 1.4.1's (26/30, 19/20 at 1.5 GHz; 27/30, 19/20 at 1.4 GHz), each survivor with a better test or a proof | 100% of lines and branches; 27 of 30 at both grades, but 18 of 20 in the control draw: control 105, newly drawn from the mended RTL, survives without a proof (missed; see below); 16 proved (`make mutant-proofs`); 0, 29 and control 98 in the reorder not proved | signoff-33, signoff-34 |
| equivalence | final netlist to the mended RTL | `make equiv` equivalent; sign-off `equiv` passes | flow-20, signoff-33 |
| spares as planned | the spare check passes | 1,792 spares in 20 control and 48 grid clusters, 196 ties, 1,536 gate outputs under M2 and M3 blockages, spare flops within 4.1 ps of their anchors' clock | flow-20 |
| tap reserve; read-data reserve | 15 ps at tapped outputs; 80 ps at SS at 666 ps | +20.5 ps; +99.0 ps (our extraction; +68.5 and +147.0 ps at 1.4 GHz) | flow-20 |
| connection trial | passes | missed: all 1,408 pins joined, no open, 0 router violations, no blockage left; 54 nets changed on M6, M7, V5 or V6, and the tapped `in_valid` ends at -7.1 ps (both listed) | flow-20 |
| pins, pin order, outline, feed points | release 1.2's | all 798 pins, both edges' order, the die and the 40 feed points as in release 1.2 | flow-20 |
| latency, feedback, bins a cycle | 48; within 2 blocks; 16 | 48 (spread 0), 2 blocks, 16 at both grades | signoff-33, signoff-34 |
| SLVT share; M6 / M7 grid tracks | at most 35%; 15% / 25% | 14.9% (16,012 of 107,785 cells); 14.6% / 22.3% | flow-20 |
| nothing on M8, M9, V7, V8; router violations; DRC; LVS | none; 0; pass | none; 0; drc and lvs pass | flow-20, signoff-33 |
| port registers to the mean clock | within 30 ps | `clocks` passes at both grades | signoff-33, signoff-34 |
| own static drop | at most 3% per rail at each grade's figures | 1.5 GHz (2.15 / 3.22 mW macros): 2.71% VDD, 2.91% VSS at 200.6 mW; 1.4 GHz: 2.52% VDD, 2.71% VSS at 187.1 mW | flow-20 |
| cells | reported against revision B before the mend | 90,579 synthesized (90,979 by the same count on flow-17), 107,785 placed (107,100) | signoff-33, flow-20 |
| utilization | reported | 69.6% after placement, 71.8% final | flow-20 |
| TT workload power | reported (459.6 and 429.8 mW) | 459.9 mW at 1.5 GHz, 430.0 mW at 1.4 GHz | signoff-33, signoff-34 |
| hold buffers; extraction gap at the bin inputs | reported; within the flow's allowances | 2,654 hold buffers (2,606 on flow-17); gap 6.91 ps setup at SS, 0.80 ps hold at FF, 1.33 ps at SS, within 7.5, 3.0 and 4.5 ps | flow-20 against signoff-33 |

The four-lane part, `neston_iqc_l4` (layout l4-9 at 76a7aa4, sign-off run
signoff-35 at 157cfef, own checks with signoff-35's power and
parasitics):

| target | limit | result | run |
|---|---|---|---|
| level `neston_iqc_l4` | SIGNOFF PASS, or OPEN with only the drop's `tool:` row | missed: OPEN, 26 passed, open `ir` (its `tool:` row) and `mutants` (its pending row) | signoff-35 |
| setup and hold, func and shift, SS/TT/FF | positive | setup +13.0 ps (func, SS, `bin_in_data[120]`); hold +7.5 ps (func, FF); our route check +17.2 and +7.4 ps, one corner a run | signoff-35, l4-9 |
| bench at 4 lanes | every test of the 8-lane list passes | 12 runs pass (16 of 16 items), `config_sets` included | signoff-35 |
| latency, feedback, bins a cycle | 48 exactly; within 2 blocks; 16 | 48 (spread 0), 2 blocks, 16 | signoff-35 |
| coverage | at least 90% | 100% of lines and branches | signoff-35 |
| mutants | reported, each survivor with a better test or a committed proof | missed: 25 of 30 (bar 26) and 19 of 20, the survivors of release 1.5: 24 and 29 proved to change nothing (`make redundant-proof`), 16 proved with `scan_en` low (`make mutant-proofs`), 0 and 25 in the reorder not proved | signoff-35 |
| equivalence to the RTL at 4 lanes | proved | equivalent (`make PART=l4 equiv`); sign-off `equiv` and `rtl` pass | l4-9, signoff-35 |
| cells | reported against the 8-lane part, within 152,000 | 75,358 synthesized by the sign-off's count (90,579 for the 8-lane part at 666 ps); 90,611 placed with signal pins | l4-9, signoff-35 |
| outline | 61% at 1.5:1, `die_area_um2` goal | die 131.058 x 195.480 um, 25,619 um2; utilization 72.2% after placement, 74.8% final | l4-9, signoff-35 |
| SLVT share | at most 35% | 10.7% | l4-9 |
| M6 / M7 grid tracks | 15% / 25% | 14.4% / 22.9% | l4-9 |
| nothing above M7; router violations; DRC; LVS | none; 0; pass | none; 0; drc and lvs pass | l4-9, signoff-35 |
| own static drop | at most 3% per rail at the 1.4 GHz figures, 20 feed points a rail | 2.64% VDD, 2.67% VSS at 172.3 mW, 20 points a rail, all inside the core | l4-9 with signoff-35's power |
| spares | as planned, spare check passes | 1,764 spares in 20 control and 46 grid clusters, 192 ties, every gate output under M2 and M3 blockages, the farthest control cell 8.2 um from its anchors' centre | l4-9 |
| setup reserve; tap reserve | 80 ps at the read-data registers; sized for the longest tap (15 ps) | +107.0 ps; +22.1 ps | l4-9 |
| connection trial | passes | missed: all 1,408 pins joined, no open, 0 router violations, no blockage left; 274 nets changed on M6, M7, V5 or V6 and the tapped `in_valid` ends at -8.2 ps (both listed) | l4-9 |
| bin inputs in the route check | setup at least the 13 ps allowance, hold at FF at least the 6.5 ps floor | +19.6 ps and +7.4 ps | l4-9 |
| TT workload power | reported against 428.4 mW | 368.4 mW (sign-off's count, which holds the register files twice, as the 8-lane figure does) | signoff-35 |
| extraction gap at the bin inputs | within the part's allowances (13, 2.5, 4.0 ps) | 7.93 ps setup at SS, 0.44 ps hold at FF, 1.05 ps at SS | l4-9 against signoff-35 |

## What is closed and what is open

Closed: the specification with its interface, floorplan and clocking
(`doc/`), the design reviews (of the plan, the smoothing change, the
register-file clock gates, the update count, the 1.5 GHz grade, the spare
plan with the bad block count, the four-lane part and revision B), a
bit-exact reference model with its checks and vectors, the full-size RTL
with the bad block count in it and one configuration set for each block,
the bench written from the specification around its locked top, with the
test of that set, convergence runs at 8, 4 and 1 lanes, one set of
constraints for `func` and `shift` at both grades, the derived seven-layer
platform, synthesis, the floorplan with the fixed outline, the power grid,
scan swap and stitch, spare insertion after global placement with its
check, placement, clock trees, routing to zero router violations with the
setup reserve for fixes, the steps after routing one corner a run
(threshold recovery, the bin inputs' balancing with their pin nets kept
one wire, the threshold step with the capture registers and the bin
outputs), the final GDS, the route check and path classes (one corner a
run), the extraction gap check, pins against release 1.2, the hand-off
views with the spare list, the metal-only fix stage with its connection
trial, proofs of `ready_seen`'s reset value, of two redundant bits, of a
coefficient memory's write enable and of two framing invariants, and both
parts' layouts of the mended RTL, each equivalent to it.

Open, with its row in `signoff/pending` or `eco/trial_pending` where it
has one:

- the release run on the mended layouts, with `--record`: until it has
  run, the eight-lane levels' `record` check fails against release 1.4's
  recorded figures, on excepted endpoints alone (51,957 on flow-20 against
  51,918; rows `neston_iqc:record:excepted_endpoints` and
  `neston_iqc_1500:record:excepted_endpoints`, which the release run
  removes);
- the sign-off's static drop at each level (`tool:` rows): the command adds
  its macro power to the macros' Liberty power, which already carries it;
  tried again on flow-20, with the same result (6.63% VDD at 1.5 GHz); the
  own check `make check-drop` at each grade's figures stands in;
- the connection trial's upper layers at both parts: the fix stage keeps
  its own nets on M2 to M5, but the router moves the M6 and M7 wires of
  held nets (54 on flow-20, 271 on l4-9) to make way for the trial's 460
  nets, so a fix of all eight access and framing clusters would change M6,
  M7, V5 and V6; and at both parts the tapped `in_valid` after the trial
  (-7.1 ps at 1.5 GHz on flow-20, -8.2 ps at 1.4 GHz on l4-9), whose net
  grows to 23 to 27 um in the trial's routing for a reason not yet found;
- mutants: at 8 lanes the control draw of the mended RTL leaves 18 of 20,
  under release 1.4.1's 19 of 20. The new survivor 105 (unit 4's direct
  accumulator readback no longer waiting for a lane's read or for a write
  two stages off) acts only in a cycle with a lone slot in the estimator's
  first stage, which slot runs of 32 never leave; a monitor of that state
  saw it in none of the twelve bench runs nor in 2.4 million cycles of
  random traffic at each of 8 and 4 lanes, and the outputs with and
  without the mutant hashed equal. That is simulation, not a proof, and no test can catch it, so it
  stays open. Survivors 0 and 29 and control 98 in the reorder are
  unproved; at 4 lanes 25 of 30 against a bar of 26 (row `neston_iqc_l4:mutants:all`): 16, 24 and 29 are proved to change nothing that legal use reaches, and the reorder survivors 0 and 25 are not, because the prover did not finish the bound on the words in use.

Known weaknesses:
- The bin inputs' registers stand where their loads pull them, a third of
  them more than 30 um from their pins, so on revision B the steps after
  routing need the capture register's SLVT twin and a stronger buffer on
  some inputs to reach their setup floor (neston-iqc clocking, Port
  registers). At 4 lanes a weak hold buffer on a long wire gave a 12.71 ps
  setup gap to sign-off's extraction on l4-7; the part keeps a larger
  margin (18 ps goal, 13 ps allowance) instead of removing the cause.
- `config_sets` catches the split at every seed tried (40 at each grade),
  but its reach at 1.5 GHz, where the two clocks' phases drift faster, is
  measured, not proved. The bench cannot see the transfers, so it takes
  on trust that `WINDOW` and `STEP` written behind `CTRL` travel together,
  and its reference model also accepts a block on the set that `WINDOW`
  alone leaves, so it would pass a register side that sent the two in
  separate transfers.
- The bench's register driver looks at `reg_rst_n` before `csr_ack` at
  each edge, so it may count an acknowledge in the first cycle of a
  register reset as abandoned, which the interface now says completes its
  request. This was found by reading the bench and has not been tried.
- The bench fails a core access only after 30 `reg_clk` cycles, not at
  the round trip that the interface gives (Register port), so it would
  pass a crossing a few cycles slower than the document. This was found
  by reading the bench.
- Shift is timed at 100 MHz only; the DRC deck runs on 66 of 330 windows;
  LVS is a trace of metal and vias; the register files have a typical view
  only; an update count answer held across a swap is judged only over the
  read's window.
- The sram proof of mutant 16 takes ideal clocks and inputs that change
  only at the rising edge.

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

# neston-iqc

neston-iqc is the frequency-dependent IQ-imbalance equalizer slice of an 800G
coherent DSP. Every 32 cycles it takes a 512-bin slice block (16 complex bins
a cycle), pairs each bin with its mirror, corrects each pair with a 2x2
widely-linear matrix with a unit diagonal, and returns the bins in their
arrival order exactly 48 cycles later. Estimator lanes measure the residual
image of the corrected pairs, and an update engine steps the 512 coefficients
once per window of slice blocks. It is one flat block, `neston_iqc`, in ASAP7
on a seven-layer stack (M1 to M7), with about 107,000 placed cells and 42
register-file macros. One layout serves two speed grades: 1.5 GHz
(`core_clk` at 666 ps) for the DSP's 144 GS/s part and 1.4 GHz (714 ps).
The layout carries 1,792 spare cells for metal-only fixes. Release 1.6 is
revision B of this eight-lane part, its next full mask set: release 1.4.1's
`STATUS` [15:8] `bad_block_count`, which was a metal-only fix, is in the
RTL, and the layout takes the settings that release 1.4's findings gave.
A derivative, `neston_iqc_l4` (release 1.5), is the same RTL at four
estimator lanes for the DSP's cost-down part: each pair is measured in
every second slice block, on a die 14% smaller, at 1.4 GHz, built by the
same scripts with `make PART=l4`.

<img src="doc/images/neston_iqc_placed.png" width="300" alt="placed layout"> <img src="doc/images/neston_iqc_routed.png" width="300" alt="routed layout">

The placed and the routed layout of revision B (run flow-18, commit
f9769fa, the mended layout, drawn from its DEFs by `flow/picture.tcl`):
bin ports on the west edge, the reorder column next to them, the pairing
columns straddling the second feed line, the coefficient and correlation columns around the third
and the power column in the east. The spares are too small to show at this
scale; the hand-off's spare list gives their places.

<img src="doc/images/neston_iqc_l4_placed.png" width="278" alt="placed layout of the four-lane part"> <img src="doc/images/neston_iqc_l4_routed.png" width="278" alt="routed layout of the four-lane part">

The four-lane part's placed and routed layout at the same scale (run
l4-3, from the settings of commit d639223, which l4-6 rebuilds byte for
byte): the same columns in the same order on a core 10.3 um narrower and
15.4 um shorter, the power column on the east edge under the fourth pair
of feed lines.

**Release 1.6 (revision B). Status: not released.** The release run,
`make signoff SIGNOFF_FLAGS=--record` in a clean clone of 8ecf068 with an
empty build folder and an empty HOME, ended with exit status 2 after
8,971 s (2 h 30 min), because one own check failed: the extraction gap at
the bin inputs, 2.51 ps for hold at FF and 4.14 ps at SS against the 2.5
and 4.0 ps that the flow allowed. Everything else in it passed:

- revision B's layout (flow-17, final DEF byte for byte flow-16's, sha256
  a0ad5c4a...) and the four-lane part's (l4-6, byte for byte l4-4's,
  4b75d250..., now made from `rtl/`);
- signoff-29 and signoff-30, revision B at 1.5 and 1.4 GHz: SIGNOFF OPEN,
  26 passed, only `ir` open (its `tool:` row). Their `lock` check did not
  apply, because the clone had no lock folder beside it; it applied and
  passed in the four-lane run and in CI;
- signoff-31, the four-lane part: SIGNOFF OPEN, 26 passed; open: `ir` and
  `mutants` (25 of 30 against a bar of 26), figure for figure as
  signoff-26;
- every other own check of both layouts with its negative test, the
  connection trials with their listed misses included, and the hand-off
  views of both layouts with their check (the worst bin-port model arc
  0.61 ps off the block's timing on flow-17, against 3 ps allowed; the
  manifests name 8ecf068 marked dirty, because `--record` had renewed
  `runs/signoff.csv` by then).

The mend, at f9769fa, takes revision B's allowances from its own measured
gap (3.0 ps at FF, 4.5 ps at SS) and raises the balancing's floors with
them, so that the bin inputs keep 4 ps of hold at sign-off. It changes
revision B's layout (flow-18, final DEF 69af2462...), whose route check
passes at both grades; the four-lane part keeps its allowances and l4-4
rebuilds byte for byte. A whole sign-off run of flow-18 at 1.5 GHz
(signoff-32, without `--record`) passed 27 checks with `ir` open and
`record` failed, because `runs/signoff.csv` still holds release 1.4's
figures (51,918 excepted endpoints recorded, 51,942 measured); setup was
+8.5 ps and hold +7.9 ps, and the extraction gap against it (5.83, 2.61
and 4.15 ps) passes the new allowances. The release run is to be repeated
at one commit, with `--record`. The figures below
come from the runs named in each row, at 8ecf068 unless a row says
otherwise. `.ci/run` passed in a fresh clone of 57d70e5 with an empty HOME
in 26 minutes (1,588 s), its sign-off `lock` check applying; the commits
after it change only documents and pictures.

Releases 1.4, 1.4.1 and 1.5 are described in the release notes (neston-iqc
release notes), with their release commits a3400d9 and f76acf1; `make
signoff` at f76acf1 rebuilds releases 1.4 and 1.4.1. The integration notes
(neston-iqc integration notes), with the spare list, are in `doc/`, and the
run table in `runs/` lists every run.

## Targets and results

Revision B, levels `neston_iqc_1500` and `neston_iqc` (flow-17 and
signoff-29, signoff-30 in the release run at 8ecf068; own checks in the
same run, with those sign-off runs' power and parasitics; flow-18 at
f9769fa where a row names it):

| target | limit | result | run |
|---|---|---|---|
| both levels on one layout | SIGNOFF PASS, or OPEN with only the drop's `tool:` row | 1.5 GHz: OPEN, 26 passed, only `ir` open; 1.4 GHz: OPEN, 26 passed, only `ir` open (`lock` not applicable in the clone) | signoff-29, signoff-30 |
| setup, func and shift, SS/TT/FF | positive at both grades (release 1.4: +18.2 and +35.2 ps) | 1.5 GHz: +11.7 ps (func, SS, `bin_in_data[317]`); 1.4 GHz: +28.7 ps (same path); our route check +10.4 and +29.0 ps | signoff-29, signoff-30, flow-17 |
| hold, func and shift | at least +4.0 ps at sign-off (release 1.4: +3.1) | +8.3 ps (FF, a scan link in the correction); the bin inputs keep +8.0 ps at FF in our extraction (floor 6.5); flow-18 keeps +7.9 ps against its floor of 7.0 | signoff-29, signoff-30, flow-17 |
| bench at 8 lanes | every test with release 1.4.1's count checks | 12 runs, 16 of 16 items, with the count checked in every `STATUS` read, saturation at 255, the exact-cycle read and a core reset at 255 | signoff-29, signoff-30 |
| coverage; mutants | 90%; at least release 1.4.1's (26/30, 19/20 at 1.5 GHz; 27/30, 19/20 at 1.4 GHz), each survivor with a better test or a proof | 100% of lines and branches; 27 of 30 and 19 of 20 at both grades; 9 now caught; 16 proved (`make mutant-proofs`); 0, 29 and control 98 in the reorder not proved | signoff-29, signoff-30 |
| equivalence | folded RTL to release 1.4.1's patched RTL; final netlist to RTL | netlist synthesized from `rtl/` byte for byte the patched copy's (ff232b55...); `make equiv` equivalent; sign-off `equiv` 16,675 registers | flow-17, signoff-29 |
| spares as planned | the spare check passes | 1,792 spares in 20 control and 48 grid clusters, 196 ties, 1,536 gate outputs under M2 and M3 blockages, 452 spare nets on M2 to M5, spare flops within 7.5 ps of their anchors' clock | flow-17 |
| tap reserve; read-data reserve | 15 ps at tapped outputs; 80 ps at SS at 666 ps | +20.2 ps; +98.7 ps (our extraction; +68.2 and +146.7 ps at 1.4 GHz) | flow-17 |
| connection trial | passes | missed on the upper layers: all 1,408 pins of the access and framing clusters joined, no open, 0 router violations, no blockage left, tapped outputs +8.1 ps; but 187 nets that the router moved changed on M6, M7, V5 or V6 (listed) | flow-17 |
| pins, pin order, outline, feed points | release 1.2's | all 798 pins, both edges' order, the die and the 40 feed points as in release 1.2 | flow-17 |
| latency, feedback, bins a cycle | 48; within 2 blocks; 16 | 48 (spread 0), 2 blocks, 16 at both grades | signoff-29, signoff-30 |
| SLVT share; M6 / M7 grid tracks | at most 35%; 15% / 25% | 15.4%; 14.6% / 22.3% | flow-17 |
| nothing on M8, M9, V7, V8; router violations; DRC; LVS | none; 0; pass | none; 0; drc and lvs pass | flow-17, signoff-29 |
| port registers to the mean clock | within 30 ps | 5.7 ps at SS (`clocks` passes at both grades) | signoff-29 |
| own static drop | at most 3% per rail at each grade's figures | 1.5 GHz (2.15 / 3.22 mW macros): 2.71% VDD, 2.83% VSS at 200.2 mW; 1.4 GHz: 2.53% VDD, 2.64% VSS at 186.8 mW | flow-17 |
| cells | reported against releases 1.4 and 1.4.1 | 90,979 synthesized (90,902), 107,100 placed (105,827) | signoff-29 |
| utilization | reported | 62% at the floorplan, 71.5% final (62% and 71.2% on flow-9) | flow-17 |
| TT workload power | reported (458.2 and 428.4 mW) | 459.6 mW at 1.5 GHz, 429.8 mW at 1.4 GHz | signoff-29, signoff-30 |
| hold buffers; extraction gap at the bin inputs | reported (3,177; 6.23, 2.32, 3.56 ps) | 2,606 hold buffers (3,177 on flow-9); gap 5.83 ps setup at SS, 2.51 ps hold at FF, 4.14 ps at SS, over the hold allowances of 2.5 and 4.0 ps (failed; mended at f9769fa) | flow-17 |

The four-lane part, `neston_iqc_l4` (layout l4-6, built from `rtl/` by
the release run of release 1.6 at 8ecf068 and byte for byte l4-4 and l4-3,
which was made from the settings of commit d639223; sign-off run
signoff-31 in that run, whose figures equal those of signoff-26, the
release run of release 1.5; own checks by `make l4-own-checks` in the
same run, with signoff-31's power and parasitics):

| target | limit | result | run |
|---|---|---|---|
| level `neston_iqc_l4` | SIGNOFF PASS, or OPEN with only the drop's `tool:` row | missed: OPEN, 26 passed, open `ir` (its `tool:` row) and `mutants` (its pending row) | signoff-31 |
| setup and hold, func and shift, SS/TT/FF | positive | setup +12.4 ps (func, SS, `bin_in_data[223]`); hold +8.1 ps (func, FF, a scan link); our route check +9.9 and +6.7 ps, one corner a run | signoff-31, l4-6 |
| bench at 4 lanes | every test of the 8-lane list passes | 12 runs pass (16 of 16 items), with the step clamp, `PARAM` = 0x3004, accumulator readback and convergence at (1, 1) and a write of (1, 0) | signoff-31 |
| latency, feedback, bins a cycle | 48 exactly; within 2 blocks; 16 | 48 (spread 0), 2 blocks, 16 | signoff-31 |
| coverage | at least 90% | 100% of lines and branches | signoff-31 |
| mutants | reported, each survivor with a better test or a committed proof | missed: 25 of 30 (bar 26) and 19 of 20; survivors 24 and 29 proved to change nothing (`make redundant-proof`), 16 proved with `scan_en` low (`make mutant-proofs`), 0 and 25 in the reorder not proved | signoff-31 |
| equivalence to the RTL at 4 lanes | proved | equivalent (`make PART=l4 equiv`, 5,363 points); sign-off `equiv` and `rtl` pass | l4-6 |
| cells | reported against the 8-lane part, within 152,000 | 74,930 synthesized (87,875 for the 8-lane part at 714 ps), of them 19,780 in the estimator (33,214); 91,059 placed with signal pins | l4-synth-2, l4-6 |
| outline | 61% at 1.5:1, `die_area_um2` goal | die 131.058 x 195.480 um, 25,619 um2 (29,840 for the 8-lane part), goal passes; utilization 64% at the floorplan, 74.8% final | l4-6, signoff-31 |
| SLVT share | at most 35% | 11.2% | l4-6 |
| M6 / M7 grid tracks | 15% / 25% | 14.4% / 22.9% | l4-6 |
| nothing above M7; router violations; DRC; LVS | none; 0; pass | none; 0; drc and lvs pass | l4-6, signoff-31 |
| port registers to the mean clock | within 30 ps | `clocks` passes | signoff-31 |
| own static drop | at most 3% per rail at the 1.4 GHz figures, 20 feed points a rail | 2.79% VDD, 2.68% VSS at 172.7 mW, 20 points a rail, all inside the core | l4-6 with signoff-31's power |
| spares | as planned, spare check passes | 1,764 spares in 20 control and 46 grid clusters, 192 ties, every gate output under M2 and M3 blockages, spare flops within 12.1 ps of their anchors' clock | l4-6 |
| setup reserve; tap reserve | 80 ps at the read-data registers; sized for the longest tap (15 ps) | +105.6 ps; +20.3 ps | l4-6 |
| connection trial | passes | missed: all 1,408 pins joined, no open, 0 router violations, no blockage left; 331 nets changed on M6, M7, V5 or V6 and the tapped outputs ended at -5.0 ps (both listed) | l4-6 |
| bin inputs' hold at FF in the route check | at least the 6.5 ps floor | +6.7 (floor 6.5, the part's gap 2.06 ps) ps | l4-6 |
| no hold buffer between a bin pin and its port buffer | none | none | l4-6 |
| TT workload power | reported against 428.4 mW | 368.9 mW (sign-off's count, which holds the register files twice, as the 8-lane figure does) | signoff-31 |
| hold buffers; extraction gap at the bin inputs | reported | 4,503 (3,177 on flow-9); 3.97 ps setup at SS, 2.06 ps hold at FF, 3.89 ps at SS (margins 6.5, 2.5, 4.0) | l4-6 against signoff-31 |

## What is closed and what is open

Closed: the specification with its interface, floorplan and clocking
(`doc/`), the design reviews (of the plan, the smoothing change, the
register-file clock gates, the update count, the 1.5 GHz grade, the spare
plan with the bad block count, the four-lane part and revision B), a
bit-exact reference model with its checks and vectors, the full-size RTL
with the bad block count in it, the bench written from the specification
around its locked top, convergence runs at 8, 4 and 1 lanes, one set of
constraints for `func` and `shift` at both grades, the derived seven-layer
platform, synthesis, the floorplan with the fixed outline, the power grid,
scan swap and stitch, spare insertion after global placement with its
check, placement, clock trees, routing to zero router violations with the
setup reserve for fixes, the steps after routing one corner a run
(threshold recovery, the bin inputs' balancing with their pin nets kept
one wire, the threshold step with the capture registers), the final GDS,
the route check and path classes (one corner a run), the extraction gap
check, pins against release 1.2, the hand-off views with the spare list,
the metal-only fix stage with its connection trial, proofs of
`ready_seen`'s reset value, of two redundant bits, of a coefficient
memory's write enable and of two framing invariants, and the four-lane
part rebuilt from `rtl/` byte for byte.

Open, with its row in `signoff/pending` or `eco/trial_pending`:

- the sign-off's static drop at each level (`tool:` rows): the command adds
  its macro power to the macros' Liberty power, which already carries it;
  the own check `make check-drop` at each grade's figures stands in;
- the connection trial's upper layers at both parts: the fix stage keeps
  its own nets on M2 to M5, but the router moves the M6 and M7 wires of
  about 190 held nets (revision B) and 331 (l4-4) to make way for the
  trial's 457 nets, so a fix of all eight access and framing clusters
  would change M6, M7, V5 and V6; and l4-4's tapped outputs after the
  trial (-5.0 ps at `in_valid` at 1.4 GHz), lost on paths that the router
  moved (rows in `eco/trial_pending`);
- mutants: at 8 lanes the bars are met (27 of 30 and 19 of 20 at both
  grades), with survivors 0 and 29 and control 98 in the reorder
  unproved; at 4 lanes 25 of 30 against a bar of 26 (row
  `neston_iqc_l4:mutants:all`): 16, 24 and 29 are proved to change
  nothing that legal use reaches, and the reorder survivors 0 and 25 are
  not, because the prover did not finish the bound on the words in use.
- the release run itself: the attempt at 8ecf068 failed on the extraction
  gap, and the run is to be repeated on the mended layout.

Known weaknesses:
- flow-18, the layout of the mend, has passed the route check, the
  connection trial, a whole sign-off run at 1.5 GHz but for `record`
  (signoff-32) and the extraction gap, but no other own check yet.
- The bin inputs' registers stand where their loads pull them, a third of
  them more than 30 um from their pins, so on revision B the steps after
  routing need the capture register's SLVT twin and a stronger buffer on
  some inputs to reach their setup floor (neston-iqc clocking, Port
  registers).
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

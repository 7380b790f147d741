l4-synth-1 to l4-3, signoff-19 to signoff-21, rebuild-1 to -3: the four-lane part
=================================================================================

Release 1.5 adds ``neston_iqc_l4``, the block at ``EST_LANES`` = 4 with
release 1.4.1's function, as a new mask set with its own outline beside
the eight-lane part. It is built by the same scripts with ``make
PART=l4`` (``l4/part.mk``, ``flow/config_l4.mk``): a patched copy of the
RTL whose top is renamed and takes 4 lanes by default, its own build
folder, one grade (1.4 GHz) and its own outline and feed phase. These
runs were made in the working build at the commits named; the release
run of all five levels from one commit, at f76acf1, has a record of its
own (flow-10, fix-13, l4-4, signoff-22 to signoff-26: the release run of
release 1.5).

Synthesis by unit
-----------------

l4-synth-1 was a trial synthesis of release 1.4.1's patched copy at 4
lanes, before the step clamp changed (75,192 cells, 15,226 um2).
l4-synth-2 is the part's first synthesis with the clamp (``make PART=l4
synth``, commit bca5089), from which the outline is derived. For the
comparison the eight-lane patched copy was synthesized at the same grade
(714 ps) in a scratch folder; the released eight-lane netlist is
synthesized at 666 ps.

.. list-table::
   :header-rows: 1

   * - unit
     - 8 lanes, cells
     - 8 lanes, um2
     - 4 lanes, cells
     - 4 lanes, um2
   * - estimator
     - 33,214
     - 5,831.6
     - 19,780
     - 4,035.0
   * - update
     - 27,799
     - 4,632.6
     - 28,242
     - 4,657.0
   * - correction
     - 16,767
     - 2,365.0
     - 16,878
     - 2,379.6
   * - reorder
     - 3,947
     - 1,251.6
     - 4,071
     - 1,255.1
   * - pairing buffer
     - 2,630
     - 1,531.9
     - 2,551
     - 1,514.9
   * - coefficient store
     - 594
     - 1,026.9
     - 598
     - 1,027.8
   * - rest (top, bin input, crossings, register port)
     - 2,924
     - 342.8
     - 2,810
     - 335.8
   * - total
     - 87,875
     - 16,982.5
     - 74,930
     - 15,205.2

The estimator loses 13,434 cells (40%) and 1,797 um2. The other units
stay within 2%, since synthesis maps each netlist afresh. The plan
expected 10,000 to 14,000 fewer cells. Both netlists hold the 42 macros
(4,818 um2). Synthesis estimated that 714 ps is missed by 24 ps, on the
reorder's ``bin_out_start`` to its port, which it always reads short
before port buffers exist.

Outline, floorplan and drop
---------------------------

The neston-iqc floorplan (Outline, Four-lane part) gives the arithmetic:
15,205 / 0.61 = 24,927 um2 of core at 1.5:1, rounded to 2,387 sites by
716 rows, 128.898 x 193.320 um, and a die of 131.058 x 195.480 um
(25,619 um2, 14.1% under the eight-lane part's 29,840 um2). At that width
the released feed phase would put the fourth VSS line at 130.83 um,
outside the core (row D2 of the design review), so the part's first VDD
line runs 3.5 um from the west core edge.

The first floorplan at this outline stopped in the grid step
(``PDN-0185``): the power column, placed 1.0 um from the east edge as in
the released script, left a sliver of rows east of its halo, and the M5
row-end strap for it fell outside the core. The column now goes to the
edge with its halo on it, and rows narrower than an M5 pitch beyond it are
removed (a no-op on the eight-lane outline, whose column stands 6 um from
the edge). That run is l4-fp-0, and l4-fp-1 is the floorplan after the
change:

.. list-table::
   :header-rows: 1

   * - figure
     - l4-fp-1
     - limit
   * - feed points
     - 20 a rail, every line and point inside the core and on its strap
     - 20
   * - M4, M5, M6, M7 track share
     - 12.4%, 43.6%, 14.4%, 22.9%
     - M6 15%, M7 25%
   * - static drop estimate at 180 mW
     - 2.67% VDD, 2.53% VSS
     - 3%

The M6 share stays under 15% because the core edges lie 16.7 um from the
outermost feed rows, less than half a pitch, so no edge pair is added (row
D1). With the released phase on this floorplan the drop step fails, as
its negative test asks::

  FAIL  feed_VSS  20 points (20 asked) on 4 lines at 11.91 51.91 91.91
        131.91 um, lines outside the core: 131.91, points off their
        straps: (11.91, 18.31) ...

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - route check (our extraction)
     - what failed
   * - l4-1
     - first layout, the steps after routing with both corners in one run
     - not run; threshold recovery read setup -0.5 ps and hold -7.5 ps
       in layout mode
     - superseded before its check
   * - l4-2
     - steps after routing one corner a run (``ROUTED_CORNERS``),
       tap reserve 15 ps, M3 kept over spare outputs
     - pass: setup +12.5 ps (``bin_in_data[215]``), hold +7.4 ps (FF),
       bin-input hold +7.9 ps at FF, reserves 104.6 and 20.4 ps, spare
       clocks within 7.7 ps
     - floorplan check ``spare_count``: four gates of ``framing0`` 10.1 to
       11.2 um from their anchors (10 um asked)
   * - l4-3
     - control spare rings of 6 um (``SPARE_RING``)
     - pass: setup +9.9 ps (update arithmetic), hold +6.7 ps (FF), bin
       input setup +12.6 ps, bin-input hold +6.7 ps at FF, reserves 105.6
       and 20.3 ps, spare clocks within 12.1 ps
     - nothing

On l4-2 the five control units' anchor centres all lay within 20 um of
each other near the middle of the core, where timing-driven placement put
the control logic, and the framing clusters, placed after the register
port's and the access transfer's, found the free sites near their points
taken. Rings of 6 um spread the 20 clusters; the farthest control spare of
l4-3 stands 10.7 um from its anchors (12 um asked).

Threshold recovery on l4-3 took SLVT from 32.8% to 11.2% of the cells.
The bin-input balancing, at SS with the figures of FF from a run of its
own, removed 31 hold buffers and added 3, the threshold step swapped 3
cells to SLVT at SS, and its check at FF took none back.

Sign-off
--------

signoff-19 ran the layout checks alone on l4-2 (``--only`` without
function, power and drop): 19 passed, setup +10.2 ps, hold +7.4 ps.
signoff-20 is the whole run on l4-3 (commit a298ede, 32 min at ``-j 4``)::

  FAIL  ir       0 of 2 items passed
          fail drop/VDD: 5.7993 % (at most 3), 40.6 mV at u_reorder.g_out[3].u_sram.u_macro
          fail drop/VSS: 5.5769 % (at most 3), 39 mV at u_reorder.g_out[3].u_sram.u_macro
  FAIL  mutants  1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  figures: bench_latency_cycles=48 bench_bins_per_cycle=16 bench_update_blocks=2
    synth_cells=74888 die_area_um2=25619 core_area_um2=24919 cell_area_um2=13812
    power_mw=368.92 period_ns=0.714 setup_slack_ns=0.012362 hold_slack_ns=0.008075
  SIGNOFF FAIL neston_iqc_l4 (not signed off): 26 passed; failed: mutants, ir, record

Setup is worst at ``bin_in_data[223]`` (func, SS), hold at a scan link
of an estimator lane (func, FF). The ``record`` check failed because
``runs/signoff.csv`` had no row for the level yet. Both other failures
now stand on rows of ``signoff/pending``. signoff-21 is the same layout's
run with ``--record`` at commit fc13ffa (31 min), which wrote the level's
17 figures, all equal to signoff-20's::

  OPEN  ir           0 of 2 items passed, 1606 s
  OPEN  mutants      1 of 2 items passed, 1874 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN neston_iqc_l4 (not signed off): 26 passed; open: mutants, ir

The drop fails as at the other levels: the command adds the register
files' ``macro_mw`` to their Liberty power, which already carries their
workload power (284 mW of macros in its power check for the 88 mW of the
limits). Our drop check on l4-3 with signoff-20's cell powers and the
limits' macro power reads 2.79% on VDD (a leaf clock buffer at (50.7,
79.7) um) and 2.68% on VSS at 172.7 mW (84.7 mW of cells), with 20 feed
points a rail.

Mutants
-------

The four-lane draw catches 25 of 30, one under the bar, and 19 of 20 in
control logic. The bench caught one more after a test was added for it
(survivor 23, a power bit at full scale, which a pair's halved power at 4
lanes had left unreached). The rest:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - answer
   * - 24
     - an estimator lane's ``bb_hi[15]`` held at 0
     - ``bb_hi`` = b x b[10:6] is never negative and at most 2^14, so the
       bit is always 0; ``make redundant-proof`` proves it for every input
   * - 29
     - a correction unit's saturation compare reads ``s_q[11]`` as 1
     - the sum before saturation stays within 1,536 in magnitude, so bits
       12:10 never read 101; proved for every input in the same target
   * - 0, 25
     - the reorder marks word 5 taken at each take; ``newest[8]`` inverted
     - either can only leak a word or free one early. A block's words are
       all read by 75 cycles after its beat 0, and the first take after
       any drop comes at 76 or later, so no freed word is reused before
       its owner reads it. A scratch model of the framing, the sequencer
       and four reorder copies found no stimulus in 600 random runs and
       26,226 exhaustive pairs of bad and following blocks
   * - 16
     - a coefficient memory's write enable held at 1
     - the write clock is gated by the same enable, so it shows only with
       ``scan_en`` high
   * - 98 (control)
     - the reorder's ``free[29]`` stuck at 0 in the free-word search
     - matters only with 30 words in use; legal traffic holds 23 at most

Survivors 0, 16 and 25 (29 in the eight-lane draw) survive at 8 lanes as
well, where 26 of 30 reach the bar. The sign-off left survivors 24 and 29
undecided rather than proved; run mutants-p6 gave the level a patience of 6
instead of 3 and still caught 25 of 30, so the configuration keeps 3.

Extraction gap and own checks
-----------------------------

Against signoff-20's parasitics, our extraction at the 322 bin inputs
reads setup at SS 3.97 ps better, hold at FF 2.06 ps and hold at SS
3.89 ps better, all within the flow's margins (6.5, 2.5 and 4.0 ps). The
own checks at the part's level (``make l4-own-checks`` at a298ede's
scripts, 6 min) passed with their negative tests: convergence at 4
lanes, the floorplan's drop, floorplan and scan, spares, pins against the part's
table, route check, GDS layers, the final check, the own drop, scan shift
through 16 chains, four-state reset, hold links (4,503 hold buffers),
path classes, the extraction gap, equivalence of the final netlist to the
RTL at 4 lanes, and the hand-off views under ``neston_iqc_l4`` (worst
model arc 0.59 ps at the bin ports, 1.12 ps at the register port). The
proofs of the redundant bits were added to those checks afterwards; they
ran on their own (``make redundant-proof redundant-proof-cut``) and in
both CI runs, and passed.

The eight-lane part
-------------------

The step clamp is the only change to ``rtl/``. Synthesized at 8 lanes
before and after it, the released netlist and release 1.4.1's patched
netlist are byte for byte the same (sha256 0a53b279... and ff232b55...),
so they are trivially equivalent. rebuild-1 ran the eight-lane flow and
the fix stage with the changed flow scripts (the feed phase setting, the
conditional M6 edge pairs, the drop step's feed items, the sliver rule,
the spare settings, the steps after routing) in a build folder of their
own at bca5089: the final DEFs are flow-9's and fix-12's byte for byte
(62f7d668... and 0eba5ffe...). rebuild-2 repeated it at 3303ccf, after
the last change to a stage's scripts, with the same result, and the
four-lane part's route and final stages, run again there, gave l4-3's
final DEF byte for byte. rebuild-3 did the same for the route stages of
both parts at 5243a78, after a last tidy of the steps after routing. With the lane count as a setting, the
bench at 8 lanes keeps every check, and its figures are as before: 100% of
lines and branches, 26 of 30 and 19 of 20 mutants at the 1.5 GHz level,
also on release 1.4.1's patched copy. The route check's new item holds
flow-9's spare flops within 7.7 ps of their anchors' clock. At f5ee3de
the working build's eight-lane layouts were made again (final DEFs byte
for byte as above), and every own check of ``make signoff`` for releases
1.4 and 1.4.1 passed with its negative test on them, with the power tables
and parasitics of earlier sign-off runs of the same layout (their figures
equal signoff-16's and signoff-15's); that is not the release run.

CI
--

``.ci/run`` with the four-lane part's checks passed in a fresh clone of
fc13ffa with an empty HOME in 25 min 6 s, while signoff-21 ran beside it,
and again in a fresh clone of ea7bceb in 26 min 20 s, with the part's
hand-off beside it for a few minutes, and at 7925df2, after the last
script changes, in 25 min 50 s. Nothing moved from CI to ``make
signoff``.

Not run here
------------

The release run was not made in this part of the work. It was made later
at f76acf1 (flow-10, fix-13, l4-4, signoff-22 to signoff-26: the release
run of release 1.5), and the part's hand-off was made again there from
the release commit. ``make PART=l4 handoff handoff-test RUN=l4-3`` had
run from the clean committed tree at ea7bceb: the view check and its
negative test passed, and the manifest named ea7bceb (GDS sha256
3e99b84e..., which differs from earlier builds of the same layout only in
the GDS header's date).

neston-iqc release notes
========================

Release 1.6 (revision B)
------------------------

Release 1.6 is revision B of the eight-lane part ``neston_iqc``, its next
full mask set, and it replaces releases 1.4 and 1.4.1 as the eight-lane
part for new chips. It has release 1.4.1's function (``bad_block_count``
included) and keeps release 1.4's outline (29,840 um2), pins, pin order,
40 feed points and their phase, 42 macros, grid, clocks, modes, budgets
and cycle behaviour (latency 48, coefficient feedback by block n + 2, 16
bins a cycle), with the cell name ``neston_iqc``. One layout serves both
grades, at the levels ``neston_iqc_1500`` and ``neston_iqc``. A top takes
it by reading its views in place of release 1.4.1's (neston-iqc
integration notes, Revision B against release 1.4.1).

What changed:

- The bad block count is in ``rtl/`` (``iqc_cdc_access``, which takes
  ``blk_abort`` from the bin input), and the bench's checks of the count
  are in ``tb/``. The locked eight-lane top of the bench is unchanged.
  The four-lane part is made from ``rtl/`` with its top renamed, and no
  patch is left in the project.
- A block takes ``step`` and ``freeze`` at its start, at the same edge as
  its ``enable`` and its window's n (``iqc_update``). Before, a
  configuration set that reached the core between two edges could be
  split, and at 8 lanes a one-block window could run n = 0 with s = 0.
  The bench's ``config_sets`` test fails without the mend (neston-iqc
  specification, RTL freeze). Both parts' netlists change, so the
  four-lane part has a new layout as well, with its settings of release
  1.5, and equivalence is shown between the mended RTL and each new
  netlist. Release 1.5's layout l4-4 is rebuilt at commit 68d6491.
- The eight-lane flow takes the settings that the four-lane part took from
  release 1.4's findings: the stages after routing time one corner a run,
  the tapped outputs keep 15 ps (``SPARE_TAP_RESERVE``), every spare output
  keeps an M3 blockage over its M2 one (``SPARE_OUTPUT_M3``), and the
  route check compares the spare flops' clock with their anchors'. The
  four-lane part keeps only its own outline, feed phase and spare rings of
  6 um.
- The route check holds the bin inputs' hold at FF to the balancing's
  floor of 6.5 ps (``BIN_HOLD_FLOOR_FF``) at both parts, where it asked
  only the 2.5 ps allowance for the gap to sign-off's extraction.
- Timed one corner a run, some bin inputs keep their hold buffers and
  stopped short of setup. Where the path's own cells leave an input under
  its goal, the threshold step now takes the capture register to SLVT as
  well, and where setup stays under 0 after the balancing's removals, the
  balancing strengthens the ``BUFx3`` on the input's longest wire to a
  ``BUFx6f`` (neston-iqc clocking, Port registers). Neither acts on the
  four-lane part.
- Revision B routes its tie nets and spare flops' outputs on M2 to M5
  alone (``SPARE_NETS_LOW``), so that a fix can reroute them without
  touching M6 or M7, and its global routing keeps half of M2 to M5 free
  over each control cluster (``SPARE_ROUTE_RESERVE``). The four-lane part
  keeps neither, so that l4-4 stays as released.
- The reset test's resets with a write during them start in each of seven
  ``reg_clk`` phases, which catches mutant 9 at 1.5 GHz as well, and
  ``make mutant-proofs`` proves survivor 16 (a coefficient memory's write
  enable held at 1) with ``scan_en`` low and two of the reorder's framing
  invariants, each with a negative case.
- The fix stage stays, so that a later fix can use revision B's spares. It
  starts from a folder with the whole RTL of the fix (``make eco
  FIX_RTL=<folder>``), removes both blockages over each spare output that
  it uses, and places every gate that reads a tap by the tap's driver.
- A connection trial (``make connection-trial``, ``make PART=l4
  connection-trial``, with the negative test ``connection-trial-test``)
  connects every pin of the access transfer's and the framing's spare
  clusters on a copy of the routed database, and routes them on M2 to M5
  with the nets on M6 and M7 held. It must end with no open, no router
  violation and no change on M6, M7, V5 or V6, and it reports the tapped
  outputs' setup against the tap reserve. It misses the upper layers on
  both parts and the tap reserve on l4-4; those misses are listed with
  their reasons in ``eco/trial_pending``.
- The fix levels ``neston_iqc_fix`` and ``neston_iqc_fix_1500`` and their
  pending rows are gone. ``make signoff`` builds two layouts, revision B
  and the four-lane part, runs three whole sign-off runs (revision B at
  1.5 and 1.4 GHz, and the four-lane part) instead of five, and then every
  own check with its negative test on both layouts, the connection trial
  included.

The design review of revision B (B1 to B3) is in the neston-iqc design
review, Release 1.6: revision B.

Status
~~~~~~

Release 1.6 is not released. Its first release run, at 8ecf068, failed
on revision B's extraction gap, and the mend of that gap was followed by
the mend of the configuration set above, which changes both parts'
netlists. The layouts of the mended RTL are flow-20 (revision B) and l4-9
(the four-lane part). In the working build, signoff-33 and signoff-34
(revision B at 1.5 and 1.4 GHz, without ``--record``) passed 27 checks,
with ``ir`` open on its ``tool:`` row and ``record`` failed against
release 1.4's recorded excepted endpoints, at setup +5.6 and +22.6 ps and
hold +8.9 ps. Each eight-lane level keeps a pending row for ``record``
until the release run writes revision B's figures. signoff-35 (the four-lane part, with ``--record``) ended OPEN
with 26 checks passed, ``ir`` and ``mutants`` open on their rows, at setup
+13.0 ps and hold +7.5 ps. Every own check of both layouts passed with
its negative test, and the connection trials keep their listed misses.
The release run on these layouts is still to be made (neston-iqc runs,
release 1.6).

Rebuilding releases 1.4 and 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.4 and 1.4.1 are no longer built by ``make signoff`` as it
stands. They are rebuilt from release 1.5's commit, in a checkout of its
own with an empty build folder::

    git checkout f76acf1
    make signoff

There ``make signoff`` builds both of them and the four-lane part, and runs
their five sign-off runs. The README of that commit gives the hand-off
commands of each release.

Release 1.5
-----------

Release 1.5 adds ``neston_iqc_l4``, the block at four estimator lanes for
the DSP's cost-down part, as a new mask set with its own outline beside the
eight-lane part, which stays as releases 1.4 and 1.4.1 left it. Each pair
is measured in every second slice block; the correction, its throughput,
the latency of 48 cycles and the feedback by block n + 2 are unchanged.
The part has release 1.4.1's function (``bad_block_count`` included), one
grade (1.4 GHz), the eight-lane part's ports, pin order, budgets and
macros, and its own outline (131.058 x 195.480 um), feed-grid phase and
cell name, so that both parts can sit in one chip library (neston-iqc
integration notes, Four-lane part).

What changed:

- At the smallest legal window the step is at least 1 at every lane count
  (n = 1 at 4 lanes, n = 0 at 8 as before). At 8 lanes the RTL change
  synthesizes to the same netlists, byte for byte, for releases 1.4 and
  1.4.1, and their layouts rebuild byte for byte.
- The part is a setting of the same flow (``make PART=l4``): a patched
  copy of the RTL whose top is renamed with 4 lanes as its default, its
  outline from 61% of its own synthesis, its feed phase, and settings
  from release 1.4's findings (the steps after routing time one corner a
  run, a tap reserve of 15 ps, an M3 blockage over every spare output,
  control spare rings of 6 um). The drop step now fails when a feed line
  or point lies outside the core or off its strap, and the M6 grid adds
  an edge pair only where an edge lies more than half a pitch from the
  last feed row.
- The bench takes the lane count as a setting, with a four-lane top beside
  the locked eight-lane one and a reference that measures each pair in
  every second block. The route check compares the spare flops' clock
  with their anchors' at both parts.

Status
~~~~~~

Release 1.5 is release commit f76acf1, built by the release run: ``make
signoff SIGNOFF_FLAGS=--record`` in a clean checkout of that commit with
an empty build folder and an empty HOME, which ended with exit status
0 after 3 h 51 min. It built the four-lane layout l4-4, byte for byte
the earlier l4-3 (final DEF sha256 4b75d250...), and the eight-lane
layouts flow-10 and fix-13, byte for byte flow-9 and fix-12, so releases
1.4 and 1.4.1 are unchanged. It is not signed off: its sign-off run
signoff-26 gave SIGNOFF OPEN with 26 checks passed and two open items on
rows of ``signoff/pending``: the drop (the command counts the register
files twice, as at the other levels; our check reads 2.79% and 2.68% at
172.7 mW) and mutants (25 of 30 against a bar of 26; two survivors change
bits that a committed proof shows never take the mutant's value, and
three more change nothing that legal stimulus can reach, which is argued,
not proved). Setup is +12.4 ps and hold +8.1 ps, and the TT workload power
368.9 mW against 428.4 mW for the eight-lane part. The four sign-off runs
of the eight-lane part in the same run (signoff-22 to signoff-25) repeat
releases 1.4 and 1.4.1 figure for figure. The hand-off of l4-4 (``make
PART=l4 handoff handoff-test RUN=l4-4``) ran in the same checkout, and its
manifest names f76acf1.

Release 1.4.1
-------------

Release 1.4.1 adds ``STATUS`` [15:8] ``bad_block_count``, the bad blocks
since the core last left reset, saturating at 255, read only and cleared by
the core reset alone (neston-iqc specification, Register port). It is a
metal-only fix on release 1.4: the eight count flops and their logic are 76
of release 1.4's spare cells, and no cell was added, removed, moved or
resized. The RTL and bench changes were patches to copies of the locked
files, from which ``make eco`` built the fix on release 1.4's final
database in under a minute. Release 1.6 has the count in ``rtl/``, and
release 1.4.1 is rebuilt at release 1.5's commit (see Release 1.6).

The fix changes the masks of M2 to M5 and V1 to V4, and, in a few places,
M6, M7, V5 and V6: the router took six of the fix's nets onto M6 and M7
and moved wires of nine other nets there (neston-iqc runs, release 1.4.1).
Chains, pins, outline and clock tree are release 1.4's. Firmware reads the
new field in ``STATUS`` [15:8]; test patterns must leave the eight spare
flops that now hold the count out of the capture compare (neston-iqc
integration notes, Scan).

Status
~~~~~~

Release 1.4.1 is the fix fix-12, made by the release run at commit
a3400d9 on flow-9 (byte for byte the earlier fix-11). It is not signed
off. Its whole sign-off ran at each grade in the release run:
signoff-17 (1.5 GHz) and signoff-18 (1.4 GHz) each gave SIGNOFF OPEN, 27
checks passed, with the drop open on its ``tool:`` row and the frozen
check's upper-mask items open on their pending rows (30 changes on M6 and
V5, 20 on M7 and V6). Base layers, pins, pin order, outline and clock tree
are unchanged, and no cell was added, removed, moved or resized. Setup is
+17.4 ps at 1.5 GHz and +34.5 ps at 1.4 GHz, hold +3.1 ps. The fixed
netlist is proved equivalent to the patched RTL, and every own check of
the fixed layout passed in the same run.

Release 1.4
-----------

Release 1.4 puts spare cells into the base layers of release 1.3's block,
with release 1.3's RTL, constraints, outline, pins, pin order, feed points,
42 macros and both speed grades, so that later fixes can be made in the
metal and via layers alone. 1,792 spares (256 scan flops and 1,536 gates of
nine kinds) stand in 20 control clusters, four round each control unit,
and 48 grid clusters over the core, with 196 tie cells (neston-iqc
floorplan, Spare cells).

What changed:

- A flow stage after global placement inserts the spares by query on fixed
  legal sites, ties their inputs low, keeps one shape of each gate output
  under an M2 blockage, hangs the spare flops on ungated clock leaves and
  lets the scan stitch take them (chains 0 to 14 of 1,112 flops, chain 15
  of 92).
- The read-data registers of the access transfer and the register port keep
  80 ps of setup at SS at 666 ps for a fix, as a repair margin, and their
  cones keep their threshold.
- The bin pins' nets stay one wire to their port buffer, so hold buffers go
  after it (release 1.3 had 201 inputs with a hold buffer at the pin), and
  the worst bin-port arc of the timing models is 0.64 ps from the block's
  own timing (2.82 ps in release 1.3).
- The bin inputs' allowances for the gap between our extraction and
  sign-off's come from the gap measured input by input on flow-7 and
  flow-8, and ``make extraction-gap`` measures it again on each layout.
- The claim that mutant 9 cannot be seen at a port is replaced by a proof
  of what holds (``ready_seen``'s reset value cannot be seen) and the
  finding that the mutant itself can (see release 1.3's notes).

Status
~~~~~~

Release 1.4 is the layout flow-9, built by ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit a3400d9 with an
empty build folder and an empty HOME (the release run, which ended with
exit status 0 after 2 h 48 min). Its final DEF is byte for byte that of
the earlier run flow-8. It is not signed off: signoff-15 (1.5 GHz) and
signoff-16 (1.4 GHz) each gave SIGNOFF OPEN, 27 checks passed, with only
the static drop as the sign-off command judges it open, on its ``tool:``
row; the own drop check at each grade's figures passed. Setup is +18.2 ps
at 1.5 GHz and +35.2 ps at 1.4 GHz, hold +3.1 ps, at bin inputs. Every own
check passed in the same run, among them the route check, which now times
one corner a run (commit a3400d9) and reads hold at the bin inputs as
+4.3 ps at FF. The figures recorded by the run equal those committed, so
the checkout stayed clean, and the hand-off manifests of both releases
name commit a3400d9. Earlier runs on the same layout (signoff-10,
signoff-11 and signoff-14 for release 1.4, signoff-12 and signoff-13 for
release 1.4.1) gave the same figures. The runs are recorded in ``runs/``
(release 1.4, release 1.4.1 and the release run).

Views and rebuilding
~~~~~~~~~~~~~~~~~~~~

Both releases are built by ``make signoff`` at release 1.5's commit
f76acf1 (see Release 1.6), and ``make handoff`` then writes release 1.4's
views, with the spare list ``neston_iqc_spares.tsv``. Release
1.3 is rebuilt from fdac0f4 (``make signoff``, then ``make handoff
RUN=flow-7``), in a checkout of its own with an empty build folder, and
earlier releases as release 1.3's notes say.

Release 1.3
-----------

Release 1.3 of ``neston_iqc`` adds a 1.5 GHz speed grade, for the DSP's
144 GS/s part, on release 1.2's outline, pins, pin order, feed points and
42 macros. One layout signs off at both grades, since the 1.4 GHz part is
the same silicon: ``core_clk`` at 666 ps with 433 ps outside at the bin
ports, and at 714 ps with 464 ps (neston-iqc specification, Clocks and
sizes, Speed grades). The cycle behaviour is release 1.2's at every port
and register: the locked bench of release 1.2 passes unchanged at both
periods, with latency 48, coefficient feedback in 2 blocks and 16 bins a
cycle.

What changed:

- The update count of release 1.2 is in ``rtl/`` now, and ``update_count``
  is the twelfth sign-off bench run. The ECO's patches, copy, stage and
  configuration are gone from make; release 1.2 is rebuilt from its commit.
  No other RTL change was made: the first layout at 666 ps met every
  register-to-register path, so no path asked for one.
- One SDC takes the grade as a setting. ``scan_en`` is timed in shift from
  its port, on both clocks, to every scan-enable and clock-gate
  test-enable pin, and the functional inputs have the scan budget in shift,
  which now times the capture cycles too.
- The flow times 666 ps. After routing, SLVT cells with setup to spare go
  back to LVT (the same footprint, no wire changes), the bin inputs' hold
  buffers are balanced on hold at SS and FF, and bin inputs still short of
  setup get SLVT cells on their path. Scan inputs' port buffers sit at
  their pins as the bin inputs' do.
- Two sign-off levels, ``neston_iqc_1500`` and ``neston_iqc``, judge the
  same netlist, layout and GDS. The route check, the table of worst paths
  by class and the hand-off views run at both grades, and the own drop
  check at both grades' figures.
- A check holds the pins, their layers and order, the outline and the feed
  points to a table made from release 1.2's final layout.
- The hand-off has standalone constraints for func and shift at each grade,
  a shift timing model per corner beside the func one, and its check now
  covers the register port and the scan ports as well as the bin ports.

The design review of the grade (GS1 to GS3 and V1 to V6) is in the
neston-iqc design review, with how each row was answered.

Status
~~~~~~

Release 1.3 is the layout built by ``make signoff SIGNOFF_FLAGS=--record``
at commit fdac0f4 from a clean checkout with an empty build folder and
an empty HOME (flow-7; sign-off runs signoff-8 at 1.5 GHz and signoff-9 at
1.4 GHz). It is not signed off: both levels give SIGNOFF OPEN, 27 checks
passed in each and only the static drop as the sign-off command judges it
open, on its ``tool:`` row. Every own check of ``make signoff`` passed but
the hand-off view check, whose report reader did not know the new bound on
``scan_en``; with that reader mended (commit a07159e), ``make handoff
handoff-test RUN=flow-7`` ran from the committed tree at 4a8fd49 on the same
layout and passed, and its manifest names that clean commit. No ``--release`` run
was made, since the open ``tool:`` rows fail it. The runs are recorded in
``runs/`` (flow-7, signoff-8, signoff-9 and release 1.3).

.. list-table::
   :header-rows: 1

   * - target
     - limit or goal
     - release 1.2 (signoff-7, 1.4 GHz)
     - release 1.3 at 1.5 GHz (signoff-8)
     - release 1.3 at 1.4 GHz (signoff-9)
   * - pins, order, outline, feed points
     - release 1.2's
     -
     - equal (``make check-pins``)
     - equal
   * - setup, func and shift, SS, TT and FF
     - positive
     - +10.4 ps (func, SS)
     - +7.8 ps (func, SS)
     - +24.8 ps (func, SS)
   * - hold, func and shift
     - positive
     - +6.3 ps (FF)
     - +7.7 ps (FF)
     - +7.7 ps (FF)
   * - port registers to the mean clock arrival
     - within 30 ps
     - 7.6 ps
     - 10.8 ps
     - 10.8 ps
   * - SLVT share
     - at most 35%
     - 29.9%
     - 14.0%
     - 14.0%
   * - cells, placed
     - reported
     - 100,004
     - 103,373
     - 103,373
   * - utilization, floorplan and final
     - reported
     - 61.1%, 69.3%
     - 62%, 70.2%
     - 62%, 70.2%
   * - hold buffers
     - reported
     - 2,558
     - 2,325
     - 2,325
   * - M6 and M7 track shares
     - 15% and 25%
     - 14.6%, 22.3%
     - 14.6%, 22.3%
     - 14.6%, 22.3%
   * - router violations, DRC, LVS, nothing above M7
     - 0, pass, none
     - 0, pass, none
     - 0, pass, none
     - 0, pass, none
   * - latency, bins a cycle, coefficient feedback
     - 1.5 GHz: 48 exactly, 16, within 2 blocks
     - 48, 16, 2 blocks
     - 48, 16, 2 blocks
     - 48, 16, 2 blocks
   * - coverage, lines and branches
     - 90%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - at least release 1.2's
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20 (missed, see below)
     - 27 of 30, 19 of 20
   * - static drop, own check at the grade's figures
     - 3% per rail
     - 2.54% VDD, 2.64% VSS at 186.2 mW
     - 2.67% VDD, 2.84% VSS at 198.5 mW
     - 2.50% VDD, 2.65% VSS at 185.2 mW
   * - static drop as the sign-off command judges it
     - 3% per rail
     - 6.22%, 5.84% (open)
     - 6.61%, 6.17% (open)
     - 6.18%, 5.77% (open)
   * - TT workload power
     - reported
     - 429.1 mW
     - 457.9 mW
     - 428.2 mW
   * - ``scan_en`` arrival at its sinks in shift
     - reported
     - not timed
     - 148 to 1,760 ps (SS), 68 to 810 ps (FF)
     - the same

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - row
     - reason
     - figure
   * - ``neston_iqc_1500:ir:drop/*``
     - The sign-off command adds the 1.5 GHz level's macro power to the
       register files' Liberty power, whose clock-pin energy already
       carries the macros' workload power, so it counts the macros twice
       (354 mW for 94.6 mW). The own check ``make check-drop-grades`` at the
       1.5 GHz figures stands in.
     - 6.61% VDD, 6.17% VSS at 457.9 mW (signoff-8); own check 2.67% VDD,
       2.84% VSS at 198.5 mW (flow-7)
   * - ``neston_iqc:ir:drop/*``
     - As above at the requirements' macro power (331 mW for 88 mW).
     - 6.18% VDD, 5.77% VSS at 428.2 mW (signoff-9); own check 2.50% VDD,
       2.65% VSS at 185.2 mW (flow-7)

Missed against the targets of release 1.3: the mutant draw at the 1.5 GHz
level catches 26 of 30, one fewer than release 1.2's 27. The new survivor
(mutant 9) was taken for an inversion of ``u_csr.ready_seen``'s reset
value, which no port can show. Release 1.4's proof showed that the reset
value cannot be seen, but also that mutant 9 inverts ``ready_seen``'s next
value in every cycle, which does reach the ports (``config_req`` differs
within a few cycles of a reset); the 1.4 GHz draw catches it in the ``resets``
run, and no run at 1.5 GHz reaches it. At 1.4 GHz the draw catches 27 of
30 as before. The view check
compares ``scan_en``'s hold with its models but not its setup, which the
constraints bound by one shift period rather than check against a clock.
The record lists what failed on the way.

Views and rebuilding
~~~~~~~~~~~~~~~~~~~~

The views of release 1.3 are built from its final layout::

    make signoff
    make handoff RUN=flow-7

Earlier releases are rebuilt from their own commits, each in a checkout of
its own with an empty build folder: release 1.2 from cedf3b4 (``make
signoff``, then ``make eco-handoff RUN=eco-1``), release 1.1 from d086057
(``make signoff``, then ``make handoff RUN=flow-6``) and release 1.0 from
0e3e04f (``make signoff``, then ``make handoff``). Their lock check compares
today's lock, which holds the 1.5 GHz limits and release 1.2's bench, so it
fails at those commits; they are judged by their own records (the run
records release 1.0 to release 1.2 and ``runs/signoff.csv``).

Release 1.2
-----------

Release 1.2 of ``neston_iqc`` adds one read-only field, ``STATUS`` [31:16]
``update_count``: the number of coefficient bank swaps since the core left
reset, modulo 65,536 (neston-iqc specification, Register port; neston-iqc
interface, Registers and Where requests meet). Firmware reads it to know
that a closed window's update is in use and to see that updates stopped.
Nothing else changes in function, ports or outline.

The change is made the way a block is changed late. Release 1.1 (commit
d086057) is frozen: its RTL, bench, vectors and constraints stay as they
are, and make still rebuilds its layout (flow-6) byte for byte. The RTL and
bench changes are patches in ``eco/`` that make applies to a copy in the
build folder, and the layout is a scripted ECO on flow-6's routed database:

- 111 cells added (16 scan registers, their 60 cells of logic taken from the
  patched synthesis, and 35 cells that splice the count into the STATUS
  answer), none removed, resized or moved;
- the registers clocked on existing leaves of their clock domain and linked
  into its scan chains, whose cuts then move so that the 15 ``core_clk``
  chains hold 1,096 flops each;
- 226 nets rerouted, each with its reason in the ECO report;
- the stage takes about 30 s from flow-6's final database.

The design review (H1 to H10) worked the change through before the layout,
and the specification lists the ECO under RTL freeze.

Status
~~~~~~

Release 1.2 is the layout built by ``make signoff`` at commit cedf3b4 from
a clean checkout with an empty build folder (the ECO eco-1 on flow-6,
sign-off run signoff-7). It is not signed off: signoff-7 gives SIGNOFF OPEN,
28 checks pass and the static drop as the sign-off command judges it, on
its ``tool:`` row, is open. Its frozen check passes on pins, pin order,
outline, placement and clock tree. Every own check of ``make signoff``
passes on the ECO layout, and ``make eco-handoff RUN=eco-1`` passes its
view check (20 items). No ``--release`` run was made, since the open
``tool:`` row fails it. The runs are recorded in ``runs/`` (eco-1, signoff-7
and release 1.2).

.. list-table::
   :header-rows: 1

   * - target
     - limit or goal
     - release 1.1 (signoff-6)
     - release 1.2 (signoff-7)
   * - cells added by the ECO
     - at most 300, no start cell moved
     -
     - 111 added, 0 removed, resized or moved
   * - clock tree, pins, pin order, outline
     - unchanged but for the new sinks
     -
     - frozen check passes (16 new sinks)
   * - setup, func and shift, SS, TT and FF
     - positive, at most 2 ps below 1.1
     - +10.6 ps (func, SS)
     - +10.4 ps (func, SS)
   * - hold, func and shift
     - positive, at most 2 ps below 1.1
     - +6.5 ps (FF)
     - +6.3 ps (FF)
   * - port registers to the mean clock arrival
     - within 30 ps
     - 5.8 ps (SS), 7.7 ps (FF)
     - 5.8 ps (SS), 7.6 ps (FF)
   * - SLVT share
     - at most 35%
     - 30.0%
     - 29.9%
   * - M6 and M7 track shares
     - 15% and 25%
     - 14.6%, 22.3%
     - 14.6%, 22.3%
   * - outline
     - 29,840 to 29,841 um2
     - 29,840.4 um2
     - 29,840.4 um2
   * - router violations, DRC, LVS, nothing above M7
     - 0, pass, none
     - 0, pass, none
     - 0, pass, none
   * - latency, bins a cycle, coefficient feedback
     - 48 fixed, 16, at most 4 blocks
     - 48, 16, 2 blocks
     - 48, 16, 2 blocks
   * - coverage, lines and branches
     - 90%
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - at least release 1.1's
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - static drop at the requirements' macro power (own check)
     - 3% per rail
     - 2.54% VDD, 2.64% VSS
     - 2.54% VDD, 2.64% VSS at 186.2 mW
   * - static drop as the sign-off command judges it
     - 3% per rail
     - 6.22% VDD, 5.84% VSS (open)
     - 6.22% VDD, 5.84% VSS at 429.1 mW (open)
   * - TT workload power
     -
     - 429.1 mW
     - 429.1 mW
   * - ECO stage time
     - minutes
     -
     - 30 s

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - row
     - reason
     - figure
   * - ``neston_iqc_eco:ir:drop/*``
     - As in release 1.1: the sign-off command adds its macro power to the
       register files' Liberty power, so it judges 331 mW of macros where
       the requirements set 88 mW. The own check ``make eco-check-drop`` at
       the requirements' figures stands in.
     - 6.22% VDD, 5.84% VSS at 429.1 mW (signoff-7); own check 2.54% VDD,
       2.64% VSS at 186.2 mW (eco-1)

The ``limit_cells`` row of release 1.1 is gone: the specification now
states that the locked ``cells`` of 170,000 is a ceiling at twice the
planned 85,000 instances.

The frozen bench's ``STATUS`` comparisons expect [31:2] to be 0, so its
runs ``traffic``, ``readback`` and ``framing`` fail as they stand on the
patched RTL. The bench patch changes only those comparisons, keeps the
frozen vectors, and adds one run for the field; the wrap from 65,535 to 0
runs in CI in the simulator, since it is too long for the sign-off bench.
The new run judges an answer held across a swap only over the read's
window. The record lists what failed on the way.

Views and rebuilding
~~~~~~~~~~~~~~~~~~~~

The views of release 1.2 are built from the ECO layout::

    make signoff
    make eco-handoff RUN=eco-1

``make signoff`` rebuilds flow-6 from the frozen scripts, checks its final
DEF against flow-6's checksum (``make eco-start``), and runs the ECO stage
(``make eco``) and the ECO's sign-off configuration
(``signoff/neston_iqc_eco.toml``). At release 1.2's commits, release 1.1
alone was rebuilt by ``make synth floorplan place cts route final``; from
release 1.3 on it is rebuilt with its own sign-off from a checkout of
d086057 (``make signoff``, ``make handoff RUN=flow-6``).

Release 1.1
-----------

Release 1.1 of ``neston_iqc`` is the layout built by ``make signoff`` at
commit d086057 from a clean checkout with an empty build folder (run
flow-6, sign-off run signoff-6). The function, the ports and the outline
are those of release 1.0. Two costs of release 1.0 are recovered.

- Each register file's ``rclk`` and ``wclk`` is gated by its own port's
  enable, in the memory wrappers, with ``scan_en`` as the test enable (84
  clock gates). The kit's Liberty charges the macros' clock-pin energy on
  every edge, so in release 1.0 the 42 register files drew 323 mW of Liberty
  power on the sustained workload whether a port was used or not. The
  specification lists the change under RTL freeze, and the design review
  (G1 to G6) worked it through before the RTL was written.
- The scan chains keep each clock gate's flops together. Release 1.0's
  chains changed gate domain on 5,809 of their 16,500 links, which carried
  7,926 hold buffers.

With them the bin input buffers moved to their pins, so the timing models
agree with the block's own timing within 0.65 ps at every bin port, and the
routing stage's ECO now balances the bin inputs' hold both ways. The view
check compares the SS, TT and FF models at every bin port.

Status
~~~~~~

Release 1.1 is not signed off. signoff-6 gives SIGNOFF OPEN: 27 checks
pass, and the static drop as the sign-off command judges it, on its
``tool:`` row, is open. Every own check of ``make signoff`` passes, and
``make handoff RUN=flow-6`` passes its view check (20 items). No
``--release`` run was made for 1.1, since the open ``tool:`` row fails it,
as release-1.0 showed. The runs are recorded in ``runs/`` (flow-6,
signoff-6 and release 1.1).

.. list-table::
   :header-rows: 1

   * - target
     - limit or goal
     - release 1.0 (signoff-5)
     - release 1.1 (signoff-6)
   * - TT workload power
     - down by 80% of the predicted 80.0 mW
     - 508.0 mW
     - 429.1 mW (down 78.9 mW)
   * - macro power, with the 88 mW that sign-off adds
     - within 10% of the predicted 330.9 mW
     - 410.9 mW
     - 330.9 mW
   * - hold buffers on scan links
     - at most 1,250
     - 8,264 (flow-5)
     - 528 (flow-6)
   * - cells, cell area
     - down
     - 108,352 placed, 15,946 um2
     - 99,893 placed, 15,300 um2
   * - setup, func and shift, SS, TT and FF
     - positive, at most 2 ps below 1.0
     - +8.8 ps (func, SS)
     - +10.6 ps (func, SS)
   * - hold, func and shift
     - positive, at most 2 ps below 1.0
     - +7.8 ps (FF)
     - +6.5 ps (FF)
   * - latency, bin in to bin out
     - fixed, at most 56 cycles
     - 48, spread 0
     - 48, spread 0
   * - coefficient feedback at 8 lanes
     - within 4 blocks
     - 2 blocks
     - 2 blocks
   * - port registers to the mean clock arrival
     - within 30 ps
     - 5.0 ps (SS)
     - 5.8 ps (SS), 7.7 ps (FF)
   * - SLVT share
     - at most 35%
     - 25.9%
     - 30.0%
   * - outline
     - 29,840 to 29,841 um2
     - 29,840.4 um2
     - 29,840.4 um2
   * - static drop, macros at 2.0 and 3.0 mW (own check)
     - 3% per rail
     - 2.57% VDD, 2.53% VSS
     - 2.54% VDD, 2.64% VSS at 186.2 mW
   * - static drop as the sign-off command judges it
     - 3% per rail
     - 7.43% VDD, 7.57% VSS (open)
     - 6.22% VDD, 5.84% VSS at 429.1 mW (open)
   * - router violations, DRC, LVS
     - 0
     - 0, pass
     - 0, pass
   * - models against the block's timing
     - within 3 ps
     - one input and one output at SS
     - every bin port at SS, TT and FF, 0.65 ps worst

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - row
     - reason
     - figure
   * - ``neston_iqc:ir:drop/*``
     - The sign-off command adds its macro power to the register files'
       Liberty power, whose clock-pin energy is now 3.4 to 6.8 mW a macro
       on the workload, so it judges 331 mW of macros where the
       requirements set 88 mW. The own check ``make check-drop`` at the
       requirements' figures stands in.
     - 6.22% VDD, 5.84% VSS at 429.1 mW (signoff-6); own check 2.54% VDD,
       2.64% VSS at 186.2 mW (flow-6)
   * - ``limit_cells``
     - The locked ``cells = 170000`` is twice the planned 85,000 instances,
       so the size check allows 255,000.
     - 87,780 cells without buffers and ties (signoff-6)

The bin inputs now hold both the worst setup and the worst hold, and the
new mutant survivor 16 (a coefficient macro's ``wen_in`` stuck at 1) cannot
be seen in function, since that macro's write clock only comes with the
enable. The record of flow-6 and signoff-6 lists the rest.

Views and rebuilding
~~~~~~~~~~~~~~~~~~~~

The views of release 1.1 are built as for release 1.0 below::

    make signoff
    make handoff RUN=flow-6

Release 1.0 is rebuilt from its own commit, in a checkout of its own with
an empty build folder::

    git checkout 0e3e04f
    make signoff
    make handoff RUN=flow-5

Release 1.0
-----------

Release 1.0 of ``neston_iqc`` is the layout built by ``make signoff`` at
commit 0e3e04f from a clean checkout with an empty build folder (run
flow-5). The RTL is the frozen RTL of the specification (RTL freeze), and
the outline is the one fixed there.

Status
~~~~~~

Release 1.0 is not signed off. Its ``make signoff`` run (flow-5 and
signoff-5) gives SIGNOFF OPEN: 27 checks pass, and the one that fails, the
static drop as the sign-off command judges it, is on a ``tool:`` row of
``signoff/pending``. Every own check of ``make signoff`` passes, the
project's drop check among them. The release run on the same layout
(``signoff run signoff/neston_iqc.toml --release``, run release-1.0), in
which nothing may be open, gives SIGNOFF FAIL: 28 checks pass and ir fails
on that row. The runs are recorded in ``runs/`` (flow-5, signoff-5 and
release 1.0).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release run
   * - setup, func and shift, SS, TT and FF
     - 714 ps, 21 ps uncertainty, 5% OCV
     - +8.8 ps (func, SS)
   * - hold, func and shift
     - 8 ps uncertainty
     - +7.8 ps (FF)
   * - latency, bin in to bin out
     - fixed, at most 56 cycles
     - 48, spread 0
   * - coefficient feedback at 8 lanes
     - within 4 blocks
     - 2 blocks
   * - port registers to the mean clock arrival
     - within 30 ps
     - 5.0 ps (SS)
   * - SLVT share
     - at most 35%
     - 25.9%
   * - outline
     - fixed at RTL freeze, 29,840 to 29,841 um2
     - 29,840.4 um2
   * - static drop, macros at 2.0 and 3.0 mW (own check)
     - 3% per rail
     - 2.57% VDD, 2.53% VSS at 185.1 mW
   * - static drop as the sign-off command judges it
     - 3% per rail
     - 7.43% VDD, 7.57% VSS at 508 mW (open)
   * - M6 and M7 grid tracks
     - 15% and 25%
     - 14.6% and 22.3%
   * - router violations, DRC, LVS
     - 0
     - 0, drc and lvs pass
   * - shapes on M8, M9, V7, V8
     - none
     - none
   * - coverage, lines and branches
     - 90%
     - 100% and 100%
   * - convergence of the RTL against the model
     - the specification's levels
     - equal at every window, all four settings under their bounds

Open items
~~~~~~~~~~

Each open item has a row in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - row
     - reason
     - figure
   * - ``neston_iqc:ir:drop/*``
     - The sign-off command adds its macro power to the register files'
       Liberty power, whose clock-pin energy alone is 7.5 mW a macro, so it
       judges 411 mW of macros where the requirements set 88 mW. The own
       check ``make check-drop`` at the requirements' figures stands in.
     - 7.43% VDD, 7.57% VSS at 508 mW (signoff-5); own check 2.57% VDD,
       2.53% VSS at 185.1 mW (flow-5)
   * - ``limit_cells``
     - The locked ``cells = 170000`` is twice the planned 85,000 instances,
       so the size check allows 255,000.
     - 87,668 cells without buffers and ties (signoff-5)

Views
~~~~~

``make handoff`` builds the views from the final layout into
``build/handoff``: the GDS, the abstract LEF, the netlist, timing models and
parasitics at SS, TT and FF, the standalone SDC of func and shift, and the
stack derivation with its check. It checks them against each other and
writes ``MANIFEST.tsv`` with each view's size, checksum, commit and run. The
neston-iqc integration notes describe them. To rebuild them, at commit
0e3e04f::

    make signoff
    make handoff RUN=flow-5

Limits
~~~~~~

The release was judged against the locked limits in
``signoff/neston_iqc.limits.toml``, which include the outline fixed at RTL
freeze as a goal on the die area (29,840 to 29,841 um2), and by the
project's own checks that ``make signoff`` runs after the sign-off command.
The locked cell count misstates the requirements, as its row says. The DRC
deck ran on 66 of the 330 windows of the die, LVS is a trace of metal and
vias, and the register files have a typical view only. The neston-iqc
integration notes (What was not checked) list the rest.

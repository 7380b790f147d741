neston-iqc integration notes
============================

``neston_iqc`` is delivered as a hard block for the top of the DSP. It sits
with its long west edge against the FFT and CD equalizer partition, which
drives its bin inputs and samples its bin outputs without registers on
either side. One layout serves both speed grades of the DSP, 1.5 GHz
(``core_clk`` at 666 ps) and 1.4 GHz (714 ps). These notes give what the
top needs to place, connect, clock, power and time the block at either
grade, and what we did not check.

This is the layout of release 1.4 and of its metal-only fix, release
1.4.1 (neston-iqc release notes). Release 1.4 is release 1.3's RTL,
constraints, outline, pins, pin order, feed points and 42 macros, placed
and routed again with 1,792 spare cells and 196 tie cells in its base
layers. It has 105,827 placed cells (103,373 in release 1.3), 12.9% of
them SLVT (14.0%), at 71.2% utilization (70.2%). Release 1.4.1 changes only
metal and via layers: it builds ``STATUS`` [15:8] ``bad_block_count`` from
76 of those spares. Layout figures come from run flow-8 (release 1.4) and
fix-11 (release 1.4.1), sign-off figures from signoff-10 and signoff-11
(release 1.4 at 1.5 and 1.4 GHz) and signoff-12 and signoff-13 (release
1.4.1), unless a row says otherwise. Figures that name flow-7 are release
1.3's and were not measured again. Revision B (release 1.6), which takes
the place of both for new chips, has the figures of its own given in
Revision B against release 1.4.1.

Views
-----

``make handoff`` builds every view from the final layout into
``build/handoff``, checks them against each other, and lists them with
their sizes, checksums, commit and run in ``MANIFEST.tsv``. Nothing of it
is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``neston_iqc.gds``
     - seven-layer stack, nothing on M8, M9, V7 or V8
   * - abstract
     - ``neston_iqc.lef``
     - die outline as the size, signal pins as in the layout, VDD and VSS
       pins on M7 at the feed points, obstructions on M1 to M7
   * - timing models, func
     - ``neston_iqc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - mode func, one session a corner, no driver on the clock ports, both
       grades
   * - timing models, shift
     - ``neston_iqc_ss_shift.lib``, ``_tt_shift.lib``, ``_ff_shift.lib``
     - mode shift, the scan ports and ``scan_en``, one session a corner,
       both grades
   * - netlist
     - ``neston_iqc.v``
     - the final netlist without fill, tap and decap cells
   * - parasitics
     - ``neston_iqc_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - from the routed layout; the kit's extraction rules have one model, so
       the three files hold the same values
   * - constraints, 1.5 GHz
     - ``neston_iqc_func_1500.sdc``, ``neston_iqc_shift_1500.sdc``
     - written by the timer from the final tree, with the port budgets of
       the 1.5 GHz grade as numbers; they source no file
   * - constraints, 1.4 GHz
     - ``neston_iqc_func_1400.sdc``, ``neston_iqc_shift_1400.sdc``
     - the same for the 1.4 GHz grade
   * - stack
     - ``derive_stack.tcl``, ``check_stack.sh``
     - derive the seven-layer platform from the installed kit, and check it

The models' arcs do not depend on the period, so one func and one shift
model per corner serve both grades. The constraints do depend on it, and
each part is timed with the pair of files of its grade (see Port budgets).
The register files have a typical view only, so the models' arcs through
them are estimates at SS and FF. Each model states this in its first line.

The check of the views holds each timing model against the block's timing
at the same corner, on both edges: setup and hold at the inputs, and the
late and early clock-to-output at the outputs. It covers the bin ports at
both grades, the register port in func, and the scan ports with
``scan_en`` in shift. The block is timed in a session of its own for each
corner, mode and grade, on the final layout with extracted parasitics and
the constraints that the models are written from, and the model's tables
are read at the slews and loads that the block sees there. Every arc must
agree within 3 ps. On flow-7 the worst arc at the bin ports is 2.82 ps off
(``bin_in_data[171]`` setup at SS, the same at both grades), at the
register port 0.43 ps and at the scan ports 0.75 ps. The check also holds
each constraints file to its grade's periods, budgets and bounds.

Abutment and pins
-----------------

The die is 141.405 um wide and 211.028 um tall. All 676 bin pins are on the
west edge on M4, 0.192 um (four tracks) apart. ``bin_in_valid``,
``bin_in_start``, ``bin_out_valid`` and ``bin_out_start`` sit at the south
end, at y = 2.12 to 2.70 um. Above them come 16 lane slots on a
12.144 um pitch, lane 0 at the south end, which is the neighbor's lane
order. A slot holds its lane's 20 ``bin_in_data`` bits and then its 22
``bin_out_data`` bits, in rising bit order from south to north. Lane 0
occupies y = 5.148 to 13.020 um and lane 15 y = 187.692 to 195.564 um. For
example, lane 3 carries ``bin_in_data[60]`` to ``bin_in_data[79]`` and
``bin_out_data[66]`` to ``bin_out_data[87]``.

The north edge has the other 120 pins on M5 at the same pitch, from
x = 52.75 to 82.85 um: the register port, then the clocks and resets near
x = 70 um, then ``scan_en`` and the scan ports chain by chain. The
neston-iqc interface (Ports) lists every port.

The pins, their layers and shapes, their order along each edge, the outline
and the 40 feed points are those of release 1.2. The flow holds the final
layout to a table taken from release 1.2's final layout (``make
check-pins``), so a top built around release 1.2 takes release 1.3 without
a change at the boundary.

Clocks
------

``core_clk`` runs at 666 ps on the 1.5 GHz part and at 714 ps on the
1.4 GHz part, and ``reg_clk`` at 5 ns on both, with no relation between
them. Both run at 10 ns in scan shift. The block builds its own trees,
timed at 666 ps, and the same trees serve both grades. The registers of
each clock see the insertion delay below, measured from the clock pin with
no driver in front of it (the timing models' view). With the SDC's driver
on the pin, sign-off reads 317, 247 and 210 ps for ``core_clk`` and 96, 72
and 59 ps for ``reg_clk`` (signoff-8). The 84 clock pins of the 42 register
files are clocked ahead of the registers on purpose, each through its
port's clock gate (neston-iqc clocking, Macro clock branch). The figures
below are those of the views of flow-7.

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - SS
     - TT
     - FF
   * - ``core_clk``, registers (mean)
     - 303.6 ps
     - 237.2 ps
     - 202.6 ps
   * - ``core_clk``, register-file clock pins (range)
     - 197 to 215 ps
     - 153 to 168 ps
     - 129 to 143 ps
   * - ``reg_clk``, registers (mean)
     - 68.4 ps
     - 54.4 ps
     - 47.2 ps

The SDC puts a ``BUFx2_ASAP7_75t_L`` in front of every input, the clocks
too, as a stand-in for the neighbor's port buffer. The timing models are
written without it, since the top times its own clock driver.

318 of the 322 bin inputs drive their first cell at the core edge next to
the pin, with at most 3 fF on the pin's net. At ``bin_in_data[171]``,
``[178]``, ``[287]`` and ``[298]`` the first cell is a hold buffer further
from the pin, and the neighbor's driver sees 14.5 to 16.2 fF. The wire on
to the input register is driven from inside the block, where the timing
models include it.

Port budgets
------------

Every port budget counts from the mean clock arrival at the registers of
its clock, and the registers on port paths sit within 30 ps of that mean.
The standalone SDC writes each budget as a number against a reference
register, the one whose clock arrival lies nearest that mean. Each budget
below is the maximum outside the block, and the minimum outside is 0 for
all of them.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - outside, 1.5 GHz
     - outside, 1.4 GHz
     - what it leaves the block
   * - ``bin_in_*``
     - func
     - 433 ps
     - 464 ps
     - 666 - 433 - 21 = 212 ps or 714 - 464 - 21 = 229 ps to the first
       register
   * - ``bin_out_*``
     - func
     - 433 ps
     - 464 ps
     - 212 or 229 ps from the mean arrival to the pin
   * - ``core_rst_n``
     - func
     - 333 ps
     - 357 ps
     - half the period
   * - ``csr_*``
     - func
     - 2,250 ps
     - 2,250 ps
     - 2,600 ps after 150 ps of uncertainty
   * - ``reg_rst_n``
     - func
     - 2,500 ps
     - 2,500 ps
     - half the period
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - shift
     - 5,000 ps
     - 5,000 ps
     - half the 10 ns shift period
   * - ``bin_in_*``, ``csr_*`` inputs, ``core_rst_n``, ``reg_rst_n``
     - shift
     - 5,000 ps
     - 5,000 ps
     - half the shift period, for the capture cycles (see Scan)

The budgets differ between the grades at the bin ports and ``core_rst_n``,
and the bounds on the crossings and on the ports that stand still follow
the period, so each grade has its own pair of constraints files. The
1.5 GHz part must be timed with the ``_1500`` files. The ``_1400`` files on
the 1.5 GHz part give the neighbor 464 ps and leave the bin inputs
666 - 464 = 202 ps inside the block, where the block closed with 233 ps.

Ports that a mode does not move have no budget in it. In func the scan
ports stand still, and in shift the functional outputs, which the tester
does not sample. Their paths are bounded by one ``core_clk`` period of the
grade, and they have no hold check.

So on the 1.5 GHz part the neighbor must have a bin input at the pin
433 ps after the block's mean ``core_clk`` arrival (464 ps on the 1.4 GHz
part), and must not change it before that arrival. It gets each bin output
433 ps (464 ps) before the next edge at its own capture register, and the
block holds it until the mean arrival. At SS the block's timing gives
``bin_out_data[70]`` a clock-to-output of 448.6 ps from the clock pin, and
the model agrees within 0.63 ps at every bin output. Where the top's tree
reaches the neighbor's registers earlier or later than the block's mean,
the difference comes off these budgets. Inputs are driven by a ``BUFx2``
and outputs see 4 fF in the block's timing.

Resets
------

Both resets are synchronous, active low, and act on their own clock only.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles (21.3 ns at 1.5 GHz, 22.8 ns at 1.4 GHz)
     - clears the data path, estimator, update engine, the update count
       and the core side of the crossings, then zero-fills both coefficient
       banks and the accumulators in 64 cycles. Blocks in flight are lost,
       and bin input is ignored until the core is ready again, 64 to 80
       cycles after the reset rises. The register side sends the
       configuration again.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (20 ns)
     - returns the registers to their defaults and abandons a transfer in
       flight. The core runs on with its old configuration until the
       register side sends the defaults, which it always does.

Both together act as both alone. The neston-iqc specification (Resets)
gives the details and the reasons for the minimum lengths.

Scan
----

The block has 16 scan chains, stitched after placement. Chains 0 to 14 run
on ``core_clk`` and chain 15 on ``reg_clk``, and no chain crosses clocks.
Within a clock, each chain keeps the flops of one clock gate together and
walks them nearest first, which keeps the hold buffers on the links few.
``scan_en`` high shifts every chain and opens every clock gate, the
register files' included. Shift at 10 ns on both clocks.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - output against input
   * - 0 to 14
     - ``core_clk``
     - 1,112
     - equal
   * - 15
     - ``reg_clk``
     - 92
     - equal

The scan flops (``SDFHx1``) have only an inverted output, so every flop
inverts, and a chain returns its input inverted when its flops and the
inverters in its links add up to an odd number. The table gives the
outcome of each chain in the final netlist of flow-8 (release 1.4). The
256 spare flops are on the chains (the 16 ``reg_clk`` ones on chain 15),
so the chains are longer than release 1.3's (1,096 and 76), and test
patterns of release 1.3 do not fit release 1.4. A spare flop's D pin is
tied low in release 1.4, so capture loads 0 into it; in release 1.4.1 the
eight spare flops that hold the bad block count capture the count's next
value instead, and patterns must leave them out of the compare or expect
that value. Release 1.4.1 keeps every chain as release 1.4 has it. In
revision B the count's flops are ordinary scan flops, so every spare flop
captures 0 again, and its chains are stitched anew. The chain ports are
``scan_in[i]`` and ``scan_out[i]`` on the north edge. The flush run
(``make scan``) shifts every chain of the final netlist.

``scan_en`` is timed in shift like the scan inputs, with the scan ports'
budget on both clocks. The tester may change it only between a shift
edge's mean clock arrival and 5 ns after it, on ``core_clk`` and
``reg_clk`` alike, and must hold it in the second half of every shift
period. Each register and clock gate takes it on the budget of the clock
that it is on, and its paths are bounded by one shift period from the port.
Func holds it at 0. It reaches the SE pins of the 128 clock gates and of every
scan flop, 16,644 sinks, from 148 to 1,760 ps after the pin at SS and from
68 to 810 ps at FF (flow-7).

This replaces release 1.2's rule, under which no mode timed ``scan_en`` and
the tester settled it at least one shift period before the first capture
edge and after the last one. Under the old rule, ``scan_en`` could rise
10.5 ns before a capture edge, which is 0.5 ns before the shift edge in
front of it. That is now outside the window and fails the timing at that
edge.

With ``scan_en`` free, the shift mode also times the capture cycles, in
which the functional inputs reach their registers. The tester drives
``bin_in_*``, the ``csr_*`` inputs, ``core_rst_n`` and ``reg_rst_n`` in
shift as it drives the scan inputs, each on the clock it belongs to (see
Port budgets). The functional outputs are not sampled in shift.

Register port
-------------

The register port is a request and acknowledge handshake on ``reg_clk``,
with a 16-bit word address and 32-bit data. The neston-iqc interface
(Register port, Registers, Configuration transfers) gives the transfer, the
register map and what happens where requests meet. No outside logic is
needed between the top's register bus and these ports beyond the timing
budget above, which is the same at both grades. Release 1.4 has the
register map of release 1.2, with ``STATUS`` [31:16] ``update_count``, the
number of coefficient bank swaps since the core reset, so firmware that
reads ``STATUS`` must not expect those bits to be 0. Release 1.4.1 adds
``STATUS`` [15:8] ``bad_block_count``, the bad blocks since the core reset,
saturating at 255; in release 1.4 those bits read 0. Revision B has
release 1.4.1's register map. The update count wraps sooner at 1.5 GHz,
and firmware that serves both grades reads it at the 1.5 GHz interval
(neston-iqc specification, Register port).

Spare cells
-----------

Release 1.4's base layers hold spare cells for later metal-only fixes, and
every fix made on them changes metal and via layers only. Revision B's
base layers follow the same plan. The hand-off gives each spare in
``neston_iqc_spares.tsv``: its cluster, kind, cell, place, and for a flop
its clock and its chain and place along it (0 next to ``scan_in``). The
neston-iqc floorplan (Spare cells) gives the plan.

.. list-table::
   :header-rows: 1

   * - clusters
     - where
     - each holds
   * - 4 each for the register port, access transfer, bin input and
       framing, update engine and coefficient store control
     - on a ring of 4 um round each unit's registers, in the north half of
       the centre
     - 8 ``SDFHx1``, 10 ``NAND2x1``, 8 ``NOR2x1``, 8 ``INVx2``, 4
       ``XOR2x1``, 2 ``XNOR2x1``, 4 each of ``AOI21x1``, ``OAI21x1``,
       ``AOI22x1``, ``OAI22x1`` (all LVT)
   * - 48 grid clusters
     - every 25 um, the first column 3 um inside the west edge
     - 2 ``SDFHx1``, 3 ``NAND2x1``, 3 ``NOR2x1``, 2 ``INVx2``, 1 each of
       ``XOR2x1``, ``XNOR2x1``, ``AOI21x1``, ``OAI21x1``

Spare gates have their inputs tied low (``TIELOx1``, on nets
``spare_<cluster>_low_<n>``) and their outputs open under an M2 routing
blockage, and in revision B also under an M3 blockage one track wider on
each side. Spare flops hang on ungated leaves: 240 on ``core_clk`` on
chains 0 to 4, and 16 on ``reg_clk`` (the register port's clusters) on
chain 15. Their D pins are tied low. A fix on them removes the used
spares' tie wires and output blockages, and routes its nets on M2 to M5,
so it changes the masks of M2 to M5 and V1 to V4. Release 1.4.1 also
changed M6, M7, V5 and V6 in a few places (neston-iqc release notes).

A fix has setup time reserved where it most likely splices in: 80 ps at SS
at 666 ps on the D pins of ``u_cdc_access.access_rdata`` and
``u_csr.csr_rdata`` only, and the tap reserve through the outputs of the
framing and update control registers, the core reset and the access
transfer's ``STATUS`` load term, 10 ps in release 1.4 and 15 ps in
revision B. Release 1.4.1 spent 41 ps of the first at ``access_rdata[14]``
(62.1 ps left, our extraction at 1.5 GHz).

The fix stage (``make eco``) keeps two rules that the tap reserve and the
spares' pin access depend on, and a fix made any other way must keep them
too:

* Every gate that reads a tapped output is placed by the tap's driver. The
  15 ps holds only with this rule. Release 1.4.1's longest tap, on
  ``in_block``, cost 11.6 ps with its gates there, and 16.9 ps in a trial
  that placed them at the mean of their pins (fix-10).
* A used spare output loses both of the blockages that the base put over
  it, on M2 and on M3, so that the fix's net can leave the pin on M3
  instead of on a neighbour's M2 track.

Power
-----

The block has one supply, VDD at 0.7 V, and VSS. The top feeds each rail at
20 points on the block's M7 straps, on a 40 um grid. The abstract has a
0.544 um square pin on M7 at each point.

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
   * - VDD
     - 8.592 + 40 k, k = 0 to 3
     - 24.848 + 40 j, j = 0 to 4
   * - VSS
     - 11.920 + 40 k, k = 0 to 3
     - 26.000 + 40 j, j = 0 to 4

The grid takes 14.6% of the M6 tracks and 22.3% of the M7 tracks. The block
routes its own signals on M2 to M7, so the abstract obstructs M1 to M7 over
the whole die except at the pins, and the top routes around the block, as
the stack has nothing above M7.

The static drop was judged two ways at each grade. Our check (``make
check-drop-grades``) takes the cells at the sign-off power table's figures
and the register files at the macro power of the grade's level. At 1.5 GHz,
with 2.15 mW a 32x46 and 3.22 mW a 64x64, the block drops 2.67% on VDD and
2.84% on VSS at 198.5 mW (103.9 mW of cells and 94.6 mW of macros, with
signoff-8's power table). At 1.4 GHz, with the requirements' 2.0 mW and
3.0 mW, it drops 2.50% on VDD and 2.65% on VSS at 185.2 mW (97.2 mW of
cells and 88.0 mW of macros, with signoff-9's power table).

The sign-off command adds its macro power to the register files' Liberty
power, whose clock-pin energy already carries the macros' workload power,
and so counts the macros twice. At 1.5 GHz it judges 354 mW of macros where
the level sets 94.6 mW, and reads 6.61% on VDD and 6.17% on VSS at
457.9 mW (signoff-8). At 1.4 GHz it judges 331 mW of macros and reads
6.18% and 5.77% at 428.2 mW (signoff-9). The top's drop adds to the block's, because both lie in series
between the bumps and the cells. The 3% limit of the requirements is to be
shared between the two levels.

Revision B against release 1.4.1
--------------------------------

Revision B (release 1.6) replaces releases 1.4 and 1.4.1 as the eight-lane
part for new chips. It is a new full mask set with release 1.4.1's
function, in which the bad block count is built from the RTL with the rest
of the block instead of from spare cells. For the top, only the views
change. The outline, every pin with its layer and shape, the pin order, the
40 feed points and their phase, the 42 macros, the clocks, the modes, the
port budgets at both grades and the cell name ``neston_iqc`` are those of
release 1.4.1, and one layout serves both grades as before. A top built
around release 1.4.1 takes revision B by reading its views in place of the
old ones, with no change at the boundary. The cells, the scan chains and
the spares inside are placed anew, so test patterns and the spare list
must come from revision B's own views.

Revision B's layout is flow-20, the layout of the RTL in which each block
takes its whole configuration set at one edge (neston-iqc release notes,
Release 1.6). The block has 107,785 placed cells, 14.9% of them SLVT, at
71.8% utilization, and 2,654 hold buffers. Its sign-off slack is +5.6 ps
of setup at 1.5 GHz and +22.6 ps at 1.4 GHz, both at ``bin_in_data[312]``,
and +8.9 ps of hold (signoff-33, signoff-34); the workload power at TT is
459.9 and 430.0 mW. The view check passes at every bin, register and scan
port at SS, TT and FF, with the worst model arc 0.65 ps off the block's
timing at the bin ports, 0.55 ps at the register port and 0.79 ps at the
scan ports (3 ps allowed).

Four-lane part
--------------

``neston_iqc_l4`` is the block at four estimator lanes for the DSP's
cost-down part, a mask set of its own (release 1.5, neston-iqc release
notes). Its ports, clocks, resets, scan, register map and cycle behaviour
are those of ``neston_iqc``, except that ``PARAM`` [3:0] reads 4 and a
window is at least 2 blocks. It has one grade, 1.4 GHz (714 ps), and
everything in these notes that the 1.4 GHz part needs holds for it with
the figures below. The layout figures come from run l4-9, its layout of
the RTL in which each block takes its whole configuration set at one edge,
and the sign-off figures from signoff-35 (neston-iqc runs), unless a
figure names an earlier run.

Views. ``make PART=l4 handoff`` writes the same views under the cell name
``neston_iqc_l4`` into ``build/l4/handoff``, so both parts can sit in one
chip library: ``neston_iqc_l4.gds``, ``.lef`` and ``.v``, timing models
in func and shift at SS, TT and FF, each written in a session with one
corner loaded, parasitics at the three corners, the constraints
``neston_iqc_l4_func_1400.sdc`` and ``neston_iqc_l4_shift_1400.sdc``,
and the spare list. The models are written at 714 ps and are not meant
for the 1.5 GHz grade. The view check passes on l4-9, with the worst arc
0.63 ps off at the bin ports, 0.59 ps at the register port and 0.69 ps at
the scan ports.

Outline and pins. The die is 131.058 um wide and 195.480 um tall (25,619
um2, 14.1% under the eight-lane part), with the same 1.08 um margin. The
676 bin pins are on the west edge on M4, four tracks apart, in the same
order: the four valid and start pins at the south end (y = 2.12 to 2.70
um), then 16 lane slots on an 11.2075 um pitch. Lane 0 occupies y = 4.668
to 12.540 um and lane 15 y = 172.764 to 180.636 um. The other 120 pins
are on the north edge on M5, in the same order as on the eight-lane part,
from x = 47.58 to 77.68 um. The flow holds the layout to a table of the
part's own first layout (``flow/l4_pins.tsv``, ``make PART=l4
check-pins``).

Feed points. The top feeds each rail at 20 points on the block's M7
straps, 40 um apart both ways, as on the eight-lane part, but the grid's
phase is the part's own: its first VDD line lies 3.5 um from the west
core edge instead of 7.5 um, so that four lines of each rail and the power
column under the fourth fit in the narrower core. A top that places both
parts takes the phase of each from its own abstract.

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
   * - VDD
     - 4.560 + 40 k, k = 0 to 3
     - 17.168 + 40 j, j = 0 to 4
   * - VSS
     - 7.888 + 40 k, k = 0 to 3
     - 18.320 + 40 j, j = 0 to 4

Budgets and timing. The port budgets are those of the 1.4 GHz column in
Port budgets, counted the same way from the mean clock arrival. On l4-9,
sign-off reads setup +13.0 ps (func, SS, at ``bin_in_data[120]``) and
hold +7.5 ps (func, FF).

Power. The workload draws 368.4 mW at TT in sign-off's count, against
430.0 mW for the eight-lane part at 1.4 GHz; both counts include the
register files twice (see Power). The grid takes 14.4% of the M6 tracks
and 22.9% of the M7 tracks. Our drop check, with sign-off's cell powers
and the register files at 2.0 and 3.0 mW, reads 2.64% on VDD and 2.67%
on VSS at 172.3 mW (84.3 mW of cells and 88.0 mW of macros).

Spares. The part carries 1,764 spare cells (252 flops) in 20 control and
46 grid clusters, with 192 tie cells, listed in ``neston_iqc_l4_spares.tsv``.
Each gate output also keeps an M3 blockage over its M2 one, and the tapped
outputs keep 15 ps of setup for a fix.

Known risks
-----------

The requirements name three risks, the first of them in two parts. This is
how each came out on the released layout.

.. list-table::
   :header-rows: 1

   * - risk
     - outcome
     - run
   * - 672 bin pins leave about 250 ps for port logic (233 ps at 1.5 GHz)
     - Every bin input goes into its port register from a buffer or an
       inverter near its pin (four from a hold buffer further away, see
       Clocks), and every
       bin output leaves a register. At 1.5 GHz the worst bin input has
       7.8 ps of setup at SS (``bin_in_data[178]``), the worst setup of
       the block, hold at FF is at least 7.7 ps on all paths, and the worst
       output has 43.8 ps of setup. At 1.4 GHz the worst setup is 24.8 ps, at
       the same input.
       The port registers lie within 10.8 ps of the mean clock arrival (at
       most 30).
     - signoff-8, signoff-9
   * - lanes cross their mirror partners between the buffer macros and the
       multiplier array, and the smoothing taps join estimator lanes
     - At 666 ps the pairing buffer to correction paths have 17.6 ps of
       setup at SS, the coefficient reads into the correction 16.6 ps, the
       accumulator arithmetic 13.2 ps and the update arithmetic 17.3 ps.
       Each has 48 ps more at 714 ps. Global routing ends 284 tracks over
       the adjusted capacity on 269 edges, none of them short of tracks,
       and the router leaves 0 violations.
     - flow-7 (``make path-classes``, our extraction)
   * - with no M8 and M9 the grid straps take M6 and M7 tracks over the macro
       field
     - M6 14.6% (at most 15%) and M7 22.3% (at most 25%), and the buses
       routed as above.
     - flow-7
   * - latency fixed at 56 cycles and the loop at 4 blocks
     - Latency is 48 cycles in every run with no spread, and a closed
       window's coefficients are in use 2 blocks later at 8 lanes. This
       also meets the 1.5 GHz level's limits of exactly 48 cycles and 2
       blocks.
     - signoff-8 (bench at 0.666 ns)

Known limitation
----------------

The estimator gives one correlation per bin pair for two coefficients, so
the loop removes an image that is equal at k and -k, and leaves half of the
difference where they differ. An I/Q skew, which is odd in frequency, is
not corrected at all. The neston-iqc specification (Convergence) gives the
settling point. A top that needs skew correction must do it before the FFT.

What was not checked
--------------------

* DRC ran the flow's KLayout deck on 66 of the 330 windows of 10 um, as
  the sign-off command draws them, not on the whole die.
* LVS is a trace of the GDS's metal and vias to the cells' pins. The kit
  has no LVS deck, so no device was extracted.
* The register files have a typical view only. Their timing at SS and FF,
  and the block's models through them, are estimates. The constraints give
  them 10% of derate each way.
* The static drop as the sign-off command judges it is open at both levels
  (see Power). The neston-iqc release notes list every open row with its
  reason.
* The worst bin arc of the models, ``bin_in_data[171]`` setup at SS, is
  2.82 ps off the block's timing, within 0.2 ps of the 3 ps bound. It is
  one of the four bin inputs whose pin drives a hold buffer over a long
  net.
* The models were not held against the block's timing at the reset ports,
  nor at the functional inputs in shift.
* At 1.4 GHz these notes take only the workload power, the drop and the
  setup slack from signoff-9. The other timing figures here were measured
  at 666 ps, and holds at 714 ps because hold does not depend on the period
  and every 1.4 GHz budget is looser.
* Capture at the functional period (at-speed test) is not timed, since
  func holds ``scan_en`` at 0 and shift runs at 10 ns.
* The parasitics have one extraction model for all corners, so the FF views
  carry the same wire values as SS.
* Flat timing of the block inside the top was not run. Hold inside a block
  can read a few ps worse at the top than alone, which the 8 ps of hold
  uncertainty and the block's hold slack cover only in part.

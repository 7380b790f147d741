neston-iqc floorplan
====================

neston-iqc is one flat rectangle, 1.5 times as tall as it is wide, with its
long west edge on the FFT and CD equalizer partition. The bin ports enter on
that edge, the register port, clocks, resets and scan on the north edge. The
42 register files stand in columns that follow the data: output reorder
nearest the bin ports, then the pairing buffer, the coefficient store and
the accumulators in the east. Every column lies on a feed line of the top,
or two columns straddle one, so that their supply current reaches the feed
points over a few microns.

The floorplan is built by ``make floorplan`` and placed by ``make place``. The
scripts are in ``flow/`` and the settings in ``flow/config.mk``.

Outline
-------

The core was sized for a starting utilization of 61% of the synthesized
standard cells and macros together, at an aspect ratio of 1.5 (height over
width), with a margin of 1.08 um to the die edge. Until the RTL freeze the
flow derived it from each new netlist. At the freeze it was fixed in the
settings as a die and core area (``DIE_AREA`` and ``CORE_AREA``), so later
netlists no longer move it.

.. list-table::
   :header-rows: 1

   * - item
     - plan estimate
     - first synthesis
     - frozen
   * - standard cells and macros
     - 16,817 um2
     - 17,665 um2
     - 17,821 um2
   * - core area at 61%
     - 27,570 um2
     - 28,924 um2
     - 29,055 um2
   * - core width x height
     - 135.6 x 203.4 um
     - 138.94 x 208.17 um
     - 139.212 x 208.710 um
   * - die width x height
     - 137.8 x 205.6 um
     - 141.10 x 210.33 um
     - 141.405 x 211.028 um (29,840 um2)

For example, the frozen netlist has 17,821 um2 of instances (13,003 um2 of
standard cells and 4,818 um2 of macros), so the core is 17,821 / 0.61 =
29,215 um2 at first, which the row and site grid rounds to 139.212 x
208.710 um (29,055 um2, an effective utilization of 61.1%). Scan flops, port
buffers, the clock trees and repair then raise the utilization to about 71%
on the final layout.

Four-lane part
~~~~~~~~~~~~~~

The four-lane part (``neston_iqc_l4``, ``make PART=l4``) follows the same
rule from its own first synthesis, and its outline is fixed in its
settings (``flow/config_l4.mk``) as a die and core area. The table compares
the synthesized netlists of both parts at 1.4 GHz with release 1.4.1's
function.

.. list-table::
   :header-rows: 1

   * - item
     - 8 lanes
     - 4 lanes
   * - cells, of them in the estimator
     - 87,875, 33,214
     - 74,930, 19,780
   * - standard cells and macros
     - 16,982 um2
     - 15,205 um2 (10,387 + 4,818)
   * - core at 61%
     - (fixed at the freeze, above)
     - 24,927 um2
   * - core width x height
     - 139.212 x 208.710 um
     - 128.898 x 193.320 um
   * - die width x height
     - 141.405 x 211.028 um (29,840 um2)
     - 131.058 x 195.480 um (25,619 um2)

The core of the four-lane part is 15,205 / 0.61 = 24,927 um2, so it is
sqrt(24,927 / 1.5) = 128.91 um wide, which rounds to 2,387 sites (128.898
um), and 1.5 times that, 193.35 um, rounds to 716 rows (193.320 um). That
is 24,919 um2, an effective utilization of 61.0%, and with the 1.08 um
margin a die of 25,619 um2, 14.1% less than the eight-lane part.

The columns keep their order and are found by the same queries. The macro
field is 179.3 um tall, 15.4 um less, and every column still fits with its
halos (8 x 16.8 um and 4 x 28 um). The 16 lane slots of the bin pins are
11.2 um each, for 8.1 um of pins.

At 128.9 um the released feed phase (first VDD line 7.5 um from the west
core edge) would put the fourth VSS line at 130.83 um, outside the core.
The part's first VDD line therefore runs 3.5 um from the west core edge
(``FEED_OFFSET``). VDD lines then lie at 3.5, 43.5, 83.5 and 123.5 um and
VSS lines at 6.83, 46.83, 86.83 and 126.83 um, so the fourth VSS strap ends
1.8 um inside the core. The power column goes to the east edge with its
halo on it, under the fourth pair of lines, and the pairing, coefficient
and correlation columns straddle the second and third pairs as before. The
first VDD line now runs over the west strip, 2.5 um from the reorder
column, and the first VSS line over the column itself. The five feed rows
stay 40 um apart and centred, 16.66 um from the south and north core
edges. That is less than half a pitch, so the M6 grid gets no edge pairs
there, which keeps the M6 share under its limit on the shorter core.

.. list-table::
   :header-rows: 1

   * - figure at the floorplan
     - 8 lanes (flow-9)
     - 4 lanes (l4-fp-1)
   * - feed points a rail
     - 20
     - 20
   * - M4, M5, M6, M7 track share
     - 13.1%, 43.9%, 14.6%, 22.3%
     - 12.4%, 43.6%, 14.4%, 22.9%
   * - static drop VDD, VSS at 180 mW
     - 2.37%, 2.41%
     - 2.67%, 2.53%

The estimate of the four-lane part still charges the plan's 92 mW of logic,
so it reads high for a netlist with 15% fewer cells on a core 14% smaller.
Its worst points lie in the band between the second and third feed lines,
VDD at (52.8, 118.7) um and VSS at (79.0, 115.4) um.

Regions
-------

Positions are from the west and south edges of the core. The macro field
runs from 2 um above the south edge to 12 um below the north edge, and every
column spreads its macros evenly over that height, index 0 at the south end.

.. list-table::
   :header-rows: 1

   * - region
     - position
     - contents
   * - west strip
     - x 0 to 6 um
     - bin input and output registers, next to their pins
   * - reorder column
     - west edge at x 6 um (6.6 um in flow-3 trial)
     - ``u_reorder.g_out[j]``, j = 0 to 7, R0 (pins west, towards the strip)
   * - pairing columns
     - 4.32 um apart, the gap centred between the second VDD and VSS feed
       lines (x 40.6 and 52.0 um in flow-3 trial)
     - ``u_pair_buffer.g_pos[k]`` and ``g_mir[k]``, k = 0 to 6, MY (pins east)
   * - centre
     - between the pairing and coefficient columns
     - correction units, update slices
   * - coefficient and correlation columns
     - 4.32 um apart, the gap centred between the third VDD and VSS feed
       lines (x 77.1 and 90.7 um)
     - ``u_coef_store.g_mem[k]``, k = 0 to 3, and
       ``u_estimator.g_acc[u].u_corr``, u = 0 to 7, R0
   * - power column
     - at the fourth feed line less 1.5 um, or at the east edge if that is
       nearer
     - ``u_estimator.g_acc[u].u_pow``, R0
   * - north strip
     - top 12 um
     - register port, crossings, ``reg_clk`` logic and the scan ends

Both register files have all their pins on the left edge on M4, so R0 faces
them west and MY east. Each macro is placed on a row whose offset puts its
0.096 um pin raster on the M4 tracks, which happens every eighth row
(2.16 um), and on the site grid in x.

The gap between the pairing columns is the escape channel of the positive
half's pins, and the gap between the coefficient and correlation columns
that of the correlation pins. Each gets a soft placement blockage over the
height of the macro field, and its rows are cut, because global placement
does not keep cells out of soft blockages. Every macro has a 0.54 um halo,
and rows stop 0.54 um from a macro's sides and 0.27 um from its top and
bottom.

From its position by the feed lines, each column then steps along the site
grid, away from its channel, until the M5 straps suit it (see Power grid).
In flow-3 trial this moved the columns by 0 to 1.5 um and widened the two
channels to 5.4 and 5.2 um.

Pins
----

The west edge carries the 676 bin pins on M4, four tracks (0.192 um) apart.
The edge is cut into 16 lane slots of equal height over the macro field, lane
0 at the south end. Each slot holds its lane's 20 input bits, then its 22
output bits, in ascending bit order from south to north, centred in the slot
(8.1 um of pins in a slot of about 12 um). ``bin_in_valid``, ``bin_in_start``,
``bin_out_valid`` and ``bin_out_start`` sit below lane 0.

The north edge carries the rest on M5, four tracks apart: the register port
west of the centre, then ``reg_clk``, ``reg_rst_n``, ``core_clk`` and
``core_rst_n`` at the centre, where the clock trees start, then ``scan_en`` and
the scan inputs and outputs, chain by chain, east of the centre.

Spare cells
-----------

From release 1.4 the layout carries spare cells, so that a later fix can be
made in the metal and via layers alone. Spares are generic cells that
together make any small function. They are planned from the block's logic,
and the size of fix to plan for is release 1.2's update count, 16
registers and 95 gates in one unit. Such a count needs per bit an XOR or
XNOR for the sum, a NAND or NOR for the carry, a gate for the synchronous
reset (spare flops have no reset pin, and every reset here is synchronous),
and an AOI or OAI with an inverter where the new field joins an existing
read-data path. Mapped onto these kinds that is about six gates a bit, which
is where the 95 gates came from.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - control cluster
     - grid cluster
   * - scan flop
     - ``SDFHx1`` (LVT)
     - 8
     - 2
   * - two-input NAND
     - ``NAND2x1``
     - 10
     - 3
   * - two-input NOR
     - ``NOR2x1``
     - 8
     - 3
   * - inverter
     - ``INVx2``
     - 8
     - 2
   * - XOR, XNOR
     - ``XOR2x1``, ``XNOR2x1``
     - 4, 2
     - 1, 1
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1``
     - 4, 4
     - 1, 1
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1``
     - 4, 4
     - none

Every spare is an LVT cell at a middle drive, because a metal-only fix
cannot resize a cell or change its threshold, and an x1 gate drives a short
detour at SS in about 50 ps. A control cluster holds half of a count like
release 1.2's (8 flops and 48 gates), so two clusters make one such fix.

Each control unit gets four control clusters, enough for two such fixes:
the register port (anchored on ``u_csr``'s read data and access registers),
the access transfer (on ``u_cdc_access.access_rdata``), bin input and
framing (on ``in_block``, ``beat_count``, ``frame_error`` and ``blk_tag``),
the update engine (on ``upd_swap``, the write controls, ``take_*``,
``bank`` and ``pending``) and the coefficient store control (on the fill and
readback registers). The four clusters stand on a ring of 4 um around the
centre of their anchor registers after global placement. The control units
lie within about 45 um of each other in the north half of the centre
region, so every control cluster is within 40 um of at least two units.
The register port's clusters each put 4 of their 8 flops on ``reg_clk``,
and every other spare flop is on ``core_clk``.

The rest of the core, datapath included, gets a grid cluster (2 flops and
12 gates) every 25 um in both directions, 48 points in all, where a free
site lies within 6 um of the point. The first column stands 3 um inside the
west edge, in the strip of port registers, and the first row 12.5 um above
the south edge. The grid serves small fixes on paths with slack, such as an
inverted sign, a gated bit or a changed constant, with a cluster within
about 18 um. It holds no reserve, and a pipeline stage added there would
change the latency of 48 cycles.

The insertion stage (``flow/spares.tcl``, after global placement, with the
plan in ``flow/spare_plan.tcl``) finds every anchor by query. Each cell
goes to the nearest free legal site around its cluster's point and is
fixed there, so detailed placement moves the logic around it, and fill,
taps and the drop treat it like any other cell. The plan gives 1,120
control spares and 672 grid spares, 1,792 cells or about 1.7% of the
block's cells, plus one ``TIELOx1`` for every 24 inputs (196 ties). Two
control clusters hold release 1.2's 16-bit count only at no margin (its
16 sum bits need 16 XOR or XNOR against 12, and its splice alone 16
inverters), so a count of that size takes three; release 1.4.1's 8-bit
count fits the access transfer's four.

Each spare's inputs are tied low by a tie cell of its cluster, on a net
named ``spare_<cluster>_low_<n>`` (a net must not share its tie cell's
name, or a SPEF reader takes the one for the other), and gate outputs are
left open. Gates and ties are marked dont-touch, so no repair takes them
out. An M2 routing blockage covers the flattest M1 shape of each gate's
output pin, so that no neighbour's wire takes the track over it, while the
rest of the pin, which spans the cell's inputs too, stays free for the tie
wires. On release 1.4's first layout with spares (spare-1) that was not
enough, because 49 of 1,512 spare outputs had no free M3 track over their
M2 blockage. From revision B, as in the four-lane part, an M3 blockage over
the same shape, one M3 track wider on each side, keeps the way from the
output's M2 segment up to M3 (``SPARE_OUTPUT_M3``). The floorplan and scan
check requires it over every gate output (``spare_blockages``), and its
negative test removes one. A fix removes both blockages of each spare
output it uses. A blockage is no mask shape.

Spare flops hang on an ungated leaf of their clock: the insertion connects
their clock pin to the net of the clock's ungated registers before the tree
is built, and the tree builder takes them as sinks. A fix that uses them
changes no clock-tree cell or wire. Their D pin is tied low and their scan
enable is ``scan_en``, so shift still passes through them and capture loads
a constant. The stitch after the insertion takes them into the chains like
any flop, so chains 0 to 14 (``core_clk``) stay within one flop of each
other and chain 15 takes the 16 ``reg_clk`` spares. After the tree is
built the spare flops are marked dont-touch too. The route check compares
each control cluster's spare flops with the registers that a fix would
join them to. At each corner, the rising-edge clock arrival of every spare
flop must lie within 30 ps of the mean arrival at its unit's anchor
registers on the same clock (``spare_clock``).

A metal-only fix cannot resize, buffer or change the threshold of a cell,
so the layout leaves setup time where fixes splice in. A new ``STATUS``
field reaches the access transfer's read-data registers
(``u_cdc_access.access_rdata``) through one more stage on each D path, as
release 1.2's count did: an inverter on the old next state and an OAI21
that joins it with the field (about 12 ps and 35 ps at SS at a few fF).
With the access transfer's spares within 5 um of those registers that is
about 50 ps, and the reserve of 80 ps at SS at 666 ps leaves about 30 ps
for a detour of some 40 um. A new register-port field (a new register, or
a changed read of ``CTRL``, ``WINDOW`` or ``STEP``) splices into
``u_csr.csr_rdata`` the same way, so those D pins keep the reserve too,
although ``reg_clk``'s long period leaves them far more. The 80 ps is asked
at these 64 read-data registers and nowhere else. The flow keeps it as a
repair margin: after the tree is built each of their clock pins gets 80 ps
of setup uncertainty on top of its clock's (``flow/reserve.tcl``), which
every later repair sees, and threshold recovery leaves their cones alone.

A fix also taps existing nets: framing and update control (the outputs of
``in_valid``, ``in_start``, ``in_block``, ``beat_count``, ``frame_error``,
``upd_swap``, ``upd_wr_en``, ``bank`` and ``pending``), the core reset
(``core_rst_q2``, whose tree gives spare flops their synchronous reset) and
the access transfer's ``STATUS`` load term (``sync_out``, ``access_ack``,
``busy``, ``access_addr[8]`` and ``[10]``, ``fill_busy``). The fix taps a
net behind the buffers and inverters of a register's tree where that one
has no wire on M6 or M7. A tapped output keeps the tap reserve, not the
read-data registers' 80 ps. Release 1.4 sized that reserve for a short
stub, one spare input and about 3 fF, which costs an x1 flop output about
8 ps at SS, and kept 10 ps. The longest tap of release 1.4.1's fix, on
``in_block``, then cost 11.6 ps with the gates that read it placed by its
driver. From revision B, as in the four-lane part, the tapped outputs keep
15 ps (``SPARE_TAP_RESERVE``), the measured cost with 30% on top. That
figure holds only while the fix stage places every gate that reads a tap
by the tap's driver. With the gates placed at the mean of their pins
(fix-10) the same tap cost 16.9 ps, 1.9 ps more than the reserve. The
route check reports the read-data and tap reserves at both grades and fails
where one is short.

Revision B keeps release 1.4's plan: the 20 control clusters at the same
units on rings of 4 um, and the grid at the same 25 um pitch. The
four-lane part carries the same plan over its smaller core (46 grid
clusters, 1,764 spares), with the M3 blockages and the tap reserve above.
Its control units sit closer together, their anchor centres all within
20 um of each other near the middle of the core, and on rings of 4 um their
20 clusters crowded each other out: on its first layout four gates of
``framing0`` stood 10.1 to 11.2 um from their anchors, over the check's
10 um. Its rings are 6 um (``SPARE_RING``, in ``flow/config_l4.mk``), so
its control cells must lie within 12 um of their anchors, and the farthest
stands at 10.7 um.

A fix reroutes every tie net whose inputs it takes and the output net of
every spare flop it uses, while it holds each net that has wire on M6 or
M7. On revision B's first layouts some of those nets had gone up to M6
(``spare_framing0_low_3`` among them), and release 1.4.1's fix replayed
on such a layout stopped there. So revision B routes the 196 tie nets and
the 256 spare flops' outputs on M2 to M5 alone (``SPARE_NETS_LOW``,
``flow/spare_routing.tcl``), and its global routing keeps half of M2 to M5
free over each control cluster and 3 um around it
(``SPARE_ROUTE_RESERVE``, ``SPARE_ROUTE_MARGIN``), where a fix wires the
cluster. The four-lane part keeps neither, so that l4-4 stays as released.

The connection trial (``make connection-trial``, ``eco/trial.mk``) shows
what a fix of this size does to the base. On a copy of the routed database
it wires every pin of the eight access and framing clusters with the fix
stage (448 cells, 1,408 pins) and routes them on M2 to M5. It passes with
no open, no router violation, no change on M6, M7, V5 or V6, no blockage
left over a used output and no tapped register's setup below 0. A miss
that is understood is listed with its reason in ``eco/trial_pending``,
and its negative test leaves the M3 blockages in place and cuts a net.
The fix's own nets stay on M2 to M5, but the router moves the upper wires
of nets that it holds to make way, so a fix of that size changes M6 and M7
(the run record of release 1.6 gives the figures).

Power grid
----------

The top feeds each rail at points on the block's M7 straps, on a 40 um grid.
VDD feed lines run at 7.5 um from the west core edge and every 40 um after it,
so the first lies over the reorder column, and each VSS line runs 3.33 um
east of its VDD line. Feed rows are 40 um apart, centred in the height. A
feed point is where the M7 strap on its line crosses the M6 strap of its own
net on the row, 0.572 um south (VDD) or north (VSS) of it, so both rails lie
equally far from the north and south edges. The floorplan's drop step writes
the points of the current outline to ``flow/power_sources.toml``, which
sign-off reads as ``power.sources``. That file is generated, and it is
committed again whenever the outline or the grid moves.

With 20 feed points for each rail, most of the drop arises as the current
spreads out from the points on M6 and M7, and those two layers are held to
15% and 25% of their routing tracks. So the grid puts their metal where the
current crowds, near the feed points, and the macros, which draw almost half
of the power, sit on the feed lines.

.. list-table::
   :header-rows: 1

   * - layer
     - straps (width, pitch for each net)
     - purpose
   * - M1, M2
     - 0.018 um rails along the rows
     - cell supply
   * - M4
     - 0.024 um along the middle of every other row, 1.08 um
     - horizontal spreading in the rows
   * - M5
     - 0.504 um, 3.36 um, VSS 1.68 um east of VDD, over the whole core and
       the macros, and one more strap by a row end beside a macro where the
       pattern leaves a net without one
     - vertical; over a macro it takes the current off its M4 pins
   * - M6
     - 0.544 um, four of each net in 40 um (table below)
     - horizontal, the only layer over the macros that runs across
   * - M7
     - 0.544 um, six of each net in 40 um (table below)
     - vertical, carries the feed points

M6 and M7 repeat at the feed pitch. The table gives the centres of the VDD
straps from the VDD feed strap, east and north counted positive. VSS mirrors
them about its own feed strap, so that its straps lie as far east or north
of it as the VDD straps lie west or south. For example, the second VDD feed
line carries straps at 46.3, 47.5 and 48.7 um from the west core edge, and
the VSS line beside it at 49.6, 50.8 and 52.1 um.

.. list-table::
   :header-rows: 1

   * - layer
     - VDD strap centres
     - arrangement
   * - M7
     - -1.2, 0, 1.2, 10, 20, 30 um
     - three of each net on every feed line, then VDD and VSS 3.33 um apart
       every 10 um
   * - M6
     - -1.2, 0, 13.33, -13.33 um
     - two of each net on every feed row, then a VDD and VSS pair 0.6 um
       apart a third of the pitch above and below the row

The feed rows lie 24 um from the south and north core edges, more than half
a pitch, so one more M6 pair runs halfway between each edge and the nearest
pair. Every M6 and M7 strap is centred on a routing track, where a 0.544 um
strap takes 11 tracks instead of 12.

The macros block M1 to M4 only, so the core's M5 straps run on over them, and
the macro grid adds nothing but the vias from the macros' M4 supply pins up to
these straps. With M5 straps of their own on the macros, the core's straps
stopped at every halo, and the rows beside and below a macro column were fed
along their rails from several microns away. A macro's pins reach only the
straps that pass fully over them, and a 32x46 (pins 5.9 um wide) can get a
single strap of one net, which then carries all of its current. The rows
beside a column reach only the straps that lie fully over them, because a
strap over a row end gets no via stack, and the macros' clock buffers tend
to sit at these row ends. So each column steps along the site grid, away
from its pin channel, until every net has two straps over its pins and one
within 2.5 um (three quarters of the pitch) of the row ends on both sides.
Where a net still has no strap within half a pitch of such a row end, one
more strap of that net runs in the pattern's gap beside it, 0.2 um clear of
its neighbours (0.07 um was too close for the grid generator, which left
such straps out). In flow-3 trial there are eight of them.

M4 straps are at minimum width between the rails, because wider ones, or ones
over the rails, block the rails' via stacks to M5. Vias between M6 and M7 use a
cut pitch of 0.08 um, because the default arrays stand 34 nm apart and the V6
spacing rule wants 45 nm. On M6 and M7, 0.544 um is the widest strap that the
technology's width table allows, so more metal there means more straps.

The shares of routing tracks that the straps take are measured on the
layout, counting a track as taken along a strap wherever a minimum-width wire
on it would break the spacing for the strap's width, and weighting by length.
The drop step stops the floorplan if M6 takes more than 15% or M7 more than
25%. In flow-3 trial the grid takes 13.1% of M4, 43.9% of M5, 14.6% of M6
and 22.3% of M7.

Static drop
-----------

The supply is 0.7 V and the limit 3% (21 mV) on each rail. The macros get the
figures of the requirements, 2.0 mW for a 32x46 and 3.0 mW for a 64x64, 88 mW
in all. Each feed point is a square as wide as its strap (0.544 um), as
sign-off takes it, and the layer resistances are the kit's, as the database
holds them.

At the floorplan the standard cells have no place yet, so the drop step
lays them along the rows for the solve. They go one after another in the
netlist's order, each takes a length of row in proportion to its width, and
each draws a share of the plan's 92 mW of logic in proportion to its width.
Every row then carries the same current per micron, and each region (the
west, north and south strips, the bands between the macro columns, the
field around the power column) draws the share that its rows hold, as after
global placement at an even density. The cells are unplaced again before
the floorplan is written. With the macros the step judges 180 mW, the
plan's budget, and it also reports the drop of a lighter workload, with
60 mW of logic, which is not judged.

The step writes ``2_drop.rpt`` with the track shares, the powers and the
worst drop of each rail and where it lies. In the flow it only warns when a
rail is over 3%, because the limit is judged on the final layout.
``make check-floorplan-drop`` runs the same step on the floorplan database
(``2_floorplan.odb``) alone, with its report and feed points in
``build/floorplan_drop``, and fails if a rail is over 3%. Its negative test,
``make check-floorplan-drop-test``, keeps only the M6 and M7 straps within
5 um of the feed rows and lines, which reads 3.59% and 3.92%, and expects
both rails to fail.

On the final layout, ``make check-drop`` runs ``flow/drop_final.tcl`` with
the cell powers of a sign-off table (``POWER_TABLE``, sign-off's
``power/instances.tsv``) as they stand, and the feed points of
``flow/power_sources.toml``. It writes ``6_drop.rpt`` with the worst drop
of each rail and where it lies, the power used and the cells with and
without a row, and it fails if a rail is over 3%, if the table is missing
or unreadable, or if fewer than 95% of the placed cells with signal pins
find their row.

Floorplan estimate and final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run flow-3 floorplan is the drop step above on flow-3's floorplan database
(``make check-floorplan-drop``, 4 threads). The table compares it with the
earlier model, which spread the logic over the tap cells, and with the
final layout of flow-3 under its own sign-off table (``make check-drop``).

.. list-table::
   :header-rows: 1

   * - figure
     - power
     - VDD
     - VSS
   * - floorplan, logic on the tap cells (flow-3)
     - 180.0 mW
     - 3.05% (21.3 mV)
     - 3.52% (24.6 mV)
   * - floorplan, logic on the rows (flow-3 floorplan)
     - 180.0 mW
     - 2.37% (16.6 mV)
     - 2.41% (16.8 mV)
   * - the same with the final layout's 96.7 mW of logic
     - 184.7 mW
     - 2.42% (16.9 mV)
     - 2.47% (17.3 mV)
   * - final layout, its own sign-off table (flow-3)
     - 184.7 mW
     - 2.55% (17.9 mV)
     - 2.62% (18.3 mV)

The tap cells stand in a few columns, most of them beside the macros, so the
earlier model put the logic's current on a few rails and read 3 to 6 mV
above the final layout, at less power. On the rows, the worst points of the
estimate lie on macro pins, VDD on the mirror half of the pairing buffer at
(56.1, 45.3) um and VSS on the southmost coefficient macro at (82.4, 26.9)
um. On the final layout they are leaf clock buffers beside the pairing
columns, at (60.3, 52.1) and (38.3, 11.3) um.

At equal power the estimate reads 1.0 mV below the final layout on each rail
(0.13 and 0.15 points), because placement does not fill the core evenly. In
10 um tiles of the final layout, the west edge, with the bin and reorder
registers, draws 1.1 to 2.6 times the mean power per micron of row over the
macro field, the leaf clock buffers crowd the row ends beside the macros,
and the strip east of the power column draws a fifth to a quarter of the
mean. A floorplan figure above about 2.8% therefore calls for a look at the
placed layout.

How the grid was found
~~~~~~~~~~~~~~~~~~~~~~

The figures of placed and routed layouts in this part come from the same
solver, with each cell's power taken from sign-off's table of flow-2's
layout, matched by instance name and scaled to the 95.6 mW of sign-off's
workload.

On flow-2's placed layout the old grid (M6 pairs every 10 um, M7 straps
every 6.67 um) read 3.54% on VDD and 4.06% on VSS at 184 mW. Doubling the
conductance of one layer at a time showed where the drop arises: M6 took
off 1.0 point, M7 0.45, M5 0.35, M4 0.17, and M1 with M2 0.13. The map of
the drop hardly changed along the feed lines but rose from 10 mV at a feed
point to 17 mV 10 um along its line, and to 25 to 28 mV in the band
between the second and third lines, which held the mirror half of the
pairing buffer and the coefficient store 10 to 20 um from either line.
Current crowds around the feed points, and the band's current comes in
sideways on M6.

Moving whole M6 and M7 straps closer to the feed rows and lines had gained
little, because the open field then lost them. Short M6 straps of 10 um
around each feed point instead took 0.36 points off, but M6 to 16.3%. The
grid therefore keeps one strap evenly spread for each one it bundles. The
steps below were measured on flow-2's placement (the first three) and on
placements of their own (the last four).

.. list-table::
   :header-rows: 1

   * - step
     - VDD, VSS
     - M6, M7
   * - old grid
     - 3.54%, 4.06%
     - 14.3%, 21.8%
   * - second M6 strap at each feed row, pairs at a third of the pitch
     - 3.15%, 3.64%
     - 13.6%, 21.8%
   * - three M7 straps on each feed line
     - 2.95%, 3.45%
     - 13.6%, 22.8%
   * - M6 pair near the south and north edges, straps on tracks, pairing
       and coefficient columns straddling the feed lines
     - 2.82%, 2.59%
     - 14.6%, 22.3%
   * - columns stepped for two M5 straps of each net over the pins
     - 2.54%, 2.57%
     - 14.6%, 22.3%
   * - and for straps near the row ends
     - 2.52%, 2.61%
     - 14.6%, 22.3%
   * - one more M5 strap by the row ends that lack one (flow-3 trial)
     - 2.48%, 2.58%
     - 14.6%, 22.3%

Moving the columns took the worst VSS point off the mirror half, where the
M5 strap pattern had left a single VSS strap over each macro. The next two
steps took the worst VDD point off the mirror macros, which the move had
left with a single VDD strap, and eased the row ends beside the coefficient
store. On the routed layout the worst points were then leaf clock buffers at
the row ends beside the macros, up to 3.4 mV above the rows around them, and
the last step took 0.3 points off VDD there. It raises M5 from 40.0% to
43.9% of its tracks.

Other changes were tried and left out. Moving the feed grid 5 um east over
the old columns only moved the worst point onto the coefficient store
(3.61%, 3.97%). M5 at 3.33 um, with a strap of each net under every feed
strap, gained nothing on the new columns. An M6 pair closer to the edges, a
seventh M7 strap for VSS in every 40 um (23.8%) and one more M6 strap along
the south edge (15.0%) each gained under 0.1 point. An M4 strap in every row
gained 0.1 point for twice M4's share, and M5 at 2.64 um took 0.35 off VSS
but raised M5 to 51% and VDD by 0.06.

Results of flow-3 trial
~~~~~~~~~~~~~~~~~~~~~~~

flow-3 trial is the flow to the final layout in a build folder of its own
(``make BUILD=build/ir floorplan place cts route final``, 4 threads) with
the grid and columns above. flow-2's grid, run the same way on the same
netlist, is given for comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-2's grid
     - flow-3 trial
   * - floorplan, 92 mW of logic on the taps
     - 3.79%, 4.20%
     - 3.05%, 3.52%
   * - floorplan, 60 mW of logic
     - 2.93%, 3.26%
     - 2.28%, 2.64%
   * - placed, sign-off's cell powers scaled to 95.6 mW
     - 3.54%, 4.07%
     - 2.48%, 2.58%
   * - routed, the same powers
     - 3.59%, 4.39%
     - 2.56%, 2.60%
   * - final, flow-2's sign-off table as it stands
     - 3.53%, 4.30% (180.1 mW)
     - 2.45%, 2.48% (176.3 mW)
   * - final, its own sign-off table
     -
     - 2.55%, 2.62% (184.7 mW)
   * - M5, M6, M7 tracks
     - 40.0%, 14.3%, 21.7%
     - 43.9%, 14.6%, 22.3%
   * - setup at global route
     - 8.2 ps
     - 8.9 ps
   * - global route over the adjusted capacity
     - 210 tracks on 195 edges
     - 467 tracks on 423 edges
   * - router violations
     - 0
     - 0
   * - setup at SS on the final layout
     - 11.3 ps
     - 4.8 ps

All drop figures are worst VDD, VSS. At global route no edge is short of
tracks in either run, and the project's route and final checks pass on
flow-3 trial. The extra M5 straps beside the macros push vertical wiring
onto M3, which holds most of the excess over the adjusted capacity (440
tracks against 149). The final figures with flow-2's table fall short of
sign-off's power, because its rows cover only 94% of the cells of another
layout, whose repair and clock buffers carry other names. flow-3, the
``make signoff`` run at commit b119054, ran the same scripts on the same
netlist and gave the same global-route, slack and final drop figures.

Results
-------

The table holds the figures of run place-1 (Runs), the first
full-size run on the synthesized netlist (``make floorplan place
check-floorplan``, 8 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
   * - core
     - 138.94 x 208.17 um
     -
   * - utilization at the floorplan, after placement
     - 61.1%, 67.8%
     - 61% at the start
   * - M6, M7 track share
     - 14.7%, 21.8%
     - at most 15%, 25%
   * - M4, M5 track share
     - 12.4%, 37.9%
     - about 10% and 20% for each rail
   * - static drop VDD, VSS
     - 4.1%, 5.1% (28.9 mV, 35.6 mV)
     - 3%
   * - setup at SS after detailed placement
     - WNS -48.4 ps, TNS -2.59 ns, 236 endpoints
     - 0

The grid has changed since this run, and the figures of the present grid
are in the drop section above.

The worst setup paths after placement lie inside the arithmetic stages
rather than on wires. The worst (-48 ps) runs from the correction output
register ``u_correction.g_unit[4].u_pair.y_pos[14]`` through 19 levels, an
operand fan-out of 30 and then partial products and full adders, to
``u_estimator.g_lane[4].u_lane.bd_lo[16]``, with about 12 ps of wire in all.

The placed layout, with and without the grid, is drawn by ``make picture``
into the reports folder of the flow (``3_place_cells.png``,
``3_place_grid.png``).

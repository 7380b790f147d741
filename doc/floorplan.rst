neston-iqc floorplan
====================

neston-iqc is one flat rectangle, 1.5 times as tall as it is wide, with its
long west edge on the FFT and CD equalizer partition. The bin ports enter on
that edge, the register port, clocks, resets and scan on the north edge. The
42 register files stand in columns that follow the data: output reorder
nearest the bin ports, then the pairing buffer, the coefficient store in the
centre and the accumulators in the east. Every heavy column sits under an M7
feed line of the top, so that its supply current goes straight up.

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
     - west edge at x 6 um
     - ``u_reorder.g_out[j]``, j = 0 to 7, R0 (pins west, towards the strip)
   * - pairing columns
     - first at the second feed line less 1.5 um, the second 4.32 um east of it
     - ``u_pair_buffer.g_pos[k]`` and ``g_mir[k]``, k = 0 to 6, MY (pins east)
   * - centre
     - between the pairing and correlation columns
     - correction units, the coefficient column ``u_coef_store.g_mem[k]``
       (R0), update slices
   * - correlation column
     - at the third feed line less 1.5 um
     - ``u_estimator.g_acc[u].u_corr``, u = 0 to 7, R0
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

The two pairing columns are 4.32 um apart. That gap is the escape channel of
the positive half's pins: it gets a soft placement blockage over the height of
the macro field, and its rows are cut, because global placement does not keep
cells out of soft blockages. Every macro has a 0.54 um halo, and rows stop
0.54 um from a macro's sides and 0.27 um from its top and bottom.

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

Power grid
----------

The top feeds each rail at points on the block's M7 straps, on a 40 um grid.
VDD feed lines run at 7.5 um from the west core edge and every 40 um after it,
so the first lies over the reorder column, and each VSS line runs half an M7
pitch (3.33 um) east of its VDD line. Feed rows are 40 um apart, centred in
the height. Along every feed row a VDD and a VSS strap run side by side on M6,
0.6 um apart, with VDD to the south. A feed point is where the M7 strap of its
line crosses the M6 strap of its own net on the row, so both rails are fed
0.57 um from the row and lie equally far from the north and south edges. The
floorplan's drop step writes the points of the current outline to
``flow/power_sources.toml``, which sign-off reads as ``power.sources``. That
file is generated, and it is committed again whenever the outline moves.

.. list-table::
   :header-rows: 1

   * - layer
     - straps (width, pitch per VDD and VSS pair)
     - purpose
   * - M1, M2
     - 0.018 um rails along the rows
     - cell supply
   * - M4
     - 0.024 um along the middle of every other row, 1.08 um
     - horizontal spreading in the rows
   * - M5
     - 0.504 um, 3.36 um, over the whole core and the macros
     - vertical; over a macro it takes the current off its M4 rails
   * - M6
     - 0.544 um, 10 um (a quarter of the feed pitch), the pair 0.6 um apart
     - the only horizontal layer over the macros
   * - M7
     - 0.544 um, 6.67 um (a sixth of the feed pitch)
     - vertical, carries the feed points

The macros block M1 to M4 only, so the core's M5 straps run on over them, and
the macro grid adds nothing but the vias from the macros' M4 supply pins up to
these straps. With M5 straps of their own on the macros, the core's straps
stopped at every halo, and the rows beside and below a macro column were fed
along their rails from several microns away.

M4 straps are at minimum width between the rails, because wider ones, or ones
over the rails, block the rails' via stacks to M5. Vias between M6 and M7 use a
cut pitch of 0.08 um, because the default arrays stand 34 nm apart and the V6
spacing rule wants 45 nm. On M6 and M7, 0.544 um is the widest strap that the
technology's width table allows, so more metal there means more straps.

The shares of routing tracks that the straps take are measured on the
layout, counting a track as taken along a strap wherever a minimum-width wire
on it would break the spacing for the strap's width, and weighting by length.
The drop step stops the floorplan if M6 takes more than 15% or M7 more than
25%.

Static drop at the floorplan
----------------------------

The drop is analyzed as soon as the grid exists. The macros get 2.0 mW each
(32x46) and 3.0 mW (64x64), 88 mW in all, and the remaining 92 mW of the
180 mW block is spread evenly over the tap cells. The supply is 0.7 V and the
limit 3% (21 mV) on each rail. Sign-off judges the drop at the power of its
own workload at TT, which is likely lower, so the step also reports the drop
with 60 mW of logic.

The tap cells stand in columns, so this model puts the logic's current on a
few rails, and the worst points are tap cells in rows beside a macro column.
On a placed layout, with the 92 mW shared over the cells by their area, the
present grid reads 3 to 4 mV less.

Most of the drop is in M6 and M7. When the solver takes M6 or M7 as ideal on
the placed layout, the worst drop falls by 15 and 12 mV, against 8 for M5 or
M4 and 5 for M1 and M2. The worst region is the band between the second and
third feed lines (x 55 to 80 um), which holds the mirror half of the pairing
buffer, the coefficient store and the correction units, up to 20 um from
either line. Its current comes in sideways on M6, which is held to 15% of the
tracks. The table gives the drop on the first grid and on the present one.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD, VSS at the floorplan
     - with 60 mW of logic
     - placed layout, 180 mW
   * - first grid (macro straps, feed points a quarter M6 pitch off the row)
     - 28.7, 35.3 mV (4.1%, 5.0%)
     - 25.4, 29.4 mV
     - 30.1, 33.6 mV
   * - core M5 over the macros, M6 pairs on the feed rows
     - 26.4, 29.3 mV (3.8%, 4.2%)
     - 20.5, 22.8 mV (2.9%, 3.3%)
     - 22.5, 25.7 mV (3.2%, 3.7%)

With the core's M5 straps over the macros alone, the drop on the placed
layout was 22.3 and 27.2 mV. Pairing the M6 straps on the feed rows brings
VSS down by 1.5 mV and leaves VDD as it was. Other changes were tried and left
out. A seventh M7 pair in every 40 um takes 25.3% of M7 and gains under 1 mV.
M5 straps of 0.6 um raise M5 to 46% of its tracks for about 1 mV, and an M4
strap in every row doubles M4's share for under 1 mV. A larger feed point
(3 um) gains under 1 mV, so the drop is not at the points themselves.

At 180 mW the drop still misses 3%. Meeting it needs more feed points from
the top, or more M6 than its 15% of the tracks.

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

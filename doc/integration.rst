neston-iqc integration notes
============================

``neston_iqc`` is delivered as a hard block for the top of the DSP. It sits
with its long west edge against the FFT and CD equalizer partition, which
drives its bin inputs and samples its bin outputs without registers on
either side. These notes give what the top needs to place, connect, clock,
power and time the block, and what we did not check. The figures come from
runs eco-1 and signoff-7 at commit cedf3b4, the layout of release 1.2
(neston-iqc release notes), unless a row says otherwise. Release 1.2 is an
ECO on release 1.1's layout (flow-6): it adds ``STATUS`` [31:16]
``update_count`` and 111 cells, and changes the scan chains' lengths, but no
pin, the outline, the placement of any other cell or the clock tree's
cells.

Views
-----

``make eco-handoff`` builds every view from the ECO's final layout into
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
   * - timing models
     - ``neston_iqc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - mode func, one session a corner, no driver on the clock ports
   * - netlist
     - ``neston_iqc.v``
     - the final netlist without fill, tap and decap cells
   * - parasitics
     - ``neston_iqc_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - from the routed layout; the kit's extraction rules have one model, so
       the three files hold the same values
   * - constraints
     - ``neston_iqc_func.sdc``, ``neston_iqc_shift.sdc``
     - written by the timer from the final tree, with the port budgets as
       numbers; they source no file
   * - stack
     - ``derive_stack.tcl``, ``check_stack.sh``
     - derive the seven-layer platform from the installed kit, and check it

The register files have a typical view only, so the models' arcs through
them are estimates at SS and FF. Each model states this in its first line.

The check of the views holds each timing model against the block's own
timing at the same corner, at every bin port and on both edges: setup and
hold at the inputs, and the late and early clock-to-output at the outputs.
The block is timed in a session of its own for each corner, on the final
layout with extracted parasitics and the func constraints that the models
are written from, and the model's tables are read at the slews and loads
that the block sees there. Every arc must agree within 3 ps.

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

Clocks
------

``core_clk`` runs at 714 ps and ``reg_clk`` at 5 ns, with no relation
between them. Both run at 10 ns in scan shift. The block builds its own
trees, and the registers of each clock see the insertion delay below,
measured from the clock pin with no driver in front of it (the timing
models' view). With the SDC's driver on the pin, sign-off reads 323, 252
and 215 ps for ``core_clk`` and 92, 68 and 55 ps for ``reg_clk`` (signoff-7,
as in signoff-6).
The 84 clock pins of the 42 register files are clocked ahead of the
registers on purpose, each through its port's clock gate (neston-iqc
clocking, Macro clock branch). The figures below are those of the views of
release 1.2 (run eco-1); the ECO moved the registers' mean at SS by 0.1 ps
against release 1.1.

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - SS
     - TT
     - FF
   * - ``core_clk``, registers (mean)
     - 309.9 ps
     - 242.4 ps
     - 207.1 ps
   * - ``core_clk``, register-file clock pins (range)
     - 203 to 215 ps
     - 158 to 170 ps
     - 135 to 147 ps
   * - ``reg_clk``, registers (mean)
     - 52.4 ps
     - 43.1 ps
     - 38.4 ps

The SDC puts a ``BUFx2_ASAP7_75t_L`` in front of every input, the clocks
too, as a stand-in for the neighbor's port buffer. The timing models are
written without it, since the top times its own clock driver.

Every bin input's port buffer sits at the core edge next to its pin, so the
neighbor's driver sees the pin and about a micron of wire. The longer wire
to the input register, up to 87 um, is driven from inside the block, where
the timing models include it.

Port budgets
------------

Every port budget counts from the mean clock arrival at the registers of
its clock, and the registers on port paths sit within 30 ps of that mean.
The standalone SDC writes each budget as a number against a reference
register, the one whose clock arrival lies nearest that mean.

.. list-table::
   :header-rows: 1

   * - ports
     - outside, max
     - outside, min
     - what it leaves the block
   * - ``bin_in_*``
     - 464 ps
     - 0
     - 714 - 464 - 21 = 229 ps to the first register
   * - ``bin_out_*``
     - 464 ps
     - 0
     - 229 ps from the mean arrival to the pin
   * - ``core_rst_n``
     - 357 ps
     - 0
     - half the period
   * - ``csr_*``
     - 2,250 ps
     - 0
     - 2,600 ps after 150 ps of uncertainty
   * - ``reg_rst_n``
     - 2,500 ps
     - 0
     - half the period
   * - ``scan_in``, ``scan_out`` (shift)
     - 5,000 ps
     - 0
     - half the 10 ns shift period

So the neighbor must have a bin input at the pin 464 ps after the block's
mean ``core_clk`` arrival, and must not change it before that arrival. It
gets each bin output 464 ps before the next edge at its own capture
register, and the block holds it until the mean arrival. At SS the block's
own timing gives a clock-to-output of 444.0 ps from the clock pin at
``bin_out_data[0]``, and the model agrees within 0.65 ps at every bin
output. Where the top's tree reaches the neighbor's registers
earlier or later than the block's mean, the difference comes off these
budgets. Inputs are driven by a ``BUFx2`` and outputs see 4 fF in the
block's own timing.

Resets
------

Both resets are synchronous, active low, and act on their own clock only.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles (22.8 ns)
     - clears the data path, estimator, update engine and the core side of
       the crossings, then zero-fills both coefficient banks and the
       accumulators in 64 cycles. Blocks in flight are lost, and bin input
       is ignored until the core is ready again, 64 to 80 cycles after the
       reset rises. The register side sends the configuration again.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (20 ns)
     - returns the registers to their defaults and abandons a transfer in
       flight. The core runs on with its old configuration until the
       register side sends the defaults, which it always does.

Both together act as both alone. The neston-iqc specification (Resets) gives the
details and the reasons for the minimum lengths.

Scan
----

The block has 16 scan chains, stitched after placement. Chains 0 to 14 run
on ``core_clk`` and chain 15 on ``reg_clk``, and no chain crosses clocks.
Within a clock, each chain keeps the flops of one clock gate together and
walks them nearest first, so the 15 ``core_clk`` chains changed gate domain
44 times in all in release 1.1 and need few hold buffers. The ECO of release
1.2 put its 16 registers into links of their own domain on chains 0 to 4
and then moved the chains' cuts along the walk, so that all 15 hold 1,096
flops. ``scan_en`` high shifts every
chain and opens every clock gate, the register files' included. Shift at
10 ns on both clocks, with half the period outside the block for the scan
inputs and outputs, and ``scan_en`` steady through the shift.

``scan_en`` reaches the SE pins of 128 clock gates and every scan flop, and
no mode times it, since both sign-off modes hold it by case analysis. The
tester must settle it at least one shift period (10 ns) before the first
capture edge and after the last one.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - output against input
   * - 0 to 14
     - ``core_clk``
     - 1,096
     - equal
   * - 15
     - ``reg_clk``
     - 76
     - equal

The scan flops (``SDFHx1``) have only an inverted output, so every flop
inverts, and a chain returns its input inverted when its flops and the
inverters in its links add up to an odd number. The table gives the
outcome of each chain in the final netlist. In release 1.1 chains 1 to 14
held 1,095 flops and returned their input inverted, so test patterns of
release 1.1 do not fit release 1.2. The chain ports are
``scan_in[i]`` and ``scan_out[i]`` on the north edge. The flush run
(``make scan``) shifts every chain of the final netlist.

Register port
-------------

The register port is a request and acknowledge handshake on ``reg_clk``,
with a 16-bit word address and 32-bit data. The neston-iqc interface
(Register port, Registers, Configuration transfers) gives the transfer, the
register map and what happens where requests meet. No outside logic is
needed between the top's register bus and these ports beyond the timing
budget above. Release 1.2 adds ``STATUS`` [31:16] ``update_count``, the number of
coefficient bank swaps since the core reset; firmware that reads ``STATUS``
must no longer expect those bits to be 0.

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

The static drop was judged two ways. With the register files at the
requirements' 2.0 mW (32x46) and 3.0 mW (64x64) and the cells at the
sign-off power table's figures, the block drops 2.54% on VDD and 2.64% on VSS at 186.2 mW (eco-1) (``make
eco-check-drop``). The sign-off command adds its macro power to the register
files' Liberty power, whose clock-pin energy is 7.5 mW a macro at a free
clock and, with the port gates of release 1.1, 3.4 to 6.8 mW on the
sustained workload, so it judges 331 mW of macros where the requirements
set 88 mW, and reads 6.22% and 5.84% at 429.1 mW (signoff-7). The top's own drop adds to the block's, because both lie in
series between the bumps and the cells: the 3% limit of the requirements
is to be shared between the two levels.

Known risks
-----------

The requirements name three risks, the first of them in two parts. This is
how each came out on the released layout.

.. list-table::
   :header-rows: 1

   * - risk
     - outcome
     - run
   * - 672 bin pins leave about 250 ps for port logic
     - Every bin input goes straight into its port register through a
       buffer at its pin, and every bin output leaves a register. The worst
       bin input has 10.4 ps of setup at SS and 6.3 ps of hold at FF, the
       worst output 88 ps of setup. The port registers lie within 7.6 ps of
       the mean clock arrival (at most 30).
     - signoff-7
   * - lanes cross their mirror partners between the buffer macros and the
       multiplier array, and the smoothing taps join estimator lanes
     - The pairing buffer to correction paths have 36.6 ps of setup at SS,
       the coefficient reads into the correction 39.9 ps, and the
       arithmetic 21.1 ps. Global routing ends 452 tracks over the adjusted
       capacity with no edge short of tracks, and the router leaves 0
       violations.
     - flow-6 (``make path-classes``, release 1.1; not run on eco-1)
   * - with no M8 and M9 the grid straps take M6 and M7 tracks over the macro
       field
     - M6 14.6% (at most 15%) and M7 22.3% (at most 25%), and the buses
       routed as above.
     - eco-1 (``make eco-check-final``)
   * - latency fixed at 56 cycles and the loop at 4 blocks
     - Latency is 48 cycles in every run with no spread, and a closed
       window's coefficients are in use 2 blocks later at 8 lanes.
     - signoff-7 (bench)

Known limitation
----------------

The estimator gives one correlation per bin pair for two coefficients, so
the loop removes an image that is equal at k and -k, and leaves half of the
difference where they differ. An I/Q skew, which is odd in frequency, is
not corrected at all. The neston-iqc specification (Convergence) gives the settling
point. A top that needs skew correction must do it before the FFT.

What was not checked
--------------------

* DRC ran the flow's KLayout deck on 66 of the 330 windows of 10 um, as
  the sign-off command draws them, not on the whole die.
* LVS is a trace of the GDS's metal and vias to the cells' pins. The kit
  has no LVS deck, so no device was extracted.
* The register files have a typical view only. Their timing at SS and FF,
  and the block's models through them, are estimates. The constraints give
  them 10% of derate each way.
* The static drop as the sign-off command judges it is open (see Power).
  The neston-iqc release notes list every open row with its reason.
* Only the bin ports of the models were held against the block's own
  timing. The arcs of the register port, the resets and the scan ports were
  not.
* The parasitics have one extraction model for all corners, so the FF views
  carry the same wire values as SS.
* Flat timing of the block inside the top was not run. Hold inside a block
  can read a few ps worse at the top than alone, which the 8 ps of hold
  uncertainty and the block's hold slack cover only in part.

neston-iqc clocking
===================

The block has two clocks with no relation between them. ``core_clk`` runs
the data path, the coefficient loop, all 42 register files and scan chains 0
to 14. ``reg_clk`` runs the register port and scan chain 15. The only signals
that pass between them are the levels and held buses of two handshakes and
the core's ready level, and every level is synchronized by two flip-flops in
the unit that receives it.

Clocks and modes
----------------

The block comes in two speed grades on one layout. The 1.5 GHz grade runs
``core_clk`` at 666 ps and the 1.4 GHz grade at 714 ps, each the grade's
frequency rounded down to the picosecond. Everything else that changes with
the grade follows from the period (neston-iqc specification, Clocks and
sizes). The one set of constraints takes the grade from ``SPEED_GRADE``, a
Tcl or environment variable beside the mode, 1500 by default or 1400.

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``reg_clk``
     - ``scan_en``
     - what runs
   * - ``func``
     - 666 ps (1.5 GHz) or 714 ps (1.4 GHz)
     - 5 ns
     - held at 0
     - normal operation, clock gates follow their enables
   * - ``shift``
     - 10 ns
     - 10 ns
     - timed from its port
     - the scan chains shift, every clock gate is open

.. list-table::
   :header-rows: 1

   * - budget
     - 1.5 GHz
     - 1.4 GHz
   * - register to register, ``core_clk``
     - 666 ps
     - 714 ps
   * - clock uncertainty, ``core_clk``
     - 21 ps setup, 8 ps hold
     - 21 ps setup, 8 ps hold
   * - bin ports, outside and inside
     - 433 ps and 233 ps
     - 464 ps and 250 ps
   * - crossings, maximum delay
     - 666 ps
     - 714 ps

In ``shift`` the two clocks stay unrelated. No chain crosses from one clock to
the other, so nothing is timed between them in either mode except the
crossing bound below. The ports that do not move in a mode (the scan ports
in ``func``, the functional outputs in ``shift``) get one ``core_clk`` period
of the grade as their bound, and no hold check. The functional inputs move
in ``shift`` too, in the capture cycles of a scan test, and have the scan
ports' budget there.

Scan enable. In ``func``, ``scan_en`` is held at 0 by case analysis, so only
the functional side of the scan muxes and clock gates is timed. In
``shift`` it is left free and timed from its port with the scan ports'
budget, 5 ns of the 10 ns shift period, on both clocks. Each register and
clock gate takes it on its own clock's budget, and every path from the port
is bounded by one shift period without clock latency, since ``scan_en``
changes at most once a shift period; the other clock's budget would
otherwise meet the crossing bound of one func period. Its hold stays
clocked. Its buffer tree
to every scan-enable pin and every clock gate's test-enable pin is therefore
checked, and both the scan side and the data side of the scan flops are
timed in ``shift``. Up to release 1.2, ``shift`` held ``scan_en`` at 1, and that
tree was not timed.

What the flow times. Synthesis and the layout flow time the 1.5 GHz grade.
A layout that meets 666 ps meets 714 ps as well, because hold does not
depend on the period and every 1.4 GHz budget is looser. The layout flow
times ``func`` and ``shift`` together in a third mode, ``layout``: the
``func`` clocks and budgets, ``scan_en`` free, and the scan ports and
``scan_en`` with the shift mode's hold budget (``scan_en`` on both clocks,
with no setup side), so that placement and repair also fix shift hold at
the scan inputs and at every scan-enable pin. The route check and the table of worst paths by class then run at both
grades, in ``func`` and in ``shift``, and sign-off runs both levels on the
same layout.

Crossings
---------

Both transfers are four-phase handshakes of levels. The sender sets its held
bus and raises its request on the same edge, the receiver acts on the bus
once its synchronized copy of the request is high and answers with its
acknowledge level, and both levels return to zero the same way before the
next transfer. Each level is reset only by the side that drives it, so a
reset can only lower it, and a falling level is never read as a new event.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
     - bound
   * - ``config_req``
     - ``reg_clk`` (``iqc_csr``)
     - ``core_clk`` (``iqc_cdc_config``)
     - request level, ``iqc_sync``
     - one period
   * - ``config_enable``, ``config_freeze``, ``config_window``,
       ``config_step``
     - ``reg_clk``
     - ``core_clk``
     - held bus, captured when the synchronized request is first seen high
     - one period
   * - ``config_ack``
     - ``core_clk``
     - ``reg_clk``
     - acknowledge level, ``iqc_sync``
     - one period
   * - ``access_req``
     - ``reg_clk`` (``iqc_csr``)
     - ``core_clk`` (``iqc_cdc_access``)
     - request level, ``iqc_sync``
     - one period
   * - ``access_addr``, ``access_write``, ``access_clear``
     - ``reg_clk``
     - ``core_clk``
     - held bus, captured when the synchronized request is first seen high
     - one period
   * - ``access_ack``
     - ``core_clk``
     - ``reg_clk``
     - acknowledge level, ``iqc_sync``
     - one period
   * - ``access_rdata``
     - ``core_clk``
     - ``reg_clk``
     - held bus, taken when the synchronized acknowledge is first seen high
     - one period
   * - ``core_ready``
     - ``core_clk`` (``iqc_coef_store``)
     - ``reg_clk`` (``iqc_csr``)
     - level, ``iqc_sync``, a rise starts a configuration transfer
     - one period

The bound is a maximum delay of one ``core_clk`` period of the grade (666 or
714 ps) without clock latency, in both directions, and hold is not checked
between the clocks. That is enough for every bus. A bus launched with its
request reaches ``core_clk`` within one period, and the core captures it two
edges after ``sync_meta`` has seen the request, at least 1.3 ns after the
request arrived at 1.5 GHz (1.4 ns at 1.4 GHz). Towards ``reg_clk`` the
margin is two ``reg_clk`` periods. The bound on the levels keeps the
synchronizer latency to what we count below.

The held buses and ``access_rdata`` have no reset, because after a reset on
one side the other side can still capture them for two or three of its own
cycles. ``sync_meta`` has no reset either, so nothing but the wire from the
other domain reaches its input. The two flip-flops of each ``iqc_sync`` are
placed next to each other.

Resets
------

Both resets are synchronous to their own clock. ``core_rst_n`` passes
``core_rst_q1`` and ``core_rst_q2`` in the top and reaches the units as
``rst_n`` two cycles later. ``reg_rst_n`` acts directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - set by
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles (21.3 ns at 1.5 GHz, 22.8 ns at 1.4 GHz)
     - the register side must see ``core_ready`` fall
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (20 ns)
     - the core must see the register side's requests fall

The core itself needs three cycles, two for the distribution and one edge at
every register. ``core_ready`` falls with ``rst_n`` and rises only after the
64-cycle zero fill that follows the reset, so it is low for at least 32 + 64
cycles (63.9 ns at 1.5 GHz). The 32 cycles alone (21.3 ns at 1.5 GHz) still
exceed four ``reg_clk`` periods, and a level that is steady for more than one
period plus the flip-flop's window is always sampled by ``sync_meta``. The
register side therefore sees every core reset and sends the whole
configuration again when ``core_ready`` returns.

The register side needs one edge. A register reset lowers ``config_req`` and
``access_req`` at its first edge and keeps them low for 20 ns, which is 30
``core_clk`` cycles at 1.5 GHz (28 at 1.4 GHz). The core sees a falling
request within three cycles (2.0 ns at 1.5 GHz, plus up to one period of wire)
and lowers its acknowledge one cycle later, so when the register side leaves
its reset and looks for a low acknowledge, the core's is long down.
``iqc_cdc_access`` also sees the low request while a readback answer is
outstanding, drops that answer and serves the next request only after it. The
held buses keep their value until the first transfer after the reset, which
starts at least 20 ns after the request fell, long after the core's last
possible capture. Four cycles leave a factor of about seven on each of these.

Both resets come from a register on their own clock outside the block, and
each has half its clock's period outside: ``core_rst_n`` 333 ps at 1.5 GHz
and 357 ps at 1.4 GHz, ``reg_rst_n`` 2.5 ns at both grades.

Clock gates
-----------

Every gate is an ``iqc_clock_gate`` around one ``ICGx1_ASAP7_75t_L``
(``u_icg``). Its enable is latched while the clock is low, and SE is driven
by ``scan_en``, so in ``shift`` every gate is open and the chains shift
through the gated registers. ``shift`` times ``scan_en`` to every SE pin
(Clocks and modes). All gates are on ``core_clk``. The register
port has none. The 84 gates of the register files came with release 1.1.
Their ports are busy 89 to 92% of the cycles on the sustained workload, and
the pairing buffer's 45%, so the macros' clock pins no longer draw their
energy on idle cycles.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - open
   * - ``u_cdc_config.u_copy_gate``
     - ``cfg_enable``, ``cfg_freeze``, ``cfg_window``, ``cfg_step``
     - for a capture, and while ``rst_n`` is low
   * - ``u_coef_store.u_fill_gate``
     - zero fill state
     - during the fill, and while ``rst_n`` is low
   * - ``u_estimator.u_ctl_gate``
     - estimator control
     - around block starts, window ends, lane activity, readback and the
       fill
   * - ``u_estimator.g_lane[l].u_gate``
     - products and scaling of lane l
     - while products of the lane are in its pipeline
   * - ``u_update.u_gate``
     - update engine
     - while a window's sums, steps or writes are in flight, and while
       ``rst_n`` is low
   * - ``u_update.g_entry[e].u_gate``
     - step store entry e
     - for the write of that entry
   * - ``u_read_gate``, ``u_write_gate`` in each memory wrapper
     - the register file's ``rclk`` or ``wclk``
     - while the port's ``rd_en`` or ``wr_en`` is high, the zero fill
       included

A gate in front of registers with a synchronous reset must be open while
``rst_n`` is low, or the reset never reaches them.

Macro clock branch
------------------

The register files have a typical view only, and every input needs 50 ps of
hold at every corner. A register launching into a macro pin at FF has about
30 ps from clock to output, so with the macro clock balanced to the registers
nearly every one of the 4,500 macro inputs would need hold buffers. We clock
the macros early instead. They stay on the register tree, and before the tree
is built their ``rclk`` and ``wclk`` pins get a clock latency of -105 ps. The
tree builder reaches these pins that much ahead of the registers at SS, builds
the lead into the tree and then removes the latency, so the pins are timed on
the tree alone. Since release 1.1 each pin sits behind its port's clock gate.
The builder traces through the gates, and it gives every gated net a
``BUFx24`` of its own, so gate and buffer take about 62 ps at SS and the pin
sees a 23 ps slew. An ``ICGx1`` alone on the 25 fF pin would take 153 ps,
with a slew over the macro's limit (design review, G1 to G3). At FF the same buffers give a little over half the lead. The
target is an arrival at least 40 ps before the mean register arrival at FF.

The branch to a macro leaves the tree wherever the builder finds its lead.
For the register that launches the worst hold path into each macro, the two
clock paths part 5 to 9 levels above that register and 1 to 5 levels above
the macro. They cannot part within the last two levels. A tree level takes
about 20 ps at FF, so two levels less the macro's own buffer leave well under
40 ps, and 20 of the 42 launching registers sit behind a clock gate with two
or three buffers of its own below it.

.. list-table::
   :header-rows: 1

   * - figure, routed layout with extracted wires, 714 ps
     - macros hung on early taps (flow-1)
     - free macro clocks (flow-2, the scheme of release 1.0)
     - gated macro clocks (flow-6, release 1.1)
   * - macro lead at FF
     - 18 to 128 ps
     - 54 to 62 ps
     - 58 to 65 ps
   * - macro lead at SS
     - 51 to 255 ps
     - 100 to 113 ps
     - 103 to 113 ps
   * - worst hold slack into a macro, FF
     - 24.9 ps
     - 41.5 ps
     - 39.0 ps
   * - worst setup slack into a macro, SS
     - 50.0 ps
     - 70.2 ps
     - 82.1 ps
   * - worst hold slack out of a macro, FF
     - 89.5 ps
     - 100.4 ps
     - 92.7 ps
   * - worst setup slack at a gate enable, SS
     -
     -
     - 78.9 ps

At 666 ps a setup path has 48 ps less than in these runs. Hold and the lead
do not depend on the period.

In flow-6 (release 1.1) the ``core_clk`` tree has 84 gates of the register
files and 44 of the registers. From the clock pin, with no driver in front
of it, the registers see a mean insertion delay of 309.8 ps at SS and
207.1 ps at FF, and the 84 macro clock pins 203 to 215 ps and 135 to 147 ps,
each behind its gate and that gate's ``BUFx24``. Release 1.2 added the 16
registers of the update count to that layout as an ECO (eco-1), on five
existing ``core_clk`` leaves with the rest of the tree unchanged. Its
registers' mean at SS was 309.9 ps, and the worst clock slew at a register's
pin was 38.6 ps at TT (at most 60, signoff-7). From release 1.3 the count
is part of the RTL, and the flow builds the whole tree at 666 ps with the
same -105 ps on the macro pins and the same 40 ps target.

Every macro output goes straight into a register, so the read paths are
short, and they gain the lead. Room is left near the macro pins for a few
buffers where a macro misses its lead. After the tree, the clock tree step
reports each macro's lead at both corners, measured from its later clock pin
to the mean rising-edge arrival of the ``core_clk`` registers, and stops if a
macro is less than 40 ps ahead at FF. Sign-off checks hold at the macro pins
at all three corners.

Port registers
--------------

The port budgets count from the mean clock arrival at the registers of each
clock, so the port registers must sit within 30 ps of that mean at every
corner. This covers the bin input and output registers on ``core_clk``, which
have 233 ps inside the block at 1.5 GHz (250 ps at 1.4 GHz), and the register
port's registers on ``reg_clk``. The clock tree step reports the worst
deviation of the bin port registers at the slow and the fast corner. The macro
branch is left out of the mean, which counts registers only.

Hold at the bin inputs. A bin input has a fixed window between setup at SS
and hold at FF, since both count from the same mean arrival, and a hold
buffer that adds 10 ps at FF costs about 22 ps at SS. Since release 1.1 the
port buffer of each bin input sits at its pin and drives a wire of up to
87 um to the register, which the global-route estimate makes up to 8 ps
slower at FF than the extracted wire. The window, measured as setup plus 2.2
times hold, was 48 ps or more in release 1.1 at 714 ps (64 ps in release
1.0). At 1.5 GHz the bin inputs have 17 ps less inside the block, and all of
it comes out of setup. Hold repair works on estimated wires, so the layout
mode asks 18 ps more hold at the bin inputs.

After routing, an ECO on the routed database (``flow/eco_bin_inputs.tcl``)
balances each bin input on the routed timing, at 666 ps. An input with less
than 20 ps of setup at SS loses hold buffers, nearest the register first.
A buffer is taken out only if the input's hold at FF stays above 6.5 ps
after 1.2 times the buffer's delay, and a buffer that drives more than
20 um of wire stays, because the stage before it, often a ``BUFx2``, would
then drive that wire and lose setup. An input with less than 5 ps of hold at
FF gains a ``BUFx2`` in front of its register while its setup stays above
5 ps after 22 ps for each buffer. The hold floor is low because our
extraction reads hold about 2.4 ps better than sign-off's on the same
layout, which leaves about 4 ps at sign-off. From revision B the route
check holds the bin inputs at FF to the same 6.5 ps (``BIN_HOLD_FLOOR_FF``).
Until then it asked only for the 2.5 ps gap allowance, and flow-9 passed it
at +4.3 ps and signed off at +3.1 ps. In flow-6 (release 1.1, at
714 ps, with floors of 10 ps of hold and 12 ps of setup) the ECO took off 30
buffers and added one, and the route check's bin inputs came out at
+11.4 ps of setup and +8.7 ps of hold.

Revision B times these steps one corner a run, as the four-lane part does,
and that shows about a third of the bin inputs' registers standing far from
their pins: on flow-11, 151 of the 322 registers lay more than 30 um away,
and those of bin_in_data[300] to [317] about 140 um south of theirs, behind
a ``BUFx3`` driving some 25 fF. Such an input keeps its hold buffer at FF,
and with every cell of its path already SLVT it stopped at +4.3 ps of setup
at SS, under the 6.5 ps floor. Two steps were added for them. Where the
path's own cells leave an input under the 12 ps goal, the threshold step
also takes the capture register to its SLVT twin, which gives back about
7 ps of setup time at SS (bin_in_data[300] went from +4.3 to +11.1 ps),
provided the input and the paths the register launches keep their hold
floors at both corners. Where an input's setup is still under 0 after the
hold buffers that may go have gone, the balancing changes the ``BUFx3`` on
its longest wire to a ``BUFx6f`` of the same threshold, if its gain at SS,
counted at 0.7 times at FF, leaves hold at FF above its floor
(bin_in_data[301] and [304] gained 18 and 19 ps on flow-15).

The threshold step treats the bin outputs the same way. An output under
the goal takes the SLVT twin of its launch register and of the LVT cells on
its path, while the paths that the register launches keep the hold floors.
On flow-20 the register of ``bin_out_start`` stood 135 um from its pin,
and its twin took the output from -2.4 to +13.6 ps at SS.

The four-lane part's setup gap reached 12.71 ps on l4-7, at
bin_in_data[319], whose hold buffer, a ``BUFx2``, drives 24.5 fF with
168 ps of slew at the register. A ``BUFx6f`` there would have gained
52.5 ps at SS, far more than its 19.8 ps of hold at FF could give up, so
that part allows 13 ps for the setup gap and its threshold step aims at
18 ps (``BIN_GAP_SETUP_SS``, ``BIN_SETUP_GOAL_SS``). On l4-8 the input
came out at +29.2 ps in our extraction and +14.0 ps in sign-off's.
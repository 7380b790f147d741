flow-6, signoff-6 and release 1.1: gated register-file clocks, scan by gate domain
==================================================================================

Release 1.0 (flow-5, signoff-5) spent most of its workload power in the
register files' clock pins, whether a port was used or not, and most of its
hold buffers on scan links between clock-gate domains. Release 1.1 gates each
register-file clock pin by its port's enable and stitches the chains by
gate domain. ``make signoff SIGNOFF_FLAGS=--record`` at commit d086057, in a
clean checkout with an empty build folder and an empty HOME, rebuilt the
level (flow-6) and ran the whole sign-off (signoff-6, ``-j 4``) and every own
check, which all passed, in 54 minutes. The verdict::

    SIGNOFF OPEN neston_iqc (not signed off): 27 passed; open: ir; not applicable:
      frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=87939 die_area_um2=29840 core_area_um2=29055 cell_area_um2=15300
      wire_length_um=6.8439e+05 power_mw=429.08 setup_slack_ns=0.01064 hold_slack_ns=0.006526

``make handoff RUN=flow-6`` then ran on that layout in the same checkout: the
view check passed all 20 items, and ``handoff-test`` failed it on each of 13
spoiled cases at the item named.

Measurements on release 1.0
---------------------------

Port duty on signoff-5's sustained workload (``make macro-power`` on its
activity and power table), with the predicted power of each group once its
clock pins follow the enables:

.. list-table::
   :header-rows: 1

   * - memory group
     - macros
     - ``ren_in`` duty
     - ``wen_in`` duty
     - now
     - gated, predicted
   * - ``u_coef_store.g_mem[*]``
     - 4 x 64x64
     - 0.892
     - 0.915
     - 30.9 mW
     - 28.0 mW
   * - ``u_estimator.g_acc[*].u_corr``
     - 8 x 32x46
     - 0.892
     - 0.910
     - 61.5 mW
     - 55.5 mW
   * - ``u_estimator.g_acc[*].u_pow``
     - 8 x 32x46
     - 0.892
     - 0.910
     - 61.4 mW
     - 55.4 mW
   * - ``u_pair_buffer.g_mir[*]``
     - 7 x 32x46
     - 0.446
     - 0.446
     - 53.9 mW
     - 24.6 mW
   * - ``u_pair_buffer.g_pos[*]``
     - 7 x 32x46
     - 0.446
     - 0.446
     - 53.8 mW
     - 24.6 mW
   * - ``u_reorder.g_out[*]``
     - 8 x 32x46
     - 0.892
     - 0.892
     - 61.4 mW
     - 54.9 mW

The register files' Liberty power was predicted to fall from 322.9 to
242.9 mW, so 80.0 mW, the macro share as sign-off counts it (with its
88 mW of ``macro_mw``) from 410.9 to 330.9 mW, and the workload power from
508.0 to 428.0 mW. The coefficient store reads and writes on most cycles
(the correction reads every slot, and the fill and updates write), so the
saving lies almost all in the pairing buffer, whose halves take turns.

Hold buffers by link class on flow-5's final layout (``make hold-links``):

.. list-table::
   :header-rows: 1

   * - class
     - hold buffers
   * - scan link within one gate domain
     - 338
   * - scan link across gate domains
     - 7,926
   * - functional path
     - 1,808
   * - other (a buffer feeding scan and functional pins, scan heads)
     - 52
   * - total
     - 10,124

5,809 of the 16,500 scan links crossed a domain, and 5,486 of them carried
hold buffers. The 10,675 links within a domain carried 338.

Trials
------

- flow-6 trial A: the gated RTL on the old stitch. The tree builder honored
  the -105 ps latency on the macro pins through the gates and put a
  ``BUFx24`` after each gate, so the lead came out at 100 to 112 ps at SS and
  57 to 64 ps at FF, and the worst gate enable had +70 ps at SS. The route
  check read setup +14.7 ps and hold +7.3 ps (a scan link across domains).
  The locked bench passed on the gated RTL, and so did the scan shift and
  the four-state reset run on its netlist.
- views-trial: the view check at every bin port failed on four to five bin
  inputs at each corner, by up to 5.2 ps at SS (``bin_in_data[314]``).
  Each of them had a port wire of 19 to 21 fF, because the placer had left
  the port buffer next to its register, up to 87 um from the pin.
- flow-6 trial B: the port buffers moved to their pins before resizing. The
  models then agreed within 0.35 ps, but two bin inputs routed to +2.9 ps
  of hold at FF, 8 ps below their estimate on global-route wires, after the
  setup repair had upsized their port buffers.
- scan_base and scan_dom (old stitch and stitch by gate domain on the gated
  netlist): hold buffers on scan links 8,911 and 377, all hold buffers
  11,146 and 2,226, cells 108,229 and 99,241, cell area 15,933 and
  15,202 um2, route check hold +7.3 and +8.7 ps.
- flow-6c, first route: all of the above with 18 ps of extra hold asked at
  the bin inputs. Setup +9.8 ps, hold +6.9 ps on the route check, both at
  bin inputs, whose window (setup plus 2.2 times hold) fell from 64 ps or
  more to 48 ps or more. On ``bin_in_data[293]``, 12.5 of the 13.8 ps that
  its window lost lie in its register's clock against the reference
  register of the budgets, at SS and FF.
- flow-6c: the routing ECO also adds a ``BUFx2`` where the routed hold is
  under 8.5 ps and setup allows it, and removes down to a 10 ps floor. It
  took off 30 and added one; the route check read setup +11.4 ps and hold
  +8.7 ps. ``signoff run --only slack,electrical,clocks,power,ir`` on this
  layout gave setup +10.6 ps, hold +6.5 ps and 429.1 mW. flow-6 in the
  clean checkout then gave a byte-identical DEF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - signoff-5 (flow-5, 0e3e04f)
     - signoff-6 (flow-6, d086057)
   * - TT workload power
     - 508.0 mW
     - 429.1 mW (predicted 428.0)
   * - macro power, with sign-off's 88 mW
     - 410.9 mW
     - 330.9 mW (predicted 330.9)
   * - clock tree power
     - 12.8 mW
     - 14.7 mW
   * - hold buffers, on scan links
     - 10,124, 8,264
     - 2,558, 528
   * - placed cells, cells without buffers and ties
     - 108,352, 87,668
     - 99,893, 87,780
   * - cell area, utilization
     - 15,946 um2, 71.5%
     - 15,300 um2, 69.2%
   * - SLVT share
     - 25.9%
     - 30.0%
   * - setup, func, SS
     - +8.8 ps (``bin_in_data[313]``)
     - +10.6 ps (``bin_in_data[192]``)
   * - hold, func, FF
     - +7.8 ps (a scan link in update)
     - +6.5 ps (``bin_in_data[144]``)
   * - hold, shift, FF and SS
     - +7.8 ps, +20.1 ps
     - +8.9 ps, +27.2 ps
   * - port registers to the mean arrival, func
     - 5.0 ps (SS)
     - 5.8 ps (SS), 7.7 ps (FF)
   * - macro lead at SS, FF
     - 100 to 113 ps, 54 to 62 ps
     - 103 to 113 ps, 58 to 65 ps
   * - models against the block's timing
     - 0.05 and 0.42 ps at one input and one output, SS
     - 0.65 ps worst over 2,704 arcs at each of SS, TT, FF
   * - drop at the requirements' macro power (own check)
     - 2.57% VDD, 2.53% VSS at 185.1 mW
     - 2.54% VDD, 2.64% VSS at 186.2 mW
   * - drop as sign-off judges it
     - 7.43% VDD, 7.57% VSS at 508 mW
     - 6.22% VDD, 5.84% VSS at 429.1 mW
   * - signal wire length
     - 698,551 um
     - 684,391 um
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20

Against the targets of release 1.1: the workload power fell by 78.9 mW,
99% of the predicted 80.0 mW (at least 80% asked), and the macro share
equals its prediction. The hold buffers on scan links fell by 94% to 528
(at most 1,250), and cells and cell area fell. Setup is 1.8 ps above
release 1.0 and hold 1.3 ps below it (at most 2 ps below allowed), both
positive in every mode and corner. The clock tree's power rose by 1.8 mW
with the 84 gates and their buffers.

Sign-off excerpts
-----------------

::

    slack  setup/func/SS  0.01064 ns, bin_in_data[192] to u_bin_input.in_data[192]$_DFF_P_/D
           hold/func/FF   0.006526 ns, bin_in_data[144] to u_bin_input.in_data[144]$_DFF_P_/D
           hold/shift/FF  0.008873 ns, u_estimator.g_lane[5].u_lane.prod_im[17]$_DFF_P_/QN
                          to u_estimator.g_lane[5].u_lane.prod_im[18]$_DFF_P_/SI
    clocks port_skew/func/SS/core_clk 0.0057839 ns (at most 0.0357), 0 of 677 port registers over
           slew/func/TT 24.943 ps (at most 60), 0 of 16500 pins over
    size   87780 cells (at most 2.55e+05), buffers and ties aside; 170000 planned
    mutants all 90 % (27 of 30 caught), control 90 % (18 of 20)
    ir     drop/VDD 6.2189 %, 43.5 mV at u_estimator.g_acc[3].u_corr.u_macro
           drop/VSS 5.8353 %, 40.8 mV at u_coef_store.g_mem[0].u_sram.u_macro

What failed or was not checked
------------------------------

The static drop as sign-off judges it still fails, for the reason on its
row; the gated clocks lowered it from 7.43% to 6.22% but the command still
adds the requirements' macro power on top of the Liberty's. The DRC deck ran
on 66 of the 330 windows, and LVS is a trace of metal and vias. The
register files have a typical view only. The new mutant survivor 16 sticks
``wen_in`` of one coefficient macro at 1; with its write clock gated by the
same enable the macro sees an edge only when the enable is high, so in
function the mutant cannot be told apart. The bin inputs now hold both the
worst setup and the worst hold, and their window is 16 ps narrower than in
release 1.0. The ECO's goals and floors (8.5, 10, 12 and 20 ps) are ours,
chosen from the routed slack of the bin inputs, and were not varied.
``scan_en`` into the clock gates' SE pins is untimed, as before.

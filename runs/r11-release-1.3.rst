flow-7, signoff-8, signoff-9 and release 1.3: the 1.5 GHz grade
===============================================================

Release 1.3 adds a 1.5 GHz speed grade (``core_clk`` at 666 ps, bin ports
433 ps outside) on release 1.2's outline, pins, pin order, feed points and
macros, with one layout signed off at 1.5 GHz (level ``neston_iqc_1500``)
and at 1.4 GHz (level ``neston_iqc``). ``make signoff SIGNOFF_FLAGS=--record``
at commit fdac0f4, in a clean checkout with an empty build folder and an
empty HOME, built the layout (flow-7), ran both levels' whole sign-off
(signoff-8 at 1.5 GHz, signoff-9 at 1.4 GHz, ``-j 4`` each) and every own
check, in 113 minutes; the target failed at its last own check, the hand-off
views, for a reader fault mended since (see Own checks). The verdicts::

    SIGNOFF OPEN neston_iqc_1500 (not signed off): 27 passed; open: ir; not applicable: frozen,
      antenna, rebuilt, levels, faults, record
    figures: synth_cells=90902 cell_area_um2=15573 wire_length_um=6.9926e+05 power_mw=457.92
      period_ns=0.666 setup_slack_ns=0.007758 hold_slack_ns=0.00767 bench_latency_cycles=48
    SIGNOFF OPEN neston_iqc (not signed off): 27 passed; open: ir; not applicable: frozen,
      antenna, rebuilt, levels, faults, record
    figures: synth_cells=90902 cell_area_um2=15573 wire_length_um=6.9926e+05 power_mw=428.19
      period_ns=0.714 setup_slack_ns=0.024758 hold_slack_ns=0.00767 bench_latency_cycles=48

``make handoff RUN=flow-7`` then ran from the committed tree at
4a8fd49 (the recorded figures and the mended view check committed),
in the same checkout: the route and final stages ran again, since the
route stage's key had taken in the bin inputs' floors file, and gave the
same final DEF; the view check then passed all 42 items, with the models
within 2.82 ps of the block's own timing at the bin ports (at both grades),
0.43 ps at the register port and 0.75 ps at the scan ports, at SS, TT and
FF; ``scan_en``'s four setup reports showed its bound of one shift period
and were not compared. Its negative test failed every spoiled copy at the
named items. ``MANIFEST.tsv`` lists 18 views and names the clean commit
4a8fd49 and the run flow-7.

The layout
----------

flow-7's final DEF has sha256
ea8c9bee8847efba11aa95ecaad10762a5be4e63c75816dc5d591aba88d09d10. The working checkout's trials
grade-5 and grade-6 (commits a2cdcb2 to fdac0f4) gave the same file: the
constraint changes after grade-5 act in the shift mode, which the flow does
not time, or, for the false paths through ``scan_en`` that the layout mode
had, on no path; and the flow repeats exactly at 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (eco-1, signoff-7)
     - release 1.3 (flow-7)
   * - cells (placed, without fill, taps and decap)
     - 100,004
     - 103,373 (+3,369)
   * - synthesized cells
     - 88,341
     - 90,902
   * - cell area, utilization in the fixed outline
     - 15,314 um2, 69.3%
     - 15,573 um2, 70.2% (62% at the floorplan; release 1.2: 61.1%)
   * - SLVT share
     - 29.9%
     - 14.0%
   * - wire length
     - 685,953 um
     - 699,263 um
   * - M6, M7 grid tracks
     - 14.6%, 22.3%
     - 14.6%, 22.3%
   * - hold buffers
     - 2,558
     - 2,325 (539 on scan links, 1,726 on functional paths)

Every register-to-register path met 666 ps after synthesis and placement at
that period, with the RTL unchanged but for the update count (grade-1), so
no stage moved and no RTL change was made: the update arithmetic, which the
baseline had at -20.3 ps, came out at +16.1 ps. No clock skew was spent on
purpose; the tree builder runs with ``-max_skew 0`` and the macro lead as
before.

The settings for 666 ps, derived again:

- Repair margins: setup 15 ps and hold 10 ps, as at 714 ps. The worst
  setup endpoints after the tree stood within 15 ps of a zero margin, as
  before, and hold does not depend on the period.
- Macro clock lead: 105 ps asked at SS, at least 40 ps checked at FF, as
  before. The lead serves the macros' input hold (50 ps at every corner),
  which does not depend on the period; at 666 ps the macro writes keep +20.1
  ps of setup and the macro reads +443.5 ps.
- Bin-input window: setup at SS plus 2.2 times hold at FF is about 45 ps.
  The balancing step keeps 6.5 ps of hold at FF and 6.0 ps at SS (our
  extraction, which reads hold 2.4 and 2.9 ps better than sign-off), stops
  at 20 ps of setup, and then gives inputs under 12 ps of setup SLVT cells
  on their path while both holds keep their floors.
- Threshold recovery: an SLVT cell goes back to LVT if the setup slack at
  its outputs stays at least 20 ps (our extraction).

Baseline: release 1.2's layout at both grades
---------------------------------------------

``make path-classes PATHS_ODB=...`` timed eco-1's final database (release
1.2) at each grade with its constraints as of commit edc616e, with our own
extraction: setup at SS and hold at FF, in func and shift (baseline-1). At
666 ps, 445 of 36,093 func endpoints failed setup:

- accumulator arithmetic -26.8 ps, 235 endpoints (a correction output into
  an estimator lane's product register);
- update arithmetic -20.3 ps, 132 endpoints (the smoothing of the window
  sums into the update slices' first stage);
- the readback answer in the access transfer -23.0 ps, 4 endpoints, and 40
  more between the pair buffer, the coefficient store and the correction;
- bin inputs -5.6 ps, 34 endpoints.

Every hold class passed at both grades (worst +8.7 ps at a bin input in
func, +7.1 ps at a ``scan_en`` sink in shift), and so did every class at 714
ps (worst +11.4 ps, bin inputs). The tables below give each class's worst
slack in ps and, in brackets, its failing endpoints, beside flow-7's.

setup, func, SS:

.. list-table::
   :header-rows: 1

   * - class
     - 666 ps, baseline-1
     - 666 ps, flow-7
     - 714 ps, baseline-1
     - 714 ps, flow-7
   * - bin input
     - -5.6 (34)
     - +12.1
     - +11.4
     - +29.1
   * - bin output
     - +32.9
     - +28.5
     - +49.9
     - +45.5
   * - macro read
     - +441.2
     - +443.5
     - +489.2
     - +491.5
   * - macro write
     - +34.0
     - +20.1
     - +82.0
     - +68.1
   * - update arithmetic
     - -20.3 (132)
     - +17.2
     - +27.7
     - +65.2
   * - accumulator arithmetic
     - -26.8 (235)
     - +13.2
     - +21.2
     - +61.2
   * - clock-gate enable
     - +27.6
     - +20.4
     - +75.6
     - +68.5
   * - scan head
     - +403.0
     - +398.4
     - +451.0
     - +446.4
   * - scan tail
     - +341.5
     - +443.0
     - +389.5
     - +491.0
   * - scan link
     - +328.5
     - +332.4
     - +376.5
     - +380.4
   * - crossing
     - +271.3
     - +200.1
     - +319.3
     - +248.1
   * - register port
     - +2121.2
     - +2123.0
     - +2121.2
     - +2123.0
   * - reset
     - +39.6
     - +72.5
     - +79.0
     - +105.2
   * - other (within or between units)
     - -23.0 (44)
     - +16.6
     - +25.0
     - +64.6

hold, func, FF:

.. list-table::
   :header-rows: 1

   * - class
     - 666 ps, baseline-1
     - 666 ps, flow-7
     - 714 ps, baseline-1
     - 714 ps, flow-7
   * - bin input
     - +8.7
     - +6.6
     - +8.7
     - +6.6
   * - bin output
     - +13.4
     - +21.8
     - +13.4
     - +21.8
   * - macro read
     - +92.7
     - +89.3
     - +92.7
     - +89.3
   * - macro write
     - +39.1
     - +43.7
     - +39.1
     - +43.7
   * - update arithmetic
     - +15.3
     - +13.2
     - +15.3
     - +13.2
   * - accumulator arithmetic
     - +11.7
     - +7.0
     - +11.7
     - +7.0
   * - clock-gate enable
     - +81.6
     - +76.2
     - +81.6
     - +76.2
   * - scan link
     - +9.5
     - +7.9
     - +9.5
     - +7.9
   * - register port
     - +17.7
     - +10.4
     - +17.7
     - +10.4
   * - reset
     - +40.9
     - +21.3
     - +40.9
     - +21.3
   * - other (within or between units)
     - +15.2
     - +15.6
     - +15.2
     - +15.6

setup, shift, SS:

.. list-table::
   :header-rows: 1

   * - class
     - 666 ps, baseline-1
     - 666 ps, flow-7
     - 714 ps, baseline-1
     - 714 ps, flow-7
   * - bin input
     - +495.8
     - +4779.1
     - +543.8
     - +4779.1
   * - bin output
     - +521.2
     - +509.9
     - +569.2
     - +558.0
   * - macro read
     - +9775.2
     - +9777.5
     - +9775.2
     - +9777.5
   * - macro write
     - +9368.0
     - +9354.1
     - +9368.0
     - +9354.1
   * - update arithmetic
     - +9313.7
     - +9351.2
     - +9313.7
     - +9351.2
   * - accumulator arithmetic
     - +9307.2
     - +9349.8
     - +9307.2
     - +9349.8
   * - clock-gate enable
     - +9361.6
     - +9354.5
     - +9361.6
     - +9354.5
   * - scan enable
     - +3475.5
     - +2852.8
     - +3475.5
     - +2852.8
   * - scan head
     - +4667.7
     - +4661.7
     - +4667.7
     - +4661.7
   * - scan tail
     - +4618.2
     - +4692.2
     - +4618.2
     - +4692.2
   * - scan link
     - +9662.5
     - +9666.4
     - +9662.5
     - +9666.4
   * - crossing
     - +271.3
     - +200.1
     - +319.3
     - +248.1
   * - register port
     - +200.1
     - +428.8
     - +248.1
     - +476.8
   * - reset
     - +324.6
     - +4554.4
     - +372.6
     - +4554.4
   * - other (within or between units)
     - +9311.0
     - +9350.6
     - +9311.0
     - +9350.6

hold, shift, FF:

.. list-table::
   :header-rows: 1

   * - class
     - 666 ps, baseline-1
     - 666 ps, flow-7
     - 714 ps, baseline-1
     - 714 ps, flow-7
   * - bin input
     - -
     - +6.6
     - -
     - +6.6
   * - macro read
     - +92.7
     - +89.3
     - +92.7
     - +89.3
   * - macro write
     - +39.1
     - +43.7
     - +39.1
     - +43.7
   * - update arithmetic
     - +15.3
     - +13.2
     - +15.3
     - +13.2
   * - accumulator arithmetic
     - +19.4
     - +19.4
     - +19.4
     - +19.4
   * - clock-gate enable
     - +81.6
     - +76.2
     - +81.6
     - +76.2
   * - scan enable
     - +7.1
     - +25.7
     - +7.1
     - +25.7
   * - scan head
     - +31.5
     - +26.1
     - +31.5
     - +26.1
   * - scan tail
     - +33.0
     - +16.6
     - +33.0
     - +16.6
   * - scan link
     - +9.5
     - +7.9
     - +9.5
     - +7.9
   * - register port
     - -
     - +10.4
     - -
     - +10.4
   * - reset
     - +43.6
     - +21.3
     - +43.6
     - +21.3
   * - other (within or between units)
     - +15.2
     - +15.6
     - +15.2
     - +15.6


Trials and what failed on the way
---------------------------------

The trials ran in the working checkout at 8 threads; each built the flow
from synthesis or from the stage that changed, and was judged on the table
of worst paths by class, the route check and, where named, sign-off.

- grade-1: the flow at 666 ps with the update count in the RTL. The
  port-buffer step first stopped: timing-driven placement had put inverters
  in place of the port buffers of ``bin_in_valid`` and ``bin_in_start``, and
  the step accepted only buffers; it now accepts an inverter. Every
  register-to-register class met (update arithmetic +16.1 ps, accumulator
  arithmetic +7.8 ps); four bin inputs missed setup by up to 5.6 ps, and
  the SLVT share rose to 35.2%, over its limit.
- grade-2: the bin-input balancing's floors set for the 45 ps window. One
  input, ``bin_in_data[304]``, lost 2 ps where it should have won 30: the
  removed hold buffer had driven an 85 um wire, which then fell to a BUFx2.
- grade-3: buffers that drive over 20 um are kept. Bin inputs +13.8 ps, worst
  setup +7.8 ps. The design review then found the bin inputs' hold at SS
  unguarded (V1): sign-off's partial run read hold/func/SS -0.8 ps at
  ``bin_in_data[316]``. It also found ``scan_en`` untimed in the flow (V3)
  and the route check failing in shift (V2).
- grade-4: ``scan_en`` gets the shift mode's hold side in the layout mode
  (its worst shift hold went from +6.5 to +25.7 ps), threshold recovery
  after routing (SLVT 32.2% to 13.8%, 19,055 cells, setup unchanged; the
  router's own power recovery changed no cell), and the balancing reads hold
  at SS and FF and stops at its goal. It took out 70 buffers where grade-3
  took 377, and 13 inputs missed setup by up to 6.3 ps: a hold buffer there
  is about 27 ps at SS and 14 ps at FF, and none could go without breaking a
  floor.
- grade-5: inputs under 12 ps of setup take SLVT cells on their path, one at
  a time and timed each time, while both holds keep their floors (248 cells);
  scan inputs' port buffers go to their pins (the view check had found
  ``scan_in[11]``'s model 3.3 ps off with 19 fF on its port net). Bin inputs
  +12.1 ps, setup +12.1 ps, hold +6.6 ps. The whole sign-off at 1.5 GHz
  passed slack (setup +7.8 ps, hold +7.7 ps) and failed crossings in shift:
  with ``scan_en`` free, the functional inputs reach their registers in
  shift, and with no budget there they were 1,117 asynchronous inputs. Its
  constrained and exceptions checks also refused false paths through
  ``scan_en`` (no bound on a crossing; the ``-through`` form matched no
  path in sign-off's timer, while ours matched it).
- grade-6: the functional inputs get the scan budget in shift, each
  exception its own comment, and ``scan_en``'s paths are bounded by one
  shift period from the port. The layout is grade-5's byte for byte.
  Sign-off's crossings, sdc, exceptions, constrained and slack pass at 1.5
  GHz.

Sign-off excerpts
-----------------

Slack in ps, worst over all endpoints of each mode and corner (the same
netlist, layout and parasitics at both levels; hold does not depend on the
period):

.. list-table::
   :header-rows: 1

   * - level
     - setup func SS / TT / FF
     - hold func SS / TT / FF
     - setup shift SS / TT / FF
     - hold shift SS / TT / FF
   * - ``neston_iqc_1500`` (signoff-8)
     - +7.8 / +63.1 / +86.8
     - +27.7 / +15.5 / +7.7
     - +210.4 / +348.8 / +424.1
     - +27.7 / +15.5 / +7.7
   * - ``neston_iqc`` (signoff-9)
     - +24.8 / +80.1 / +103.8
     - +27.7 / +15.5 / +7.7
     - +258.4 / +396.8 / +472.1
     - +27.7 / +15.5 / +7.7

The worst setup path at both grades is ``bin_in_data[178]`` into its input
register; our extraction reads it 4.3 ps better than sign-off (+12.1 ps at
666 ps), more than the 1 ps the floors allow for on setup. The port
registers lie within 10.8 ps of the mean clock arrival at SS, 8.9 ps at TT
and 7.4 ps at FF (``u_bin_input.in_data[142]``), against 33.3 ps at 1.5 GHz
and 35.7 ps at 1.4 GHz; the worst clock slew is 31.1 ps (at most 60). Power
on the workload at TT: 457.9 mW at 1.5 GHz (macros 354.0, clock tree 15.5,
leakage 5.7 mW) and 428.2 mW at 1.4 GHz (macros 331.0, clock tree 14.5,
leakage 5.7 mW), each with its bench clock at its level's period. The
drop as the command judges it, on its ``tool:`` rows::

    signoff-8  fail drop/VDD: 6.6124 % (at most 3), 46.3 mV at u_estimator.g_acc[1].u_corr.u_macro
               fail drop/VSS: 6.1653 % (at most 3), 43.2 mV at u_coef_store.g_mem[0].u_sram.u_macro
    signoff-9  fail drop/VDD: 6.1834 % (at most 3), 43.3 mV at u_estimator.g_acc[1].u_corr.u_macro
               fail drop/VSS: 5.7651 % (at most 3), 40.4 mV at u_coef_store.g_mem[0].u_sram.u_macro

Mutants: 26 of 30 and 19 of 20 at 1.5 GHz (survivors 0, 9, 16, 29 and
control 98), 27 of 30 and 19 of 20 at 1.4 GHz (survivors 0, 16, 29 and
control 98). Coverage 100% of lines and branches at both. DRC ran 258 rules
on 66 of the die's 330 windows with no marker.

Own checks
----------

``make signoff`` ran every own check after the two levels, in the same
checkout. Each passed but the last:

- lanes 4 and 1, the wrap (2.8 s), the four convergence runs (3.11, 1.17,
  69.5 and 5.63 LSB, equal to the model at every window) and their negative
  test;
- the floorplan drop estimate (2.37% VDD, 2.41% VSS at 180.0 mW) and its
  negative test; floorplan and scan; pins, outline and feed points against
  release 1.2 (798 pins, both edges, 40 feed points) and its negative test;
- the route check at both grades in func and shift (worst setup +12.1 ps at
  666 ps and +29.1 ps at 714 ps, hold +6.6 ps, bin-input hold +6.6 ps at FF
  and +31.2 ps at SS) and its negative test;
- the GDS layers; the final layout (outline, SLVT 14.0%, utilization 70.2%,
  M6 14.6% and M7 22.3%) and its negative test;
- the own drop at each grade's figures (2.67% and 2.84% at 198.5 mW; 2.50%
  and 2.65% at 185.2 mW) and its negative test;
- scan shift through all 16 chains, the four-state reset run, each with its
  negative test; the hold-link census (2,325 hold buffers, 539 on scan
  links) and its negative test; the macro power table at each grade and its
  negative test;
- the path classes at both grades and their negative test; ``scan_en``'s
  arrival (16,644 sinks, 148 to 1,760 ps at SS, 68 to 810 ps at FF);
- equivalence of the final netlist with the RTL (proved);
- the hand-off views: **failed**. The view check could not read the scan
  ports' reports: ``scan_en``'s setup is now a bound of one shift period,
  and its reports carry the path group ``path delay``, which the reader did
  not know. Commit a07159e holds those four reports to show the bound and
  no longer compares them with the model's setup arc (``scan_en``'s hold is
  compared as before); the checker then passed every item on flow-7's views.
  ``make handoff handoff-test RUN=flow-7`` ran again from the committed tree
  (below). The whole ``make signoff`` was not run again.

What failed or was not checked
------------------------------

- The static drop as the sign-off command judges it fails at both levels,
  for the reason on each level's ``tool:`` row: the command adds
  ``power.macro_mw`` to the macros' Liberty power, so it counts the
  macros twice. The own check at each grade's workload and macro power
  stands in. No ``--release`` run was made.
- Mutants at the 1.5 GHz level: 26 of 30 over all modules, against release
  1.2's 27 of 30. The extra survivor, 9, inverts the reset value of
  ``u_csr.ready_seen``. Its only reader is ``ready_rise = ready_sync &
  ~ready_seen``, and ``ready_sync`` is reset by the same ``reg_rst_n``, so
  ``ready_rise`` is 0 in the first cycle after a register reset either way;
  ``config_pending`` is reset to 1 in any case. A scratch proof by
  k-induction of that equality (not kept in the project) passed, and failed
  as it must with the synchronizer's reset cut; port traces of the design
  and a hand-made copy of the mutant were equal in 32 runs at both periods,
  with register resets in and around core resets. The sign-off mutant check
  counted it caught at 0.714 ns in release 1.2, through its bench run
  ``resets``, which the hand-made copy passes at both periods; no better
  test can see it, and the bench is locked. Survivors 0, 16 and 29 (the
  reorder buffer and a register-file wrapper) and control survivor 98 stay
  as in release 1.2.
- One bin input's model arc is 2.82 ps from the block's own timing (bound
  3 ps): on four bin inputs hold repair put its first buffer between the pin
  and the port buffer, with 14.5 to 16.2 fF on the pin's net.
- The balancing floors rely on our extraction reading hold 2.4 ps (FF) and
  2.9 ps (SS) better than sign-off, which was measured on release 1.2's
  layout only; sign-off reads +7.7 ps of hold on flow-7.
- Shift is timed at 100 MHz only; capture at the functional period is not
  timed, and the models are not compared with the block at the reset ports
  or at the functional inputs in shift.
- As before: DRC runs on a subset of windows, LVS is a trace of metal and
  vias, the register files have a typical view only, and an update count
  answer held across a swap is judged only over the read's window.

After the release
-----------------

Two commits after the release reorganise scripts with the same behaviour:
142e130 puts the bin inputs' hold floors in one file, and d2573cb lets the
three scripts that edit the routed database open it through one procedure.
Each time the route and final stages ran again from flow-7's tree in the
release checkout and gave the same final DEF (sha256 ea8c9bee...); after
d2573cb the own drop (2.67% and 2.84% at 198.5 mW, 2.50% and 2.65% at
185.2 mW) and the macro power tables came out as in the release run.


neston-iqc release 1.0
======================

Release 1.0 of ``neston_iqc`` is the layout built by ``make signoff`` at
commit 0e3e04f from a clean checkout with an empty build folder (run
flow-5). The RTL is the frozen RTL of the specification (RTL freeze), and
the outline is the one fixed there.

Status
------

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
----------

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
-----

``make handoff`` builds the views from the final layout into
``build/handoff``: the GDS, the abstract LEF, the netlist, timing models and
parasitics at SS, TT and FF, the standalone SDC of func and shift, and the
stack derivation with its check. It checks them against each other and
writes ``MANIFEST.tsv`` with each view's size, checksum, commit and run. The
neston-iqc integration notes describe them. To rebuild them::

    make signoff
    make handoff RUN=flow-5

Limits
------

The release was judged against the locked limits in
``signoff/neston_iqc.limits.toml``, which include the outline fixed at RTL
freeze as a goal on the die area (29,840 to 29,841 um2), and by the
project's own checks that ``make signoff`` runs after the sign-off command.
The locked cell count misstates the requirements, as its row says. The DRC
deck ran on 66 of the 330 windows of the die, LVS is a trace of metal and
vias, and the register files have a typical view only. The neston-iqc
integration notes (What was not checked) list the rest.

Runs
====

One row for each run that reached a stage, newest last. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV, from the flow's own estimate
at that stage, not from sign-off. Hold is at the fast corner. Area is the
standard-cell and macro area over the core of 29,055 um2.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router DRC
     - area (um2, utilization)
     - record
   * - synth-1
     - between 23da9a5 and bddb465
     - synthesis
     - 87,484
     - -49 (estimate)
     -
     -
     -
     -
     - 16,896 cells
     - ``r01-trial-synthesis.rst``
   * - place-1
     - as synth-1
     - detailed placement
     - 87,484
     - -48.4
     - -2,590
     - -10.1 (ideal clocks)
     -
     -
     - 19,600, 67.8%
     - ``r02-first-placement.rst``
   * - model-1
     - 236625b
     - reference model, long convergence runs
     -
     -
     -
     -
     -
     -
     -
     - ``r03-smoothing.rst``
   * - flow-1
     - 236625b
     - detailed routing
     - 87,962
     - +0.8 (global route)
     - 0
     - met with 10 ps margin (estimate)
     - 164 tracks on 152 edges, all with free tracks
     - 0
     - 21,009, 72%
     - ``r04-first-route.rst``

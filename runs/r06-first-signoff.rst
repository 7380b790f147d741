signoff-1: first whole sign-off run
===================================

``signoff run signoff/neston_iqc.toml -j 4`` (signoff-1) ran on flow-1's layout, rebuilt
in a clean clone of commit a46cc9d (``make synth floorplan place cts route
final``), where the lock is not found, so ``lock`` was not applicable. It took
40 minutes. Verdict::

    SIGNOFF FAIL neston_iqc (not signed off): 22 passed; failed: structure,
    crossings, ir, slack, electrical, record
    figures: bench_latency_cycles=48 bench_bins_per_cycle=16 bench_update_blocks=2
      synth_cells=87920 die_area_um2=29840 core_area_um2=29055 cell_area_um2=15952
      power_mw=506.61 setup_slack_ns=-0.009731 hold_slack_ns=-0.029296

Passed: design, bench, coverage, mutants, gatesim (20 of 20, the synthesized
and final netlists from random and all-ones starts), size, equiv, rtl
(3,032 of 54,491 points rest on random cycles, the multipliers), placement,
macros, grid, routing, lvs (traced, as the kit has no LVS deck), drc (66 of
330 windows, no marker outside the rules stock blocks break), corners,
parasitics, clocks, sdc, constrained, exceptions, power and goals.

The failures, with cause and what followed:

* structure: ``csr_wdata[31:4]`` reach no register, because every field is
  at most 4 bits wide. Listed under ``[[allow]]`` with that reason.
* crossings: the 176 crossings of the two handshakes had no ``[[crossing]]``
  entry. The five request, acknowledge and ready levels are listed as
  synchronizers, and the held configuration, access and read-data buses as
  qualified by them.
* slack, setup in ``func`` at SS: -9.7 ps from ``bin_in_data`` into the port
  registers, whose clock came about 50 ps before the mean arrival that the
  input budget counts from. flow-2's macro lead and tree settings bring the
  port registers within 4 ps of the mean, and its route check reads +9.2 ps.
* slack, hold in ``shift`` at every corner: -29 ps at SS, from ``scan_in``
  into the first flop of a chain. The flow repairs hold only in ``func``,
  where the scan inputs are held still, so nothing delays those 16 paths.
* electrical: ``scan_in[14]`` and ``scan_in[15]`` reach their first flop with
  no buffer; the stitch made one, which timing repair later removed as an
  unconstrained buffer.
* ir: 14.5% on VDD and 16.0% on VSS, worst at the mirror pairing macros.
  The workload's power at TT is 507 mW, against the 180 mW the plan and the
  floorplan analysis assumed, so the drop scales with it. Even flow-2's grid,
  3.8 and 4.2% at 180 mW, would give over 10% at this power.
* record: ``runs/signoff.csv`` did not exist yet; a whole run with
  ``--record`` writes it.

Not run: faults (none listed), levels (flat block), frozen and rebuilt (no
entries).

signoff-2, the same run on flow-2's layout at commit 76d3e1d with the
crossings and unread bits listed (``--record``, which wrote
``runs/signoff.csv``)::

    SIGNOFF FAIL neston_iqc (not signed off): 25 passed; failed: ir, slack, electrical
      power_mw=506.39 setup_slack_ns=0.006724 hold_slack_ns=-0.03212
    fail drop/VDD: 10.752 % (at most 3), 75.3 mV at u_pair_buffer.g_mir[1].u_sram.u_macro
    fail drop/VSS: 11.143 % (at most 3), 78 mV at u_pair_buffer.g_mir[0].u_sram.u_macro
    fail hold/shift/SS: -0.032127 ns, scan_in[14] to u_reorder.table_mir[21][3]/SI; 4 endpoints
    fail port_buffers: scan_in[14], scan_in[15]

Setup in ``func`` now passes (+6.7 ps), as do structure and crossings. The
three failures left stand in ``signoff/pending``: the drop (the grid was
planned for 180 mW; the next step is more feed points or less power), the
shift-mode hold and the missing port buffers of the scan inputs (both to be
mended in the stitch: keep the port buffers from repair and give the chain
heads the delay that shift-mode hold needs).

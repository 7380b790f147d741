synth-1: first full-size synthesis
==================================

The whole RTL, with the coefficient loop still being finished, was
synthesized flat at SS with LVT first and SLVT allowed, registers and clock
gates kept (``make synth``, 8 threads, about 10 s). It gave 87,484 cells,
16,500 of them registers, against the plan's 85,000. ``EST_LANES`` stays at
8, the planned value, because the count is near the plan and below what the
sign-off machine fits (about 110,000).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``u_estimator``
     - 33,153
     - 5,824
   * - ``u_update``
     - 27,491
     - 4,568
   * - ``u_correction``
     - 16,898
     - 2,379
   * - ``u_reorder``
     - 3,916
     - 1,247
   * - ``u_pair_buffer``
     - 2,604
     - 1,525
   * - ``u_coef_store``
     - 588
     - 1,025
   * - ``u_cdc_access``, ``u_bin_input``, ``u_csr``, ``u_cdc_config``
     - 1,318
     - 237
   * - top level
     - 1,516
     - 90
   * - total
     - 87,484
     - 16,896

The estimator and the update engine hold three quarters of the cells. The
update engine's 4,608-bit step store is in flip-flops, because every macro
is taken. SLVT was 21.6% of instances, under the 35% limit.

The estimate missed 714 ps by 49 ps, in the update slice's 23 x 9 multiply
(``recip`` to ``scaled_re``). Synthesis at high effort made it worse
(-84 ps), so medium effort stays. The next synthesis, on the finished
coefficient loop (flow-1), gave 87,962 cells with 21.5% SLVT.

Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading of the plan added cases S1 to S3. The reference model then
showed that the plan's [1 2 1]/4 smoothing lets short windows diverge, and
the change to [1 6 1]/8 was reviewed in the same way (K1 to K4), and so were
the register-file clock gates of release 1.1 (G1 to G6), before their RTL
was written. Each row gives the failing
case, its severity, what the design does about it, and the test or run that
covers it. "Bench" runs are those of the top-level testbench
(``tb/neston_iqc_tb.sv``), and "model" checks are those of
``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - One-block windows back to back: writing the last slots of an update
       into a bank latched as shadow, after it has already swapped, loses
       slots 30 and 31; waiting for all writes slips the swap to block
       n + 3.
     - high
     - The swap falls exactly between block n + 1's last read and block
       n + 2's first, and the last writes land in the new active bank about
       29 cycles before they are read. Each write goes to the bank opposite
       its read (see S1).
     - bench ``workload`` (one-block windows, exact outputs of every slot);
       model check of slots 29 to 31 in block n + 2
   * - R2
     - Rounding each step to the coefficient LSB stalls the loop once the
       step is below half an LSB (image 0.06 + 0.03j at n = 4, s = 6 stays
       at -23.5 dB). At n = 0 and s = 0 the loop oscillates with a period
       of six blocks.
     - high
     - Dithered (stochastic) rounding of the step; s is at least 1 when n
       is 0, enforced when the register is written.
     - model convergence runs at (4, 6), (10, 4) and (0, 1); bench ``csr``
       (clamping)
   * - R3
     - Below 8 lanes the accumulators never restart: units measured first
       in a later block of the window add onto the previous window or onto
       uninitialized words.
     - high
     - A unit's first measurement in a window writes without adding; n is
       at least log2(8 / L); the closing block reads the unmeasured units'
       sums from their own memories.
     - project script ``tests/lanes`` at 4 and 1 lanes over several
       windows from reset
   * - R4
     - A core reset could raise a spurious readback acknowledge with stale
       data when a toggle handshake and the reset cross in separate
       synchronizers.
     - high
     - Four-phase level handshakes, each level reset only by its own side;
       a falling level is never an event.
     - bench ``resets``: a core reset and a register reset in each cycle of
       a configuration and of a readback transfer
   * - R5
     - Coefficient readback could wait forever under continuous traffic (a
       shadow word is never read by the correction, an active word that
       just missed its slot waits for the bank to swap back).
     - high
     - Readback returns the active value of a slot's word whatever the
       bank, matched on the slot alone; the shadow bank has no address.
     - bench ``csr``: readback of every slot under continuous traffic, with
       freeze set and clear
   * - R6
     - A framing error in block n + 1 leaves the shadow bank partly written
       at the swap, and a bad block's sums reach the update engine.
     - medium
     - The update is dropped with no swap if block n + 1 is bad or
       disabled; a window with a bad block restarts; the step store keeps
       the steps through idle gaps of any length.
     - bench ``traffic``: a framing error, an enable change and an idle gap
       in the block after a window closes
   * - R7
     - Configuration taken at a block boundary splits a block (enable) or an
       update (freeze).
     - medium
     - ``enable`` travels with each block from its beat 0; ``freeze`` and
       s are taken at the start of a window's last block and n at its
       first.
     - bench ``config``: each change at every phase of a block and of an
       update
   * - R8
     - Truncating the 2^-n scaling biases the sums low by (2^n - 1)/2 and
       sets an image floor.
     - medium
     - Round to nearest (add 2^(n-1), then shift); the sum still fits 23
       bits.
     - model check of window sums against exact sums; convergence at
       n = 10
   * - R9
     - One correlation per pair is one equation for two coefficients, so
       equal steps remove only the part of the image that is equal at k and
       -k; an I/Q skew is never corrected.
     - medium
     - Kept, because the requirements define the estimator this way. The
       specification states the convergence point, and the README lists it
       as a limitation.
     - model skew case
   * - R10
     - Treating unit 7 as an edge smooths each beat as two halves.
     - low
     - Unit 7 takes its outer tap from its own pair in the other slot of
       the beat; only unit 0 holds beat ends.
     - model check against a direct [1 6 1] filter over the bins (since
       K1)
   * - R11
     - The first grid cannot hold the static drop within 3%: over the
       macros only M5 to M7 carry power, and a mesh estimate gave 4 to 9%.
     - high
     - Feed grid first, macro columns under M7 feed lines, accumulator
       columns split, M4 and M5 straps over the logic.
     - drop analysis at the floorplan, then sign-off ``ir`` at every layout
   * - R12
     - An early macro clock branch built as 50 ps at SS shrinks to about
       28 ps at FF and fails the macros' 50 ps hold.
     - medium
     - Offset of at least 40 ps at FF (about 70 ps at SS), split within the
       last two tree levels, with room for buffers at the macro pins.
     - sign-off hold at FF on macro inputs, first routed layout
   * - R13
     - The correction schedule slips one cycle (beat 1's mirror is only
       registered at cycle 31).
     - low
     - Beat 1 takes slots 32 and 33, beat 0 slots 34 and 35; the latency
       is fixed at 48 cycles.
     - bench FIGURE ``latency_cycles``
   * - S1
     - With one-block windows, a write bank latched when the window closes
       picks the bank that the previous update is about to make active, so
       the update overwrites the active bank and the next swap selects a
       bank without it.
     - high
     - No latch: each new value goes to the bank opposite the one its old
       value was read from.
     - bench ``workload`` (one-block windows, exact outputs); model check
       of one-block windows
   * - S2
     - Clearing ``enable`` right after a swap drops the two or three
       writes still pending, leaving a mix of old and new coefficients in
       the active bank.
     - medium
     - An update can be dropped only before its swap; after it the pending
       writes finish, and the engine's clock stays on until they have.
     - bench ``config`` (enable cleared at every phase of an update)
   * - S3
     - After a register reset alone the core keeps running on the old
       configuration while the registers read their defaults.
     - medium
     - The register side sends the whole configuration after its own
       reset, and the core keeps its settings until that transfer arrives.
     - bench ``resets`` (register reset alone in mid-traffic)
   * - K1
     - With [1 2 1]/4 an error that alternates from bin to bin passes with a
       gain of 0.0096, and normalizing by the pair's own noisy power makes
       its loop gain negative (-0.67 at n = 0, -0.006 at n = 5). At (4, 6)
       the residual grows past 64 LSB after about 9,000 windows, at (0, 1)
       within 10 blocks.
     - high
     - Smoothing changed to [1 6 1]/8, which passes half of that pattern.
       Every pattern then has a gain of at least 0.27 for n of 1 or more.
     - model convergence runs at (10, 4), (6, 4), (4, 6) and (0, 1)
   * - K2
     - The [1 6 1] sum needs 26 bits; a 25-bit sum as used for [1 2 1]
       overflows with random 23-bit inputs.
     - low
     - The specification states a 26-bit sum; c_s fits 23 bits.
     - model step check; bench vectors with saturated sums
   * - K3
     - Written as l + 6c + r + 4, the add chains and takes about 730 ps at
       LVT, more than a 714 ps stage.
     - medium
     - The add has a register stage of its own, written as one
       five-operand sum that synthesis builds as a carry-save tree.
     - placed timing at SS (flow-1: not among the failing paths)
   * - K4
     - At n = 0 the normalization bias cancels the filter's margin at the
       alternating pattern, and one block's estimate (about 52 LSB rms) is
       far above the image; s = 0 would diverge.
     - medium
     - n = 0 is a test setting: the specification promises its timing, drop
       rules and saturation, not convergence, and s is at least 1 there.
     - bench ``workload`` (timing at n = 0); model run at (0, 1)
   * - G1
     - An ``ICGx1`` driving a macro clock pin (25 fF) alone takes 153 ps at
       SS. With the lead kept, the gate's enable latch closes that much
       earlier, and 28 of the 84 enables miss setup, the worst (estimator
       unit 0 read enable, 8 cells from ``y_enable``) by about 43 ps.
     - high
     - The tree builder gives every gated net a clock buffer of its own, so
       each gate drives one ``BUFx24`` beside it, and gate and buffer take
       62 ps at SS. The worst gate enable has +70 ps at SS (flow-6 trial A).
     - clock-gating setup at every gate at SS in the route check and in
       sign-off timing
   * - G2
     - The same lone ``ICGx1`` gives the macro clock pin a 314 ps slew at SS,
       over the macro's 227 ps limit.
     - high
     - The buffer after the gate (G1) gives 23 ps at the pin at SS.
     - sign-off slew check at SS and FF
   * - G3
     - With 153 ps in the gate, a 105 ps lead at SS would put every gate on
       the root net, and 40 ps at FF on third-level nets.
     - high
     - With gate and buffer at 62 ps the lead is built as before: 100 to
       112 ps at SS and 57 to 64 ps at FF (flow-6 trial A).
     - lead report and check of the clock tree step (at least 40 ps at FF)
   * - G4
     - The plan moved the -105 ps latency to the gates' clock pins, which
       the tree builder does not take as sinks, so the lead might not be
       built at all.
     - medium
     - The latency stays on the macro pins. The tree builder traces through
       the gates and builds it there (flow-6 trial A).
     - lead report of the clock tree step
   * - G5
     - The plan placed the gates on the west edge of each macro, but the 14
       pairing-buffer macros are mirrored and have their clock pins on the
       east edge.
     - low
     - No side is fixed. The placer puts each gate and its buffer by the
       macro's clock pins, and their wire is part of the lead that is
       checked.
     - lead report of the clock tree step
   * - G6
     - ``scan_en`` is held by case analysis in both sign-off modes, so its
       settling at the gates' SE pins before a capture edge is timed
       nowhere. The change adds 84 SE pins to the 44 there were.
     - low
     - None in the design. ``scan_en`` is a static test control, and the
       integration notes ask the tester to settle it one shift period
       (10 ns) before a capture edge.
     - not covered by a timing check

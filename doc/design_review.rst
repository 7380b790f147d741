Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading of the plan added cases S1 to S3. The reference model then
showed that the plan's [1 2 1]/4 smoothing lets short windows diverge, and
the change to [1 6 1]/8 was reviewed in the same way (K1 to K4), and so were
the register-file clock gates of release 1.1 (G1 to G6), before their RTL
was written. The update count of release 1.2, which is made as an ECO, has
a section of its own below (H1 to H10). Each row gives the failing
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

Release 1.2: update count
-------------------------

This part reviews ``STATUS`` [31:16] ``update_count`` as it is built for
release 1.2: the RTL patch (a 16-bit count in the core side of the access
transfer, fed by ``upd_swap`` and cleared by ``rst_n``, and the ``STATUS``
answer that carries it), the planned bench patch and vectors, and the
planned ECO stage on the release 1.1 layout (the count's cone copied from
the patched synthesis, the readback cones spliced, new clock sinks on
existing leaves, scan links, timing, equivalence and the checks of the ECO
layout). It was read against the neston-iqc specification (Coefficient
banks and the swap, Configuration timing, Register port, Resets, RTL
freeze), the neston-iqc interface (Registers, Configuration transfers,
Where requests meet) and the neston-iqc microarchitecture (Update count),
with the frozen RTL and testbench of release 1.1.

The cases were worked on the RTL cycle by cycle. Timing figures come from
the flow-6 final layout with its extracted parasitics in mode func, setup at
SS and hold at FF, which gives the same worst figures as its route check
(+11.4 ps setup, +8.7 ps hold). An added clock load is an estimate placed
on the extracted net, not a routed change. Simulations marked as review
runs were made on the patched copy for this review and are not kept in
the project: the frozen bench runs, a directed run at one-block windows
that compares the count with the ``upd_swap`` pulses in every cycle, a run
through the wrap, and four-state reset runs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - H1
     - The patched bench still reads the frozen vectors. The bench opens
       its vectors under a fixed folder, the copy's design description
       keeps the frozen folder as bench data, and the vector generator
       writes only into that folder, which is locked. On the patched copy
       bench ``traffic`` fails at "vector read of 0008 at line cycle 7653
       gave 00200003, expected 00000003" and bench ``readback`` at
       00040002 against 00000002 (review runs). Making the new vectors in
       place would change locked files.
     - high
     - The generator takes an output folder, and make writes the release
       1.2 vectors (count on) into the copy, with the generator named as
       their source. The bench patch takes the vector folder from a
       plusarg that the copy's runs carry, and the copy's design
       description names that folder as bench data. The frozen vectors
       stay, and the model still reproduces them with the count off. Their
       ``STATUS`` reads sit in idle tails with no update pending, so the
       count they expect does not depend on the crossing's timing.
     - bench ``traffic`` and ``readback`` on the patched copy with its own
       vectors; model check of the frozen vectors; to be run
   * - H2
     - The bench's ``STATUS`` check requires bits [31:2] to be zero, so
       bench ``framing`` fails on the patched copy ("STATUS read 004b0003",
       75 swaps). Bench ``csr``, ``resets`` and ``reset_reads`` pass (review
       runs), but only because each of their ``STATUS`` reads comes before
       the first swap after a core reset. A check that only masks [31:16]
       would leave all four blind to the field.
     - medium
     - The bench patch requires [15:2] to be zero and judges [31:16]
       against the reference's swap count over the read's window (from
       the request, or the end of a core reset that it met, to the
       acknowledge), as coefficient reads are judged. The reference counts
       a swap at the end of block n + 1's reads, clears the count with a
       core reset and wraps at 65,536.
     - bench ``framing``, ``csr``, ``resets`` and ``reset_reads`` on the
       patched copy; to be run
   * - H3
     - A read judged over its window cannot tell the two timing cases of
       the specification (Register port, update count). An RTL that
       answered with the count after a swap in the serve cycle, or that
       reloaded ``access_rdata`` while the acknowledge is high, would pass.
       A count without its reset also passes a two-state bench that starts
       its registers at zero, unless it reads after a core reset that
       follows a swap.
     - medium
     - The bench patch binds two assertions to the core side of the
       access transfer. In the cycle after a ``STATUS`` answer is taken,
       ``access_rdata`` [31:16] equals the count's value in the serve
       cycle, and ``access_rdata`` does not change while ``access_ack`` is
       high. The new run counts both cases (an answer taken in a swap
       cycle, a swap while an answer is held) and fails if either stays at
       zero. It reads ``STATUS`` at every phase under one-block windows,
       and again after a core reset that follows a swap. In the directed
       review run, 200 reads at one-block windows met 7 answers taken in a
       swap cycle and 121 swap cycles during a held answer, and each read
       returned the count of its serve cycle.
     - new bench run, the twelfth; mutants on the patched copy; to be run
   * - H4
     - The four-state reset run makes no register access and looks at
       ``csr_rdata`` only while ``csr_ack`` is low, where the register side
       holds it at zero. A patched RTL copy without the count's reset
       passes it (RESET PASS), while a ``STATUS`` read after the same reset
       returns xxxx0002 (review runs). The ECO checks reuse this run on the
       ECO netlist, so they cannot show that the count leaves reset known.
     - medium
     - The ECO's four-state run adds a ``STATUS`` read once the core is
       ready and requires 0x00000002 with no unknown bit. Its negative case
       removes the reset term of ``u_cdc_access.update_count`` and must
       fail. The patched synthesis (before the scan swap) reads 0x00000002
       from an unknown start (review run), because the reset term forces
       every input that matters in the count's D logic (both inputs of the
       top bit's XOR are forced high).
     - four-state reset run and its negative case on the ECO's final
       netlist; to be run
   * - H5
     - The plan links all 16 count registers into one scan link. The
       ungated registers around ``u_cdc_access`` are on chain 1, which has
       1,095 flops (the plan counts from chain 0's 1,094), so chain 1 grows
       to 1,111 and the ``core_clk`` chains differ by 17. The scan check of
       the layout allows them to differ by 1 at most, so it fails on the
       ECO layout.
     - medium
     - The 15 ``core_clk`` chains are consecutive pieces of one walk (the
       flops on either side of each cut lie within 7 um of each other), so
       the cuts can move. With the count on chain 1, chain 0 takes 2 flops
       from chain 1 and each following cut moves by 13, 12 and so on down
       to 1 flop, and every chain then holds 1,096. Only scan nets and the
       scan port links change, and their hold is repaired in both modes.
       The integration notes' chain table follows.
     - scan check and scan shift through every chain on the ECO layout,
       shift hold at FF; to be run
   * - H6
     - Each new register is clocked from the leaf of its nearest register,
       and nothing limits how many a leaf takes. The leaves near the access
       transfer have 18 to 22 sinks on a ``BUFx8``. With all 16 sinks on one
       of them (about 22 fF of pins and stubs), the leaf's slew goes from 26
       to 49 ps at SS and the worst hold at its flops from 13.2 to 4.9 ps at
       FF (``clknet_leaf_167``), 3.8 ps under the design's worst of 8.7 ps,
       more than the 2 ps that the ECO's targets allow.
     - low
     - The ECO's routed trial spread the 16 over five leaves (two to five
       each) and kept the hold at +8.7 ps. Three sinks (about 6 fF) cost up
       to 2.3 ps on the same leaves. The ECO caps the new sinks at three a
       leaf unless its report shows less, and the report gives each touched
       leaf's load, slew and latency at SS and FF, with the worst hold at
       its sinks before and after.
     - ECO report; route check and sign-off hold at FF in func and shift on
       the ECO layout; to be run
   * - H7
     - The specification (Resets, a register reset alone) and the
       interface (Where requests meet) say that after a register reset
       alone the count goes on counting. The register reset returns
       ``enable`` to 0 and the register side then sends that to the core,
       so blocks that start afterwards carry ``enable`` clear, the pending
       update is dropped and the count stops until ``enable`` is written
       again. In the directed review run at one-block windows the count
       went from 340 to 343 (one swap during the reset, two after it),
       stayed there for the next 20 blocks, and rose again once ``enable``
       was written. A bench written from the text fails on correct RTL,
       and firmware reads the stop as frozen or dropped updates.
     - medium
     - Both documents say that a register reset does not clear the count,
       that the count stops after the updates already under way (their
       block n + 1 started before the core received ``enable`` clear), and
       that it goes on once ``enable`` is written again. The RTL stays.
     - new bench run: register reset in mid-traffic at n = 0, count never
       lowered, no swap after the in-flight ones until ``enable`` is
       written; to be run
   * - H8
     - The interface rows "``freeze`` set" and "``enable`` cleared" describe
       the state after the core has the new value. A write reaches the core
       up to 150 ``core_clk`` cycles after its acknowledge, ``freeze`` then
       governs windows whose last block starts later, and ``enable`` the
       blocks that start later, so at n = 0 several swaps can still follow
       the acknowledge (three after a ``freeze`` write in the directed
       review run). The ``enable`` row also says that an update that has not
       swapped is dropped, which contradicts the row above it and the
       specification: an update whose block n + 1 started with ``enable``
       set swaps and counts even if ``enable`` is cleared before its swap.
     - low
     - Each row says from which block the write applies and that the count
       can still rise by the updates latched before it. The ``enable`` row
       keeps the rule of the row above it (dropped if block n + 1 carries
       ``enable`` clear).
     - new bench run: ``freeze`` and ``enable`` written at n = 0, the count
       judged by the reference's block rule; to be run
   * - H9
     - The firmware use in the specification (a change between two reads
       shows an update in use, a count that stops shows frozen or dropped
       updates) fails in two cases that ``STATUS`` cannot show. At n = 0
       with blocks back to back a swap comes every 32 cycles, so the count
       wraps every 65,536 x 32 x 0.714 ns = 1.50 ms, and two reads that far
       apart can see the same value. A core reset between two reads
       restarts the count unseen, so a read of 5, a core reset and five
       swaps read 5 again.
     - low
     - The specification gives the longest read interval for the stop
       test (under 1.50 ms x 2^n at full block rate) and says that a core
       reset between two reads voids their difference. Firmware learns of
       core resets from the system that drives ``core_rst_n``. The RTL
       stays.
     - documents only
   * - H10
     - The plan runs the wrap (65,536 swaps, about 2.1 million cycles) only
       outside CI, so a change that breaks it can land unseen. A review run
       of the patched RTL to the wrap and 15 swaps past it took 2.9 s with
       the simulator and read FFFF0002 then 00010002 on either side.
     - low
     - A project script runs the wrap in CI with the simulator, as the
       lanes runs do, and reads ``STATUS`` on both sides of it. The bench
       keeps its 12 runs.
     - that script in CI; to be run

Cases worked without a finding:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - case
     - result
     - checked by
   * - ``STATUS`` read served in the cycle of a swap
     - The answer is loaded from the count's register output, so the swap
       of that cycle is not in it and shows in the next read.
     - RTL; directed review run (7 such reads)
   * - swap while a ``STATUS`` answer crosses back
     - ``access_rdata`` loads only at a serve (needs ``access_ack`` low) or a
       readback answer (needs ``busy``, which a ``STATUS`` read never sets),
       so the answer holds.
     - RTL; directed review run (121 swap cycles during a held answer)
   * - core reset alone in mid-traffic, both resets together, a core reset
       during the fill
     - ``rst_n`` clears the count and the active bank together. No block is
       taken until the core is ready, and the reset drops any pending
       update, so the first read after it gives 0x00000002.
     - RTL; directed review run; frozen bench ``resets`` and
       ``reset_reads`` pass on the patched copy
   * - register reset during a ``STATUS`` transfer
     - The transfer is abandoned and the count is not touched (its
       counting is H7).
     - RTL
   * - ``freeze``, ``enable`` clear, bad block n + 1, bad block in the window,
       one-block windows
     - The count adds one for each cycle of ``upd_swap``, the pulse that flips
       the active bank, so it equals the bank flips since the core reset.
       Every drop rule and ``freeze`` suppress ``upd_swap``. At n = 0 it adds
       one a block.
     - RTL; directed review run (count equal to the ``upd_swap`` pulses,
       modulo 65,536, in every cycle)
   * - wrap from 65,535 to 0
     - The 16-bit add wraps.
     - review run through the wrap (H10)
   * - scan shift and capture of the new flops
     - The flops are ``SDFHx1`` in the ECO patch, with SE on the
       ``scan_en`` net of their neighbour. Each inverts, and the scan shift
       takes each chain's parity from the netlist, so a parity changed by
       the re-cut of H5 is followed. In capture the D logic is the
       function's.
     - scan shift on the ECO layout; to be run
   * - equivalence of the patch
     - With ``scan_en`` held at 0 and the scan outputs removed, the ECO
       netlist is compared with the patched RTL. The frozen netlist's
       ``access_rdata`` D pins carry the true next state (bit 16 holds
       through an ``OAI22x1`` from its own QN), so the splice is old D OR
       (STATUS load AND count), with the count taken from the inverse of
       its QN. A splice error that changes a returned value fails. Only an
       error that never reaches ``csr_rdata`` can pass, for example a load
       term without ``~busy``, which an abandoned readback's answer or the
       next serve overwrites.
     - equivalence of the ECO netlist with the patched RTL; to be run
   * - ``access_addr`` crossing into the new load term
     - The bus is held from before the synchronized request rises. Its
       worst path to ``access_rdata`` takes 305 to 327 ps of the 714 ps
       bound (slack at least +368.9 ps at SS), and +320.0 ps through the
       splice in the ECO's routed trial.
     - route check of the ECO layout; to be run
   * - gate added on ``access_rdata`` [31:16]'s D path
     - Worst setup at those D pins is +62.9 ps at SS (bit 26) and worst
       hold +26.2 ps at FF, so one more gate fits and hold only gains.
     - route check of the ECO layout; to be run
   * - loads added on ``upd_swap``, the core reset and the access flops
     - ``upd_swap`` sits 7 um from the access flops, and its paths have
       +197.5 ps setup and +21.4 ps hold. The core reset's root has
       +120.2 ps. The free area (fill and decap) in the 20 um square around
       the access flops is 108 um2, against about 15 um2 of new cells.
     - route check of the ECO layout; to be run
   * - power of 16 ungated flops at 1.4 GHz
     - Below 0.1 mW of the 429 mW workload power, so they get no clock gate.
     - estimate
   * - the held readback value
     - ``access_rdata`` has no reset. A ``STATUS`` answer taken before a core
       reset keeps the count of its serve cycle, as the specification's
       rule for the crossing says.
     - RTL
   * - frozen bench runs that do not read the field
     - ``workload``, ``config``, ``late_reads``, ``accum_reads`` and
       ``converge`` pass on the patched copy (review runs). Their
       ``STATUS`` reads only wait for ``core_ready``.
     - bench on the patched copy

How the release 1.2 findings were answered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout runs named here are those of the release 1.2 checkout (eco-1,
the ECO layout, and signoff-7, its sign-off), and the trials before them
(neston-iqc runs, release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 55 40

   * - id
     - what was done
     - run
   * - H1
     - Answered another way than the row asks. The bench patch keeps the
       frozen vectors and their folder. A vector read of ``STATUS``
       compares [15:0] with the vectors exactly, as before, and the
       bench's reference, which now follows the vector runs that read
       ``STATUS`` (``traffic``, ``readback``), judges [31:16]. The model
       gives the count, and reproduces the frozen vectors with it switched
       off.
     - all 12 bench runs pass on the patched copy (signoff-7 bench)
   * - H2
     - As asked: [15:2] must be 0, and ``frame_error`` and [31:16] are
       judged together against the reference's hypotheses over the read's
       window. The reference steps the count at the swap (cycle 49 of
       block n + 1), clears it with a core reset and wraps it.
     - ``framing``, ``csr``, ``resets`` and ``reset_reads`` pass on the
       patched copy (signoff-7 bench)
   * - H3
     - In part. The sign-off bench may not reach inside the design, so no
       assertion is bound to the access transfer. The new run reads
       ``STATUS`` across a swap at all 32 offsets of a block, each judged
       in its exact serve cycle (the bench predicts the serve cycle from
       the clock edges and fails if the prediction is wrong), and reads 0
       after a core reset that follows swaps. A copy that took the count
       after the swap failed it (177 expected, 178 read). No mutant that
       reloads ``access_rdata`` while the acknowledge is high was tried,
       and such a fault is judged only over the read's window: that stays
       a weakness.
     - new run ``update_count`` (signoff-7 bench); five scratch RTL faults
   * - H4
     - As asked. The four-state reset run reads ``STATUS`` once both resets
       are over and needs 0x00000002 with no unknown bit. On the ECO
       layout its negative case takes the reset from
       ``update_count[15]``, which then reads X0000002 and fails.
     - ``make eco-reset4 eco-reset4-cut`` on eco-1
   * - H5
     - As asked. The new registers go into the scan links of their own
       clock domain, which lie on chains 0 to 4, and the ECO then moves the
       14 cuts of the ``core_clk`` walk (by 1 to 10 flops), so that all 15
       chains hold 1,096. Only scan inputs and the start of each chain's
       path to its ``scan_out`` port change nets. A cut that moved a
       repeater which also drove functional loads was caught by the
       equivalence check (no proof, exit 2) in a trial and is no longer
       possible.
     - scan check (differ by 0) and scan shift through all 16 chains on
       eco-1; equivalence of the ECO netlist
   * - H6
     - Each new register takes the clock leaf of the first register of its
       scan link, so the link sees no new skew. Five leaves take three or
       four new sinks each (20 to 23 sinks before, 23 to 27 after). A
       trial that took the nearest register's leaf missed hold on a new
       scan link by 8.6 ps at FF. The leaf with four new sinks is over the
       three that the row asks; the worst hold stays as in release 1.1.
     - ECO report; route check and sign-off hold on eco-1 (signoff-7)
   * - H7 to H9
     - The specification and the interface were corrected as asked.
     - documents only
   * - H10
     - As asked: ``make eco-wrap`` (3.6 to 3.8 s) runs in ``make ci``.
     - CI

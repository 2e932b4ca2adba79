==================================================
Umangite-DDU decimal64 divide unit: design review
==================================================

The architecture plan was reviewed against the statement of work before any
design work, by reviewers who had no part in it. Each finding was shown with a
failing case worked through the plan, and the plan was then fixed. The area,
the outline, the operand-store fit, the multiplier stage split, the
return-cycle slack, the SRAM read time, the port paths and the spare coverage
on a 40 um grid were recomputed and found consistent. Later changes to the
architecture are listed in section 3 with their reasons.

A state changes from open to closed when the fix is in the design and the
test or run named in its row passes. The states below are those of the present
RTL, on which all eight bench runs pass (``test=workload``, ``test=latency``,
``test=classes``, ``test=directed``, ``test=random``, ``test=resets``,
``test=phase`` and ``test=registers``). ``test=workload`` reports 10.000
cycles per divide and ``test=latency`` a latency of 37 cycles. No sign-off
timing run has been made yet, and revision B has no bench run yet (its
vectors are generated with the others).


1. Review of the architecture plan
==================================

The findings on the plan are listed below, most serious first.

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 26 25 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - 1
     - high
     - The trim count of an exact quotient was unknown when pass 10 started.
       1.00 / 5.00 is computed at ``k = 16`` as 2000000000000000 and must lose
       15 zeros (2E-1), not 16. 1 / 5^22 must lose 9 (4194304E-22). Neither the
       binary trailing zeros nor ``k`` give the count, and a search would cost
       four more passes.
     - The count is taken from the operands,
       ``k - max(v2(C2) - v2(C1), v5(C2) - v5(C1))`` capped by the preferred
       exponent and the format. A side unit finds ``v5`` during the passes, so
       pass 10 is one multiply with a known count (the specification,
       section 6).
     - ``test=directed`` with 1.00 / 5.00, 1 / 2384185791015625, 1.00 / 8
       (125E-3) and 100 / 4, exact quotients with 0 to 16 trailing zeros, and
       trim counts set by the twos alone and against the fives.
     - closed
   * - 2
     - high
     - The scaled dividend was used in pass 7 before pass 8 formed it, and
       10^k does not fit 64 bits for ``k > 19``. 1 / 3.141592653589793 needs
       ``k = 31`` (10^31 is about 2^103) and must give 3183098861837907E-16.
     - Pass 1 forms ``N = (C1 * 5^k) << k`` from a table word of 5^k, with
       ``k`` up to 27. For a scale of 28 or more ``C1`` has at most four
       digits and is first multiplied by 625.
     - ``test=directed`` with digit differences from -15 to +15 in every
       rounding mode, 1 / 9999999999999999, 1 / 3.141592653589793 and scales
       28 to 31. ``test=latency`` with one divide at each scale from 0 to 31,
       each held to at most 40 cycles from read to write.
     - closed
   * - 3
     - high
     - The AXI4-Lite budgets count from a ``lite_clk`` phase that the master
       cannot see. A divider one core cycle off the master leaves 110 ps
       (1250 - 1100 - 40) for inputs and 210 ps for outputs, while timing
       assumes the full period.
     - Output ``lite_phase`` from a ``core_clk`` flip-flop. The divider is held
       by the core reset only and starts in a fixed phase when it ends.
     - ``test=phase``, releasing ``rst_n`` on odd and even core cycles with the
       AXI4-Lite master following ``lite_phase``.
     - closed
   * - 4
     - high
     - Port readiness ignored the other domain's reset. With ``rst_n`` low
       alone, a table write was accepted and then lost or never answered. With
       ``s_axil_aresetn`` held after ``rst_n``, ``fill_ready`` rose and beats
       were grouped under the reset values of batch length and mode.
     - The AXI4-Lite port is idle during a reset of either domain, and the lite
       clock stops during a core reset. ``fill_ready`` is low during a reset of
       either domain.
     - ``test=resets``, with each reset alone in mid-traffic, register writes,
       reads and a fill beat offered during the reset and taken after it, and
       the registers and tables read back.
     - closed
   * - 5
     - high
     - Sticky flags on ``lite_clk`` miss one-cycle events from finish on every
       second core edge. A batch of 1/1, 1/3, 1/1 can end with inexact reading
       0. In revision B the clamped flag of 1E369 / 1E-10 can be missed.
     - The flags accumulate on ``core_clk``, and a set wins over a
       write-one-to-clear. Revision B's flip-flop joins an ungated ``core_clk``
       leaf.
     - ``test=phase`` with one flagged divide at each cycle parity and in
       each context, and ``test=registers`` with clears swept across the set.
       Revision B's bench repeats it for the clamped flag (not run).
     - closed
   * - 6
     - medium
     - Batch boundaries cost a bubble. Since 512 mod 3 = 2, waiting for batch
       done costs about 35 cycles a boundary (10.05 cycles a divide over four
       batches). Overlapping the batches broke the rule that the mode is read
       once a batch (2/3 rounded in the wrong mode), and unpacking only when a
       context frees gives 11 cycles a divide.
     - Each divide carries its mode and result half, each context has a
       staging register for its next divide, and batch done is counted from
       result writes.
     - ``test=workload``, four back-to-back batches of 512 with a mode change
       between them and ``bench_cycles_per_divide`` at most 10 (10.000).
     - closed
   * - 7
     - medium
     - Batch length written mid-fill. With 300 pairs in a half and a new
       length of 100, an equality compare wraps at 512 and overwrites pair 0,
       and a greater-or-equal compare hands off 301 pairs. 0 and 513 were
       undefined.
     - A half latches length and mode at its first beat. 0 and values above
       512 are refused with SLVERR.
     - ``test=registers``, writing the length mid-fill, on the last beat, and
       with 0 and 513.
     - closed
   * - 8
     - medium
     - 32-bit AXI4-Lite writes cannot load 64-bit table entries, because the
       macros have no write mask. Loading 10^19 (0x8AC7230489E80000) in two
       writes loses the first half.
     - A low-word holding register is committed with the high-word write. A
       partial strobe is refused with SLVERR.
     - ``test=registers``, writing both 128x64 tables in both word orders and
       reading them back, and partial-strobe writes.
     - closed
   * - 9
     - medium
     - Registering every input before any decision breaks valid and ready.
       With ``drain_ready`` high at edge N the block learns of it only at N and
       sends the same beat again at N+1. The AXI4-Lite R and B channels fail
       alike.
     - A ready input also enables its channel's output register. The 550 ps
       input budget leaves about 660 ps for that path.
     - ``test=workload`` with a drain burst at ``drain_ready`` held high, and
       ``test=registers`` with ``rready`` and ``bready`` held high, each beat
       checked once.
     - closed
   * - 10
     - medium
     - In shift mode ``scan_en`` held at 1 by case analysis stops OpenSTA at
       every ICG, so the flow repairs no hold on the shift paths of gated
       registers while sign-off times them.
     - The flow's constraints, those of ``func`` with ``scan_en`` left free,
       let the repair tools see the shift paths. Sign-off's shift mode holds
       ``scan_en`` at 1.
     - Sign-off timing in ``shift`` at the fast corner (not run yet). A
       ``check_setup`` in ``shift`` within the flow is not run either.
     - fixed, sign-off run not made
   * - 11
     - medium
     - The die was not 3:2 (209 x 141 um with the margin), and "south, centre"
       put the ``clk`` pin over the second operand channel.
     - The die is 3:2 (221.94 x 147.96 um from the first synthesis) with the
       core inset. The pins are placed by edge and group, with ``clk`` and
       ``rst_n`` in the clock-entry region at about x = 146 um.
     - The floorplan check in continuous integration, holding the die ratio
       to 3:2 and each pin's edge and position against the macro boxes. On
       the last placed database the die ratio and every pin pass.
     - closed


2. Second review
================

A second review of the plan and the statement of work, made by reading them,
found six more cases. They are listed below with the fix chosen.

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 26 25 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - 2.1
     - high
     - A preferred exponent below -398 makes ``k_lim`` negative, and the
       planned scale had no meaning there. 1234567890123456E-398 / 1E+3 must
       drop three digits and give 1234567890123E-398 with underflow and
       inexact in ties to even.
     - Subnormal mode, with ``k = 0`` and ``D = min(-k_lim, 17)`` digits dropped
       in pass 10 by ``T[D]``, rounded from the fraction and the remainder, at
       exponent -398.
     - ``test=directed`` with that vector and with subnormal depths ``D`` from
       1 to 20, in every rounding mode, and ``test=classes`` with subnormal
       operands in every mode.
     - closed
   * - 2.2
     - medium
     - Revision B's clamped flag had no net within reach of 30 spare gates.
       The format limit on the trim would have been tapped in each of three
       contexts, and the exponent clamp of zero results had no net near the
       flags. 1E369 / 1E-10 gives 10000000000E369 and must set clamped in
       revision B.
     - ``trim_format_limited`` is formed once in the shared pass-10
       preparation, selects the trim ``t_x``, and travels with the divide into
       the finish stage 1 register, where it is kept for the ECO. The
       zero-result exponent clamps are made in finish stage 1. The zero test
       of the unrounded coefficient (``coefficient_zero``) is built in finish
       stage 2 and kept, so an underflow to zero costs revision B a three-input
       AND.
     - Revision B's bench with 1E369 / 1E-10, zero results clamped at both
       ends of the range, 1 / infinity and underflows to zero, the flag set
       (not run, it comes with revision B). In revision A ``test=directed``
       and ``test=classes`` see such cases with the flag reading 0.
     - fixed in the design, test with revision B
   * - 2.3
     - high
     - The core synchronizer's output asserts asynchronously and drove the
       divider and the synchronous resets of the core logic directly. An
       assertion within a cycle could clip a ``lite_clk`` pulse and reaches
       synchronous-reset flip-flops on an untimed path.
     - ``core_clk`` stages after the synchronizer, so ``core_reset`` asserts
       and releases synchronously (specification, section 11.3).
     - ``test=resets`` with core resets in mid-traffic, and ``test=phase`` with
       releases at both core cycle parities. The bench changes ``rst_n`` at
       one point in the cycle only, so a fall at other points within the cycle
       is not run.
     - closed
   * - 2.4
     - high
     - ``lite_clk`` stops during a core reset, so the lite-domain handshake
       outputs froze at their last value. An ``awready`` or ``rvalid`` high at
       that moment let the master complete a transfer while the logic behind
       the port was in reset.
     - The five handshake flip-flops get an asynchronous clear from
       ``axil_hold``, a ``core_clk`` flip-flop of either reset that is released
       only at a core edge without a lite edge. They are restored from the
       retained lite state at the second ``lite_clk`` edge after ``core_reset``
       falls.
     - ``test=resets`` with AXI4-Lite transfers in flight when ``rst_n`` falls
       and offered during the reset.
     - closed
   * - 2.5
     - medium
     - A write-one-to-clear lasts one lite cycle, which is two core cycles. A
       flag set by a divide in the first core cycle won there and was cleared
       in the second, so the event was lost.
     - The clear acts only in the first core cycle after the lite edge that
       commits the write (``lite_tick`` low), and a set in that cycle or the
       next one is kept.
     - ``test=registers`` with clears swept one core cycle at a time across a
       flagged divide, for FLAGS and IRQ_STATUS.
     - closed
   * - 2.6
     - medium
     - Table read-back was allowed at any time, but the datapath reads the same
       single-ported macros during a batch. A read-back in the same cycle took
       the datapath's read or returned the word of another address.
     - The datapath has priority, and the read-back waits for a free cycle.
     - ``test=registers`` reading all three tables during a batch, with the
       read data and the batch's results both checked.
     - closed


3. Changes to the architecture
==============================

The architecture changes made after the plan are listed below with their
reasons.

.. list-table::
   :header-rows: 1
   :widths: 4 22 41 25 8

   * - No.
     - Change
     - Reason
     - Covered by
     - State
   * - 3.1
     - Streaming drain, instead of draining a result half after batch done.
     - Draining after batch done keeps a result up to 5,120 cycles before it
       leaves and sends a batch as one burst of up to 512 beats. Streaming
       sends each result ``G = 3`` cycles after its write. A result write and a
       drain read can meet on one single-ported macro, so the write has
       priority and the read waits one cycle.
     - ``test=latency`` for ``G``, ``test=workload`` for the sustained rate
       with the drain running, ``test=directed``.
     - closed
   * - 3.2
     - The ``v5`` side unit as two lanes in each context.
     - Each context starts a divide every 30 cycles and needs ``v5`` of two
       coefficients, up to 44 steps. One shared unit would need 132 steps in
       30 cycles. Lanes of their own finish within 22 steps, before the
       pass-10 table address is needed.
     - ``test=directed`` with 1 / 2384185791015625 and exact quotients of 0
       to 16 trailing zeros, ``test=latency`` for no added latency.
     - closed
   * - 3.3
     - Constants ``T0 = 2^63`` and ``T1 = 0xCCCCCCCCCCCCCCCD`` in the operand
       select.
     - Whether the quotient is exact and whether it has 17 digits are known
       only in pass 9's return cycle, after the reciprocal-table address had
       to be presented. The table is read at ``t_x`` or ``D``, and the select
       chooses between its word, ``T1`` and ``T0`` without another read or
       pass.
     - ``test=directed`` with 16- and 17-digit inexact quotients (digit
       differences from -15 to +15) in every rounding mode, and
       ``test=random``.
     - closed
   * - 3.4
     - Clock multiplexer built from explicit kit cells (``INVx1_ASAP7_75t_R``
       and ``AO22x2_ASAP7_75t_R`` as ``u_lite_mux``).
     - A behavioural multiplexer leaves synthesis free to restructure a clock
       path, and the generated clock has no fixed pin. The explicit cells give
       the constraints the pin ``u_clock_entry/u_lite_mux/Y`` and a known cell
       in both modes.
     - Sign-off timing in ``func`` and ``shift``, where the generated clock must
       match its pin (not run yet), and ``test=phase`` (passes).
     - fixed, sign-off run not made


4. Review of the revision B plan
================================

A review of the revision B plan, made by reading the statement of work, the
specification and the interface specification, found six cases. Revision A's
RTL was changed after freeze for findings 4.1 to 4.5, with its behaviour at
the ports unchanged: code 100 still gives the default NaN with invalid
operation through rule 1, FLAGS bit 5 reads 0, and a write to it has no
effect.

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 26 25 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - 4.1
     - high
     - The clamped flag needed three flip-flops against the one spare. The
       flag itself was planned, but FLAGS bit 5 also needs a copy register and
       a clear register. Read without a copy, 0E-398 / 1E1 written at a core
       edge that is also a lite edge reads clamped as 1 in RTL simulation and
       as 0 in the netlist. Without a clear register, a write of 0x20 acts one
       lite cycle early or needs 3 to 4 gates of address decode.
     - Revision A builds bit 5 of the clear register (``clamped_clear``), of
       the FLAGS copy register and of the read multiplexer. The copy loads
       ``clamped_next``, held at 0 by an explicit inverter
       (``u_clamped_hold``) with its input tied high, so that synthesis cannot
       fold the constant into the copy. Revision B drives ``clamped_next``
       from its flag.
     - The eight bench runs on revision A, which write 0x3F to FLAGS and
       read bit 5 as 0. The floorplan hook stops unless it finds each kept
       net once (flow not run since the change). Revision B's bench,
       ``test=clamped`` (not run).
     - fixed in the design, test with revision B
   * - 4.2
     - high
     - The planned set reached the flag one or two edges before the result
       was written, because it tapped the zero-result clamp in finish stage 1
       and ``coefficient_zero`` in stage 2. 1E-398 / 3E0 toward zero gives
       0E-398 with underflow, inexact and clamped. A clear of 0x38 that acts
       in the cycle ending at the write edge leaves 0x18 instead of 0x38, and
       a read one cycle before the write shows clamped without underflow.
     - The clamp is a bit of the result register (``res_clamped``), loaded
       with ``res_flags`` from the stage 1 bit ``stage_zero_clamped`` and the
       stage 2 terms. Revision B sets the flag from ``res_valid`` and
       ``res_clamped`` at the edge that sets bits 0 to 4.
     - Revision B's bench, ``test=clamped`` with a clear swept across the set
       of a clamped result (not run).
     - fixed in the design, test with revision B
   * - 4.3
     - high
     - The set terms had no valid and no special qualifier. After 123E369 /
       1E-1 (1230E369, clamped) the stage 1 register keeps the limited trim,
       exact and no overflow, so the set repeats in every idle cycle and a
       clear of 0x20 never takes. +Inf / 16E0 and qNaN / 16E128 raise no
       flag, yet their passes leave ``trim_format_limited`` set and would
       raise clamped.
     - ``res_clamped`` is loaded only with a result. It takes the zero clamp
       for a special result and 0 for an overflow, and revision B qualifies
       it with ``res_valid``, which a core reset clears.
     - Revision B's bench, ``test=clamped`` with a clear after a clamped
       result and a core reset with clamped divides in flight, and
       ``test=classes`` (not run).
     - fixed in the design, test with revision B
   * - 4.4
     - medium
     - The underflow-to-zero term used revision A's increment. 5E-398 / 1E1
       in code 100 gives ``Z = 0`` at a half, which revision B must not
       increment, so the result is 0E-398 with underflow, inexact and
       clamped. An increment that rounds code 100 up at a half loses clamped.
     - The term is ``underflow`` and ``coefficient_zero`` and not
       ``increment``, formed in revision A after the code-100 select of
       finding 4.5.
     - Revision B's bench, ``test=changes`` and ``test=clamped`` (not run).
     - fixed in the design, test with revision B
   * - 4.5
     - medium
     - Code 100 had no meaning in finish. Revision B must give 9999999999999999
       / 2 = 4999999999999999, 3E-398 / 2 = 1E-398 and 9E384 / 1E-1 =
       +Inf. Built in revision B it costs 3 to 6 gates on the increment path,
       whose slack is not known.
     - Finish rounds code 100 half down in revision A, with the increment on
       above and an overflow to infinity. Rule 1 still gives the default NaN
       for code 100 in revision A, so revision B changes only the rule-1
       decode in unpack.
     - The eight bench runs on revision A, with code 100 giving the default
       NaN and invalid operation. Revision B's bench, ``test=changes`` (not
       run).
     - fixed in the design, test with revision B
   * - 4.6
     - medium
     - The plan showed no gate budget, and its estimate of 22 to 34 gates and
       three flip-flops, with 5 to 8 repeaters on the 215 um clear and read
       nets and the 125 um set net, reached the limit of 30 gates and one
       flip-flop.
     - The specification, section 18.2, lists each gate of revision B. With
       findings 4.1 and 4.5 fixed, four logic gates, up to five repeaters and
       up to two gates for the rule-1 decode are needed, at most 11 gates and
       one flip-flop.
     - The record of the spares that the ECO script uses (not made).
     - fixed in the plan, ECO not run

5. Review of the 900 MHz grade plan
===================================

The plan for the 900 MHz grade (specification, section "Speed grades") and
its limits were reviewed against the statement of work and the block as it
stood at release 1.1. Every limit of the grade is the 800 MHz one or tighter,
and the memory power for the IR check is scaled by 9/8. The findings are
listed below, most serious first.

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 26 25 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - 5.1
     - high
     - ``flow/pins.tcl`` gave each pin group a stretch of edge and let the
       pin placer follow the placed cells. Release 1.1 kept release 1.0's
       pins only because its placement did not change, and a comparison with
       release 1.1's final database could not run from a clean checkout.
     - Every pin is placed from ``flow/pin_list.txt``, written from release
       1.1's final database, and every macro must land at
       ``flow/macro_list.txt``. ``make compare-outline`` compares the final
       database with both files, with fault runs that move one pin and one
       macro.
     - The comparison in ``make signoff`` of run ``release-8``: OUTLINE
       SAME, 349 pins and 15 macros, both fault runs failing as they must.
     - closed
   * - 5.2
     - high
     - The fixed core holds the synthesized cells to 54 +/- 1% starting
       utilization. Release 1.1 starts at 54.09%, which leaves about 285 um2
       of synthesized area for the grade's RTL changes, not the 10% that a
       9,000 um2 final bound suggests.
     - The synthesized area is reported for each RTL and synthesis change
       and held to that budget. The floorplan check stays as it is.
     - CI's floorplan check, the synthesized area in each run record
       (16,674.3 um2 with the macros and 53.97% in run ``release-8``).
     - closed
   * - 5.3
     - high
     - The power check runs the workload at the SDC's period within 1%. A
       900 MHz configuration sharing ``design.json`` (1.25 ns) fails it, and
       changing that file breaks the 800 MHz configurations.
     - The 900 MHz configurations read design files of their own, written by
       ``flow/grade_design.py`` at 1.111 ns. ``design.json`` keeps 1.25 ns.
     - ``power`` and ``ir`` of ``signoff/ddu_900.toml`` in run ``release-8``
       (91.26 mW, 0.77% and 0.65%).
     - closed
   * - 5.4
     - high
     - If the grade missed, the block would carry a new layout with misses
       where release 1.1 had a signed-off part.
     - Both 800 MHz configurations are signed off on the grade's layout in
       every ``make signoff``, and no miss is admitted there. If the grade
       does not close, the layout returns to one that passes them.
     - The two 800 MHz sign-offs of every release run. In run ``release-8``
       revision A passed and revision B was not built.
     - open
   * - 5.5
     - medium
     - Copies of the operand registers are merged by synthesis unless kept,
       and their inputs end the return cycle. At 900 MHz the lite-to-core
       paths lose any movement of the latest ``lite_clk`` sink, which moved by
       30 ps between tree runs. The hand-off SDC carried 1,250 and 2,500 ps.
     - The return cycle is read in the baseline. The sink movement is traced
       to the layer assignment of the long trunk nets ahead of the lite tree.
       The hand-off SDC takes its periods from the grade, one folder of
       constraints and models for each grade.
     - Run ``base-900``, the record of runs ``x1`` and ``x2``, and the views
       of run ``release-8`` at both grades.
     - closed

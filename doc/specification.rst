=================================================
Umangite-DDU decimal64 divide unit: specification
=================================================

The Umangite-DDU divides batches of decimal64 operands in binary integer
decimal (BID) encoding. Operand pairs arrive on a 128-bit fill stream and are
written into one half of a double-buffered operand store while the other half
is computed. Three divides are interleaved through one 64 x 64 radix-4
multiplier. Quotients are written into a double-buffered result store and
leave on a 64-bit drain stream. A 32-bit AXI4-Lite slave on the divided clock
holds the batch length, the rounding mode, the sticky IEEE flags and the three
constant tables, and the unit raises a level interrupt when a batch is done.

The block is one flat level with top module ``ddu``, built in ASAP7 and closed
as a hard macro with its pins on the south and west edges. The processor
carries eight instances, one for each four-core cluster. The ports and
registers are specified in the interface specification.


1. Function and throughput
==========================

The main figures of the unit are listed below.

=======================================  ====================================================
Item                                     Value
=======================================  ====================================================
Core clock                               800 MHz (1.25 ns)
AXI4-Lite clock                          400 MHz, core clock divided by two
Scan shift clock                         100 MHz
Sustained throughput                     one divide per 10 core cycles, over back-to-back
                                         batches of three pairs or more
Latency, operand read to result write    36 to 38 cycles, 40 required
Batch length                             1 to 512 operand pairs
Standard cells                           62,004 at synthesis (section 1.3)
SRAM macros                              15
=======================================  ====================================================

A divide is ten passes through the multiplier. The pass loop is three register
stages long, so one divide context issues a pass every third cycle and needs
30 cycles for a divide. Three contexts own the slots ``cycle mod 3`` in turn,
which gives three divides every 30 cycles, or one divide every 10 cycles
(80 million divides a second). Every divide occupies its context for ten
passes, special operands included, so the rate does not depend on the data.

A full batch of 512 divides takes 5,120 cycles (6.4 us) of computing. Its fill
and its drain take 512 cycles each at one beat a cycle, so both streams need
about a tenth of their bandwidth and are hidden behind the computing of the
other half.

1.1 Units
---------

The RTL has one module per file. The units are listed below in data-flow
order.

=======================  ======================  ==================================================
Unit                     Module                  Function
=======================  ======================  ==================================================
Clock entry              ``ddu_clock_entry``     divider, test clock multiplexer
Reset synchronizers      ``ddu_reset_sync``      one for each functional domain
Reset control            ``ddu_reset_control``   core and lite reset stages, hold
AXI4-Lite slave          ``ddu_axil``            channel handshakes and responses
Register file            ``ddu_regs``            registers, table windows, flag clears
Fill                     ``ddu_fill``            fill stream into the filling half
Operand store            ``ddu_operand_store``   eight SRAM wrappers, read multiplexer
Unpack                   ``ddu_unpack``          decode, class, digit counts, scale, v2, staging
Sequencer                ``ddu_sequencer``       three contexts, pass schedule, tables
v5 lane                  ``ddu_v5_lane``         powers of five of one coefficient
Multiplier               ``ddu_multiplier``      64 x 64 radix-4 Booth, two stages
Finish                   ``ddu_finish``          rounding, exponent, pack, flags
Result store             ``ddu_result_store``    four SRAM wrappers
Drain                    ``ddu_drain``           result half onto the drain stream
Batch control            ``ddu_batch``           halves, batch done, sticky flags, interrupt
=======================  ======================  ==================================================

The sequencer instantiates unpack, the three contexts with their two v5 lanes
each, the multiplier, finish and the three table macros. SRAMs, clock gates
and synchronizers are placed behind wrappers.

1.2 Pass loop
-------------

The operand registers feed multiplier stage 1, which holds the Booth encoders
and the whole partial-product tree and ends in a carry-save register. Stage 2
is the 128-bit carry-propagate adder and ends in the product register. The
return cycle runs from the product register through the remainder tests and
the operand select back into the operand registers, together with the table
read. A product is therefore back in time for its context's next slot three
cycles later.

Radix-4 Booth recoding of a 64-bit unsigned operand ``a`` gives 33 digits.
Pass 10 needs ``(q + c) * B``, and ``c`` is fed to the Booth encoder as the bit
below ``a[0]``, so the 33 digits encode ``a + c`` exactly and no extra
partial-product row is needed. Stage 1 reduces the 33 rows to two with 4:2 and
3:2 compressors in five levels (33, 17, 9, 6, 4, 2) into a carry-save register
of 247 bits. Stage 2 is a 128-bit Kogge-Stone adder. Timed alone at the SS
corner, stage 1 takes about 670 ps and stage 2 about 620 ps, against a
required time of 1,196 ps.

The 900 MHz grade keeps the three stages and three contexts. In run
``release-10`` (release 1.2) the worst setup path at 1.111 ns runs from
``operand_b[52]`` into the carry-save register with 8.5 ps to spare. In run
``release-8`` (commit ``5475372``) it ran from ``operand_a[30]`` with
12.5 ps, and stage 1 held the eight worst endpoints. The 22,702 cells of stage 1
are placed west of the operand registers and the carry-save register, so
every operand bit crosses about 70 um of the north band and back
(``runs/2026-12-23-release-8.rst``).

1.3 Multiplier width and size
-----------------------------

The parameter ``MUL_WIDTH`` of ``ddu_sequencer``, passed on to
``ddu_multiplier``, sets the width of the multiplier's B operand. The statement
of work, section 2, plans a 64 x 64 multiplier and accepts one down to 64 x 32,
where each product takes two passes. That two-pass schedule is not built. With
it a divide would take 20 passes, one divide per 20 cycles and a latency of
about 68 cycles, so both the rate of section 1 and the 40-cycle limit would be
missed. The unit is therefore built with ``MUL_WIDTH = 64`` only. The sequencer
stops elaboration with an error on any other width, because its one-pass
schedule would otherwise run on a narrower array and return wrong quotients.

The statement of work estimates about 48,000 standard cells. That estimate is
replaced unit by unit below by the synthesis of the frozen RTL (commit
``20237c6``) in run ``full-1``, with the project's flow settings and
``MUL_WIDTH = 64``. The counts are taken before scan insertion, spare cells and
placement. The flow's statistics give 62,019 cells, of which 15 are the SRAM
macros, so the design holds 62,004 standard cells and 4,788 flip-flops at
synthesis.

==========================================================  ======  ==========  ==========
Unit                                                        Cells   Flip-flops  Area (um2)
==========================================================  ======  ==========  ==========
Multiplier                                                  23,638  375         2,794.6
Sequencer (contexts, pass schedule, operand select)         13,899  2,078       1,786.7
v5 lanes (six of 1,764 cells)                               10,584  360         1,198.3
Unpack                                                      6,629   987         792.5
Finish                                                      2,417   238         293.1
Top level (registers, AXI4-Lite, streams, stores, clocks)   4,837   750         567.0
Total                                                       62,004  4,788       7,432.3
==========================================================  ======  ==========  ==========

The top level holds the register file, the AXI4-Lite slave, fill and drain,
the glue around the SRAM wrappers, batch control, the clock entry and the reset
logic. The fifteen macros take 9,500.3 um2 by their LEF outlines. These are the
areas from which the outline is derived (section 14.1).

The total is 29% above the estimate. The synthesis report shows four causes.

- The trim count of an exact quotient needs ``v5`` of both coefficients
  (section 6), and no part of the datapath listed in the statement of work
  finds it. The six v5 lanes take 10,584 cells, 17% of the total and three
  quarters of the 14,004 cells above the estimate.
- Three interleaved divides keep three copies of the divide state. The context
  records in the sequencer hold 1,512 flip-flops and the staging registers in
  unpack 708, so 2,220 of the 4,788 flip-flops are state of one context. The
  flip-flops take 1,397 um2, 19% of the cell area.
- The flip-flop that synthesis maps to (``DFFHQNx1``) has an inverted output
  only, and 2,513 inverters sit directly at a flip-flop's input or output.
- Mapping adds 6,339 buffers for fanout, 10% of the cells. The multiplier
  holds 3,001 of them, and 1,459 of those spread the bits of its two operands
  over the 33 rows of the array.

The multiplier is the largest unit, with 38% of the cells. Its 33 Booth rows
of 65 bits are reduced by adders that are mapped as separate XOR, XNOR and
majority gates, because the netlist uses no full-adder cell. The unit holds
4,152 XOR and XNOR cells and 1,954 majority cells. A 64 x 32 multiplier would
save cells but miss the rate and the latency limit, so ``MUL_WIDTH`` stays 64.
The count is reported as synthesized, neither padded nor cut.

The final database of the same run holds 70,846 standard cells without fill
and tap cells. Of these, 12,785 are timing-repair buffers and 836 are clock
buffers and inverters.

The final database of release 1.1 (run ``release-7``, commit ``04c877f``)
holds the counts below without fill and tap cells, by ``flow/cell_table.py``.
Release 1.0 (run ``release-4``) held 70,017 cells on 8,654.5 um2, 7,747 of
them hold buffers on 564.8 um2, because its scan links were repaired to a
20 ps hold margin one by one (section 17).

=====================  ======  ==========
Kind                   Cells   Area (um2)
=====================  ======  ==========
Hold buffers           1,208   86.4
Other repair buffers   4,193   388.8
Clock tree             848     209.4
Flip-flops             4,795   1,747.3
Logic                  50,959  5,540.6
Spare cells            1,491   205.9
Total                  63,494  8,178.4
=====================  ======  ==========

The 900 MHz layout of run ``release-8`` (commit ``5475372``) holds 65,742
cells on 8,359.7 um2: 1,255 hold buffers, 6,373 other repair buffers, 836
clock cells, 4,795 flip-flops, 50,960 logic cells and 1,523 spare cells.
Synthesis to LVT alone gives 62,095 cells. SLVT takes 5.86% of the final
cells, where timing repair needed it. Release 1.2 (run ``release-10``), the
same flow on the RTL with the reset stages, holds 66,389 cells on
8,418.9 um2: 1,670 hold buffers, 6,619 other repair buffers, 834 clock
cells, 4,797 flip-flops, 50,946 logic cells and 1,523 spare cells, with
4.68% SLVT.


2. Operand decode and classes
=============================

An operand ``x`` carries its sign in ``x[63]``. The rest is decoded as below.

========================================  ==============  ==============  ===================
Bits                                      Class           Exponent field  Coefficient
========================================  ==============  ==============  ===================
``x[62:61] != 11``                        finite or zero  ``x[62:53]``    ``x[52:0]``
``x[62:61] = 11``, ``x[62:59] != 1111``   finite or zero  ``x[60:51]``    ``{100, x[50:0]}``
``x[62:58] = 11110``                      infinity
``x[62:58] = 11111``, ``x[57] = 0``       quiet NaN                       payload ``x[49:0]``
``x[62:58] = 11111``, ``x[57] = 1``       signalling NaN                  payload ``x[49:0]``
========================================  ==============  ==============  ===================

The exponent is ``e = E - 398``. A finite coefficient above 9999999999999999 is
non-canonical and is taken as zero, and a NaN payload of 10^15 or more is taken
as zero. The classes are zero, finite (non-zero), infinity, quiet NaN and
signalling NaN.

Results are packed in the short form ``{s, E[9:0], C[52:0]}`` when the
coefficient is below 2^53, and in the long form ``{s, 11, E[9:0], C[50:0]}``
otherwise. Infinity is ``s<<63 | 0x7800000000000000``. A quiet NaN is
``s<<63 | 0x7C00000000000000 | payload`` with bits 57 to 50 clear, and the
default NaN is ``0x7C00000000000000``.


3. Special results
==================

Unpack decides the special results in the order below, and the first rule
that applies is taken. The divide still occupies its context for ten passes.

====  =========================================  ==================================  ================
Rule  Operands                                   Result                              Flag
====  =========================================  ==================================  ================
1     rounding mode 100, 110 or 111              default NaN                         invalid
2     either operand a signalling NaN            first signalling NaN, quieted       invalid
3     either operand a quiet NaN                 first quiet NaN, canonical payload  none
4     infinity / infinity, zero / zero           default NaN                         invalid
5     infinity / finite or zero                  infinity                            none
6     finite or zero / infinity                  zero, exponent -398                 none
7     finite / zero                              infinity                            division by zero
8     zero / finite                              zero, exponent ``e1 - e2``          none
                                                 clamped to [-398, 369]
9     finite / finite                            the passes of sections 4 to 7
====  =========================================  ==================================  ================

In rules 2 and 3 the dividend is looked at first. A NaN result keeps the sign
of its NaN operand, and the default NaN has sign 0. Every other result has the
sign ``s1 ^ s2``. In revision B rule 1 no longer applies to code 100, rule 6
raises the clamped flag, and rule 8 raises it when its exponent was clamped
(section 18). Unpack passes the zero result's exponent on unclamped, for rule
6 a value below the range, and finish stage 1 clamps it.


4. Scale choice
===============

Let ``d1`` and ``d2`` be the decimal digit counts of ``C1`` and ``C2`` (1 to
16) and ``pe = e1 - e2`` the preferred exponent. Unpack computes two scales.

- ``k_norm = 16 - d1 + d2`` (1 to 31) gives a quotient of 16 or 17 digits.
- ``k_lim = pe + 398`` is the largest scale that keeps the quotient exponent at
  or above -398.

When ``k_lim < 0`` the divide runs in subnormal mode with ``k = 0`` and
``D = min(-k_lim, 17)`` digits to drop in pass 10. Otherwise
``k = min(k_norm, k_lim)`` (0 to 31). The integer quotient is
``Q = floor(C1 * 10^k / C2)`` with exponent ``eq = pe - k``.

The digit count of ``Q`` follows from the ranges of the coefficients. With
``C1`` in ``[10^(d1-1), 10^d1)`` and ``C2`` in ``[10^(d2-1), 10^d2)``, the
quotient ``C1 * 10^k / C2`` lies in ``(10^(d1+k-d2-1), 10^(d1+k-d2+1))``. At
``k = k_norm`` that is ``(10^15, 10^17)``, so ``Q`` has 16 or 17 digits. At
``k = k_lim < k_norm`` it has at most 16, and ``eq = -398``. In subnormal mode ``Q``
has at most 16 digits and ``eq = pe``.

The scaled dividend is ``N = C1 * 10^k = (C1 * 5^k) * 2^k``, built from a
power table word. Since 5^27 < 2^64 < 5^28, a 64-bit word holds 5^k only up to
``k = 27``. A scale of 28 or more requires ``d1 <= d2 - 12 <= 4``, so unpack
then forms ``C1' = C1 * 625`` by shift and add, and pass 1 uses ``P[k - 4]``.
Otherwise ``C1' = C1`` and pass 1 uses ``P[k]``. The table index is written
``k'`` below.


5. Recurrence
=============

5.1 Passes
----------

The divisor is normalized as ``L = bitlen(C2)`` (1 to 54), ``Y = C2 << (64 - L)``
with ``2^63 <= Y < 2^64``, and the seed index ``i = Y[62:55]``. The reciprocal
``X`` is a 64-bit fixed-point value near ``2^127 / Y`` and always below it
(``X * Y < 2^127``). The passes of a finite divide are listed below. A table
read is made in the cycle before the pass that uses it.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 18 48

   * - Pass
     - A operand
     - B operand
     - Table read
     - Result in the return cycle
   * - 1
     - ``C1'``
     - ``P[k']``
     - power table at ``k'``
     - ``N_lo = (P1 << k)[63:0]``, ``N_top = P1 << (k - L + 7)``, or
       ``P1 >> (L - 7 - k)`` when that shift is negative (64 bits)
   * - 2
     - ``X0 = S[i] << 32``
     - ``Y``
     - seed table at ``i``
     - ``X := X0``, ``e := ~P[126:63]`` (64-bit one's complement)
   * - 3
     - ``X``
     - ``e``
     -
     - ``X := X + P[127:64]``
   * - 4
     - ``X``
     - ``Y``
     -
     - ``e := ~P[126:63]``
   * - 5
     - ``X``
     - ``e``
     -
     - ``X := X + P[127:64]``
   * - 6
     - ``X``
     - ``Y``
     -
     - ``e := ~P[126:63]``
   * - 7
     - ``X``
     - ``e``
     -
     - ``X := X + P[127:64]``
   * - 8
     - ``N_top``
     - ``X``
     -
     - ``q := P[127:70]`` (58 bits)
   * - 9
     - ``q``
     - ``C2``
     - reciprocal table at ``D`` (subnormal mode) or ``t_x``
     - ``r = (N_lo - P[63:0]) mod 2^64``, ``c = (r >= C2)``,
       ``R = r - c * C2``, exact when ``r = 0`` or ``r = C2``,
       ``Q17 = (q + c >= 10^16)``
   * - 10
     - ``q``, with ``c`` as the bit below ``a[0]``
     - selected as in section 7.1
     -
     - ``P10 = (q + c) * B = Q * B``, passed to finish

Exactness is found by two equality tests, ``r = 0`` and ``r = C2``, which need
no carry chain. With the tables of section 12.2 the reciprocal ``X`` is always
below ``2^127 / Y``, so the estimate lies strictly below ``N / C2`` and an
exact quotient always arrives as ``q = Q - 1`` with ``r = C2``.

5.2 Widths
----------

The widths hold for every input, and the reference model asserts each bound on
every case it runs.

- ``N < 10^32 < 2^107``. From section 4, ``N = C1 * 10^k < 10^(d1 + k_norm)``,
  which is ``10^(16 + d2) <= 10^32``.
- ``Q < 10^17 < 2^57``, so the 58-bit ``q`` holds it.
- ``N_top = floor(N / 2^(L-7)) < 2^64``. Since ``N < 10^17 * C2`` and
  ``C2 < 2^L``, ``N_top < 10^17 * 2^7 = 1.28 * 10^19``, below
  ``2^64 = 1.84 * 10^19``.
- ``P1 = C1' * P[k'] < 10^16 * 5^27 < 2^116``, well inside 128 bits.
- ``e < 2^56``, since the relative error of every ``X`` is below 2^-8.
- ``r`` lies in ``[0, 2 * C2)`` with ``C2 < 2^54``, so its low 64 bits are
  exact and ``N_lo`` is all of ``N`` that pass 9 needs.

5.3 Error bounds
----------------

Write ``X * Y = 2^127 * (1 - eps)``. The seed, the Newton steps and the
quotient estimate are bounded as follows.

*Seed.* Within seed index ``i``, ``Y / 2^55`` lies in ``[256 + i, 257 + i)``.
The table word ``S[i] = floor(2^40 / (257 + i))`` makes ``X0 <= 2^72 / (257 + i)``,
so ``X0 * Y < 2^127``. On the low side ``S[i] > 2^40 / (257 + i) - 1``, which
gives ``eps0 < 1 / (257 + i) + 2^-31 <= 1/257 + 2^-31``. This is below 2^-8,
and the largest value over the table is ``0.9961 * 2^-8``.

*Newton step.* ``P[126:63]`` is ``floor(2^64 * (1 - eps))``, so its one's
complement is ``e = ceil(2^64 * eps) - 1``, with ``2^64 * eps - 1 <= e < 2^64 * eps``.
The update ``X' = X + floor(X * e / 2^64)`` gives

    ``eps' = eps^2 + (X * (2^64 * eps - e) / 2^64 + f) * Y / 2^127``

with ``0 <= f < 1`` the dropped fraction. The first part of the truncation is
``(X * Y / 2^127) * (2^64 * eps - e) / 2^64 < 2^-64`` and the second
``f * Y / 2^127 < 2^-63``, so the truncation is below ``3 * 2^-64``. Because
``e < 2^64 * eps``, the update never overshoots and ``X' * Y < 2^127`` holds
after each step.

*Three steps.* With ``eps0 < 2^-8 - 2^-17``, the steps give
``eps1 < 2^-16 - 2^-25``, ``eps2 < 2^-32 - 2^-41`` and
``eps3 < 2^-64 + 3 * 2^-64 = 2^-62``. The margins below each power of two are
far larger than the truncation terms. The final reciprocal therefore has a
relative error below 2^-62.

*Quotient estimate.* With ``X < 2^127 / Y = 2^(63+L) / C2``,
``q = floor(N_top * X / 2^70)`` is at most ``floor(N / C2) = Q``. On the low
side ``N_top > N / 2^(L-7) - 1`` and ``X >= (1 - eps3) * 2^(63+L) / C2``, so

    ``N_top * X / 2^70 > N / C2 - (N / C2) * eps3 - X / 2^70``.

The middle term is below ``10^17 * 2^-62 < 0.022`` and the last below
``2^-6 < 0.016``. The estimate is thus within 0.04 below ``N / C2`` and ``q`` is
``Q - 1`` or ``Q``. Pass 9 finds which from ``r = N - q * C2``, in
``[0, 2 * C2)``, by one compare with ``C2``.


6. Trim count
=============

6.1 Count from the operands
---------------------------

An exact quotient at scale ``k`` has a number of trailing decimal zeros that
follows from the operands alone. With ``v2`` the trailing zero bits and ``v5``
the exponent of 5 in a coefficient,

    ``tz = k - max(v2(C2) - v2(C1), v5(C2) - v5(C1))``.

The preferred trim is ``j_pref = clip(min(k, tz), 0, 17)``, because trimming
more than ``k`` zeros would pass the preferred exponent. The format limit is
``jf = max(369 - eq, 0)``. The net ``trim_format_limited = (jf < j_pref)`` is
formed once, in the pass-10 preparation of the sequencer that all contexts
share, and selects the trim ``t_x = trim_format_limited ? jf : j_pref``. It is
carried with the divide into finish stage 1, where revision A does not use it.
It is kept there as the tap for revision B's clamped flag (section 18.2).

For example, 1.00 / 5.00 has ``pe = 0`` and ``k = 16``, with
``Q = 2000000000000000``. The count is ``16 - max(2 - 2, 3 - 2) = 15``, and the
result is 2E-1. The binary trailing zeros of ``Q`` or the scale alone would
give the wrong count.

6.2 v5 side unit
----------------

``v2`` is a trailing-zero count in unpack. ``v5`` is found by a side unit with
two lanes in each context, one for ``C1`` and one for ``C2``. A lane divides
its coefficient by 5 once a cycle, by long division over 14 radix-16 digits,
and a zero final remainder shows that 5 divides it. Because 16 mod 5 = 1, the
remainder entering a digit is the sum of the digits above it mod 5, so the
remainder chain is a log-depth prefix sum of the digit residues (four levels)
rather than a ripple. Since 5^22 < 10^16 < 5^23, a lane needs at most 22 steps.

The lanes start when the divide enters its context's staging register. A
context takes its next divide only after pass 9 of the current one has
issued, and pass 9 also frees the lanes, so they are always free by then. The
divide's pass 1 follows within four cycles and its pass 9 issues 24 cycles
after pass 1, so the 22 steps end before the pass-10 preparation reads the
counts, and the unit adds no pass and no latency.

Each context starts a divide every 30 cycles and needs ``v5`` of two
coefficients, up to 44 lane steps. One shared unit would need 132 steps in
30 cycles for the three contexts, which is why the lanes belong to the contexts.


7. Pass 10 and rounding
=======================

7.1 Operand selection
---------------------

The reciprocal power-of-ten table holds ``T[t] = ceil(2^s_t / 10^t)`` with
``s_0 = 63`` and ``s_t = 63 + bitlen(10^t)`` for ``t`` from 1 to 17, so
``2^63 <= T[t] < 2^64``. The shifts ``s_t`` (63 to 120) are constants in
finish. The B operand of pass 10 and the digit count ``t`` that it drops are
chosen in pass 9's return cycle, in the order below. The table word was read
with the address known one cycle earlier.

==================================================  ===============================  ===========
Condition                                           B operand                        ``t``
==================================================  ===============================  ===========
subnormal mode                                      ``T[D]`` (table)                 ``D``
exact, and not ``Q17`` or ``t_x >= 1``              ``T[t_x]`` (table)               ``t_x``
``Q17``                                             ``T1 = 0xCCCCCCCCCCCCCCCD``      1
otherwise                                           ``T0 = 2^63``                    0
==================================================  ===============================  ===========

``T0`` and ``T1`` are constants in the operand select. They equal ``T[0]`` and
``T[1]``, but exact and ``Q17`` are known only in the return cycle of pass 9,
after the table address had to be presented.

7.2 Fraction classes
--------------------

Finish forms ``Z = P10 >> s_t`` (57 bits) and the fraction
``F = P10 mod 2^s_t``. With ``T[t] = 2^s_t / 10^t + delta`` and
``0 <= delta < 1``, and ``Q = 10^t * Z' + rho`` for ``0 <= rho < 10^t``,

    ``P10 = 2^s_t * Z' + 2^s_t * rho / 10^t + Q * delta``.

The error term ``Q * delta`` is below 2^57, and each step of ``rho`` moves
``F`` by ``2^s_t / 10^t``, which is at least 2^63 because
``2^bitlen(10^t) > 10^t``. So ``Z = Z' = floor(Q / 10^t)`` and the class of
``rho`` is read from ``F`` with the exact thresholds below.

==============================================  ======================  =================
Fraction                                        Class                   ``rho``
==============================================  ======================  =================
``F < 2^63``                                    zero                    0
``2^63 <= F < 2^(s_t - 1)``                     below half              below ``10^t / 2``
``2^(s_t-1) <= F < 2^(s_t-1) + 2^63``           half                    ``10^t / 2``
``F >= 2^(s_t - 1) + 2^63``                     above half              above ``10^t / 2``
==============================================  ======================  =================

For ``t = 0`` the product is ``Q * 2^63`` and the fraction is always zero.

7.3 Round class and increment
-----------------------------

The quotient is ``(Q + R / C2) / 10^t`` with ``R / C2`` in ``[0, 1)``, so the
remainder of pass 9 refines the fraction class. The round class is given
below.

================  ===================  ===================
Fraction class    ``R = 0``            ``R > 0``
================  ===================  ===================
``t = 0``         exact                below if ``2R < C2``, half if
                                       ``2R = C2``, above if ``2R > C2``
zero              exact                below
below half        below                below
half              half                 above
above half        above                above
================  ===================  ===================

The coefficient ``Z`` is incremented by one according to the rounding mode,
with ``s`` the result sign.

======  ============================  ==========================================
Code    Mode                          Increment when
======  ============================  ==========================================
000     ties to even                  above, or half and ``Z`` odd
001     toward zero                   never
010     toward +infinity              not exact and ``s = 0``
011     toward -infinity              not exact and ``s = 1``
100     reserved (A), half down (B)   above (hidden by rule 1 in A)
101     ties away from zero           half or above
110     reserved                      rule 1 of section 3
111     reserved                      rule 1 of section 3
======  ============================  ==========================================

7.4 Exponent and pack
---------------------

The rounded coefficient is ``Zr = Z + inc``, with exponent ``ef = eq + t`` in
every case outside subnormal mode. In subnormal mode ``ef = -398``, because
``D`` may have been cut at 17. No exponent is forced to 369. Where the format
limit binds with ``jf >= 1``, ``t = jf`` already gives ``ef = 369``. With
``jf = 0`` an exact 17-digit quotient takes ``t = 1`` and must overflow (for
example 1E369 / 1E-16).

``Zr`` never reaches 10^16. A quotient of two coefficients below 10^16 never
lies within one part in 10^16 below a power of ten, so rounding up can never
carry into a 17th digit, and finish has no logic for it. A subnormal result
that rounds up to 10^15 at exponent -398 is simply the smallest normal
coefficient and is packed as it stands.

When ``ef > 369`` the result overflows and is given by the mode as below.

========================================  ==========================  ==========================
Mode                                      Positive result             Negative result
========================================  ==========================  ==========================
ties to even, ties away, half down        +infinity                   -infinity
toward zero                               +9999999999999999E369       -9999999999999999E369
toward +infinity                          +infinity                   -9999999999999999E369
toward -infinity                          +9999999999999999E369       -infinity
========================================  ==========================  ==========================

Finish takes two cycles for rounding and packing. The result is written into
the result store in the cycle after.


8. Flags
========

Each divide gives five flags, invalid operation (bit 0), division by zero
(1), overflow (2), underflow (3) and inexact (4). The same bit order is used in
every register and bus.

- A result is inexact when its round class is not exact, and after every
  overflow.
- A result is tiny in subnormal mode, and when ``k = k_lim < k_norm`` and
  ``Q < 10^15``. Tininess is thus detected before rounding.
- Underflow is raised only for a tiny result that is also inexact.
- Overflow raises overflow and inexact.

The sticky flags accumulate in ``core_clk`` flip-flops in batch control,
because a one-cycle event from finish would be missed by a ``lite_clk``
register on every second core edge. A write-one-to-clear from the register
file is held for one lite cycle but acts only in the first core cycle after
the lite edge that commits the write (``lite_tick`` low). A set from the
datapath in that cycle wins over the clear, and a set in the next cycle is kept
as well. Revision B adds a sixth sticky flag, clamped (section 18). The clear
register, the FLAGS copy and the read path are six bits wide in both
revisions. In revision A bit 5 of the copy loads a net held at 0, so FLAGS bit
5 reads 0 and a write to it has no effect.


9. Batches, halves and drain
============================

9.1 Halves
----------

The operand store and the result store each have two halves, used in turn.
Batch ``b`` is filled into operand half ``b mod 2`` and written into result
half ``b mod 2``. A half latches the batch length and the rounding mode at its
first fill beat, and every divide carries its mode and result half through its
context. A register write therefore never changes a half that has started.

Compute reads pairs 0 to ``L - 1`` of the next full operand half in order. It
starts a half only when the matching result half is free, that is when every
result of its previous batch has been read out of the result store by the
drain. An operand half is free again when all its pairs have been read. The
first divide of a batch may enter a context while the last divides of the
previous batch are still in the other two, so batches of three pairs or more
follow each other without a bubble.

9.2 Results and drain
---------------------

Results are written and leave in the order in which the divides were taken,
which is index order within a batch (section 10). Batch done is counted from
the result writes and is reached when the last result of a batch is written.

The drain streams each result of the current result half as soon as it is
written, in index order, and does not wait for batch done. A result write has
priority over a drain read of the same macro, and the drain read then waits
one cycle. The drain holds up to three results between the macro and the port
(one read in flight, two skid entries and the output register). A result half
is freed when its last result is read from the macro, and the drain then moves
to the other half. The handshake rules are in the interface specification.


10. Latency and throughput budget
=================================

The latency from operand read to result write is budgeted below. The
staging registers are the second register stage of unpack, one for each
context, so the read and unpack of the next divide overlap the last passes of
the current one.

==========================  ========
Step                        Cycles
==========================  ========
Operand SRAM read           1
Unpack                      2
Wait for the context slot   0 to 2
Ten passes                  30
Round and pack              2
Result SRAM write           1
Total                       36 to 38
==========================  ========

The statement of work, section 4, allows 40 cycles, so the budget keeps two
cycles of margin. The operand read is the edge at which the sequencer takes a
divide and the operand macros capture its address. The result write is the
edge after ``res_valid`` rises, at which the result macro captures the word.

The sequencer takes divides for the three contexts in turn, at least 10
cycles apart, and a busy context accepts its next divide only after its pass 9
has issued. The divide is staged two cycles after the take, and its pass 1
issues in the first slot of its context that follows both the staging and the
current divide's pass 10. So the wait for the slot is 0 to 2 cycles for every
divide, not only in an idle unit, and every divide sees 36 to 38 cycles from
take to result write. Results leave in take order.

In an idle unit the last fill beat of a batch reaches the operand read of its
pair after ``F = 2`` cycles, and a result reaches its drain handshake
``G = 3`` cycles after its write. A one-pair batch through an idle unit with
``drain_ready`` high therefore leaves on the drain stream at most
``2 + 38 + 3 = 43`` cycles after its fill beat. The interface specification
defines ``F`` and ``G`` at the ports.

The bench reports two figures that the sign-off limits hold, as listed below.

===========================  =====================================  =====
Figure                       Run and definition                     Limit
===========================  =====================================  =====
``bench_cycles_per_divide``  run ``test=workload``, line            10.0
                             ``FIGURE cycles_per_divide``
``bench_latency_cycles``     run ``test=latency`` only, line        40
                             ``FIGURE latency_cycles``
===========================  =====================================  =====

The throughput figure is the number of cycles between the first and the last
drain transfer of four back-to-back full batches, with ``drain_ready`` held
high, divided by the number of divides less one. The run changes the rounding
mode between batches. The latency figure is the largest number of cycles from
operand read to result write over single divides through an idle unit, one for
each operand class and scale. On the present RTL the two runs report 10.000
cycles per divide and a latency of 37 cycles.


11. Clocks, modes and resets
============================

11.1 Clocks
-----------

The clocks are listed below with their names in the constraints and the
sign-off limits.

=============  ====================================  =========  =========  =====  ==============  ========
Clock          Source                                800 MHz    900 MHz    Mode   Insertion       Skew
=============  ====================================  =========  =========  =====  ==============  ========
``core_clk``   port ``clk``                          1.25 ns    1.111 ns   func   350 ps max      80 ps max
``lite_clk``   ``clk`` divided by two                2.50 ns    2.222 ns   func   420 ps max      80 ps max
``scan_clk``   port ``clk``                          10.0 ns    10.0 ns    shift  not specified   not specified
=============  ====================================  =========  =========  =====  ==============  ========

The block is built once and signed off at both grades (section 11.6). The
mode files read ``core_clk``'s period from the variable
``CORE_CLOCK_PERIOD_PS`` and derive ``lite_clk`` and the reset bounds from it.

Setup uncertainty is 40 ps and hold uncertainty 8 ps on every clock. Timing
uses 5% OCV derates, early and late, on cells and nets, and 10% on the SRAM
views, which are typical-only.

The clock entry ``ddu_clock_entry`` sits next to the ``clk`` pin. It holds the
divider flip-flop ``div_q`` on ``core_clk`` and a clock multiplexer built from
explicit kit cells, an ``INVx1_ASAP7_75t_R`` for the inverted test mode and an
``AO22x2_ASAP7_75t_R`` instance ``u_lite_mux`` that gives
``lite_clk = test_mode ? clk : div_q``. The generated clock ``lite_clk`` is
created on ``u_clock_entry/u_lite_mux/Y``. Explicit cells give the constraint a
fixed pin and keep synthesis from restructuring the multiplexer.

``lite_clk`` and ``core_clk`` are synchronous. Paths between them are timed as
single-cycle paths of the faster clock (1.25 ns, or 1.111 ns at 900 MHz) and
need no synchronizer.

Core values that the lite domain reads (FLAGS, IRQ_STATUS, STATUS and the
table acknowledge) pass through copy registers that load only on core edges
that are not lite edges. Because ``lite_clk`` comes from a flip-flop, a
simulator would otherwise let a lite flip-flop see the new value of a core
flip-flop that changes at the same edge, which the silicon does not. The FLAGS
and IRQ_STATUS copies load the value that the register takes at their edge, so
a read returns exactly the value held in the core cycle before the lite edge.
The STATUS copy loads the current value and is one core cycle old. Lite values
that the core domain reads need no copy, because core flip-flops sample them
before ``lite_clk`` rises.

The FLAGS copy is six bits wide. In revision B its bit 5 loads the next state
of the clamped flag like bits 0 to 4, so the flag needs no copy of its own.

11.2 Modes
----------

In ``func`` mode ``test_mode`` and ``scan_en`` are held at 0 by case analysis.
In ``shift`` both are held at 1 and only ``scan_clk`` exists, with the test
multiplexer feeding ``clk`` to the ``lite_clk`` tree. Capture is not a
signed-off mode. The flow's constraints are those of ``func`` with ``scan_en``
left free, because OpenSTA passes no edge through an ICG whose test enable is
held at 1, and the flow would then repair no hold on the shift paths of gated
registers. The sign-off mode files hold ``scan_en`` at 0 in ``func`` and at 1
in ``shift``.

11.3 Resets
-----------

``rst_n`` resets the core domain and ``s_axil_aresetn`` the lite domain. Both
are asserted asynchronously at the port and pass a two-stage synchronizer
``ddu_reset_sync`` in their own domain, with the output forced inactive in test
mode. The internal resets are derived as below.

=====================  =========================================================
Reset                  Derivation
=====================  =========================================================
``core_reset``         core synchronizer output through three more ``core_clk``
                       flip-flops (``core_reset_first``, ``core_reset_next``,
                       ``core_reset``), so it asserts and releases synchronously
``core_reset_next``    second of those flip-flops, one edge ahead of
                       ``core_reset``
``lite_reset``         lite synchronizer output through two ``lite_clk``
                       flip-flops (``lite_reset_first``, ``lite_reset``)
``lite_reset_core``    lite synchronizer output through two ``core_clk``
                       flip-flops (``lite_reset_core_first``,
                       ``lite_reset_core``)
``axil_hold``          ``core_clk`` flip-flop of ``core_reset | lite_reset_core``,
                       held through a ``lite_tick`` cycle so that it is released
                       only on a core edge without a lite edge
``axil_clear``         ``axil_hold`` or the lite synchronizer output, forced
                       inactive in test mode, the asynchronous clear of the
                       AXI4-Lite handshake flip-flops
=====================  =========================================================

Both synchronizer outputs are asserted asynchronously, so the first flip-flop
behind each can go metastable when it samples the assertion. The first
flip-flops, ``core_reset_first``, ``lite_reset_first`` and
``lite_reset_core_first``, therefore feed only their next stage. Apart from
these, the lite synchronizer output reaches only asynchronous clears, through
``axil_clear``.

All core logic and the divider use ``core_reset`` as a synchronous reset, and
lite registers use ``lite_reset``. The port registers ``fill_ready``,
``drain_valid``, ``irq`` and ``lite_phase``, with ``lite_tick``, take the core
reset from ``core_reset_next``, one edge before ``core_reset`` resets the core
logic, so no port accepts a transfer while the logic behind it is in reset.
The five AXI4-Lite handshake output flip-flops (``awready``, ``wready``,
``bvalid``, ``arready``, ``rvalid``) also have an asynchronous clear from
``axil_clear``. They and the synchronizers are the only flip-flops with an
asynchronous reset.

A core reset alone holds ``div_q`` at 0, so ``lite_clk`` stops and the lite
registers keep their values. The clock starts in a fixed phase when the core
reset ends, with its first rising edge one core edge after ``core_reset``
falls. The handshake outputs are held clear by ``axil_hold``, and the lite
state behind them (accepted and pending transfers) is kept, so they are
restored from it. A release of the asynchronous clear at a lite edge would be
seen by simulation one lite cycle earlier than by the flip-flops, so
``axil_hold`` is released only on a core edge without a lite edge, and the
outputs are restored at the second lite edge after ``core_reset`` falls (three
core edges). A lite reset alone leaves the divider and the core domain running.
The lite synchronizer output clears the handshake outputs from the fall of
``s_axil_aresetn``, so no valid is high at a ``lite_clk`` edge of the reset,
as the AXI protocol asks of a slave. The lite state behind them is clocked
until ``lite_reset`` clears it, so a transfer accepted before the fall can
still be served at the first ``lite_clk`` edge after it, or a table entry
access at the second. The synchronizer
output falls at a ``lite_clk`` edge while ``axil_hold`` is still high, so the
clear is released, as in a core reset, only at a core edge without a lite
edge. The outputs stay low through ``lite_reset`` and are restored at the
first ``lite_clk`` edge after the lite registers leave reset. The core domain
sees the lite reset as ``lite_reset_core`` and holds ``fill_ready`` low while
it lasts. What each reset does at the ports is specified in the
interface specification.

11.4 Phase output
-----------------

``lite_phase`` is a ``core_clk`` flip-flop that is high in those core cycles
that end with a rising edge of ``lite_clk``, and low during a core reset. The
fabric stop runs its AXI4-Lite master on ``core_clk`` in phase with it. The core
domain uses the same phase internally as ``lite_tick``, to act once on each
lite-domain register value. The design review of the architecture plan,
finding 3, shows the cost of a wrong phase. A master one core cycle off keeps
only ``1250 - 1100 - 40 = 110`` ps for its inputs instead of 1,360 ps.

11.5 Clock gates
----------------

``ddu_clock_gate`` wraps an ``ICGx2_ASAP7_75t_R`` with its test enable on
``scan_en``. Eight gates serve the registers of each divide context (three),
the fill data register, the two skid entries and the output register of the
drain, and the register file on ``lite_clk``.


11.6 Speed grades
-----------------

The block has two speed grades on one layout, with the same function, cycle
counts, outline, pins and macros. The 900 MHz grade keeps the port budgets,
uncertainty, drivers, loads, insertion-delay and skew limits of the 800 MHz
part in picoseconds, because the fabric stop and the spine leaf that set them
are the same circuits at either grade. The memory power for the IR check
scales with the clock. The grades are listed below with their sign-off
configurations.

==========================  ===================================  =====================================
Item                        800 MHz                              900 MHz
==========================  ===================================  =====================================
``core_clk``, ``lite_clk``  1.25 ns, 2.50 ns                     1.111 ns, 2.222 ns
Memory power for IR         2.0 mW (256x64), 1.0 mW (others)     2.25 mW (256x64), 1.125 mW (others)
Divides                     80 million a second                  90 million a second
Revision A                  ``signoff/ddu.toml``                 ``signoff/ddu_900.toml``
Revision B                  ``signoff/ddu_revb.toml``            ``signoff/ddu_900_revb.toml``
Bench and workload period   1.25 ns (``design.json``)            1.111 ns (``build/grade-900/``)
==========================  ===================================  =====================================

The flow closes the 900 MHz grade (``CORE_CLOCK_PERIOD_PS = 1111`` in
``flow/config.mk``). The 800 MHz sign-off then judges the same database at
the longer period, and admits no miss. The 900 MHz configurations run the
bench, the gate simulation and the power workload at 1.111 ns from a design
file that ``flow/grade_design.py`` writes, because the power check runs the
workload at the constraints' period.


12. Memories and tables
=======================

12.1 Macros
-----------

All fifteen macros are kit SRAMs behind wrappers. Each is single-ported and
reads in the cycle after its address, with all pins on one long edge on M4.
They are listed below.

===================  =====  ===================  ==============  =====================
Store                Count  Macro                Size (um)       Wrapper
===================  =====  ===================  ==============  =====================
Operand buffers      8      ``fakeram_256x64``   16.72 x 42.00   ``ddu_sram_256x64``
Result buffers       4      ``fakeram_256x64``   16.72 x 42.00   ``ddu_sram_256x64``
Seed table           1      ``fakeram7_256x32``  8.36 x 42.00    ``ddu_sram_256x32``
Power table          1      ``fakeram7_128x64``  16.72 x 21.60   ``ddu_sram_128x64``
Reciprocal table     1      ``fakeram7_128x64``  16.72 x 21.60   ``ddu_sram_128x64``
===================  =====  ===================  ==============  =====================

The macros add up to 9,500 um2. A wrapper drives the chip enable only when it
accesses the macro. The kit's behavioural model ORs a write into the old word,
whereas the macro overwrites it, so the testbench uses its own models of the
three macro types. The table macros are clocked by ``core_clk``.

Each operand half has two dividend banks and two divisor banks of 256 words.
Pair ``i`` (0 to 511) is in bank ``i[0]`` at word ``i[8:1]``, and one fill beat
writes the dividend and the divisor bank of its half in the same cycle. The
result store uses the same mapping for its two banks in each half.

12.2 Table contents
-------------------

The tables are generated by the reference model and loaded by firmware through
the AXI4-Lite windows after reset. Their contents are given below.

==================  =======  ===================================================
Table               Entries  Contents
==================  =======  ===================================================
Seed ``S``          256      ``S[i] = floor(2^40 / (257 + i))``, so
                             ``2^31 <= S[i] < 2^32``
Power ``P``         128      ``P[k] = 5^k`` for ``k`` from 0 to 27, then 0
Reciprocal ``T``    128      ``T[t] = ceil(2^s_t / 10^t)`` for ``t`` from 0 to
                             17 (section 7.1), then 0
==================  =======  ===================================================

The datapath reads the three tables once each for every divide (passes 1, 2
and 9), special results included. A firmware access of a table during a batch
waits for a cycle in which the datapath does not use that macro.


13. Timing budgets
==================

13.1 Ports
----------

The port budgets are external delays against the mean clock arrival at the
port registers, from the statement of work, section 3. The time left inside
the block is the period less the external delay and the setup uncertainty, as
below.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 13 13

   * - Ports
     - Clock
     - External
     - Period
     - Inside
   * - ``fill_valid``, ``fill_data``, ``drain_ready`` (inputs)
     - ``core_clk``
     - 550 ps
     - 1250 ps
     - 660 ps
   * - ``fill_ready``, ``drain_valid``, ``drain_data`` (outputs)
     - ``core_clk``
     - 600 ps
     - 1250 ps
     - 610 ps
   * - ``irq`` (output)
     - ``core_clk``
     - 500 ps
     - 1250 ps
     - 710 ps
   * - AXI4-Lite inputs
     - ``lite_clk``
     - 1100 ps
     - 2500 ps
     - 1360 ps
   * - AXI4-Lite outputs
     - ``lite_clk``
     - 1000 ps
     - 2500 ps
     - 1460 ps
   * - every port in ``shift``
     - ``scan_clk``
     - 3000 ps
     - 10000 ps
     - 6960 ps

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 8 fF. The
660 ps on ``drain_ready`` cover its path into the enable of the drain output
register, and the 1,360 ps on ``s_axil_bready`` and ``s_axil_rready`` the same
for the B and R channels. Port registers sit on clock leaves near the mean
arrival.

13.2 Return cycle
-----------------

The return cycle has ``1250 - 40 = 1210`` ps. The table word that it selects
leaves its macro 218 ps after the clock edge in the kit's typical view, about
240 ps with the 10% derate (an estimate, because the view is typical-only). The
product register, the 57-bit remainder subtraction and compare with ``C2``, the
two exact tests and the operand multiplexer share the rest with the wires
between the multiplier and the sequencer. The exact tests are equality tests
without a carry chain, so the exact decision does not wait for the
subtraction.


14. Floorplan
=============

14.1 Outline
------------

The die is a 3:2 rectangle, and the core is inset by 2 um on each side and
sized so that cells and macros fill 54% of it at the floorplan. With ``A`` the
cell and macro area, ``u = 0.54`` and die height ``H``, the core is
``(1.5 H - 4) x (H - 4)`` um, and

    ``(1.5 H - 4) (H - 4) = A / u``, so ``H = (10 + sqrt(4 + 6 A / u)) / 3``.

The outline is derived once, from the synthesis of the frozen RTL (commit
``20237c6``, run ``full-1``, section 1.3). It gives 7,432.3 um2 of cells and
9,500.3 um2 of macros, so ``A = 16,932.6 um2``, ``A / u = 31,356.7 um2`` and
``H = (10 + 433.76) / 3 = 147.92`` um. The height is rounded up to whole pairs
of 0.27 um rows (0.54 um), which gives 274 x 0.54 = 147.96 um and keeps the
width ``1.5 H`` on the 0.054 um site grid and the ratio exact. The outline is
therefore as below.

=====================  ==========================================
Item                   Value
=====================  ==========================================
Die                    221.94 x 147.96 um (32,838 um2)
Core                   217.94 x 143.96 um (31,375 um2)
Utilization at start   53.97%
=====================  ==========================================

The die area lies inside the window of 32,500 to 32,900 um2 that the sign-off
limits set. The floorplan snaps the core's lower-left corner to the row grid
at (2.052, 2.160) um, and on the snapped core (31,290 um2) the starting
utilization is 54.11%.

The die and core are fixed values in the flow settings, and the floorplan
script only reports the cell and macro areas and the starting utilization of
each synthesis. An RTL fix therefore moves neither the die nor any macro.

14.2 Regions
------------

The floor follows the data flow from the south edge into the datapath and back.
The sketch below is not to scale. The coordinates in the table that follows
are core coordinates of the die of section 14.1, with the origin at the
south-west corner of the die.

::

    north  +--------------------------------------------------------------+
           | regs, axil | unpack | sequencer + S P T | multiplier | finish |
    west   |------------+-----------------------------+------------------|
    AXI4-  | test       | operand store               | fill, drain| result|
    Lite,  |            | dividend pairs | divisor    | batch,     | store |
    scan   |            |                | pairs      | clock entry|       |
           +------------+----------------+------------+------------+-------+
    south               fill_data[63:0]  [127:64]      clk, rst_n   drain

The regions are placed as below.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Region
     - Place
     - Contents
   * - Operand store
     - south, x from 25 to 120 um, y from the core edge (2 um) to 86 um
     - 8 macros in 2 rows of 2 facing pairs, dividend banks in the west pair
       and divisor banks in the east pair, each pair facing a 14 um channel
       with its write registers and read multiplexer
   * - Result store
     - south-east corner, x from 172.5 um to the core's east edge
       (219.94 um)
     - 4 macros in 2 rows of 1 facing pair, drain pins at the foot of its
       channel
   * - Fill, drain, clock entry
     - south, between the stores, x from 120 to 172.5 um
     - stream control, batch control, divider, reset synchronizers, clock
       root, ``clk`` and ``rst_n`` pins near x = 146 um
   * - Datapath
     - north band, about 60 um high
     - unpack over the operand store, then the sequencer and contexts, the
       multiplier, and finish over the result store
   * - Tables
     - north edge, x from 74.8 to 119.9 um
     - power and reciprocal macros stacked with their pins east, and the seed
       macro facing them with its pins west across a 20 um channel that holds
       the operand select
   * - Register file
     - north-west
     - AXI4-Lite slave and registers next to their pins
   * - Test
     - south-west
     - scan ports and test-mode distribution

14.3 Macro rows
---------------

A facing pair is ``2 x 16.72 + 14 = 47.44`` um wide. Two pairs make the
operand store 94.9 um wide, and two rows of 42 um make it 84 um high. The
result store is one pair, 47.44 um wide and 84 um high. The west strip of
23 um left of the operand store holds the test logic. The north band keeps
``143.96 - 84 = 59.96`` um of the core for the datapath, where the seed macro
(42 um) and the two 128x64 macros stacked (43.2 um) fit with at least 4 um to
spare above the stores.

Macros are placed by a script that finds them by query. The west macro of a
pair is mirrored so that its pin edge faces the channel, and the table macros
face the operand select. Macros sit flush with the core edge or at least 14 um
from it, so that no short row is left without taps within 30 um. Each channel
has a halo and a soft blockage at its mouth to keep the placer from packing it.

14.4 Pins
---------

Fill, drain, ``clk`` and ``rst_n`` are on the south edge, and AXI4-Lite,
``irq``, ``lite_phase`` and the scan ports on the west edge. No pin is placed
on the north or east edges. Every pin is placed at its release 1.1 position
from ``flow/pin_list.txt``, which ``flow/write_outline_lists.py`` wrote from
release 1.1's final database, and the pin placer is given no pin to place,
because it would follow the cells, which the 900 MHz grade moves. The flow
stops if the design and the list differ by a pin, a direction, a box, the die
or the core, and it stops unless every macro lands fixed at the location and
orientation of ``flow/macro_list.txt``.

Release 1.0 chose the positions by giving each group of pins a stretch of its
edge, found from the placed macros, and letting the pin placer put each pin
next to the logic that it drives or reads within that stretch. The stretches
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Pins
     - Edge
     - Stretch
   * - ``clk``, ``rst_n``
     - south
     - 4 um around the middle of the clock-entry region (x = 146 um)
   * - ``fill_data``
     - south
     - under the operand store, x from 25 to 120 um
   * - ``fill_valid``, ``fill_ready``, ``drain_valid``, ``drain_ready``
     - south
     - between the stores, 2 um clear of each
   * - ``drain_data``
     - south
     - under the result store, x from 172.5 to 219.94 um
   * - AXI4-Lite, ``irq``, ``lite_phase``
     - west
     - from 2 um above the stores (y = 88 um) to the core's north edge
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - from the core's south edge to 2 um below the top of the stores

The write registers sit in the channels, so the dividend and divisor bits of
``fill_data`` land near the feet of their channels, where 64 pins at 0.22 um
pitch span 14 um, about four M5 tracks (0.048 um) for each pin. Signals are
routed on M1 to M7.

A floorplan check in continuous integration reads the placed database and the
flow settings. It holds the die to 3:2, the start utilization to 54% within
one point, each macro flush with the core edge or 14 um from it with its pin
edge facing logic, each pin to its edge and group, ``clk`` and ``rst_n`` to
within 5 um of the middle of the clock-entry region, the routing layers to M1
to M7, and the spare cells to the rules of section 18.1.

14.5 RTL freeze
---------------

RTL freeze is declared at commit ``20237c6``, the RTL that the first full pass
took to GDS. The outline of that pass, 221.94 x 147.96 um, is the one for the
locked sign-off limits, and coverage is among the checks run on every landing.
Later RTL changes need a reason from a report, a review or a failing test.
Three have been made. The multiplier width check (section 1.3) followed a
failing elaboration test, the revision-B taps of section 18.2 followed the
review of the revision-B plan, and an explicit part-select in the flag update
followed a failing lint. None changes the behaviour at the ports.


15. Power grid
==============

The grid has VDD and VSS followpins on M1 and rails on M2, straps on M5 and M6
over the whole core, and M7 straps that carry the block's supply pins. The
processor's grid lands on the M7 straps from above. Each macro gets its own M5
and M6 connection over its M4 supply pins.

Static IR drop must stay within 2.5% of the supply on each rail. At the
typical corner of 0.7 V this is 17.5 mV. The check assumes 2.0 mW for each
256x64 macro and 1.0 mW for each smaller one, 27 mW (39 mA) for the fifteen
macros, plus the logic power at the activity of the sustained workload run.
The block is one level, so it takes the whole 2.5%. The strap pitch is set
from the first power figure of the workload run.


16. Clock tree
==============

One tree from the ``clk`` pin serves ``core_clk``, the divider and, behind the
multiplexer, ``lite_clk``. Its insertion delay and skew are held to the limits
of section 11.1. The 70 ps more on ``lite_clk`` cover the clock-to-output of
``div_q`` and the multiplexer in front of its tree. The clock entry is placed
at the ``clk`` pin to keep its own path short. The load-store unit and the
fabric stop on the same spine leaf are balanced to these figures.

Insertion delay is the latest arrival of the rising edge, measured from the
``clk`` port to the clock pin of every sink of the clock. Sinks are the
flip-flops, the latches and the SRAM clock pins. Clock gates belong to the
tree and are not sinks. The divider flip-flop, clocked from the port's net
ahead of the tree, is left out, and so are the spare flip-flops, whose clock
pins are tied. Skew is the latest less the earliest arrival over the same
sinks. Both are measured at the slow corner with extracted parasitics and
without the OCV derates. The delay of the port's driving cell belongs to the
spine leaf that drives the pin and is left out, but its output slew at the port
is kept: the check gives the port the transition that the driving cell gives
it, in place of the cell. It also prints the latest arrival with the driving
cell and the 5% late derate for the integration notes.

The layout must leave at least 20 ps below each insertion and skew limit,
because revision B connects a spare flip-flop to an existing leaf and so adds
a sink to it. Release 1.3 (run ``release-12``) misses this on ``core_clk``
skew, at 72.0 ps against the 80 ps limit.

The clock pins of the fifteen macros are balanced with the registers, not on a
separate macro tree. The tree is built with the wire parasitics of the layer
that it is routed on. Port registers are kept on leaves near the mean arrival,
because the port budgets count from it.

The tree is built as follows.

- The divider flip-flop, the cells on its output and the clock multiplexer are
  held next to the ``clk`` pin while the tree is built, and the divider is
  then clocked from the port's net, so that ``lite_clk`` starts at the pin.
- The SRAM clock pins are taken off the root before the tree. Each then gets a
  buffer of its own, driven from the net that feeds the nearest register leaf
  buffer, so that it switches with the register leaves.
- The multiplexer's test-mode input is taken off the root before the tree and
  joined to the port's net afterwards. Otherwise the tree builder pads it like
  a clock gate's input, and in shift mode the lite registers are clocked
  hundreds of picoseconds after the core registers.
- The tree's buffers, the eight clock gates, the SRAM clock buffers and the
  clock multiplexer are SLVT. The gated branches set the depth to which the
  tree pads every free branch, so their speed sets the insertion delay.
- A root buffer beside the ``clk`` pin drives the tree's roots, and the
  port's net keeps only the divider and the multiplexer's test-mode input.
- Each leaf buffer more than 8 um from the centre of its sinks is moved there,
  and a sink more than 30 um from that centre gets a copy of the buffer of its
  own. The global router gives the clock layers only to nets that drive no
  register, so a leaf net is routed on M2 and M3 (about 38 ohm/um), and its
  wire must be short to keep the clock-pin slew within 60 ps at TT.
- Clock wires are estimated on M5, and the SDC is read again after the tree so
  that the port budgets count from the registers nearest each clock's mean
  arrival before timing repair.
- Once the tree's timing repair is done, every clock net that drives no
  register, latch, clock gate or SRAM (the root, the trunk and the input nets
  of the leaf buffers) takes a non-default rule of double spacing on M2 to
  M7. Leaf nets keep the default rule. The rule is applied after repair and
  the nets are kept from later repair, because the resizer cannot undo a
  change on a net that carries a rule.

Hold repair uses delay cells of the least leaky Vt. A deficit beyond 15 ps,
mostly at the SRAM inputs, whose hold time is 50 ps, first gets ``HB4xp67``,
the cell of most delay per area. The remainder gets ``HB1xp67``, the smallest
step. The tree and global-route stages repair to an 8 ps margin, and the ECO
stage after routing, which times extracted parasitics, to 5 ps. The ECO stage
repairs hold in shift mode as well. There the lite registers are clocked
through the multiplexer's bypass rather than the divider, so their paths into
core registers have less hold margin than in the functional mode, which the
stages before routing time. A last pass repairs hold with the fast corner
alone loaded. The port delays count from the register clock pin nearest the
mean arrival over the loaded corners, and sign-off times the fast corner
alone, so with both corners loaded a port path can read a few ps more hold
slack in the flow than at sign-off.


17. Design for test
===================

Scan uses muxed scan flip-flops in 16 chains of about equal length, stitched
by location after detailed placement. Every flip-flop without an asynchronous
clear is a scan flip-flop (``SDFHx1``, whose only output is inverted), so each
stage of a chain inverts. The reset synchronizers and the five AXI4-Lite
handshake flip-flops keep their asynchronous clear and stay out of the chains,
as do the spare flip-flops, whose clocks are tied. The
placed netlist has 4,779 chained flip-flops, so a chain holds 298 or 299 and a
full shift at 100 MHz takes 3.0 us.

After placement the flip-flops are ordered along a Hilbert curve over the
core and cut into 16 segments of equal count. The pins ``scan_in[k]`` and ``scan_out[k]`` share a
stretch of the west edge's test region, pair 0 lowest, and each segment takes
the pair whose rank from the south matches that of its point nearest the west
edge. A chain leaves its pair along one half of its segment and returns along
the other, so it starts and ends at the same side of the segment. The halves
are split along the line from the pins through the segment's centroid, and
each half is swept in bands of 6 um. Where a segment holds both clock domains,
the smaller domain is ordered by nearest neighbour and goes in as one run
where it lengthens the chain least, so a chain changes clock at most twice. A
lockup latch (``DLLx1``, transparent while the launching clock is low) is
placed at each change. No chain ends on a synchronizer's first stage, because
in functional mode the chain's last flip-flop drives ``scan_out`` and a first
stage may be metastable. Both port buffers sit at their pins. The test region
holds no flip-flops, so a segment far from it is reached by a long wire at
each end, which timing repair buffers within the slew limit.

Once the clock tree is built, each chain keeps its flip-flops and its pin
pair but is ordered again by clock arrival. A shift link has no logic, so its
hold slack is the clock-to-output delay less the scan input's hold time and
the skew between the two clock pins, a few ps at best. The flip-flops of a
chain are taken one leaf net at a time, the latest leaf first, so that every
link joins two flip-flops of one leaf or runs from a later-clocked flip-flop
to an earlier-clocked one, where the skew adds to the hold slack. Leaves
within 2 ps of each other are taken nearest first. The larger clock domain
comes first and the other follows behind one lockup latch, clocked from the
launching flip-flop's leaf. The divider flip-flop, clocked from the port ahead
of the tree, goes behind the flip-flops of ``core_clk`` but before the last of
them, because at the chain's end it would drive ``scan_out`` and be a port
register far from the mean arrival. Its link into the later clock takes hold
repair. The chain-end rule above still holds.

In the RTL ``scan_in`` drives nothing and ``scan_out`` is tied low until the
chains are stitched. In test mode the synchronized resets are held inactive,
the clock multiplexer selects ``clk``, and the asynchronous clear
``axil_clear`` is off. A shift simulation flushes every chain.


18. Spare cells and revision B
==============================

18.1 Spare cells
----------------

Spare cells take 2 to 3% of the cell area, 149 to 223 um2 at the synthesized
7,432 um2, and the flow aims at 2.6%. Each group holds a scan flip-flop and
common gates (NAND2, NOR2, inverter, AOI21, OAI21, XOR2, and AO22, which with
an inverter stands in for a multiplexer) in LVT and SLVT, with every input on
one tie cell. The gates are marked dont_touch. The flip-flops are not, because
a dont_touch flip-flop stops the clock tree builder, but their clock inputs are
tied, so they stay unclocked in revision A. Spare cells count towards the SLVT
cap of 28% of cells.

Groups are placed after global placement on a grid of at most 40 um pitch. The
farthest core point from a grid point is then ``20 * sqrt(2) = 28.3`` um, inside
the 30 um limit. The flow uses a 34 um grid, which gives 7 x 5 = 35 groups on
the core of section 14.1. A group that would fall on a macro is moved to the
nearest row segment with room for it, and groups are added until no core point
lies more than 27 um from one, which leaves 3 um for legalization.

18.2 Revision B
---------------

Revision B is a metal-only respin of revision A and carries two changes.

- Rounding-mode code 100 becomes round half down, and rule 1 of section 3 no
  longer applies to it. Finish already rounds code 100 half down in revision A
  (sections 7.3 and 7.4), where rule 1 turns every such divide into the default
  NaN, so revision B changes only the rule-1 decode in unpack.
- A sticky flag, clamped, in FLAGS bit 5. It is set by an exact result with
  ``trim_format_limited`` that does not overflow, by a zero result of rule 6,
  by a zero result of rule 8 whose exponent was clamped (section 3), and by an
  underflow that rounds to zero. No other special result and no overflow sets
  it.

Revision A builds every part of the flag except the flag flip-flop and its
next-state gates:

- ``res_clamped`` in the finish result register, loaded with ``res_flags``.
  For a special result it takes ``stage_zero_clamped``, the stage 1 register
  of the two zero-exponent compares. For an overflow it is 0. Otherwise it is
  set by ``stage_format_limited`` with the exact round class, or by
  ``underflow`` with ``coefficient_zero`` and no increment. An underflow
  rounds to zero exactly when ``coefficient_zero`` is set and the increment is
  not, because the coefficient stays below 2^57 and the increment is one unit.
- Bit 5 of the clear register in the register file (``clamped_clear``),
  captured like bits 0 to 4.
- Bit 5 of the FLAGS copy register in batch control and of the read
  multiplexer. The copy loads ``clamped_next``, which an explicit inverter
  ``u_clamped_hold`` with its input tied high holds at 0. The explicit cell
  keeps synthesis from folding the constant into the copy.

Nothing in revision A reads ``res_clamped`` or ``clamped_clear``. These two
nets, ``clamped_next``, ``stage_format_limited`` and ``coefficient_zero`` are
marked keep in the RTL and dont_touch ahead of the dead-logic removal at
floorplan.

In revision B the flag's next state is ``clamped_next``, the flag held unless
bit 5 of the clear acts in its window, or ``res_valid`` with ``res_clamped``.
The flag is therefore set at the edge that writes its result, as bits 0 to 4
are, and the clear and the read-back of section 8 hold for it unchanged. The
cells that revision B takes from the spares are listed below, with the nets of
revision A that they use.

====================================  ========  ======  =================================================
Function                              Cell      Count   Inputs
====================================  ========  ======  =================================================
Clear of bit 5 in its window          NOR2      1       ``flags_clear[5]`` inverted (flip-flop output),
                                                        ``lite_tick``
Flag kept unless cleared              NOR2      1       flag (inverted output), the clear above
Next state, inverted                  AOI21     1       ``res_valid`` and ``res_clamped``, the kept flag
Next state to the FLAGS copy          none      0       input of ``u_clamped_hold``, moved from its tie
Core reset into the flag              NOR2      1       ``core_reset``, the AOI21 output
Repeaters on ``res_clamped``          INV       1 to 2  about 125 um, finish to batch control
Repeaters on ``clamped_clear``        INV       2 to 3  about 215 um, register file to batch control
Rule-1 decode in unpack               INV,      1 to 2  ``mode[0]`` input of the decode held high, or
                                      NAND2             ``mode[2]`` and ``mode[1]`` rebuilt
Flag                                  SDFHx1    1       ungated ``core_clk`` leaf, existing scan chain
====================================  ========  ======  =================================================

Revision B thus needs 8 to 11 gates of the 30 and one flip-flop of the one
allowed. Both polarities of ``res_clamped`` and of ``flags_clear[5]`` exist in
revision A, so a repeater can be a single inverter. The flag's flip-flop has an
inverted output only, which the first NOR2 takes directly.

Revision B is a script on revision A's routed database that changes only wires
and vias. The RTL change is a patch that the build applies to a copy, and the
changed netlist is proved equivalent to the patched RTL. Revision B has its own
sign-off configuration with the same limits and a table of what stays frozen.
The XOR of the two revisions' base layers must be empty.

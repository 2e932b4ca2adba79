Release 1.3: run release-11, the lite reset valids
===================================================

Run ``release-11`` took the RTL with the lite reset's asynchronous clear of
the AXI4-Lite handshake flip-flops (commit ``ca964d7``) through the flow and
both revisions' sign-offs. A clean clone of ``ca964d7``, with an empty
``build/`` and an empty HOME, ran ``make final`` from 03:16 to 05:09
(1 h 53 min, 8 flow threads). The clone was then pulled to commit
``dd5cbaf`` (bench and documents) and ``make signoff`` started at 05:09. Its
revision-A sign-off failed hold at FF and the run was stopped at 05:36
(below). After a pull to commit ``e79c07a``, which adds a third pass to the
ECO stage, ``make signoff`` ran again from 05:38: it reran the ECO stage and
then every own check and all four sign-offs. Revision B's two sign-offs in
that run failed ``frozen`` on the name of the spare flip-flop, were stopped,
and were run again by hand after a pull to commit ``86b79b8`` (below).

The fault
---------

The five handshake flip-flops in ``ddu_axil`` took the lite reset
synchronously from ``lite_reset``, the second ``lite_clk`` stage, at the
third ``lite_clk`` edge after ``s_axil_aresetn`` fell, and asynchronously
from ``axil_hold`` only after core edge 3. A write or read accepted before
the fall was served at the first ``lite_clk`` edge after it and raised
``s_axil_bvalid`` or ``s_axil_rvalid`` there, and both were still high at
edge 3, against the AXI rule that a slave drives them low during reset. The
lite synchronizer's output is asserted asynchronously, so ``axil_clear`` now
takes it as well (``axil_hold | lite_reset_sync``, forced off in test mode)
and clears the handshake flip-flops from the fall. The synchronizer releases
at a ``lite_clk`` edge while ``axil_hold`` is still high, so the release of
the clear is unchanged. No other register samples the synchronizer output.

The bench run ``reset_edges`` gained four cases (a write and a read accepted
at edge N with the reset held, a write response offered at the fall, both
responses offered, a reset of one core cycle). Each checks both valids low at
every edge from the fall to L + 2, the handshake restored at L + 2, no stale
response after it and a new write and read accepted at L + 4. On the RTL of
``094c170`` they failed, for example::

    EDGE MISS lite reset held after a write and a read accepted at edge N:
      s_axil_bvalid high at 2 of edges 1 to 17 (L + 2), first at edge 2, last at edge 3
    EDGE MISS lite reset with write and read responses offered from edge N - 2:
      s_axil_rvalid high at 3 of edges 1 to 17 (L + 2), first at edge 1, last at edge 3

With the mend the run passes with 52 edges checked. Mutants stayed at 29 of
30 and 16 of 20 (control), coverage at 100% of lines and branches.

A power-up check of the handshake outputs from the first edge, tried beside
it, passed on RTL and failed ``gatesim`` on the synthesized netlist from
random starts at cycle 0 (a netlist sets the synchronizers only at a clock
edge, and the bench's own state was random). It was put back under the
bench's other reset checks (commit ``bc5f94f``), and ``gatesim`` passed on
the synthesized netlist from every start before the layout run.

Hold at FF and the third ECO pass
---------------------------------

The first ``make signoff`` ended revision A's sign-off with two endpoints
short of hold at FF::

    fail hold/func/FF: -0.00056 ns (at least 0), fill_data[59] to u_fill/wr_dividend[59]$_DFF_P_/D;
      2 of 10666 endpoints miss, by 0.000571 ns in all
    fail hold/shift/FF: -0.000756 ns (at least 0), fill_data[59] to u_fill/wr_dividend[59]$_DFF_P_/D

The port delays of ``sdc/ddu_func.sdc`` count from the register clock pin
nearest the mean arrival over the loaded corners. Sign-off times FF alone
and took ``u_drain/skid_entry_1[46]`` (151.1 ps). The ECO stage loads both
corners: its func pass read the frozen constraints of the routed database,
which name ``u_sequencer/u_multiplier/product[127]``, and its shift pass
chose a pin over both corners. By their reckoning these inputs had 5 ps or
more, and the same path timed on the routed database with the fast corner
alone read -1.2 ps before the ECO stage. Commit ``e79c07a`` adds a third
pass, which extracts the shift pass's result and repairs hold with the fast
corner alone and the flow constraints sourced again, so that it chooses the
pin as sign-off does::

    ECO fast before repair
    worst slack min -0.6
        0 |       0 |       0 |            0 |    +0.0% |  -0.574 |  -0.599 | u_fill/wr_dividend[59]$_DFF_P_/D
    final |       0 |      22 |            0 |    +0.0% |   5.257 |   0.000 | u_fill/wr_dividend[61]$_DFF_P_/D
    [INFO FLW-9120] ECO fast changed 44 cells, removed 0, rerouting 22 nets

Its route ended with no violation, and sign-off then read +4.7 ps on
``fill_data[61]`` in ``func`` (the pass's 5.3 ps less the new nets'
parasitics) and +4.5 ps in ``shift``. The func and shift passes repeated
the first run exactly (280 and 60 cells changed).

Revision A
----------

Every own check of revision A passed, among them the outline comparison
(``OUTLINE SAME: 349 pins, 15 macros``) with its pin and macro fault runs,
the SLVT share (4.02%), the scan shift simulation (16 chains, 664 cycles),
the four-state run and the clock check. Both sign-offs passed::

    SIGNOFF PASS ddu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ddu_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are below against release 1.2 (run ``release-10``).
Timing is sign-off's, extracted, in ps; the clocks are the clock check's at
SS.

===============================  ================  ================  ================  ================
Figure                           Release-10        Release-10        Release-11        Release-11
                                 at 800 MHz        at 900 MHz        at 800 MHz        at 900 MHz
===============================  ================  ================  ================  ================
Setup ``func`` SS, TT, FF        +147.5, +353.5,   +8.5, +214.5,     +147.8, +367.9,   +8.8, +228.9,
                                 +420.7            +281.7            +423.2            +284.2
Hold ``func`` FF                 +4.5              +4.5              +4.7              +4.7
Hold ``shift`` FF                +3.9              +3.9              +4.5              +4.5
Power at the workload (mW)       81.78             91.69             81.40             91.27
Static IR drop, worst rail       0.65%             0.73%             0.72%             0.81%
``core_clk`` latest, skew        287.6, 78.6       same              281.2, 72.0       same
``lite_clk`` latest, skew        338.9, 49.8       same              318.0, 24.5       same
===============================  ================  ================  ================  ================

The ``core_clk`` skew of 72.0 ps is within the 80 ps limit and 12.0 ps
short of the specification's aim of 20 ps below it. The latest sink is the
clock pin of the dividend macro of operand bank 2 (281.2 ps) and the
earliest leaves are at 209.2 ps. The tree's settings did not change, so the
spread follows the placement that the new netlist gave.

The worst setup path at SS in ``func`` at 900 MHz is a multiplier row,
shortened from ``build/signoff/ddu_900/timing/func/SS/setup.rpt``::

    Startpoint: u_sequencer/operand_b[42]$_DFF_P_
    Endpoint: u_sequencer/u_multiplier/sum_row[102]$_DFF_P_
        ...
         1    0.9814    0.0136    0.0444    1.2524 v u_sequencer/u_multiplier/_30727_/Y (XNOR2x2_ASAP7_75t_L)
         1    0.6293    0.0118    0.0382    1.2906 ^ u_sequencer/u_multiplier/_30728_/Y (XOR2x2_ASAP7_75t_L)
                        0.0118    0.0000    1.2907 ^ u_sequencer/u_multiplier/sum_row[102]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        ...
                                 -0.0243    1.2995   library setup time
                                            0.0088   slack (MET)

The worst hold path at FF is a fill input in both modes
(``func/FF/hold.rpt``)::

    Startpoint: fill_data[61] (input port clocked by core_clk)
    Endpoint: u_fill/wr_dividend[61]$_DFF_P_
        ...
                        0.0087    0.0011    0.1511 ^ u_drain/skid_entry_1[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.1511 v input external delay
         1   13.1885    0.0228    0.0113    0.1624 v fill_data[61] (in)
         1    1.9609    0.0186    0.0224    0.1848 v hold18127/Y (HB1xp67_ASAP7_75t_R)
         1    0.9319    0.0058    0.0138    0.1986 v input126/Y (BUFx2_ASAP7_75t_L)
        ...
                                  0.0042    0.1940   library hold time
                                            0.0047   slack (MET)

Revision B
----------

The ECO script connected 4 spare gates of 30 and the flip-flop
``spare_24_sdfhx1_l_0``, clocked from ``clknet_leaf_4_clk_regs`` and
stitched ahead of ``u_batch/flags[0]``. It touched 17 nets, and its route
ended with no violation. Every own check of revision B passed: the
base-layer XOR (``XOR PASS: 17 base layers identical``) and its fault run,
the scan shift simulation of the new chains (16 chains, 664 cycles), the
four-state run, the spare map of A and the spare use of B with their fault
runs, and the clock check.

In ``make signoff`` both sign-offs of revision B failed ``frozen``::

    fail clock_tree: 1 changes: spare_24_sdfhx1_l_0 (was on spare_24_tie.L, is on clkbuf_leaf_4_clk_regs.Y)
    fail listed: 1 frozen.except names that match no change: spare_24_sdfhx1_l_1

The exception named release-10's flip-flop, while the ECO script takes the
spare flip-flop nearest the flag logic of the placement at hand. They were
stopped, commit ``86b79b8`` names ``spare_24_sdfhx1_l_0`` in both revision-B
configurations, and after a pull the two sign-offs were run by hand, side by
side, with the command that make uses
(``signoff run signoff/ddu_revb.toml -D variant=base -j 4 --record`` and the
same for ``signoff/ddu_900_revb.toml``)::

    SIGNOFF PASS ddu_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ddu_900_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Revision B's timing, in ps: setup in ``func`` at SS +147.9 at 800 MHz and
+8.9 at 900 MHz, hold at FF +5.0 in ``func`` and +3.7 in ``shift`` on the
same ``fill_data[61]`` path, with 81.40 and 91.27 mW at the workload.

Cells and hold correlation
--------------------------

``flow/cell_table.py`` on revision A's final database, with the power of
the 900 MHz sign-off, gave the make-up below against release 1.2.

=====================  ============  ============  ============  ============
Kind                   Cells r-10    Cells r-11    Area r-10     Area r-11
=====================  ============  ============  ============  ============
Hold buffers           1,670         1,297         117.2         94.5
Other repair buffers   6,619         6,444         611.8         584.4
Clock tree             834           844           206.1         209.8
Flip-flops             4,797         4,797         1,748.2       1,748.2
Logic                  50,946        50,945        5,525.3       5,524.3
Spare cells            1,523         1,523         210.4         210.4
Total                  66,389        65,850        8,418.9       8,371.6
=====================  ============  ============  ============  ============

1,191 hold buffers stood after the tree stage, and global route and the
three ECO passes added the rest (141 end on scan inputs, 1,143 on
functional pins, 13 on both). The count is within release 1.1's aim of
1,500, and the cell area misses its aim of 8,300 um2 by 71.6 um2 while it
meets the 9,000 um2 of the faster grade. SLVT is 4.02% of the cells, LVT
93.35% and RVT 2.63%.

The hold correlation of ``make signoff`` compared the tree stage with the
extracted final database at FF. Endpoints with less than 25 ps at the tree
stage moved by a median of -0.05 ps in ``func`` (p5 -1.77 ps, worst
-10.55 ps) and -0.04 ps in ``shift``, as in releases 1.1 and 1.2, so the
flow's 8 ps margin stands.

Not run or not judged
---------------------

- ``make signoff`` ended with status 2, because revision B's sign-offs in
  it were stopped. Its other parts passed::

      signoff: A own checks 0, A sign-off at 900 MHz 0 and at 800 MHz 0, B ECO and own checks 0,
      B sign-off at 900 MHz 143 and at 800 MHz 143, records 0, views 0, cell table and hold correlation 0

  So release 1.3 does not come from one ``make signoff`` of one commit.
- The views of both revisions were written at both grades and are not
  judged by any check.
- The ``rtl`` check rests 12 of 15,660 compare points on 20,000 random
  cycles, and ``drc`` reads 69 of the die's 345 windows, as sign-off
  reports.
- The ``core_clk`` skew stays in ``signoff/pending`` against the
  specification's aim.

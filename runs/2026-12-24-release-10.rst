Release 1.2: run release-10, the reset stages
=============================================

Run ``release-10`` took the RTL with the reset stages (commits ``04d14d8``
and ``ef89a2b``) through the flow and both revisions' sign-offs. A clean
clone of commit ``ef89a2b``, with an empty ``build/`` and an empty HOME, ran
``make final`` from 22:17 to 00:18 (2 h 1 min, 8 flow threads). The
checkout was then pulled to commit ``153e071``, which changes the bench, the
documents and revision B's ECO script and no input of the flow, and
``make signoff`` ran there from 00:34, taking the flow's results as they
stood. A first ``make signoff`` on commit ``1208f5c`` (00:18 to 00:33) was
stopped after revision B's ECO script had stopped on the new netlist
(below). The flow is that of commit ``dd1c442``: ABC maps to LVT, every
stage closes ``core_clk`` at 1,111 ps, and the ECO stage takes the clock
trunk's rule off before its route.

Flow
----

Synthesis gave 62,057 cells and 16,671.7 um2, a start utilization of 53.96%
by ``flow/check_floorplan.py``. Global route ended with no overflow, setup
at its 20 ps margin and hold 4.6 ps short of the flow's 8 ps margin on one
scan input. Detailed routing (44 min) ended with no violation. The ECO
stage read the extracted database as below, and both passes routed clean.

::

    ECO func before repair
    worst slack max 1.8
    worst slack min -4.4
    [INFO FLW-9123] The non-default rule came off 98 nets, which keep their wires
    [INFO FLW-9120] ECO func changed 301 cells, removed 0, rerouting 662 nets
    ECO shift before repair
    worst slack min -31.5
    [INFO FLW-9120] ECO shift changed 145 cells, removed 0, rerouting 119 nets

Revision A
----------

Every own check of revision A passed, among them the outline comparison
(``OUTLINE SAME: 349 pins, 15 macros``) with its pin and macro fault runs,
the SLVT share (4.68%), the scan shift simulation (16 chains, 664 cycles)
and the four-state run. Both sign-offs passed::

    SIGNOFF PASS ddu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ddu_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are below, against release 1.1 (run ``release-7``) and
run ``release-8``, the RTL of release 1.1 on the same flow. Timing is
sign-off's, extracted, in ps; the clocks are the clock check's at SS.

===============================  ===============  ================  ================  ================
Figure                           Release 1.1      Release-8 at 800  Release-10        Release-10
                                 at 800 MHz                         at 800 MHz        at 900 MHz
===============================  ===============  ================  ================  ================
Setup ``func`` SS, TT, FF        +9.7, +286.5,    +151.5, +356.3,   +147.5, +353.5,   +8.5, +214.5,
                                 +381.6           +407.9            +420.7            +281.7
Hold ``func`` FF                 +6.3             +5.4              +4.5              +4.5
Hold ``shift`` FF                +4.1             +5.4              +3.9              +3.9
Power at the workload (mW)       80.18            81.39             81.78             91.69
Static IR drop, worst rail       0.94%            0.69%             0.65%             0.73%
Cell area (um2)                  8,178.4          8,359.7           8,418.9           same
``core_clk`` latest, skew        271.6, 57.6      271.4, 60.6       287.6, 78.6       same
``lite_clk`` latest, skew        337.8, 40.9      335.9, 49.2       338.9, 49.8       same
===============================  ===============  ================  ================  ================

The ``core_clk`` skew of 78.6 ps is within the 80 ps limit but 18.6 ps short
of the specification's aim of 20 ps below it (section 16). The two latest
sinks are the clock pins of the dividend macros of operand banks 0 and 1
(287.6 and 286.7 ps), followed by a leaf of unpack's dividend registers and
the core reset stages at 279 to 281.5 ps, while the earliest leaves reach the
context and staging registers at 209.0 ps. Release-8 had its latest sink on
an operand macro too, at 271.4 ps. The tree's settings did not change, so
the spread follows the placement that the new netlist gave.

The worst setup path at SS in ``func`` is the same at both grades, shortened
from ``build/signoff/ddu_900/timing/func/SS/setup.rpt``::

    Startpoint: u_sequencer/operand_b[52]$_DFF_P_
    Endpoint: u_sequencer/u_multiplier/carry_row[72]$_DFF_P_
        ...
         2   15.1573    0.0896    0.0524    1.2032 ^ u_sequencer/u_multiplier/_37304_/Y (XNOR2x2_ASAP7_75t_SL)
         1   11.4125    0.0718    0.0737    1.2769 ^ u_sequencer/u_multiplier/_45310_/Y (MAJx2_ASAP7_75t_SL)
                        0.0788    0.0125    1.2894 ^ u_sequencer/u_multiplier/carry_row[72]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.2894   data arrival time
        ...
                                 -0.0359    1.2979   library setup time
                                            0.0085   slack (MET)

At 800 MHz the same path has 0.1475 ns. The worst hold path at FF is a scan
input in both modes (``func/FF/hold.rpt`` and ``shift/FF/hold.rpt``)::

    Startpoint: scan_in[9] (input port clocked by core_clk)
    Endpoint: u_sequencer/select_b_divisor$_DFF_P_
        ...
         1    8.6618    0.0168    0.0069    0.1616 v scan_in[9] (in)
         1   23.5251    0.0636    0.0202    0.1818 v scan_in_buffer_9/Y (BUFx2_ASAP7_75t_L)
                        0.1252    0.0356    0.2174 v u_sequencer/select_b_divisor$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
        ...
                                  0.0002    0.2130   library hold time
                                            0.0045   slack (MET)

In ``shift`` the same path, clocked by ``scan_clk``, has 0.0039 ns.

Revision B
----------

In the first ``make signoff`` the ECO script stopped before it changed
anything::

    Error: revb_eco.tcl, 133 revb_eco: _0732_ has no inverter

``_0732_`` is the inverted output of the core reset flop, and repair had put
three buffers between it and the inverter that gives the reset tap. Commit
``153e071`` makes the script look for the inverter behind the buffers that
repeat the flop's output. A route-free trial of the script on the same
database then took the same cells as the run below.

In ``make signoff`` on ``153e071`` the script connected 4 spare gates of 30
and the flip-flop ``spare_24_sdfhx1_l_1`` (the one that the ``[frozen]``
exception names), clocked from ``clknet_leaf_27_clk_regs`` and stitched
ahead of ``u_sequencer/u_multiplier/sum_row[56]``. It touched 17 nets, and
its route ended with no violation. Every own check of revision B passed:
the base-layer XOR (``XOR PASS: 17 base layers identical``) and its fault
run, the scan shift simulation of the new chains (16 chains, 664 cycles),
the four-state run, the spare map of A and the spare use of B with their
fault runs, and the clock check (``core_clk`` 4,651 sinks, latest 287.6,
skew 78.6 ps; the added sink did not move either end). Both sign-offs
passed::

    SIGNOFF PASS ddu_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ddu_900_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Revision B's timing, in ps: setup in ``func`` at SS +147.7 at 800 MHz and
+8.7 at 900 MHz, hold at FF +4.5 in ``func`` and +3.5 in ``shift``, with
81.78 and 91.70 mW at the workload.

Cells and hold correlation
--------------------------

``flow/cell_table.py`` on revision A's final database, with the power of
the 900 MHz sign-off, gave the make-up below against release 1.1 and run
``release-8``.

=====================  ============  ============  ============  ============  ============  ============
Kind                   Cells 1.1     Cells r-8     Cells r-10    Area 1.1      Area r-8      Area r-10
=====================  ============  ============  ============  ============  ============  ============
Hold buffers           1,208         1,255         1,670         86.4          87.8          117.2
Other repair buffers   4,193         6,373         6,619         388.8         584.5         611.8
Clock tree             848           836           834           209.4         204.7         206.1
Flip-flops             4,795         4,795         4,797         1,747.3       1,747.3       1,748.2
Logic                  50,959        50,960        50,946        5,540.6       5,525.1       5,525.3
Spare cells            1,491         1,523         1,523         205.9         210.4         210.4
Total                  63,494        65,742        66,389        8,178.4       8,359.7       8,418.9
=====================  ============  ============  ============  ============  ============  ============

The three added flip-flops are the reset stages. The hold buffers rose by
415 over release-8: 1,339 stood at the tree stage already and the ECO
stage's two passes added 331, of which 162 end on scan inputs (the
shift-mode pass read -31.5 ps before repair). The count misses release 1.1's
aim of 1,500 at most, and the cell area misses its aim of 8,300 um2 while it
meets the 9,000 um2 of the faster grade. SLVT is 4.68% of the cells, LVT
92.14% and RVT 3.19%.

The hold correlation of ``make signoff`` compared the tree stage with the
extracted final database at FF. Endpoints with less than 25 ps at the tree
stage moved by a median of -0.10 ps in ``func`` (p5 -2.06 ps, worst
-14.18 ps), as in release 1.1, so the flow's 8 ps margin stands. The largest
single loss was the scan input ``scan_in[9]`` into
``u_sequencer/select_b_divisor``, from 57.5 ps at the tree stage to 4.5 ps
extracted, which is the block's worst hold path in both modes.

Not run or not judged
---------------------

- The views of both revisions were written at both grades and are not
  judged by any check.
- The ``rtl`` check rests 12 of 15,661 compare points on random cycles, and
  ``drc`` reads a sample of windows, as sign-off reports.
- The ``core_clk`` skew stays in ``signoff/pending`` against the
  specification's aim.

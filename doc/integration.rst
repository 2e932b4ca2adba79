======================================================
Umangite-DDU decimal64 divide unit: integration notes
======================================================

The divide unit ``ddu`` is one flat hard macro in ASAP7, 221.94 x 147.96 um,
with its signal pins on the south and west edges and its supply pins on M7.
The processor carries eight instances, one for each four-core cluster. Each
instance takes its clock from the spine leaf that also serves the load-store
unit and the fabric stop. The ports and registers are specified in the
interface specification, and the design in the specification.

One layout serves two speed grades, 800 MHz (``core_clk`` 1.25 ns) and
900 MHz (``core_clk`` 1.111 ns), with the same pins, port budgets and cycle
counts. Release 1.3 holds revisions A and B of the 800 MHz part with the
reset stages of the interface specification, section 9.1. It was built by run
``release-12``, one ``make signoff`` in a clean clone of commit ``94a8697``,
which rebuilt every level from the RTL to the GDS of both revisions, ECOs
included. Revision A's final database of that run is signed off at both
grades, and both sign-offs end SIGNOFF PASS. Revision B, the metal-only
respin, was built by the same run on that database, passed its own checks,
and its sign-offs at both grades end SIGNOFF PASS.

Run ``release-12`` repeated the earlier run ``release-11`` exactly: the final
GDS of both revisions are identical by layout comparison, and sign-off's
recorded figures, its timing reports, the clock check, the spare lists and
the views' models are identical. Figures below that name ``release-11`` were
measured on that run's databases and stand for ``release-12``. Every figure
of these notes comes from revision A's final database and its sign-offs,
except for those of revision B in section 8 and the port slack difference of
the views in section 1.2, which is still that of ``release-10``. A figure that depends on the clock period is given for
each grade. The others are the same at both grades and are given once. Each
table names its source.


1. Sources and views
====================

1.1 Run
-------

The run that the figures come from is described below.

===================  ==============================================================
Item                 Value
===================  ==============================================================
Run                  ``release-12``, ``make signoff`` in a clean clone of commit
                     ``94a8697``; its layout is identical to ``release-11``'s
RTL                  commit ``ca964d7``, revision A with the taps that revision
                     B needs, the reset stages (commits ``04d14d8`` and
                     ``ef89a2b``) and the lite reset's clear of the AXI4-Lite
                     handshake outputs (commit ``ca964d7``)
Flow                 commit ``94a8697`` (ECO stage with the third hold pass of
                     commit ``e79c07a``), closed at 1,111 ps
Final database       flow variant ``base-eco`` of ``release-12``, and
                     ``base-revb`` for revision B
Sign-off             ``signoff run --record`` on that database with
                     ``signoff/ddu.toml`` (800 MHz) and ``signoff/ddu_900.toml``
                     (900 MHz), SIGNOFF PASS at each grade with 28 checks
                     passed; revision B (``signoff/ddu_revb.toml``,
                     ``signoff/ddu_900_revb.toml``) SIGNOFF PASS at each
                     grade with 29 checks passed
Layout checks        no router marker; the kit's deck on 69 of the die's 345
                     windows drawn at random found no marker in a judged
                     rule; no open and no short with the GDS's metal and vias
                     traced to the cells' pins (the kit has no LVS deck)
Corners              SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, the kit's
                     libraries
Parasitics           one extraction of the routed database, used at every corner
===================  ==============================================================

Release 1.3 differs from release 1.2 (run ``release-10``, commit ``ef89a2b``)
in the RTL only by the lite reset's asynchronous clear of the AXI4-Lite
handshake flip-flops, and in the flow only by the ECO stage's third hold pass,
which times the fast corner alone. Release 1.2 differed from release 1.1 (run
``release-7``, commit ``04c877f``) by the reset stages and by the flow of the
900 MHz grade. Synthesis and every stage of the flow close ``core_clk`` at
1,111 ps. ABC maps to LVT cells alone, and timing repair takes SLVT only where
the slack needs it, so 4.02% of the cells are SLVT and 2.63% RVT. The pins
are placed from a committed list of release 1.1's pin positions and the macros
at release 1.1's placement, and the outline comparison of ``make signoff``
found the die, all 349 pins and the 15 macros unchanged. The ECO stage takes
the double-spacing rule of the clock trunk off before its route, as in release
1.1 (section 2.6). The power grid is that of release 1.1. The spare cells are
placed by the same script, at the new placement (section 8).

1.2 Views
---------

``make views`` writes the hand-off views of one revision's final database at
one speed grade (``VIEWS_GRADE`` 800 or 900), as listed below. The layout,
abstract, netlist and parasitics are the same at both grades and are written
into ``build/views/a`` or ``build/views/b``. The constraints and timing models
of each grade are written into a folder of their own in it.

=================  ==================================  ==========================================
View               Files                               Content
=================  ==================================  ==========================================
Layout             ``ddu.gds``                         final layout, filler cells included
Abstract           ``ddu.lef``                         pins and blockages, occupied layers bloated
Netlist            ``ddu.v``                           without tap and filler cells
Parasitics         ``ddu_SS.spef``, ``ddu_TT.spef``,   the extraction of the final database
                   ``ddu_FF.spef``
Constraints        ``ddu_SS.sdc``, ``ddu_TT.sdc``,     functional mode, one file a corner, in the
                   ``ddu_FF.sdc``                      grade's folder
Timing models      ``ddu_SS.lib``, ``ddu_TT.lib``,     one model a corner, each written in a
                   ``ddu_FF.lib``                      session of its own, in the grade's folder
=================  ==================================  ==========================================

The grades and the folders of their constraints and models are listed below.
The first line of each constraint file names its grade and corner. The bounds
on ``rst_n`` and ``s_axil_aresetn`` are one period of ``core_clk`` and of
``lite_clk``.

=========  ==========  ===============  ===============
Grade      Folder      ``core_clk``     ``lite_clk``
                       period (ps)      period (ps)
=========  ==========  ===============  ===============
800 MHz    ``800mhz``  1,250            2,500
900 MHz    ``900mhz``  1,111            2,222
=========  ==========  ===============  ===============

The constraints of a grade must be used with that grade's models. The models of
the two grades are the same within 0.0001 ps (views of revision A of
``release-11``), because a model holds the block's delays and its checks against ``clk`` but no
clock period and no bound.

Each constraint file stands alone. Its port delays are numbers, taken from the
budgets of section 4 and the mean clock arrival from the pin at that corner,
and ``clk`` has no driving cell but the transition that the driving cell of
the sign-off constraints gives at the port, so that the models do not count
that cell's delay. ``lite_clk`` is also named on ``clk`` and stopped there,
and the AXI4-Lite ports are constrained against ``core_clk`` with two-cycle
multicycle paths, because the master launches and samples only on the ``clk``
edges that ``lite_phase`` marks (section 3). Each model thus has setup, hold
and clock-to-output arcs of the AXI4-Lite ports against ``clk``. The models
carry no OCV derate, which is the integrator's to apply.

The views have known limits, which are listed below.

- The kit has one set of extraction rules, so the three SPEF files are the
  same extraction.
- The models' clock-tree arcs on ``clk`` cover ``core_clk``. The insertion
  delay of ``lite_clk`` is given in section 2.2.
- The port slacks of a model differ from sign-off's by up to 25 ps (views of
  ``release-10``), because the constraints count from the mean arrival
  without derates, while sign-off counts from a reference register with
  derates.
- The constraints and models are of the functional mode. The shift mode is
  not among the views.
- The scan chain order is written by the flow into the final variant's results
  (``scan_chains.txt``) and is not copied with the views.


2. Clocks
=========

2.1 Clock pin
-------------

``clk`` is the only clock input. It sits on M5 on the south edge at
x = 144.3 um. Inside the block it drives the SLVT root buffer of the tree, the
divider flip-flop and the clock multiplexer of the clock entry, which makes
``lite_clk``, all beside the pin. The load that the pin puts on the spine leaf
is listed below. It holds the pins and the wire of the ``clk`` net, the larger
of the rise and fall figures, without the 8 fF port load of the constraints,
and the transition at the pin with the constraints' driving cell. It was
measured on the final database of ``release-11`` by the flow's clock figures
script (section 2.2), and it is the same at both grades.

========  ==========  ===============
Corner    Load (fF)   Transition (ps)
========  ==========  ===============
SS        5.2         57.4
TT        5.4         36.9
FF        5.9         26.5
========  ==========  ===============

2.2 Insertion delay and skew
----------------------------

Insertion delay is the arrival of the rising edge at the clock pins of the
sinks, measured from the ``clk`` pin. Sinks are the flip-flops, the latches
and the SRAM clock pins. Clock gates and the divider flip-flop are not sinks,
and the spare flip-flops, whose clock pins are tied, are left out. The
driving cell's delay at the pin belongs to the spine leaf and is not counted,
but its output slew is. Skew is the latest less the earliest arrival. These
figures are without OCV derates. The last column is the latest arrival with
the driving cell's delay and the 5% late derate of the constraints.

The figures below were measured on the final database of ``release-11`` by
``flow/clock_figures.tcl``, one corner per session with that corner's
libraries and the sign-off extraction, in functional mode. They are
regenerated by running the script once for each corner on sign-off's copy of
the final database (``layout/final.odb`` in its output folder) and its
extraction of that corner; the script stops if a loaded driver lacks
parasitics, as it does when that extraction is read onto the flow's own
database, whose names differ. They were taken from the 800 MHz sign-off's
copy. The clock period does not enter them, so they hold at both grades. At
SS they equal those of the clock check in ``make signoff``.

=======  ============  =====  ========  =======  =======  ======  ===============
Corner   Clock         Sinks  Earliest  Mean     Latest   Skew    Latest with the
                                                                  driving cell,
                                                                  derated
=======  ============  =====  ========  =======  =======  ======  ===============
SS       ``core_clk``  4650   209.2     228.7    281.2    72.0    321.3
SS       ``lite_clk``  161    293.5     301.4    318.0    24.5    360.0
TT       ``core_clk``  4650   164.3     180.5    230.8    66.5    259.0
TT       ``lite_clk``  161    216.5     225.3    238.5    21.9    266.9
FF       ``core_clk``  4650   141.5     156.1    206.6    65.1    228.7
FF       ``lite_clk``  161    173.7     184.2    196.8    23.1    218.4
=======  ============  =====  ========  =======  =======  ======  ===============

All times are in ps. The limits are 350 ps on ``core_clk``, 420 ps on
``lite_clk`` and 80 ps of skew, at SS without derates, at both grades. The
margins are 68.8 ps (``core_clk``) and 102.0 ps (``lite_clk``) on insertion
delay, and 8.0 ps (``core_clk``) and 55.5 ps (``lite_clk``) on skew. The
specification, section 16, asks for 20 ps below each limit, because revision B
adds a sink. The skew of ``core_clk``, 72.0 ps, misses this aim by 12.0 ps and
lies 8.0 ps under the limit itself. The other three margins meet the aim.
The clock check passes, because it judges the limits themselves. The latest
``core_clk`` sink is an operand SRAM's clock pin
(``u_operand_store/g_bank[2].u_dividend/u_macro``), and the earliest is a
staging register in unpack.

2.3 Reference arrivals and the spine leaf
-----------------------------------------

The port budgets of section 4 count from the mean clock arrival at the port
registers, and the constraints take it at the register nearest the mean. The
mean arrivals that sign-off reports for the final database of ``release-11``,
with the constraints' driving cell, are listed below. They are the same at
both grades.

=======  ============  ============  ====================
Corner   ``core_clk``  ``lite_clk``  ``lite_clk`` later
                                     by
=======  ============  ============  ====================
SS       246.9         319.8         72.9
TT       191.2         236.5         45.2
FF       163.2         191.7         28.5
=======  ============  ============  ====================

All times are in ps and hold the driving cell's delay. The port budgets hold
as stated when the fabric stop's registers that face the block are clocked at
the ``core_clk`` arrival of the same corner. A clock that reaches the fabric
stop earlier takes the difference from the hold margin of the block's inputs
and from the setup margin of its outputs. A later clock takes it from the
setup margin of the inputs and the hold margin of the outputs. The margins
are those of section 4.

2.4 Divided clock at the boundary
---------------------------------

``lite_clk`` is not a port. The fabric stop runs its AXI4-Lite master on
``clk`` and follows ``lite_phase`` (section 3). The AXI4-Lite budgets count
from ``lite_clk``'s reference arrival, which lies after ``core_clk``'s by the
last column of the table in section 2.3. A master clocked at the ``core_clk``
arrival therefore launches that much earlier than the budgets assume. This is
taken from the hold margin of the AXI4-Lite inputs, whose worst hold slack at
FF is 11.8 ps with a minimum input delay of 0 (section 4). The master's
outputs must therefore not change at the block's pins within 16.7 ps
(28.5 less 11.8 ps) of its own clock edge at FF. The block's AXI4-Lite outputs
gain the same amount on hold and lose it on setup, where their worst slack at
SS is 1,234.4 ps at 800 MHz and 956.4 ps at 900 MHz.

2.5 Scan clock
--------------

In shift mode ``scan_clk`` enters on ``clk`` at 100 MHz at both grades and
reaches every chained register through the same tree, with the clock
multiplexer feeding ``clk`` to the ``lite_clk`` branch. Its insertion delay
and skew are not specified, and ``scan_clk`` is asynchronous to the
functional clocks. The mean arrival at the port registers that sign-off
reports for the final database of ``release-11`` is 246.3 ps at SS, 190.7 ps
at TT and 162.7 ps at FF. The clock figures script measures the functional
mode only.

2.6 Clock routing
-----------------

The clock nets above the leaves, which are the root, the trunk and the input
nets of the leaf buffers (109 nets in ``release-11``), carry a
double-spacing rule on M2 to M7 and are routed with it by the full detailed
route. The leaf nets keep the default rule. The ECO stage takes the rule off
the 109 nets before its incremental route, and they keep the wires of the full
route. The final database therefore carries no rule, and the nets that the
ECO stage routes again (634 in its functional-mode pass, 52 in its shift-mode
pass and 22 in its fast-corner pass in ``release-11``) keep only the default
spacing to the trunk. Sign-off's routing check holds every net to the LEF's
spacing.


3. Phase output
===============

``lite_phase`` is driven by the ``core_clk`` flip-flop ``lite_tick`` in the
clock entry. It is high in the core cycles that end with a rising edge of
``lite_clk`` and low during a core reset. It is timed as an output of the
fabric stop's group, with 600 ps, and its slack is given in section 4. The
master must take the phase again after every core reset, because ``lite_clk``
stops during a core reset and restarts in a fixed phase. The phase rules and
the edges after a reset are given in the interface specification, sections 2
and 9.1.


4. Port budgets
===============

The budgets below are the external delays of the specification, section 13.1,
counted from the reference arrivals of section 2.3. They are the same at both
grades. Every input is driven by a ``BUFx4_ASAP7_75t_R``, every port is loaded
with 8 fF and the minimum external delay is 0. The slacks are the block's
worst margins beyond each budget in functional mode, setup at SS at each grade
and hold at FF, from sign-off's timing of the final database of
``release-11``. Hold is the same at both grades. ``flow/port_figures.py`` lists
them, for every group, mode and corner, from the worst path of each endpoint
that the sign-off run writes. An output's figure is thus exact. An input's
figure is the worst over the endpoints whose worst path starts at one of its
ports, so a port path behind a worse register path at the same endpoint is
not seen; such a path still has at least the design's worst slack at that
corner and grade.

================================================  ============  ===  ========  =========  =========  =========
Ports                                             Clock         Dir  External  Setup      Setup      Hold
                                                                     (ps)      slack, SS  slack, SS  slack, FF
                                                                               800 MHz    900 MHz
================================================  ============  ===  ========  =========  =========  =========
``fill_valid``, ``fill_data``                     ``core_clk``  in   550       292.6      153.6      4.7
``drain_ready``                                   ``core_clk``  in   550       246.6      107.6      26.9
``fill_ready``, ``drain_valid``, ``drain_data``   ``core_clk``  out  600       389.8      250.8      46.0
``lite_phase``                                    ``core_clk``  out  600       373.0      234.0      105.0
``irq``                                           ``core_clk``  out  500       474.3      335.3      103.7
AXI4-Lite inputs                                  ``lite_clk``  in   1,100     793.8      515.8      11.8
AXI4-Lite outputs                                 ``lite_clk``  out  1,000     1,234.4    956.4      46.0
``scan_en``, ``scan_in``                          ``core_clk``  in   550       260.3      121.3      11.1
``scan_out``                                      ``core_clk``  out  600       295.0      156.0      85.2
================================================  ============  ===  ========  =========  =========  =========

``rst_n`` and ``s_axil_aresetn`` are asynchronous. Each reaches only the clear
of its reset synchronizer, within one period of its own clock. The bounds and
the slacks of these paths at SS are listed below.

=========  ====================  ==========  ==========
Grade      Port                  Bound (ps)  Slack, SS
                                             (ps)
=========  ====================  ==========  ==========
800 MHz    ``rst_n``             1,250       1,114.1
800 MHz    ``s_axil_aresetn``    2,500       2,438.7
900 MHz    ``rst_n``             1,111       975.1
900 MHz    ``s_axil_aresetn``    2,222       2,160.7
=========  ====================  ==========  ==========

``test_mode`` is static and has no delay. Sign-off's port skew check holds
the registers on port paths near the mean arrival at SS, within 62.5 ps
(``core_clk``) and 125 ps (``lite_clk``) at 800 MHz and within 55.6 ps and
111.1 ps at 900 MHz. In ``release-11`` the ``core_clk`` registers lie within
39.4 ps, 16.2 ps inside the 900 MHz bound, and the ``lite_clk`` registers
within 11.1 ps. The divider flip-flop, which is clocked from the pin ahead of
the tree, ends no scan chain (section 7), so it is not a port register.


5. Resets
=========

Each functional domain has its own reset, asserted asynchronously at its port
and released through a two-stage synchronizer in its own domain. Behind the
synchronizer the core reset passes three more ``core_clk`` stages and the lite
reset two more ``lite_clk`` stages, so the events at the ports come some
edges after the port changes. Only the AXI4-Lite handshake outputs fall with
``s_axil_aresetn`` itself, cleared asynchronously by the lite synchronizer's
output. The edges are listed in the interface
specification, section 9.1. ``clk`` must run while either reset is asserted.
What a reset of each domain alone does at the ports is summarized below, and
the full outcome is given in the interface specification, sections 9.2 to
9.4.

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - Reset
     - While asserted
     - Kept
     - After the release
   * - ``rst_n`` alone (core domain)
     - ``fill_ready``, ``drain_valid``, ``irq`` and ``lite_phase`` are low,
       the AXI4-Lite handshake outputs are low and ``lite_clk`` stops. Divides
       in flight and results not yet drained are lost, and FLAGS, IRQ_STATUS
       and STATUS are cleared.
     - CONTROL, BATCH_LENGTH, ROUNDING_MODE, IRQ_ENABLE, TABLE_HOLD and the
       tables. An AXI4-Lite transfer accepted before the reset.
     - The accepted transfer is answered. The master takes the phase again
       from ``lite_phase``, and the fill starts again at half 0.
   * - ``s_axil_aresetn`` alone (lite domain)
     - The AXI4-Lite handshake outputs are low from the fall, and no
       response is given. A transfer accepted before the fall can still take
       effect at the first ``lite_clk`` edge after it, or a table entry access
       at the second. ``fill_ready`` is
       low. The control registers take their reset values, so ``irq`` falls.
       The datapath and the drain go on.
     - FLAGS, IRQ_STATUS, STATUS and the tables. A half being filled keeps
       its length and mode.
     - The control registers hold their reset values, so CONTROL.ENABLE must
       be written again before a new half starts.

At power-up both resets are held low together for at least 4 core cycles with
``clk`` running and ``test_mode`` and ``scan_en`` at 0. ``s_axil_aresetn`` is
released with ``rst_n`` or later, never earlier, because the lite registers
take their reset on ``lite_clk`` edges, which run only once the core reset has
ended. The full order is given in the interface specification, section 9.5.
In test mode the synchronized resets are held inactive.


6. Power
========

6.1 Supply pins and grid
------------------------

The block's supply pins are its M7 straps, where the processor's grid lands
from above. There are 20 VDD and 20 VSS straps, each 0.544 um wide and running
from y = 2.151 um to 145.809 um. The VSS straps lie at x = 3.780 + 10.8 k um
and the VDD straps at x = 6.484 + 10.8 k um, for k from 0 to 19, as read from
the final database of ``release-11``. The grid, as the flow's grid script
builds it, is listed below.

=======  ===================================  ==========  ==========  ==========
Layer    Use                                  Width (um)  Pitch (um)  Direction
=======  ===================================  ==========  ==========  ==========
M1       followpins on the cell rows          0.018       0.54        rows
M2       rails over the followpins            0.018       0.54        rows
M5       core straps                          0.120       5.4         vertical
M6       core straps                          0.288       5.4         horizontal
M7       core straps and supply pins          0.544       10.8        vertical
M5       straps over each SRAM macro          0.120       2.16        vertical
M6       straps over each SRAM macro          0.288       4.32        horizontal
=======  ===================================  ==========  ==========  ==========

Signals are routed on M2 to M7, with M1 used for pin access only. No wire or
strap of the block lies on M8 or M9.

6.2 Static IR drop
------------------

Static IR drop must stay within 2.5% of the supply on each rail, 17.5 mV at
TT. The block is one level and takes the whole 2.5%, so drops in the
processor's grid above the M7 straps add to the figures below. The check
assumes a memory power that scales with the clock: 2.0 mW for each of the
twelve 256x64 macros and 1.0 mW for each of the three smaller ones at
800 MHz, 27.0 mW in all, and 2.25 mW and 1.125 mW at 900 MHz, 30.4 mW in all.
The logic power is taken at the activity of the bench's sustained workload,
run at each grade's period. The results of sign-off on the final database of
``release-11`` at TT are listed below.

=====================================  =================  =================
Figure                                 800 MHz            900 MHz
=====================================  =================  =================
Worst drop, VDD                        5.02 mV (0.72%)    5.64 mV (0.81%)
Worst drop, VSS                        4.97 mV (0.71%)    5.58 mV (0.80%)
Power in the check                     81.4 mW            91.3 mW
Of which on the macros                 61.2 mW            68.6 mW
=====================================  =================  =================

The power on the macros is the assumed memory power together with what the
macros' typical-only views give at the workload's activity, 34.2 mW at
800 MHz and 38.3 mW at 900 MHz, so the check carries more macro current than
the assumption alone.


7. Scan
=======

Scan has two signed-off modes. In functional mode ``test_mode`` and
``scan_en`` are held at 0. In shift mode both are held at 1 and ``clk``
carries ``scan_clk`` at 100 MHz at both grades. Test mode makes the clock
multiplexer feed ``clk`` to the ``lite_clk`` branch, holds the synchronized
resets inactive and turns off the asynchronous clear of the AXI4-Lite
handshake flip-flops. Capture is not a signed-off mode.

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The scan flip-flops
have an inverted output only, so each flip-flop stage inverts, while the
lockup latches do not. The reset synchronizers, the five AXI4-Lite handshake
flip-flops and the spare flip-flops are not in a chain. Each chain keeps the
flip-flops and the pin pair of the stitch after placement, and is ordered
again by clock arrival once the clock tree is built (specification, section
17). The placement of release 1.3 differs from that of release 1.2, so the
chains differ too, and test patterns must be made from this release's chain
list. The chains of the final database of ``release-11`` are listed below, as
counted from that list (``scan_chains.txt`` of variant ``base-eco``).

===============================  ===========  ==============
Chains                           Flip-flops   Lockup latches
                                 each         each
===============================  ===========  ==============
0 to 7, 10 to 13, 15             299          0
8, 14                            300          1
9                                299          1
===============================  ===========  ==============

The chains hold 4,786 flip-flops and 3 lockup latches. Chains 8, 9 and 14
each hold registers of both clocks, those of one clock first, and one lockup
latch where the chain passes from ``core_clk`` to ``lite_clk`` or back. Chain
9 starts with 11 ``lite_clk`` flip-flops, and chains 8 and 14 end with 56 and
86. The latch is clocked from the leaf of the flip-flop before it. The reset
stages behind the synchronizers are chained like other registers. The divider
flip-flop, clocked from the pin ahead of the tree, sits second to last in
chain 9, so that a ``core_clk`` flip-flop of the tree drives ``scan_out[9]``.
A full shift takes 300 cycles, 3.0 us at 100 MHz. The scan shift simulation
flushed all 16 chains of the final database of ``release-11``.

In shift mode every port has 3.0 ns for inputs and outputs. There the worst
``scan_in`` slack is 6,475.5 ps for setup at SS and 10.9 ps for hold at FF,
and the worst ``scan_out`` slack is 6,646.0 ps for setup at SS and 66.9 ps for
hold at FF, at both grades, from sign-off's timing of the final database of
``release-11`` as listed by ``flow/port_figures.py``. In shift mode the lite
registers are clocked through the clock multiplexer's bypass, so their paths
into ``core_clk`` registers have less hold margin than in functional mode.
The flow's ECO stage therefore repairs hold in shift mode as well. The worst
such path in shift mode has 5.0 ps at FF (the AXI4-Lite write data register
into the table write data register), and it is the worst path inside the
block in that mode. The block's worst hold slack at FF is 4.7 ps in
functional mode and 4.5 ps in shift mode, at both grades, on the input path
from ``fill_data[61]`` into the fill buffer's write register
(``u_fill/wr_dividend[61]``), with the minimum input delay of 0. The worst
path inside the block in functional mode has 5.9 ps, the scan input of a
staging register in unpack. A top that times the block flat, with its own
parasitics at the pins, should check these paths again in both modes.


8. Revision B
=============

Revision B is a metal-only respin of revision A. Its differences at the
boundary are listed below, as planned and as the ECO script of run
``release-11`` connected them on revision A's final database of the same run.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Revision A
     - Revision B
   * - Ports, pins, outline, supply pins
     - as in these notes
     - unchanged
   * - ROUNDING_MODE code 100
     - reserved, invalid operation and the default NaN
     - round half down
   * - FLAGS bit 5 (CLAMPED)
     - reads 0
     - sticky flag, write-one-to-clear
   * - Chain of ``scan_in[9]``
     - 299 flip-flops and 1 lockup latch
     - 300 flip-flops and 1 lockup latch, the flag added ahead of
       ``u_batch/flags[0]``
   * - Clock tree
     - as in section 2
     - one more sink on the ungated ``core_clk`` leaf
       ``clknet_leaf_4_clk_regs``, no cell changed
   * - Spare cells used
     - none
     - 4 gates and 1 flip-flop of the 30 gates and 1 flip-flop allowed

Revision A holds 35 spare groups with 1,488 spare cells, 93 of each of eight
types in LVT and in SLVT, and a tie cell in each group. With the tie cells
they take 210.3 um2, 2.51% of the cell area. All are free in revision A of
``release-11``, as ``flow/spare_map.tcl`` lists them from its final database.
The committed map of the groups (``runs/spare_map_a.csv``) and record of the
spares that revision B uses (``runs/spare_use_b.csv``) are those of release
1.1. Those of ``release-11`` are written by make into ``build/revb/spares``.

The spares that the ECO script connected in ``release-11`` are listed below,
from its log (``5_4_revb.log`` in the flow logs of variant ``base-revb``) and
the spare list ``revb_spares.txt`` that make keeps beside the results.

================  =====  ========================  =======================
Role              Group  Spare                     Cell
================  =====  ========================  =======================
flag              24     ``spare_24_sdfhx1_l_0``   ``SDFHx1_ASAP7_75t_L``
flag_next         24     ``spare_24_nor2x1_l_0``   ``NOR2x1_ASAP7_75t_L``
flag_next_n       24     ``spare_24_aoi21x1_l_0``  ``AOI21x1_ASAP7_75t_L``
flag_hold         24     ``spare_24_nor2x1_l_1``   ``NOR2x1_ASAP7_75t_L``
clear_window      24     ``spare_24_nor2x1_sl_0``  ``NOR2x1_ASAP7_75t_SL``
================  =====  ========================  =======================

The flag flip-flop ``spare_24_sdfhx1_l_0`` is clocked from
``clknet_leaf_4_clk_regs``, whose driver lies 8.0 um away, and is stitched
into chain 9 with a detour of 10.4 um. Three pins of existing cells move to
new nets, two of them in the reserved-mode decode, and the script touches 17
nets in all. Its detailed route ended with no violation.

Revision B's own checks on its final database of ``release-11`` passed, as
listed below from the run's log.

- The XOR of the base layers against revision A found all 17 base layers
  identical.
- The scan shift simulation flushed all 16 chains in 664 cycles, chain 9 at
  300 flip-flops.
- The four-state run passed.
- The clock check found 4,651 ``core_clk`` sinks with the latest arrival at
  281.2 ps and 72.0 ps of skew at SS, as in revision A, so the added sink
  leaves ``core_clk``'s skew 8.0 ps under its limit (section 2.2).
- The spare use record found 4 of 30 spare gates and 1 of 1 spare flip-flop
  used, and 4 other cells with changed pins, the flag's successor in chain 9
  among them.

The sign-offs of revision B at 800 MHz (``signoff/ddu_revb.toml``) and at
900 MHz (``signoff/ddu_900_revb.toml``) end SIGNOFF PASS with 29 checks
passed. Their ``frozen`` check found no change to the base layers, the
placement, the pins, the pin order or the outline, and one change to the
clock tree, the flag flip-flop ``spare_24_sdfhx1_l_0`` on the buffer of
``clknet_leaf_4_clk_regs``, which the exception of both configurations
names. The worst setup slack of revision B at SS is 147.9 ps at 800 MHz and 8.9 ps at
900 MHz, and its worst hold slack at FF is 3.7 ps at both grades, on the same
``fill_data[61]`` path as in revision A (section 7), from the timing of these
sign-offs as listed by ``flow/port_figures.py``.

The views of revision B are written by ``make views VIEWS_REVISION=b`` with
``VIEWS_GRADE=800`` or ``VIEWS_GRADE=900``, into ``build/views/b``. In
``release-11`` they were written at both grades.


9. Estimates
============

The SRAM macros have a typical view only, which is read at every corner with
10% derates. The figures that rest on these views are estimates, and they are
listed below with the slacks of sign-off's timing of the final database of
``release-11``, as listed by ``flow/port_figures.py``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Where it rests on the typical-only views
   * - Slack on paths into and out of the macros
     - The worst such setup slack at SS is 205.9 ps at 800 MHz and 66.9 ps at
       900 MHz, an operand macro's read data into unpack. The worst hold slack
       at a macro is 6.2 ps at FF at both grades, on a result macro's write
       data input.
   * - The table read in the return cycle
     - 218 ps after the clock edge in the typical view, about 240 ps with the
       derate (specification, section 13.2).
   * - Arrivals at the 15 SRAM clock pins in section 2.2
     - The pin capacitance is the typical one at every corner.
   * - Macro power in section 6.2
     - 34.2 mW of the 61.2 mW on the macros at 800 MHz, and 38.3 mW of the
       68.6 mW at 900 MHz, come from the typical views at the workload's
       activity.

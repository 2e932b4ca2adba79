First full pass to GDS and sign-off
===================================

Run ``full-1``. The flow of commit ``a3b1bc2`` with the RTL of commit
``20237c6`` (``make final``, 8 threads) took the block from synthesis to GDS
in one go, with scan chains stitched in the detailed-placement hook, the clock
tree and its repair in the tree hooks, global and detailed route, fill and the
GDS merge. The whole ``signoff run signoff/ddu.toml --record`` then ran on the
result at commit ``52e444c``, whose flow inputs are those of ``a3b1bc2``, and
again at commit ``f49f67a`` with the pending list renewed. The
project's own checks ran on the same database by hand, with the commands of
``make own-checks``.

Flow
----

Each stage is listed below with the figures of its own log. Setup and hold
at the clock tree and global route are those of the flow's sessions, which
load both corners.

====================  ============================================  ===========
Stage                 Result                                        Time
====================  ============================================  ===========
Synthesis             62,019 cells, 4,788 flip-flops                8 min
Floorplan             221.94 x 147.96 um, 54.11% at the start       2 min
Placement             66,131 instances with 5,058 taps              15 min
Scan stitch           16 chains of 298 to 299, 3 lockup latches     12 s
Clock tree, repair    setup +1.5 ps, hold +5.4 ps, 258 hold         18 min
                      buffers
Global route, repair  no overflow, 560,914 um, setup +0.2 ps,       20 min
                      hold +13.4 ps
Detailed route        64 iterations, 7 markers left, 746,335 vias   95 min
Fill, report, GDS     59% utilization of the core                   6 min
====================  ============================================  ===========

The clock tree and global route ran while other jobs shared the machine, so
their times are upper bounds. Detailed route took 11.9 GB.

Sign-off
--------

The first whole run (commit ``52e444c``) ended in ``SIGNOFF FAIL``, because
most checks also reported a stale pending row, written while the flow stopped
after placement. Those rows were removed and the rows below written, and the
whole run was made again on the same database (commit ``f49f67a``)::

    SIGNOFF OPEN ddu (not signed off): 24 passed; open: routing, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It passed lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, lvs, drc, power, ir, corners,
parasitics, sdc, constrained, exceptions and goals. The open classes are
listed below, each with its cause.

Routing
~~~~~~~

Seven M4 spacing markers remained from the 18th router iteration to the
last::

    fail rules/Metal_Spacing/M4: 7 ... inst:u_operand_store/g_bank[0].u_dividend/u_macro
    and u_operand_store/dividend_data[128] at 41.760 44.184 um ...

Each lies where two SRAMs are stacked without a gap: the operand store's two
rows, the result store's two rows, and the power table over the reciprocal
table. The lowest pin of a fakeram (``rd_out[0]``) lies 48 nm above its edge,
so the pin of the upper macro breaks the M4 spacing to the obstruction of the
macro below, however it is routed. ``flow/macro_place.tcl`` now leaves
0.96 um between stacked macros (run ``gap-1``).

Timing
~~~~~~

Setup in ``func`` at SS misses by 16.7 ps on 13 of 10,652 endpoints (TNS
-88.5 ps), all from ``u_sequencer/operand_b`` into the multiplier's
``carry_row`` register. The flow's own session had +0.2 ps after global route,
so extraction of the detailed routes cost about 17 ps on this path.

Hold in ``shift`` misses at every corner (-348 ps at SS, -277 ps at TT,
-235 ps at FF) on 96 to 103 endpoints, from the AXI4-Lite inputs into lite
registers. The clock path of the capturing register shows the cause::

    delaybuf_0_core_clk/Y ... delaybuf_13_core_clk/Y   0.2369 ... 0.4956
    u_clock_entry/u_lite_mux/Y (AO22x2_ASAP7_75t_L)    0.5367
    ...
    u_axil/read_address[6]$_DFFE_PP_/CLK                0.7318

The tree builder treated the clock mux like a clock gate and put 19 delay
buffers ahead of its ``clk`` input, which only test mode uses. In shift mode
the lite registers were then clocked about 440 ps after the core registers,
and the flow, whose constraints hold ``test_mode`` at 0, never saw that path.
``flow/cts_pre.tcl`` now takes that input off the root before the tree, and
``flow/cts_post.tcl`` joins it to the ``clk`` net afterwards (run ``gap-1``).

Electrical and clocks
~~~~~~~~~~~~~~~~~~~~~

``scan_out_buffer_9/Y`` slews 349 ps against 320 ps at SS. The BUFx2 that
drives ``scan_out[9]`` stands next to its chain's last flip-flop, about
120 um from the pin, and repair at global route saw less slew than
extraction gives. At TT, 11 of 4,791 clock pins slew more than 60 ps, the
worst 75.5 ps at ``u_axil/write_data[10]``, on the lite leaf farthest from the
clock entry.

DRC
~~~

The deck ran on 69 of the die's 345 windows, drawn at random, and found no
error beyond the 17 rules that stock blocks break too (24,771 markers, which
the check does not judge). LVS traced every net to its pins with no open or
short. The SRAMs are black boxes with their LEF pins in both.

Own checks
----------

The own checks gave the results below on the final database.

=================================  ==========================================
Check                              Result
=================================  ==========================================
Floorplan, pins, spares, chains    3,135 items pass; spares 2.36% in 35
                                   groups, farthest core point 26.8 um
SLVT share                         1.37% of cells
Insertion delay, skew (slow,       ``core_clk`` 349.9 ps, skew 69.3 ps;
extracted, no derates)             ``lite_clk`` 369.6 ps, skew 14.7 ps
Scan shift, final netlist          16 chains, 662 cycles, no miss
Scan shift with chain 5 cut        fails, 1 of 16 chains broken
Clock check on the placed          fails, a register on the port's net
database
=================================  ==========================================

The first floorplan check on the final database failed chains 1 and 2. Hold
repair had strung more than eight buffers onto ``scan_in[1]`` and part of
chain 2, and the chain trace stopped after eight. It now follows up to 64,
and the chains were then complete.

The core insertion delay meets its limit by 0.1 ps without derates, and is
about 367 ps with the SDC's 5% late derate. Two changes to the tree were tried
on the placed database of this run, each with the tree built and measured in a
session of its own (placement parasitics, slow corner):

=========================================  ============  ==========
Tree                                       ``core_clk``  Skew (ps)
                                           max (ps)
=========================================  ============  ==========
As in this run                             362.1         71.2
SRAM buffers fed one level further up      356.3         65.5
Clock gates held at the clock entry        406.9         60.8
=========================================  ============  ==========

Neither was kept. The tree builder pads the ungated register tree with four
delay buffers (about 86 ps) to match the clock gates' branches, whose own
trees are five buffers deep, and the port's driving cell takes another 41 ps
into a 21 fF net.

Not run
-------

Revision B, the hand-off views' use at a top level, and a second full pass with
the fixes above were not run. Run ``gap-1`` takes the fixed flow through global
route only.

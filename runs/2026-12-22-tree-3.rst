Leaf buffers and the clock-pin slew at TT
=========================================

Run ``tree-3`` (flow variant ``t4``) took the placed database of run
``full-3`` through the clock tree and global route at 8 threads, with the flow
of commit ``a9c5fba``. It was run for the one class that sign-off left open
on ``full3-eco``: the clock-pin slew at the typical corner, 117.0 ps against
60 ps on 17 of 4,800 pins.

Cause
-----

Sixteen of the pins are the sinks of ``clknet_2_1_0_u_regs/register_file_clk``,
a level-2 net of the register-file clock gate's tree. The 49 sinks of that
tree get no sink clustering, so the tree builder stops its H-tree at four
sub-regions of about 13 sinks and puts each buffer at the branch point of its
sub-region. ``clkbuf_2_1_0`` stood at (72.4, 102.7) um and its sinks at x = 95.9
to 124.1 um, y = 113 to 119 um, so the whole load hung at the end of a wire of
25 to 50 um. The global router gives the clock layers (M4 up) only to clock
nets that drive no register: the route guide of this net is M2 and M3, and
the extracted net carries 5.2 kohm (a 19.4 um M2 segment alone is 747 ohm).
The tree builder had sized it with the M5 estimate.

The seventeenth pin is the divider's clock pin on the port's net. That net ran
60 um from the pin to the roots of the register and SRAM trees
(``clkbuf_0_clk`` at y = 49.7 um) with 8.4 fF of wire, and read 60.5 ps.

Fix
---

``flow/clock_leaves.tcl``, sourced by ``cts_post.tcl`` once the tree is built:

- every leaf buffer further than 8 um from the centre of its sinks moves
  there, with its dummy loads, so that the long wire becomes its input net,
  which is routed on the clock layers,
- a sink further than 30 um from that centre gets a copy of the buffer,
  driven from the same input net (``irq_enable`` lay 80 um from the ten other
  sinks of ``clknet_2_0_0``),
- a root buffer (``clkbuf_root``, BUFx16f SLVT) at the pin drives the tree
  roots, and the port's net keeps only the divider and the clock
  multiplexer's test-mode input, so that ``lite_clk``'s path is unchanged.

The tree step moved 19 leaf buffers and split 9 of 381.

Before and after
----------------

Clock-pin slew at TT with the global-route parasitics of each run's
``5_1_grt.odb`` (functional constraints, worst pin of each net):

================================================  ==========  ==========
Net                                               ``full-3``  ``tree-3``
================================================  ==========  ==========
``clknet_2_1_0_u_regs/register_file_clk``          140.2        21.6
``clk`` (divider clock pin)                         66.1        37.8
``clknet_4_8__leaf_lite_clk_regs``                  49.7        12.0
``clknet_2_0_0_u_regs/register_file_clk``           49.1        16.1
Worst clock pin                                    140.2        37.8
================================================  ==========  ==========

``flow/check_clocks.tcl`` on the same databases, SS, global-route parasitics
(``full-3`` read 306.2 and 397.6 ps once extracted):

=========================  ==========  ==========  ==========
Figure (ps)                ``full-3``  ``tree-3``  Limit
=========================  ==========  ==========  ==========
``core_clk`` latest sink    333.2       317.4       350
``core_clk`` skew            72.9        57.4        80
``lite_clk`` latest sink    431.8       403.3       420
``lite_clk`` skew            59.7        41.5        80
=========================  ==========  ==========  ==========

The repair after the tree ended at +22.4 ps setup and +19.0 ps hold against
its 20 ps margins (``full-3``: +20.4 and +19.8), with 7,362 hold buffers
(7,675). Global route repaired 471 setup endpoints (483).

Not checked
-----------

The run stopped at global route. The extracted figures come from the full
run that follows from a clean clone.

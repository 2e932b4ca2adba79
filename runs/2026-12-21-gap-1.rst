Stacked SRAM gap and test-mode clock, through global route
==========================================================

Run ``gap-1``, the flow of commit ``5bb2051`` from the synthesized netlist of
run ``full-1`` (copied into the flow variant ``gap``) through floorplan,
placement, clock tree and global route, at 8 threads. It tries the two fixes
that run ``full-1`` called for before a second full pass.

- ``flow/macro_place.tcl`` leaves 0.96 um between stacked SRAMs, so the lowest
  pin of the upper macro no longer lies within M4 spacing of the obstruction
  below.
- ``flow/cts_pre.tcl`` takes the clock mux's test-mode input (``A1``) off the
  root before the tree, and ``flow/cts_post.tcl`` joins it to the ``clk`` net
  afterwards, so the tree builder no longer pads it with delay buffers.

The log confirms the second fix::

    [INFO FLW-9112] u_clock_entry\/u_lite_mux/A1 on clk

Results
-------

The placed database passes ``flow/check_floorplan.py`` (3,135 items) and the
SLVT check (1.19%). Global route has no overflow. The flow's own sessions,
which load both corners and leave ``scan_en`` free, report the slack below.

=========================  ===========  ==========  =========  ==========
Run                        Overflow     Wire (um)   Setup      Hold
                                                    (ps)       (ps)
=========================  ===========  ==========  =========  ==========
``full-1``, global route   0            560,914     +0.2       +13.4
``gap-1``, global route    0            572,121     +0.0       -31.9
=========================  ===========  ==========  =========  ==========

The hold that ``gap-1`` leaves is on ``scan_en`` into test enables, for example
``u_axil/response_full/SE``. Neither signed-off mode times it, because both
hold ``scan_en`` constant, but the flow's constraints leave it free. The clock
tree step inserted 2,393 hold buffers against 258 in ``full-1``, and the cause
of that difference has not been found. (Corrected by run ``tree-2``: both
figures are the tool's count for its last pass only. The two databases hold
8,137 and 8,164 hold buffers, almost all on scan shift paths.)

The shift-mode fix was compared in sessions of one corner (slow) on both
global-route databases with placement parasitics. That estimate is rough, and
only the difference between the two runs is quoted. The hold slack of
``s_axil_arvalid`` into ``u_axil/read_address[6]`` in ``shift`` moved from
-698 ps to -243 ps. The 455 ps gained are about the delay of the buffers that
stood ahead of the mux in ``full-1``.

Not run
-------

Detailed route, GDS and sign-off were not run on this variant, so neither
fix has been confirmed by ``signoff``. The cause of the added hold buffers and
the setup and slew misses of ``full-1`` are still open.

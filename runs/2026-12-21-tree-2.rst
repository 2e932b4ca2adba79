SLVT clock tree and the cause of the hold buffers
=================================================

Run ``tree-2`` took the placed database of run ``gap-1`` (flow variant
``slvt``) through the clock tree and global route at 8 threads, with three
changes against the flow of commit ``5bb2051``:

- the tree's buffers in SLVT (``BUFx8``, ``BUFx12`` and ``BUFx16f``), and the
  eight clock gates swapped from ``ICGx2`` RVT to SLVT before the tree is built,
- a setup margin of 20 ps in the repair after the tree and at global route,
- a slew margin of 20% in the repair at global route.

It was run for section 6 of the closure list, the insertion delay margin, and
answers item 2, why run ``gap-1`` appeared to need 2,393 hold buffers where
``full-1`` needed 258.

Hold buffers
------------

Neither figure was a count of buffers. ``repair_timing`` prints the buffers of
its last pass only, and both runs went through several passes. Counting the
cells named ``hold*`` in each ``4_cts.odb`` gives the real figures:

==========  =====================  ====================
Run         Printed by the tool    Cells in the database
==========  =====================  ====================
``full-1``    258                    8,164
``gap-1``   2,393                    8,137
``tree-2``  2,076                    7,129
==========  =====================  ====================

Both runs added about 3.5% of cell area in hold buffers. Following each buffer
to the first pin that is not another hold buffer shows where they serve in
``gap-1``: 4,574 end on a scan flop's ``SI`` pin and 979 on a buffer in front
of one, against 269 on a ``D`` pin. The cause is the shift path from one
flop's ``QN`` to the next flop's ``SI``. It has no logic, so at the fast corner
its slack is about the clock-to-output delay less the ``SI`` hold time (2 to
12 ps in the kit's tables), the hold uncertainty of 8 ps and the skew between
the two leaves. The flow repairs every such path up to its hold margin of
20 ps, which takes one or two buffers for most of the 4,779 chain links. The
flow's sessions load both corners, but the divided clock's mixed latency is
not the cause here: the lite domain holds 150 of the 4,779 scan flops.

The hold margin stays at 20 ps, because sign-off's fast corner read 6.5 ps of
hold slack in ``func`` in run ``full-1`` after that margin. SLVT clock
buffers cut the skew between leaves and with it about 1,000 buffers.

Clock tree
----------

``flow/check_clocks.tcl`` on the two ``4_cts.odb`` databases, with placement
parasitics and clock wires on M5 (a rough estimate; run ``full-1`` read
397.6 ps here and 349.9 ps once extracted):

=============================  ==========  ==========  ==========  ==========
Figure (ps, slow corner)       ``gap-1``   ``tree-2``  Change      Limit
=============================  ==========  ==========  ==========  ==========
``core_clk`` latest sink        397.6       307.4       -90.2       350
``core_clk`` mean               325.6       271.4       -54.2
``core_clk`` skew                96.0        54.3       -41.7       80
``lite_clk`` latest sink        402.4       378.6       -23.8       420
``lite_clk`` skew                19.3        11.2        -8.1       80
=============================  ==========  ==========  ==========  ==========

The SLVT share of the placed and clocked database rose from 1.19% to 2.11% of
cells (``flow/check_vt.py``), against the cap of 28%.

Timing
------

After the tree's repair the flow read +19.8 ps of setup against the 20 ps
margin. Global route had no overflow (570,638 um of wire). It started from
-77.2 ps with the margin, against -72.7 ps without margin in ``full-1``, so the
tree gained about 15 ps on the same paths. Repair there ended at +20.0 ps
against the 20 ps margin. The worst hold, -26.5 ps, was on ``scan_en`` into
the test enable of ``u_axil/response_full``.

Decision
--------

The SLVT tree, the SLVT clock gates and both margins go into the flow. The SRAM
clock buffers and the clock mux, which the tree hooks place themselves, move to
SLVT as well. This run did not have the flow constraint that cuts ``scan_en``
paths, so its repair also worked on those paths, which no signed-off mode
times.

Not run
-------

Detailed route, extraction and sign-off were not run on this variant.

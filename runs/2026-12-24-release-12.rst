Release 1.3: run release-12, one make signoff of one commit
==========================================================

Run ``release-12`` is the run of record for release 1.3. A clean clone of
commit ``94a8697``, with an empty ``build/`` and an empty HOME, ran ``make
signoff`` once, from 10:32:05 to 13:17:39 (2 h 45 min 34 s, 8 flow
threads), and it ended with status 0::

    signoff: A own checks 0, A sign-off at 900 MHz 0 and at 800 MHz 0, B ECO and own checks 0,
      B sign-off at 900 MHz 0 and at 800 MHz 0, records 0, views 0, cell table and hold correlation 0 (0 is a pass)

Commit ``94a8697`` holds the RTL of ``ca964d7``, the flow of ``e79c07a``
(the ECO stage's third hold pass) and the revision-B configurations of
``86b79b8`` (``[frozen]`` excepts ``spare_24_sdfhx1_l_0``). Between
``ca964d7`` and ``94a8697`` only ``flow/Makefile.flow``, ``flow/eco.tcl``,
the two revision-B configurations, ``signoff/pending``, the documents, the
bench and the four-state bench's comment changed. The make target rebuilt
every level: synthesis, floorplan, placement, tree, route, the ECO stage's
three passes, revision B's ECO, every own check of both revisions, the four
sign-offs, the records, the views of both revisions at both grades, the cell
table and the hold correlation.

Sign-off
--------

::

    SIGNOFF PASS ddu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ddu_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ddu_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ddu_900_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check of both revisions passed, among them
``OUTLINE SAME: 349 pins, 15 macros`` with its fault runs and
``XOR PASS: 17 base layers identical`` with its fault run.

The same layout as release-11
-----------------------------

The run repeated run ``release-11`` exactly, as the flow does at a fixed
thread count. What was compared, between this run's clone and that of
``release-11`` (``/var/cache`` of the build machine, not kept):

- ``runs/signoff.csv`` from ``--record`` of the four sign-offs: byte
  identical to the committed file of ``release-11`` (60 rows).
- The final GDS of the flow (``base``), of revision A (``base-eco``) and of
  revision B (``base-revb``): identical by klayout's layout comparison
  (``LayoutDiff``). The files differ in their bytes only by the time stamps
  that the writers put in; the SPEF files differ only in their ``*DATE``
  line.
- The synthesized netlist and the placement and tree databases: byte
  identical. The routed database has the same wire length (462,644 um) and
  via count (731,512).
- The ECO passes changed the same cells: 280 (func), 60 (shift) and 44
  (fast), rerouting 634, 52 and 22 nets.
- Sign-off's timing reports of all four configurations: identical but for
  the clone's path in the command files.
- The clock check (``core_clk`` latest 281.2 ps at the dividend macro of
  operand bank 2, skew 72.0 ps; ``lite_clk`` 318.0 and 24.5 ps), the cell
  table, the hold correlation summary, the spare map of A and the spare use
  of B: identical.
- The views' Liberty, LEF and netlist of both revisions at both grades:
  identical.
- The layout picture: pixel identical (0 pixels differ); it is committed
  again from this run.

So every figure of ``runs/2026-12-24-release-11.rst`` stands for this run:
setup in ``func`` at SS +147.8 ps at 800 MHz and +8.8 ps at 900 MHz, hold
at FF +4.7 ps (``func``) and +4.5 ps (``shift``) on ``fill_data[61]`` into
``u_fill/wr_dividend[61]``, power 81.40 and 91.27 mW at the workload, static
IR drop 0.72% and 0.81%, 65,850 cells on 8,371.6 um2 with 1,297 hold
buffers, SLVT 4.02%, revision B with 4 spare gates and
``spare_24_sdfhx1_l_0`` (setup +147.9 and +8.9 ps, hold 5.0 and 3.7 ps).
That record gives the paths, the cell make-up and the hold correlation.

Misses
------

- ``core_clk`` skew 72.0 ps: within the 80 ps limit and 12.0 ps over the
  specification's aim of 20 ps below it (``signoff/pending``).
- Cell area 8,371.6 um2, over release 1.1's aim of 8,300 um2 and within the
  9,000 um2 of the 900 MHz grade.

Not run or not judged
---------------------

- The views are written and not judged by any check.
- The ``rtl`` check rests 12 of 15,660 compare points (15,662 in
  revision B) on 20,000 random cycles, and ``drc`` reads 69 of the die's 345 windows, as sign-off
  reports.
- make signoff's check that each configuration recorded rows in
  ``runs/signoff.csv`` is met by the committed rows too, so it would not
  see a configuration that recorded nothing; here the rows were written
  again and came out identical.

Release pass: full-4 from a clean clone
=======================================

Run ``full-4`` was ``make signoff`` in a clean clone of commit ``a9c5fba``
(RTL of ``4e79fd8`` with the part-select of ``accd65d``, the leaf and root
buffers of run ``tree-3``), flow variant ``base``, at 8 threads, started at
01:04 and ended at 04:33. Before its own checks began, the clone was brought
to commit ``d93f3f5`` by a pull, which changed no input of the flow: its own
checks therefore judged insertion delay from the ``clk`` pin as specified,
and sign-off read the emptied pending list. Placement was the same database as
that of ``full-3`` (the same checksum after detailed placement).

The run ended ``SIGNOFF FAIL`` on one class, ``electrical``. Run ``eco-2``
then repeated the ECO stage with its cause fixed, and is recorded below.

Flow
----

The flow's steps took the times listed below.

===============================  ===================================
Step                             Result
===============================  ===================================
Synthesis                        62,030 standard cells, 4,792 flops,
                                 5 min 53 s
Placement                        16 min 27 s, same database as
                                 ``full-3``
Clock tree                       19 leaf buffers moved, 9 split, the
                                 root buffer added; 7,362 hold
                                 buffers; 8 min 18 s
Global route                     16 min 17 s
Detailed route                   0 violations, 62 min 13 s
ECO stage                        setup -1.7 ps and hold +9.9 ps
                                 extracted before repair; 260 cells
                                 changed, 574 nets routed again,
                                 25 min 25 s
===============================  ===================================

Own checks
----------

Every own check passed: ``check_floorplan.py`` 3,135 items (spares 2.38%,
farthest core point 26.9 um), SLVT 2.37% of cells, the scan shift simulation
(16 chains, 662 cycles) and the four-state run, each with its fault run
failing as it must. ``check_clocks.tcl`` read, at SS with the extracted
parasitics and without derates:

=========  ============  =========  ==========  =================
Clock      Latest, from  Margin     Skew        Latest with the
           the pin                              driving cell,
                                                derated
=========  ============  =========  ==========  =================
core_clk   278.9 ps      71.1 ps    60.4 ps     318.1 ps
lite_clk   354.0 ps      66.0 ps    41.8 ps     396.9 ps
=========  ============  =========  ==========  =================

The port's transition is 55.6 ps at SS (94.2 ps in ``full-3``), because the
port's net now ends at the root buffer beside the pin. The skew of
``core_clk`` is 19.6 ps below its limit, 0.4 ps short of the 20 ps that the
specification keeps for revision B. Its latest sink is an operand SRAM's
clock pin.

Sign-off
--------

``signoff run`` on ``base-eco``: 28 checks passed, ``electrical`` failed,
``record`` passed against the figures of ``full-3``. The main figures are
listed below.

==============================  ======================  ======================
Figure                          ``full-3``              ``full-4``
==============================  ======================  ======================
Setup, ``func`` SS / TT / FF    +9.0 / +313.5 / +403.0  +10.6 / +304.9 / +404.8
Hold, ``func`` SS / TT / FF     +38.6 / +25.0 / +11.7   +27.6 / +19.4 / +9.9
Hold, ``shift`` SS / TT / FF    +36.0 / +16.7 / +1.2    +28.1 / +17.4 / +4.1
Clock-pin slew at TT            117.0 ps (miss)         35.8 ps
Port skew, ``core_clk`` SS      16.6 ps                 30.2 ps
Electrical                      pass                    2 pins over at SS
IR drop                         0.97%                   0.98%
Power                           80.5 mW                 80.5 mW
Router and DRC markers          0 and 0                 0 and 0
==============================  ======================  ======================

All slacks are in ps. The clock-pin slew class is closed: the worst pin at TT
is the divider's, 35.8 ps against 60 ps.

Electrical miss
---------------

``contexts[1].reciprocal[15]/SI`` read 333 ps and ``wire19514/Y`` 329 ps at
SS, against 320 ps. Both are on a 120 um scan link that the ECO stage's
``repair_design`` had buffered with two ``HB1xp67`` cells, the kit's weakest
hold buffer. The flow's stages each call ``set_dont_use`` with the list that
bars ``*xp*`` cells, and ``flow/eco.tcl`` did not, so its repair could pick
any buffer. Commit ``99b07fb`` applies the list in the ECO stage.

Run eco-2
---------

Run ``eco-2`` is ``make signoff`` in a clean clone of commit ``99b07fb`` with
the routed results of ``full-4`` (flow variant ``base``) copied in, so that
only the ECO stage, the own checks and the sign-off ran again. The clone's
tracked files were dated before the copied results, because the flow counts
its settings file among the inputs of every step.

The ECO stage read the same -1.7 ps of setup and +9.9 ps of hold before
repair. It found 18 slew violations and repaired them with 17 buffers and two
resizes, now from the flow's cell list, and took setup positive with seven
resizes (six Vt swaps). It found no hold to repair, changed 259 cells and
routed 570 nets again; the router's passes read 4,009, 351, 192, 2 and 0
violations. The stage took 26 min.

Every own check passed again: ``check_floorplan.py`` 3,135 items, SLVT 2.37%,
scan shift (16 chains, 662 cycles), the four-state run and every fault run.
``check_clocks.tcl`` read ``core_clk`` 278.8 ps from the pin with 60.3 ps of
skew and ``lite_clk`` 354.1 ps with 42.0 ps (317.9 and 397.0 ps with the
driving cell and the 5% late derate).

``signoff run signoff/ddu.toml -D variant=base-eco --record`` ended
``SIGNOFF PASS``: 28 checks passed, and frozen, antenna, rebuilt, levels,
faults and record had nothing to judge (the run wrote the record). The
figures are listed below.

==============================  ======================
Figure                          ``eco-2``
==============================  ======================
Setup, ``func`` SS / TT / FF    +6.2 / +304.9 / +403.9
Hold, ``func`` SS / TT / FF     +26.5 / +20.3 / +9.9
Setup, ``shift`` SS             +1,159.6
Hold, ``shift`` SS / TT / FF    +28.2 / +17.5 / +4.2
Clock-pin slew at TT            35.8 ps
Port skew, ``core_clk`` SS      30.0 ps
Electrical                      pass
IR drop                         0.98%
Power                           80.5 mW
Cells, final database           70,017, 58.5% of the core
Router and DRC markers          0 and 0 (DRC in 69 of 345 windows)
==============================  ======================

The make target went on to revision B, which was stopped in synthesis to free
the cores for the run of revision B on the same database in a clone of its
own (``make revb-signoff``, run ``revb-1``).

Not checked
-----------

``rtl`` rests 12 of 15,651 compare points on 20,000 random cycles and ``drc``
read 69 of 345 windows, as the tool reports. The whole ``make signoff`` chain
did not run in one piece: the flow to the routed database ran in ``full-4``,
and the ECO stage, the checks and sign-off of revision A in ``eco-2``.

Release 1.0: runs release-3 and release-4
=========================================

Both runs were ``make signoff`` in a clean clone of the repository, with an
empty home folder and an empty ``build/``, on a machine with 15 cores and 47
GB. The target takes revision A from RTL to GDS with the ECO stage, runs
revision A's own checks and ``signoff run signoff/ddu.toml --record``,
builds revision B on revision A's final database beside them, runs revision
B's own checks and ``signoff run signoff/ddu_revb.toml --record``, and writes
the views of both revisions. ``release-3`` ran on commit ``6d81106``;
``release-4`` ran on commit ``3bf444c``, which added one guard to the clock
check and the clock check of revision B (section "Between the runs").
``release-4`` is the release.

Run release-4
-------------

The run started at 15:31:09 and ended at 17:36:49 (2 h 5 min 40 s) with
status 0. Its last line was::

    signoff: A own checks 0, A sign-off 0, B ECO and own checks 0, B sign-off 0, views 0 (0 is a pass)

The steps took the times listed below, from the file times of their results.
The run was slower than ``release-3`` because the figures of the section
"Between the runs" and a CI run of the same commit were taken beside it.

===============================  ===========================================
Step                             Result
===============================  ===========================================
Synthesis                        62,030 standard cells, 3 min 26 s
Floorplan                        1 min 2 s
Placement                        5 min 56 s
Clock tree                       7,362 hold buffers, 4 min 25 s
Global route                     8 min 54 s
Detailed route and fill          0 violations, 23 min 53 s
Final database                   30 s
Final report, ECO stage, GDS     setup -1.7 ps and hold +9.9 ps extracted
                                 before repair; 259 cells changed, 570
                                 nets routed again; 17 min 33 s
Revision A, own checks           5 min 15 s, all passed
Revision A, sign-off             22 min 43 s, SIGNOFF PASS, 28 checks
Revision B, synthesis and ECO    beside revision A's checks, GDS 16 min 8 s
                                 after revision A's; router passes at 170,
                                 8, 4 and 0 violations; own checks passed
Revision B, sign-off             22 min 53 s, SIGNOFF PASS, 29 checks
Views of both revisions          9 min 4 s
===============================  ===========================================

Revision A's sign-off passed 28 checks, and ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge (the
run wrote the record). Revision B's passed 29, among them ``frozen`` against
revision A's routed database and ``equiv`` against the resynthesized patched
RTL; ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had
nothing to judge. The figures that both wrote into ``runs/signoff.csv`` were
byte for byte those of ``release-3`` and of the earlier runs ``eco-2`` and
``revb-1``. The main ones are listed below, in ps.

==============================  ==========================
Figure                          Revisions A and B
==============================  ==========================
Setup, ``func`` SS / TT / FF    +6.2 / +304.9 / +403.9
Hold, ``func`` SS / TT / FF     +26.5 / +20.3 / +9.9
Hold, ``shift`` SS / TT / FF    +28.2 / +17.5 / +4.2
Clock-pin slew at TT            35.8
Port skew, SS                   30.0 (``core_clk``),
                                17.0 (``lite_clk``)
==============================  ==========================

The own checks of revision A printed: ``check_floorplan.py`` 3,135 items
passed, SLVT 2.37% of cells, and from the clock check, with parasitics on
every loaded driver (1,795 drivers without a load and without a wire),
``core_clk`` 278.8 ps latest with 60.3 ps of skew and ``lite_clk`` 354.1 ps
with 42.0 ps; both fault runs of the clock check failed as they must. The
scan shift simulation flushed 16 chains in 662 cycles and the four-state run
passed, each with its fault run failing. Revision B's own checks printed 4 of
30 spare gates and 1 of 1 spare flip-flop, all in group 24; chain 9 at 300
(664 cycles); the four-state run passed; the clock check read 4,652
``core_clk`` sinks with the same 278.8 ps and 60.3 ps; 17 base layers
identical, with the XOR's fault run failing on V0; the spare map and use
with their fault runs. The spare map and use, the integration notes' port
figures (``flow/port_figures.py``) and clock figures (``flow/clock_figures.tcl``
at SS, TT and FF) and the layout picture came out as those of ``release-3``.

``signoff run signoff/ddu.toml -D variant=base-eco --release`` on this run's
revision A, with its own output folder and without ``--record``, ended
``SIGNOFF PASS``: 29 checks passed, among them ``record``, whose 17 items
compared the figures with ``runs/signoff.csv``; ``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge.

Run release-3
-------------

The run started at 13:28:31 and ended at 15:14:15 (1 h 45 min 44 s) with
status 0. Its last line was::

    signoff: A own checks 0, A sign-off 0, B ECO and own checks 0, B sign-off 0, views 0 (0 is a pass)

The steps took the times listed below, from the file times of their results.

===============================  ===========================================
Step                             Result
===============================  ===========================================
Synthesis                        62,030 standard cells, 2 min 44 s
Floorplan                        52 s
Placement                        4 min 47 s
Clock tree                       7,362 hold buffers, 3 min 37 s
Global route                     6 min 43 s
Detailed route and fill          0 violations, 20 min 49 s
Final database                   26 s
Final report, ECO stage, GDS     setup -1.7 ps and hold +9.9 ps extracted
                                 before repair; 259 cells changed, 570
                                 nets routed again; 16 min 2 s
Revision A, own checks           4 min 34 s, all passed
Revision A, sign-off             18 min 25 s, SIGNOFF PASS, 28 checks
Revision B, synthesis and ECO    beside revision A's checks, GDS 14 min 15 s
                                 after revision A's; own checks passed
Revision B, sign-off             18 min 44 s, SIGNOFF PASS, 29 checks
Views of both revisions          7 min 55 s
===============================  ===========================================

Both sign-offs wrote into ``runs/signoff.csv`` exactly the figures that runs
``eco-2`` and ``revb-1`` had written (the file was unchanged byte for byte).
The own checks printed the same figures as well: ``check_floorplan.py`` 3,135
items passed, SLVT 2.37% of cells, ``core_clk`` 278.8 ps latest with 60.3 ps
of skew and ``lite_clk`` 354.1 ps with 42.0 ps, 16 chains flushed in 662
cycles, and for revision B 4 of 30 spare gates and 1 of 1 spare flip-flop in
group 24, chain 9 at 300 (664 cycles), 17 base layers identical. The spare
map and spare use were the same files as those in ``runs/``, and the layout
picture was the same pixel for pixel. The flow repeats exactly at its 8
threads.

``signoff run signoff/ddu.toml -D variant=base-eco --release`` on this run's
revision A, with its own output folder and without ``--record``, ended
``SIGNOFF PASS``: 29 checks passed, among them ``record``, which compared the
figures with ``runs/signoff.csv``; ``frozen``, ``antenna``, ``rebuilt``,
``levels`` and ``faults`` had nothing to judge.

Between the runs
----------------

The integration notes' clock figures are measured by hand with
``flow/clock_figures.tcl``, one corner per session. Read with sign-off's
extraction onto the flow's final database, the script printed 1,001 warnings
of names not found and figures that looked plausible: at SS, ``core_clk``
183.8 ps earliest, 276.5 ps latest and 92.6 ps of skew, against 218.5, 278.8
and 60.3 ps from the clock check. Sign-off extracts its own copy of the
database (``layout/final.odb`` in its output folder), whose flattened names
are escaped differently, so 9,142 drivers with loads went without
parasitics. Read onto that copy, the same extraction gives the clock check's
figures exactly, and that is how the integration notes' figures were taken.

The clock check (``flow/check_clocks.tcl``) reads a SPEF in the same way, so
it could have passed on figures with missing parasitics. Commit ``3bf444c``
puts ``read_annotated_spef`` in ``flow/clock_sinks.tcl`` for both scripts:
after the read it lists the drivers without parasitics or with a part of
them, and fails if any of them has a load (drivers without a load, 1,795 in
revision A's database: unused inputs, the tree's dummy loads and the spare
cells' outputs, have no wire). The new fault run ``check-clocks-spef-fault``
gives the check a copy of the final SPEF with every second net removed, and
the check must fail; on ``release-3``'s database it failed with 34,686
loaded drivers without parasitics. Read by hand on ``release-3``'s databases,
the check passed with the same figures on both revisions, and the figures
script stopped on the mismatched pair (9,142 loaded drivers) and gave the
figures of the notes on the matched one. The same commit added
``revb-check-clocks`` to revision B's own checks, where the clock check had
been run by hand.

What was not checked
--------------------

- No check judges the hand-off views; ``make views`` checks only that every
  file was written and prints the count of AXI4-Lite arcs of each model.
- ``rtl`` rests 12 of 15,651 compare points on random cycles, and ``drc``
  read 69 of the die's 345 windows, as ``signoff`` reports.
- Revision B's scan shift simulation and four-state run have no fault run of
  their own; the same scripts fail on revision A's faulted inputs.
- ``--release`` was run on revision A only. Revision B's configuration was
  signed off without it.

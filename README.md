# Umangite-DDU

The Umangite-DDU is the decimal64 divide unit of an enterprise database
processor, one per four-core cluster. It divides batches of decimal64 operands
in binary-integer encoding: operand pairs arrive on a 128-bit fill stream into
a double-buffered operand store, three divides share one 64 x 64 radix-4 Booth
multiplier in interleaved slots, and the quotients leave on a 64-bit drain
stream as they are written. A 32-bit AXI4-Lite slave on the divided clock holds
the batch length, the rounding mode, the sticky IEEE flags, the interrupt and
the three constant tables. The block is one flat level, `ddu`, in ASAP7 at
800 MHz and, on the same layout, in a 900 MHz grade, with 15 SRAM macros.

![Routed layout](runs/layout_final.png)

The picture is revision A's final database of run `release-12` without its
fill and tap cells: the operand store's eight macros in the south, the result
store's four in the south-east corner, the three tables in the north band,
and the standard cells of the datapath between them.

## Release 1.3, lite reset valids

Release 1.3 clears the AXI4-Lite handshake outputs from the fall of
`s_axil_aresetn`. The lite synchronizer's output clears the five handshake
flip-flops asynchronously (`axil_clear`, specification, section 11.3), so
`s_axil_bvalid` and `s_axil_rvalid` are low at every `lite_clk` edge of a
lite reset, as the AXI protocol asks of a slave (interface specification,
sections 9.1 and 9.3). The bench run `reset_edges` checks both valids low at
every edge from the fall until the handshakes return, with a write and a
read accepted before the fall, with responses offered and not taken, and
with a reset of one core cycle, and then a new write and read.

The layout is new, and its ECO stage has a third pass that repairs hold
with the fast corner alone, as sign-off times it. Run `release-12` is one
`make signoff` in a clean clone of commit `94a8697`, with an empty
`build/` and HOME: it rebuilt every level from the RTL to both revisions'
GDS and ended with status 0. All four sign-offs ended in `SIGNOFF PASS`:
`signoff/ddu.toml` and `signoff/ddu_revb.toml` at 800 MHz, and
`signoff/ddu_900.toml` and `signoff/ddu_900_revb.toml` at 900 MHz, on the
same two databases, with every own check of both revisions passing. Its
layout and figures are identical to those of run `release-11`. The records are
`runs/2026-12-24-release-12.rst` and, for the paths, the cell make-up and
the hold correlation, `runs/2026-12-24-release-11.rst`.

The table gives revision A unless it says otherwise. Timing, power and IR
come from `signoff`, cells and area from `flow/cell_table.py`, and the
clocks from `flow/check_clocks.tcl` (SS, extracted, from the `clk` pin).

| Figure | Release 1.2 (`ef89a2b` and `153e071`, `release-10`) | Release 1.3 (`94a8697`, `release-12`) | Aim |
|---|---|---|---|
| Sign-off at 800 MHz, A and B | `SIGNOFF PASS`, `SIGNOFF PASS` | `SIGNOFF PASS`, `SIGNOFF PASS` | pass |
| Sign-off at 900 MHz, A and B | `SIGNOFF PASS`, `SIGNOFF PASS` | `SIGNOFF PASS`, `SIGNOFF PASS` | pass |
| Setup in `func` at SS, 800 / 900 MHz | +147.5 / +8.5 ps | +147.8 / +8.8 ps | +5 ps |
| Hold at FF, `func` / `shift` | +4.5 / +3.9 ps | +4.7 / +4.5 ps | 0 ps |
| Rate, latency (bench and gate simulation) | 10.000, 37 cycles | 10.000, 37 | 10, 40 at most |
| `core_clk` latest sink, skew | 287.6, 78.6 ps | 281.2, 72.0 ps | 330, 60 ps at most |
| `lite_clk` latest sink, skew | 338.9, 49.8 ps | 318.0, 24.5 ps | 400, 60 ps at most |
| Cells, cell area | 66,389, 8,418.9 um2 | 65,850, 8,371.6 um2 | 8,300 um2 (release 1.1), 9,000 um2 (900 MHz grade) |
| Hold buffers | 1,670 (117.2 um2) | 1,297 (94.5 um2) | 1,500 at most |
| Synthesized area, start utilization | 16,671.7 um2, 53.96% | 16,673.1 um2, 53.97% | 54 +/- 1% |
| SLVT share | 4.68% | 4.02% | 28% at most |
| Power at the workload, 800 / 900 MHz | 81.78 / 91.69 mW | 81.40 / 91.27 mW | reported |
| Static IR drop, worst rail, 800 / 900 MHz | 0.65% / 0.73% | 0.72% / 0.81% | 2.5% at most |
| Spare cells, reach | 2.50%, 26.9 um | 2.51%, 26.8 um | 2 to 3%, 30 um |
| Revision B spares | 4 gates, `spare_24_sdfhx1_l_1`, base layers identical | 4 gates, `spare_24_sdfhx1_l_0`, base layers identical | 30 gates, 1 flop |
| Outline, pins, macros | identical to release 1.1 (349 pins, 15 macros) | identical to release 1.1 (349 pins, 15 macros) | identical |

Release 1.3 is signed off at 800 MHz, for both revisions, by run
`release-12`. Against the aims
that release 1.1 set itself, which no sign-off limit judges, these figures
miss:

- `core_clk` skew is 72.0 ps, within the 80 ps limit but 12.0 ps over the
  specification's aim of 20 ps under it (`signoff/pending`). The latest
  sink is the dividend macro of operand bank 2 (281.2 ps), and the earliest
  leaves are at 209.2 ps, from the placement that the new netlist gave under
  unchanged tree settings.
- Cell area is 8,371.6 um2, over release 1.1's 8,300 um2 and within the
  9,000 um2 of the 900 MHz grade, whose flow built it.

The hold buffers, 1,297, are within release 1.1's aim of 1,500 again
(release 1.2: 1,670). 1,191 stood after the tree stage, and global route
and the ECO stage's three passes added the rest.

## Release 1.2, reset stages

Release 1.2 mends the reset crossings. The first flip-flop behind each
asynchronously asserted synchronizer output fed port registers or every
lite register, so a metastable first stage could reach a port. Each first
stage now feeds only its next stage (specification, section 11.3), and every
reset event at the ports comes later by one or more edges (interface
specification, section 9.1). The interface specification also states six
behaviours that the unit has always had: `drain_data` during a core reset
entry, the AXI4-Lite data outputs after a core reset, the rate of batches of
one and two pairs, the halves taken behind a stopped drain, when a table
write is judged against STATUS.BUSY, and when a read pending at a core reset
completes. Run `release-10` took the RTL of commit `ef89a2b` through `make
final` in a clean clone, and then through `make signoff` after a pull to
commit `153e071`. All four sign-offs ended in `SIGNOFF PASS`. Its record is
`runs/2026-12-24-release-10.rst`, and the column "Release 1.2" above gives
its figures. Its `core_clk` skew (78.6 ps), hold buffers (1,670) and cell area
(8,418.9 um2) missed release 1.1's aims.

## Release 2.0, the 900 MHz grade (not released)

Release 2.0 closes the same block at 900 MHz (`core_clk` 1.111 ns,
`lite_clk` 2.222 ns at SS) in release 1.1's outline, pins and macros, with
the same function and cycle counts. One layout serves both grades: each
revision is signed off with `signoff/ddu.toml` or `signoff/ddu_revb.toml`
at 800 MHz and with `signoff/ddu_900.toml` or `signoff/ddu_900_revb.toml`
at 900 MHz, on the same database. The mode files take `core_clk`'s period
from `CORE_CLOCK_PERIOD_PS`, which each configuration sets, and the 900 MHz
configurations run the bench, the gate simulation and the workload at
1.111 ns from a design file of their own (`flow/grade_design.py`).

What changed against release 1.1, with the runs that called for it:

- Synthesis maps to LVT alone. Release 1.1 was 63% RVT, and its final
  database at 1.111 ns failed setup by 129.3 ps over 1,029 endpoints in
  every stage but the adder (`runs/2026-12-23-baseline-900.rst`). The flow
  closes the 900 MHz grade, and repair takes SLVT where a path needs it
  (`runs/2026-12-23-grade-x.rst`).
- Every pin is placed from `flow/pin_list.txt` and every macro must land at
  `flow/macro_list.txt`, both written from release 1.1's final database by
  `flow/write_outline_lists.py`. `make compare-outline` holds the final
  database to them in `make signoff`, with fault runs that move a pin and a
  macro.
- The hand-off views are written for each grade (`make views
  VIEWS_REVISION=a VIEWS_GRADE=900`), and the integration notes say which
  constraints and models go with which grade.
- The ECO routes of both revisions retry a stop on a pin without access
  point (`flow/eco_route.tcl`).

Status: run `release-8` (commit `5475372`) signed off revision A at both
grades and did not build revision B; the flow on main (commit `dd1c442`)
takes the trunk's rule off again before the ECO route, as release 1.1 did.
Run `release-12` of release 1.3 (above) used that flow, with the ECO
stage's third pass, and passed all four sign-offs, with setup +8.8 ps at
900 MHz. The grade is not released: work on it is paused, and release 1.3
misses one of its aims, the `core_clk` skew 20 ps under its limit. The table below is run `release-8`'s, from
`runs/2026-12-23-release-8.rst`.

### Against release 1.1

The table gives revision A's final databases. Timing, power and IR come from
`signoff`, cells and area from `flow/cell_table.py` (without fill and tap
cells), and the clocks from `flow/check_clocks.tcl` (SS, extracted, from
the `clk` pin, without derates).

| Figure | Release 1.1 (`04c877f`, `release-7`), 800 MHz | Release-8 (`5475372`) at 800 MHz | Release-8 at 900 MHz | Aim of release 2.0 |
|---|---|---|---|---|
| Sign-off, revision A | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | pass at both grades |
| Sign-off, revision B | `SIGNOFF PASS` | not built | not built | pass at both grades |
| Setup in `func`, SS / TT / FF | +9.7 / +286.5 / +381.6 ps | +151.5 / +356.3 / +407.9 ps | +12.5 / +217.3 / +268.9 ps | +5 ps at 900 MHz |
| Hold at FF, `func` / `shift` | +6.3 / +4.1 ps | +5.4 / +5.4 ps | +5.4 / +5.4 ps | 0 ps |
| Rate, latency (bench and gate simulation) | 10.000, 37 cycles | 10.000, 37 | 10.000, 37 | 10, 40 at most |
| `core_clk` latest sink, skew | 271.6, 57.6 ps | 271.4, 60.6 ps | same | 330, 60 ps at most |
| `lite_clk` latest sink, skew | 337.8, 40.9 ps | 335.9, 49.2 ps | same | 400, 60 ps at most |
| Cells, cell area | 63,494, 8,178.4 um2 | 65,742, 8,359.7 um2 | same | 9,000 um2 at most |
| Hold buffers | 1,208 (86.4 um2) | 1,255 (87.8 um2) | same | 1,500 at most |
| Synthesized area, start utilization | 16,711.6 um2, 54.09% | 16,674.3 um2, 53.97% | same | 54 +/- 1% |
| SLVT share | 2.65% | 5.86% | same | 28% at most |
| Power at the workload | 80.18 mW | 81.39 mW | 91.26 mW (standard cells 22.63) | reported |
| Static IR drop, VDD / VSS | 0.94% / 0.72% | 0.69% / 0.58% | 0.77% / 0.65% (2.25 and 1.125 mW macros) | 2.5% at most |
| Spare cells, reach | 2.52%, 26.9 um | 2.52%, 26.9 um | same | 2 to 3%, 30 um |
| Outline, pins, macros | | identical to release 1.1 (349 pins, 15 macros) | same | identical |

### Open items

- `core_clk` skew (72.0 ps in `release-12`, 78.6 ps in `release-10`, 60.6 ps
  in `release-8`) misses the grade's aim. The hold buffers (1,297 in
  `release-12`, 1,670 in `release-10`) meet it again. Four kept
  copies of `operand_b`, one for each group of eight Booth rows, took the
  skew to 51.5 ps in run `x3`, with setup at 900 MHz from +12.5 to +24.1 ps
  and 226 um2 less cell area; that RTL change is in no release.
- The clock trunk's non-default rule does not survive the ECO stage. Two
  ways of keeping it have failed: with the rule kept, the ECO route left
  1,130 violations (`release-5`); with the trunk routed again beside the
  changed nets, revision A routed clean but revision B's route stopped
  beside the trunk and left 338 spacing violations (`release-8`).
- The standard-cell count is above the statement of work's estimate, as in
  release 1.1.
- Two of `signoff`'s checks rest on samples, as it reports (`rtl` on 12
  compare points, `drc` on a sample of windows).

## Release 1.1

Release 1.1 is commit `04c877f`, built by one `make signoff` in a clean
clone (run `release-7`, 2 h 31 min on 8 flow threads). Both revisions ended
in `SIGNOFF PASS` at 800 MHz (28 and 29 checks passed) with every own check
passing. It cut release 1.0's hold buffers from 7,747 to 1,208 by
reordering the scan chains after the clock tree and repairing hold in delay
cells at an 8 ps margin. Its record is `runs/2026-12-23-release-7.rst`, and
the column "Release 1.1" above gives its figures. It remains buildable from
its commit.

## Release 1.0

Release 1.0 was built by one `make signoff` in a clean clone of commit
`3bf444c` (run `release-4`, 2 h 6 min on 8 flow threads). Both revisions
ended in `SIGNOFF PASS` (28 and 29 checks passed) with every own check
passing. Its record is `runs/2026-12-22-release-4.rst`, and the column
"Release 1.0" above gives its figures.

## Using the repository

The test command is:

    make ci

It runs the reference model's tests (which also hold `tests/cases/` to its
generator), the elaboration test of `MUL_WIDTH` (`tests/mul_width_elab.sh`),
`signoff run signoff/ddu.toml --only lock,design,bench,coverage,mutants`
(coverage of lines and branches, 90% at least) and a four-state Icarus run in
which no control output may be unknown after reset (`make xcheck`). These
steps run in the background while the flow is taken through detailed placement
and scan stitching at its fixed eight threads. Once placement has passed, the
checks of the placed database run side by side: `flow/check_floorplan.py` on
the placed database and the flow's settings (outline, utilization, keep-outs,
pin edges, routing layers, spare cells, scan chains), the SLVT share
(`flow/check_vt.py`) and `signoff run --early`. If placement fails, these
checks are counted as failed without being run. Each of the project's own
checks is also run once on a bad input, where it must fail
(`make check-floorplan-fault` with a settings fault and a cut scan chain,
`check-supplies-fault`, `check-vt-fault`, `xcheck-fault`). Every step writes
its log to `build/ci/` and prints one line with its time when it ends,
followed by the end of its log if it failed. A step that ends without a status
or a log fails. The output closes with the total wall time and the count of
steps that passed and failed, and the command fails if any step failed.
In a clean clone of commit `88e3c14` it passed all 9 steps in 10 min 4 s.

`make signoff` builds everything from a clean checkout. It takes revision A
to GDS (`make final`), runs the project's own checks on the final database
(`make own-checks`: floorplan and scan chains, SLVT share, insertion delay and
skew, the outline, pins and macros against the committed lists, the scan
shift simulation on the final netlist, the four-state run, each with its
fault; the clock check has two, a database without a tree and a SPEF
without every second net; the cell table's fault) and `signoff run` of
`signoff/ddu_900.toml` and `signoff/ddu.toml` side by side. Beside these,
it synthesizes the patched RTL of revision B, builds revision B on revision
A's final database and runs revision B's own checks. It then runs
`signoff/ddu_900_revb.toml` and `signoff/ddu_revb.toml` side by side and
writes the views of both revisions at both grades. Every part runs, and any
failing fails the target. Every sign-off run records its figures into
`runs/signoff.csv`, and the target fails if a configuration's rows are
missing. Last come the cell table of revision A's final database with the
power of its 900 MHz sign-off (`make cell-table`) and the hold correlation
(`make hold-correlation`).

`make revb-signoff` does the revision-B part alone. It reads revision A's
final database and never builds it. It
applies `eco/ddu_revb_rtl.patch` and the bench patch to copies in
`build/revb/`, synthesizes the patched RTL for equivalence, runs
`eco/revb_eco.tcl` (spare cells and wiring only) and the flow's report and GDS
steps, then the own checks of revision B (scan shift of its chains, the
four-state run, insertion delay and skew, the XOR of the base layers against revision A, the spare map
of A and the spare use of B, the last two each with a run that must fail),
`signoff run signoff/ddu_revb.toml` and `make views` for both revisions.

`make final` takes the flow to a routed, filled database (`make routed`, the
flow variant `base`) and then runs the ECO stage, `flow/eco.tcl`: with
parasitics extracted from the routes, it repairs slew, setup and hold with
small margins, places the new and resized cells, routes only the changed nets
again and refills. A second pass, with parasitics extracted again, repairs
hold alone with the shift-mode constraints, and a third repairs hold with the
fast corner alone loaded, as sign-off times it. Each skips the router when it
changes nothing. The flow's final report and GDS steps then run on its
result, in the flow variant `base-eco`, which is the database that `signoff`
and the own checks judge.

Other targets: `make cases` (regenerate the vectors and table images),
`make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make route`, `make routed`, `make final`, `make check-floorplan`, `make check-vt`,
`make check-clocks`, `make scan-shift`, `make xcheck`, `make early`,
`make picture`, `make cell-table` (cells, area, hold buffers and power by
kind, `flow/cell_table.py`), `make hold-correlation` (tree-stage against
extracted hold slack at FF, which sets the flow's hold margin),
`make compare-outline` (die, core, pins and macros of the final database
against `flow/pin_list.txt` and `flow/macro_list.txt`; with
`COMPARE_REFERENCE_ODB=...` against another database), `make outline-lists
OUTLINE_SOURCE_ODB=...` (writes those lists from a final database),
`make grade-designs` (the 900 MHz design files) and
`make views VIEWS_REVISION=a VIEWS_GRADE=900` (or `b`, `800`): GDS, abstract
LEF, netlist, and for SS, TT and FF a stand-alone SDC, a Liberty model with
the AXI4-Lite arcs against `clk` and the SPEF, in `build/views/a` or
`build/views/b`, with each grade's SDCs and models in `800mhz/` and
`900mhz/` below it. The integration notes describe them for the integrator.
The flow runs at a fixed 8 threads (`FLOW_CORES` in
`flow/Makefile.flow`), because placement and routing repeat exactly only at a
fixed thread count.

The design is one flat level, so the flat timing across a hierarchy that the
statement of work asks of the project's own scripts does not apply. Signal
routing on M1 to M7 is judged by `signoff` (`[routing] top_layer` of the
locked limits), and the flow's layer settings by `flow/check_floorplan.py`.

Tools, all installed on the build machine and none of them copied here:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only `SIGNOFF PASS` is signed off |
| OpenROAD-flow-scripts with OpenROAD, Yosys and KLayout | synthesis, floorplan, placement, scan stitching, clock tree, routing, GDS |
| Verilator | the bench, through `signoff` |
| Python 3 with pytest | the reference model and its tests |
| Icarus Verilog | the four-state run after reset, the scan shift simulation |
| KLayout Python module | the XOR of the base layers of both revisions |
| ASAP7 platform of OpenROAD-flow-scripts | cells, SRAM macros, technology |

`build/` is the scratch folder of every step and is not committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, SRAM models |
| `model/` | reference model, case generator, model tests |
| `tests/cases/` | generated vectors and table images, with their generator |
| `sdc/` | sign-off constraints for `func` and `shift` |
| `flow/` | flow settings, hooks, floorplan check, flow constraints |
| `signoff/` | sign-off configurations of both revisions, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `eco/` | revision B: RTL and bench patches, ECO script, design file generator |
| `runs/` | run table, run records, layout picture, spare map of A and spare use of B, and `signoff.csv`, the figures that `signoff run --record` wrote |

## RTL freeze

RTL freeze was declared at commit `20237c6`, whose RTL run `full-1` took to
GDS. Three changes followed, each with its reason:

- `b7498eb`: elaboration stops on any `MUL_WIDTH` but 64, because the 64 x 32
  schedule is not built (`tests/mul_width_elab.sh` failed on the frozen RTL).
- `4e79fd8`: revision A holds what revision B taps (the six-bit FLAGS path,
  the result-register clamp bit, code 100 rounded half down in finish), from
  the review of the revision-B plan (design review, section 4).
  The ports behave as before.
- `accd65d`: an explicit part-select in the flag update, with the same logic,
  after the elaboration test's lint of the whole block failed in CI.

Run `release-4` took the RTL of `accd65d`, which is the RTL of `4e79fd8`
with that part-select, to GDS. One change followed:

- `04d14d8` and `ef89a2b`: reset stages. The first flip-flop behind each
  asynchronously asserted synchronizer output fed port registers
  (`fill_ready`, `drain_valid`, `irq`, `lite_phase`) or every lite register,
  so a metastable first stage could reach them. Each first stage now feeds
  only its next stage: the core reset has three `core_clk` stages, the port
  registers taking the second, `fill_ready` takes the lite reset from
  `lite_reset_core`, and the lite registers take theirs from a second
  `lite_clk` stage. Every reset event at the ports comes one or more edges
  later (interface specification, section 9.1), which the bench run
  `reset_edges` checks edge by edge.

Run `release-10` took the RTL of `ef89a2b` to GDS. One change followed:

- `ca964d7`: lite reset valids. The five AXI4-Lite handshake flip-flops took
  the lite reset at the third `lite_clk` edge after `s_axil_aresetn` fell,
  so a response to a transfer accepted before the fall could be offered at
  the first and second `lite_clk` edges of the reset. The lite
  synchronizer's output now clears them asynchronously (`axil_clear`,
  specification, section 11.3), so they are low from the fall. The bench run
  `reset_edges` checks both valids low at every edge of the reset with
  responses dropped, offered or not at the fall. Run `release-12` took it
  to GDS, in the same layout as the earlier run `release-11`.

## Known weaknesses

- Mutant survivors with no port-visible effect: an inverted clock on one
  operand macro, staging registers reloaded while they wait, and a context
  clock gate held open. The reasons are in `runs/2026-12-21-mutants.rst`.
  The revision-B taps that revision A builds but never reads would also let a
  mutant there survive revision A's bench; only revision B's bench sees them.
- The sequencer schedules only `MUL_WIDTH = 64`.
- The equivalence of RTL and final netlist (`rtl`) rests on 20,000 random
  cycles for 12 of 15,651 compare points, the context flags among them.
- DRC ran on 69 of the die's 345 windows, drawn at random, and does not
  judge the 17 rules that stock blocks break too. The kit has no LVS deck, so
  `signoff`'s LVS traces metal and vias to the cells' pins and extracts no
  device.
- The clock trunk is routed with double spacing by the full detailed route,
  but the ECO stage takes the rule off before its incremental route (two
  ways of keeping it failed, in runs `release-5` and `release-8`). The final
  database carries no rule, and the nets that the ECO stage routed again near
  the trunk keep only the default spacing to it.
- The flow's hold margin of 8 ps rests on one run's comparison of tree-stage
  and extracted hold slack (`release-4`). `make hold-correlation` repeats it
  on each release run.
- In shift mode the lite registers are clocked through the clock
  multiplexer's bypass, so their paths into core registers have less hold
  margin than in `func`, and only the ECO stage times them (it read -15.8 ps
  before repair in run `release-5`).
- The divider flip-flop, clocked from the port ahead of the tree, launches
  its chain link about 200 ps before the next flop's clock, and hold repair
  pads that one link with delay cells.
- The ECO stage's detailed route has met pins without access point
  (DRT-1231) on nets that it did not route. It strips those nets and routes
  again, up to five times.
- The latest `lite_clk` sink at global route moved between 367.6 and 398.1 ps
  from run to run of the tree stage without a change to the lite tree. The
  global router puts the long trunk ahead of the lite tree on M4, M5 or M6
  by the congestion around it (`runs/2026-12-23-grade-x.rst`). The trunk
  has no fixed layer, so its latency can move again.
- The flow places every pin from a list, so a change of the design's ports
  stops the flow until `make outline-lists` writes new lists.
- `eco/revb_eco.tcl` finds the revision-B taps by the structure of the
  netlist around them. It looks for a flop's inverted output behind the
  buffers that repeat the flop's own output, since repair had put three
  buffers ahead of the core reset's inverter on the database of run
  `release-10`. A netlist that drops that inverter, or the reserved-mode
  decode's form, still stops it.
- The AXI4-Lite port budgets count from `lite_clk`'s arrival, which is later
  than `core_clk`'s. A master clocked at the `core_clk` arrival must hold its
  outputs about 17 ps past its edge at FF (integration notes, section 2.4).
- Hold at FF has 4.7 ps in `func` and 4.5 ps in `shift` (`release-12`), on
  the input `fill_data[61]`, whose delay cell the ECO stage's last pass
  added. A top that times the block flat, with its own parasitics at the
  pins, should check these paths again.
- Each ECO pass times the nets of the cells that it adds without
  parasitics. The last pass left `fill_data[61]` at 5.3 ps by its own
  reckoning, and sign-off read 4.7 ps. No pass after it checks the result.
- The port delays count from the register clock pin nearest the mean
  arrival of the loaded corners, so the flow's stages before the ECO
  stage's last pass, which load both corners, see port paths a few ps
  away from sign-off's figure at FF.
- The bench changes each reset port at one point of the core cycle, a fifth
  of a period after an edge, so the events that come one edge later when a
  port changes too close to an edge are not simulated. Metastability itself
  is not simulated.
- Revision B's scan shift simulation and four-state run have no fault run of
  their own. The same scripts fail on revision A's faulted inputs.
- Revision B's `[frozen]` exception names the spare flop of this placement of
  revision A (`spare_24_sdfhx1_l_0` in `release-12`, `spare_24_sdfhx1_l_1`
  in `release-10`). Another placement may need another name, which the ECO
  script's spare list gives, and the sign-off fails `frozen` until the
  exception follows it.
- The IR check adds the specification's macro powers to the typical-only
  macro views' own power (61.2 mW on the macros in all), which errs high.
- The integration notes' insertion delay and skew at TT and FF are measured
  by hand (`flow/clock_figures.tcl` on sign-off's copy of the final database
  and its extraction), not by make. Only the SS figures are judged, by the
  clock check.
- The hand-off views (`make views`) carry one extraction for all three
  corners, because the kit has one set of extraction rules, and their timing
  models carry no OCV derate. Their port slacks differ from sign-off's by up
  to 25 ps, because they count from the mean arrival without derates.
- `make own-checks` on a flow variant whose settings file has changed since
  placement rebuilds it from placement, because the flow counts the settings
  file among its inputs.

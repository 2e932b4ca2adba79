# Umangite-DDU

The Umangite-DDU is the decimal64 divide unit of an enterprise database
processor, one per four-core cluster. It divides batches of decimal64 operands
in binary-integer encoding: operand pairs arrive on a 128-bit fill stream into
a double-buffered operand store, three divides share one 64 x 64 radix-4 Booth
multiplier in interleaved slots, and the quotients leave on a 64-bit drain
stream as they are written. A 32-bit AXI4-Lite slave on the divided clock holds
the batch length, the rounding mode, the sticky IEEE flags, the interrupt and
the three constant tables. The block is one flat level, `ddu`, in ASAP7 at
800 MHz, with 15 SRAM macros.

![Routed layout](runs/layout_final.png)

The picture is revision A's final database of run `release-4` without its
fill and tap cells: the operand store's eight macros in the south, the result
store's four in the south-east corner, the three tables in the north band,
and the standard cells of the datapath between them.

## Release 1.0

Release 1.0 holds revision A and its metal-only respin, revision B, both
signed off. They were built by one `make signoff` in a clean clone of commit
`3bf444c` (run `release-4`, 2 h 6 min on 8 flow threads). It took the RTL
to GDS with the ECO stage, ran the own checks and `signoff run
signoff/ddu.toml`, built revision B on revision A's final database with its
own checks and `signoff run signoff/ddu_revb.toml`, and wrote the hand-off
views of both revisions. Both sign-offs ended in `SIGNOFF PASS` (28 and 29
checks passed, the rest with nothing to judge), every own check passed, and
the target ended with status 0. `signoff/pending` is empty. The run's record
(`runs/2026-12-22-release-4.rst`) gives each step with its time, and
`runs/signoff.csv` the figures that both sign-offs recorded.

Run `release-3`, the same target in a clean clone of commit `6d81106`, had
ended in the same way in 1 h 46 min, with every figure of both sign-offs equal
to `release-4`'s. Commit `3bf444c` then made the clock check fail on
parasitics that leave a loaded driver without a wire, and added the clock
check of revision B to its own checks, which `release-3` had not run.
`signoff run signoff/ddu.toml --release` on the final database of revision A
ended in `SIGNOFF PASS` (29 checks passed, `record` among them) in both runs.

### Revision A

The figures below are those of `release-4` on commit `3bf444c`, from
`signoff` unless an own check is named.

| Target (statement of work) | Limit | Measured |
|---|---|---|
| Core clock, setup in `func` | 1.25 ns at SS, TT and FF | +6.2 ps at SS, +304.9 ps at TT, +403.9 ps at FF |
| Hold in `func` | 0 ps at every corner | +26.5 ps at SS, +20.3 ps at TT, +9.9 ps at FF |
| Setup and hold in `shift` | 0 ps at every corner | setup +1.16 ns; hold +28.2 ps at SS, +17.5 ps at TT, +4.2 ps at FF |
| Sustained rate | 10 cycles per divide | 10.000 on RTL (bench); the final netlist passes the same bench (`gatesim`) |
| Latency, operand read to result write | 40 cycles | 37 |
| Standard cells | about 48,000 (an estimate) | 62,030 at synthesis, 29% above the estimate (miss): the six v5 lanes of the trim count take 10,584, three interleaved divides keep three copies of the divide state (2,220 of the flops), and mapping adds 6,339 fanout buffers and 2,513 inverters at flops that have only an inverted output. The specification's size section gives each unit. 70,017 in the final database without fill and tap cells |
| SLVT share | 28% of cells at most | 2.37% of final cells (`check_vt.py`) |
| Outline | 3:2 at 54% starting utilization | 221.94 x 147.96 um (32,838 um2), 54.09% at the start, 58.5% final (`check_floorplan.py`, `signoff`) |
| Pin edges | south and west only | every pin on its edge (`check_floorplan.py`) |
| Spare cells | 2 to 3% of cell area, 30 um reach | 2.38% of the final cell area in 35 groups, 26.9 um (`check_floorplan.py`) |
| Routing layers | M1 to M7 | no net above M7, no router marker |
| Insertion delay, skew | 350 ps (420 on `lite_clk`), 80 ps | `core_clk` 278.8 ps, skew 60.3 ps; `lite_clk` 354.1 ps, skew 42.0 ps (`check_clocks.tcl`, from the `clk` pin, SS, extracted, without derates; 317.9 and 397.0 ps with the driving cell and the 5% late derate) |
| Clock-pin slew | 60 ps at TT | 35.8 ps, worst the divider's clock pin |
| Port skew | 62.5 ps (`core_clk`), 125 ps (`lite_clk`) | 30.0 ps and 17.0 ps at SS |
| I/O budgets | per interface | in the SDC; `sdc` and `constrained` pass |
| Static IR drop | 2.5% per rail | 0.98% on VDD, 0.73% on VSS at 80.5 mW |
| DRC, LVS | no error beyond a stock block's | no router marker; the kit's deck on 69 of 345 windows drawn at random found no marker in a judged rule (24,903 markers in 17 rules that stock blocks break too are not judged); the kit has no LVS deck, and the GDS's metal and vias traced to the cells' pins show no open and no short |
| Scan | 16 chains, flushed | 16 chains of 298 to 299, shift simulation on the final netlist passes (662 cycles) |

### Revision B

Revision B makes rounding-mode code 100 round half down and adds the sticky
flag CLAMPED in FLAGS bit 5. `eco/revb_eco.tcl` builds it on revision A's
final database from spare cells and wiring alone. The figures below are
those of `release-4`.

| Target | Limit | Measured |
|---|---|---|
| Spare cells used | 30 gates and 1 flip-flop | 4 gates and 1 flip-flop, all in group 24 (`spare_map.tcl`) |
| Base layers | unchanged | XOR of every layer below M1 against revision A empty, 17 layers identical (`xor_base.py`); `frozen`: no cell added, removed, resized or moved, no pin, outline or clock-tree change beyond the joined flop, 19 nets routed again |
| Function | the specification's revision-B section | the bench with the revision-B runs passes; `equiv` proves 4,795 registers against the resynthesized patched RTL |
| Timing | as revision A | setup +6.2 ps at SS, hold +9.9 ps in `func` and +4.2 ps in `shift` at FF |
| Insertion delay, skew | as revision A | 4,652 `core_clk` sinks with skew 60.3 ps and latest 278.8 ps, as in revision A (`check_clocks.tcl` in revision B's own checks) |
| Scan | the flag in a chain | chain 9 at 300, shift simulation passes (664 cycles) |

### Open items

- The standard-cell count is 29% above the statement of work's estimate, for
  the reasons in the table. It is reported as a miss.
- The skew of `core_clk` (60.3 ps) lies 19.7 ps below its limit, 0.3 ps short
  of the 20 ps that the specification keeps for revision B's added sink.
  Revision B's own database shows the same skew, so the sink took none of it.
- Two of `signoff`'s checks rest on samples, as it reports. The `rtl` check
  proves 15,639 of 15,651 compare points and rests the other 12 (bits of the
  contexts' flag registers) on 20,000 random cycles, and `drc` runs the deck
  on 69 of the die's 345 windows.
- The hand-off views are built by make and described in the integration
  notes. No check judges them.
- The weaknesses listed at the end of this file.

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
In a clean clone of commit `3bf444c` it passed all 9 steps in 12 min 23 s,
on a machine that was running the sign-offs of run `release-4` beside it.

`make signoff` builds everything from a clean checkout. It takes revision A
to GDS (`make final`), runs the project's own checks on the final database
(`make own-checks`: floorplan and scan chains, SLVT share, insertion delay and
skew, the scan shift simulation on the final netlist, the four-state run, each
with its fault; the clock check has two, a database without a tree and a SPEF
without every second net) and the whole `signoff run signoff/ddu.toml`. Beside these,
it synthesizes the patched RTL of revision B, builds revision B on revision
A's final database and runs revision B's own checks. It then runs `signoff
run signoff/ddu_revb.toml` and writes the views of both revisions. Every part
runs, and any failing fails the target. Both sign-off runs record their
figures into `runs/signoff.csv`, one after the other. In run `release-4` the
whole target took 2 h 6 min, of which revision A's flow and ECO stage took
1 h 6 min.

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
again and refills. The flow's final report and GDS steps then run on its
result, in the flow variant `base-eco`, which is the database that `signoff`
and the own checks judge.

Other targets: `make cases` (regenerate the vectors and table images),
`make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make route`, `make routed`, `make final`, `make check-floorplan`, `make check-vt`,
`make check-clocks`, `make scan-shift`, `make xcheck`, `make early`,
`make picture` and `make views VIEWS_REVISION=a` (or `b`): GDS, abstract
LEF, netlist, and for SS, TT and FF a stand-alone SDC, a Liberty model with
the AXI4-Lite arcs against `clk` and the SPEF, in `build/views/a` or
`build/views/b`. The integration notes describe them for the integrator.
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
with that part-select, to GDS. No RTL change followed.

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
- Skew on `core_clk` is 60.3 ps, 19.7 ps below its limit, 0.3 ps short of the
  20 ps that the specification asks to keep for revision B's added sink. The
  latest sink is an operand SRAM's clock pin. Feeding the SRAM clock buffers
  one level higher in the tree is the next step and has not been tried.
- The AXI4-Lite port budgets count from `lite_clk`'s arrival, which is later
  than `core_clk`'s. A master clocked at the `core_clk` arrival must hold its
  outputs about 27 ps past its edge at FF (integration notes, section 2.4).
- Hold inside the block at FF has 9.9 ps in `func` and 4.2 ps in `shift`. A
  top that times the block flat, with its own parasitics at the pins, should
  check these paths again.
- Revision B's scan shift simulation and four-state run have no fault run of
  their own. The same scripts fail on revision A's faulted inputs.
- Revision B's `[frozen]` exception names the spare flop of this placement of
  revision A. Another placement may need another name, which the ECO script's
  spare list gives.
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

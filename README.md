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

The picture is revision A's final database of run `eco-2` without its fill
and tap cells: the operand store's eight macros in the south, the result
store's four in the south-east corner, the three tables in the north band,
and the standard cells of the datapath between them.

## Targets and measured results

Revision A is **signed off**: `signoff run signoff/ddu.toml` on the final
database of run `eco-2` ended in `SIGNOFF PASS` (28 checks passed, the rest
with nothing to judge), and every own check passed. That database comes from
two steps in clean clones. Run `full-4` ran `make signoff` on commit
`a9c5fba` and took the RTL of `4e79fd8` (with the part-select of `accd65d`)
to a routed database, and its sign-off failed on one class, two scan-link
pins over the slew limit, which the ECO stage had buffered with barred hold
buffers. Run `eco-2` ran the ECO stage of commit `99b07fb`, the own checks and
the sign-off again on that routed database, with `--record`. The records are
`runs/2026-12-22-tree-3.rst` and `runs/2026-12-22-full-4.rst`, and the
sign-off figures are in `runs/signoff.csv`. `signoff/pending` is empty.

The figures below are those of `eco-2`, from `signoff` unless another check
is named.

| Target (statement of work) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup in `func` | 1.25 ns at SS, TT and FF | +6.2 ps at SS, +304.9 ps at TT, +403.9 ps at FF | `eco-2`, `99b07fb` |
| Hold in `func` | 0 ps at every corner | +26.5 ps at SS, +20.3 ps at TT, +9.9 ps at FF | `eco-2`, `99b07fb` |
| Setup and hold in `shift` | 0 ps at every corner | setup +1.16 ns; hold +28.2 ps at SS, +17.5 ps at TT, +4.2 ps at FF | `eco-2`, `99b07fb` |
| Sustained rate | 10 cycles per divide | 10.000 on RTL (bench); the final netlist passes the same bench (`gatesim`) | `eco-2`, `99b07fb` |
| Latency, operand read to result write | 40 cycles | 37 | `eco-2`, `99b07fb` |
| Standard cells | about 48,000 (an estimate) | 62,030 at synthesis, 29% above the estimate (miss): the six v5 lanes of the trim count take 10,584, three interleaved divides keep three copies of the divide state (2,220 of the flops), and mapping adds 6,339 fanout buffers and 2,513 inverters at flops that have only an inverted output; specification section 1.3 gives each unit (from the frozen RTL, 62,004). 70,017 in the final database without fill and tap cells | `eco-2`, RTL `4e79fd8` |
| SLVT share | 28% of cells at most | 2.37% of final cells (`check_vt.py`) | `eco-2`, `99b07fb` |
| Outline | 3:2 at 54% starting utilization | 221.94 x 147.96 um (32,838 um2), 54.09% at the start, 58.5% final (`check_floorplan.py`, `signoff`) | `eco-2`, `99b07fb` |
| Pin edges | south and west only | every pin on its edge (`check_floorplan.py`) | `eco-2`, `99b07fb` |
| Spare cells | 2 to 3% of cell area, 30 um reach | 2.38% of the final cell area in 35 groups, 26.9 um (`check_floorplan.py`) | `eco-2`, `99b07fb` |
| Routing layers | M1 to M7 | no net above M7, no router or DRC marker | `eco-2`, `99b07fb` |
| Insertion delay, skew | 350 ps (420 on `lite_clk`), 80 ps | `core_clk` 278.8 ps, skew 60.3 ps; `lite_clk` 354.1 ps, skew 42.0 ps (`check_clocks.tcl`, from the `clk` pin, SS, extracted, without derates; 317.9 and 397.0 ps with the driving cell and the 5% late derate) | `eco-2`, `99b07fb` |
| Clock-pin slew | 60 ps at TT | 35.8 ps, worst the divider's clock pin | `eco-2`, `99b07fb` |
| Port skew | 62.5 ps (`core_clk`), 125 ps (`lite_clk`) | 30.0 ps and 17.0 ps at SS | `eco-2`, `99b07fb` |
| I/O budgets | per interface | in the SDC; `sdc` and `constrained` pass | `eco-2`, `99b07fb` |
| Static IR drop | 2.5% per rail | 0.98% on VDD, 0.73% on VSS at 80.5 mW | `eco-2`, `99b07fb` |
| DRC, LVS | no error beyond a stock block's | no router marker, no DRC error in 69 of 345 windows drawn at random, LVS clean | `eco-2`, `99b07fb` |
| Scan | 16 chains, flushed | 16 chains of 298 to 299, shift simulation on the final netlist passes (662 cycles) | `eco-2`, `99b07fb` |

Two of `signoff`'s checks rest on samples, as it reports. The `rtl` check
proves 15,639 of 15,651 compare points and rests the other 12 (bits of the
contexts' flag registers) on 20,000 random cycles, and `drc` runs the deck on
69 of the die's 345 windows.

Revision B (rounding-mode code 100 as round half down, the sticky flag
CLAMPED in FLAGS bit 5) is built from make on revision A's final database by
`eco/revb_eco.tcl`. Run `revb-1` built it on the database of `eco-2` with 4 of
the 30 spare gates and the one spare flop, and its own checks passed: the
scan shift simulation (chain 9 at 300), the four-state run, the XOR of every
layer below M1 against revision A (17 layers identical) and the spare use.
`signoff run signoff/ddu_revb.toml` on it ended in `SIGNOFF PASS` (29
checks, among them `frozen` against revision A's routed database: no cell
added, removed, resized or moved, 19 nets routed again; and `equiv` with the
resynthesized patched RTL: 4,795 registers proved). Its timing equals
revision A's (setup +6.2 ps at SS, hold +4.2 ps in `shift` at FF). The same
run wrote the views of both revisions, each timing model with its AXI4-Lite
arcs against `clk`. The record is `runs/2026-12-22-revb-1.rst`. Release 1.0 is not yet declared,
because `make signoff` has not yet built both revisions in one run.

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
In a clean clone of commit `45d928a` it passed all 9 steps in 23 min 37 s,
on a machine that was running a flow and two sign-offs beside it.

`make signoff` builds everything from a clean checkout. It takes revision A
to GDS (`make final`), runs the project's own checks on the final database
(`make own-checks`: floorplan and scan chains, SLVT share, insertion delay and
skew, the scan shift simulation on the final netlist, the four-state run, each
with its fault) and the whole `signoff run signoff/ddu.toml`. It then builds
revision B on revision A's final database (`make revb-signoff`, below), and
writes the views of both revisions. Every part runs, and any failing fails the
target. Both sign-off runs record their figures into `runs/signoff.csv`. The
whole target takes about six hours on 8 threads, of which revision A up to
its sign-off takes about four. It has not yet run in one piece (see the
targets above).

`make revb-signoff` reads revision A's final database and never builds it. It
applies `eco/ddu_revb_rtl.patch` and the bench patch to copies in
`build/revb/`, synthesizes the patched RTL for equivalence, runs
`eco/revb_eco.tcl` (spare cells and wiring only) and the flow's report and GDS
steps, then the own checks of revision B (scan shift of its chains, the
four-state run, the XOR of the base layers against revision A, the spare map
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
`build/views/b`. `doc/integration.rst` describes them for the integrator.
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
  the review of the revision-B plan (`doc/design_review.rst`, section 4).
  The ports behave as before.
- `accd65d`: an explicit part-select in the flag update, with the same logic,
  after the elaboration test's lint of the whole block failed in CI.

Run `full-4` took the RTL of `accd65d`, which is the RTL of `4e79fd8` with
that part-select, to GDS. No RTL change followed.

## Known weaknesses

- Mutant survivors with no port-visible effect: an inverted clock on one
  operand macro, staging registers reloaded while they wait, and a context
  clock gate held open. The reasons are in `runs/2026-12-21-mutants.rst`.
  The revision-B taps that revision A builds but never reads would also let a
  mutant there survive revision A's bench; only revision B's bench sees them.
- The sequencer schedules only `MUL_WIDTH = 64`.
- The equivalence of RTL and final netlist (`rtl`) rests on 20,000 random
  cycles for 12 of 15,651 compare points, the context flags among them.
- DRC ran on 69 of the die's 345 windows, drawn at random.
- Skew on `core_clk` is 60.3 ps, 19.7 ps below its limit, 0.3 ps short of the
  20 ps that the specification asks to keep for revision B's added sink. The
  latest sink is an operand SRAM's clock pin.
- The signed-off database came from two clean clones (`full-4` to the routed
  database, `eco-2` from the ECO stage on), not from one `make signoff`.
- The AXI4-Lite port budgets count from `lite_clk`'s arrival, which is later
  than `core_clk`'s. A master clocked at the `core_clk` arrival must hold its
  outputs about 25 ps past its edge at FF (`doc/integration.rst`, section 2.4).
- The IR check adds the specification's macro powers to the typical-only
  macro views' own power (61.2 mW on the macros in all), which errs high.
- The hand-off views (`make views`) carry one extraction for all three
  corners, because the kit has one set of extraction rules, and their timing
  models carry no OCV derate. Their port slacks differ from sign-off's by up
  to 25 ps, because they count from the mean arrival without derates.
- `make own-checks` on a flow variant whose settings file has changed since
  placement rebuilds it from placement, because the flow counts the settings
  file among its inputs.

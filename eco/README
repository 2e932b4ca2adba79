-------------------------------------------------------------------------------
README    Revision B, metal-only change of revision A
-------------------------------------------------------------------------------

1. Contents

Revision B makes rounding-mode code 100 round half down and adds the sticky
flag CLAMPED in FLAGS bit 5. Revision A already rounds code 100 half down in
finish, forms the clamp terms in the result bit res_clamped, and carries bit 5
through the clear register, the FLAGS copy and the read multiplexer. Revision
B adds the flag's flip-flop with its next state and narrows rule 1 of unpack.

The files are listed below.

  File                  Use
  ddu_revb_rtl.patch    RTL change, applied by the build to a copy of rtl/
  revb_eco.tcl          OpenROAD script on revision A's routed database
  revb_design.py        design JSON of revision B, from that of revision A
  tb/                   bench change and revision B's bench runs

The targets of flow/Makefile.revb build revision B from revision A's final
database: revb-sources (patched copies in build/revb), revb-synth (the
patched RTL, for equivalence), revb-final (this script, then the flow's
report and GDS steps), revb-own-checks (scan shift of the new chains, the
four-state run, and the base-layer XOR and the spare map and use, these two
each with a run that must fail; the scan shift and four-state scripts are
seen to fail in revision A's own checks) and revb-signoff (those, signoff/ddu_revb.toml and the
views of both revisions).

The patch sets rule 1 for codes 110 and 111 only, brings res_clamped out of
finish to batch control, and replaces the inverter u_clamped_hold by the flag.
The flag's next state is clamped_next: the flag held unless bit 5 of the clear
acts in its window, or res_valid with res_clamped. It is set at the edge that
writes its result, as bits 0 to 4 are, and the FLAGS copy loads the same next
state. The interrupt is unchanged, because only IRQ_STATUS.DONE drives it.
Synthesis of the patched RTL adds one register bit, u_batch/clamped.

2. Running the script

The script reads and writes the files named in its environment. It changes
spare cells and wiring only, and never writes revision A's database.

The variables are listed below.

  Variable               Value
  ECO_INPUT_ODB          routed revision A database
  ECO_OUTPUT_ODB         revision B database
  ECO_SCAN_CHAINS        revision A chain list (optional)
  ECO_OUTPUT_CHAINS      chain list with the new flop (optional)
  ECO_OUTPUT_VERILOG     netlist after the connections (optional)
  ECO_ROUTE              1 (default) reroutes the touched nets
  ECO_ROUTE_ITERATIONS   detailed-router iterations, 64 by default
  ECO_THREADS            router threads, 3 by default
  ECO_DRY_RUN            1 lists missing revision A taps instead of stopping

For example:

  ECO_INPUT_ODB=build/flow/results/asap7/ddu/base/6_final.odb \
  ECO_OUTPUT_ODB=build/revb/6_final.odb \
    openroad -no_splash -exit eco/revb_eco.tcl

Every spare taken is printed with its group, cell and role, followed by the
totals against 30 gates and one flip-flop and the list of touched nets. The
script stops on a missing instance or net, on a reserved-mode decode of
another form, and on a budget that is exceeded. Each touched net loses its
wire and is routed again, first by incremental global routing and then by
the detailed router. No cell is added, moved or resized, and the clock tree
keeps its cells. The detailed router may rip up neighbours of a violation
that it cannot clear, so the rerouted nets are found by comparing databases.

3. Gate mapping

The spare gates are listed below. Flop outputs are inverted (SDFHx1), so the
flag's output is ~clamped.

  Role            Cell     Function
  clamped_set     INV      res_clamped, from ~res_clamped (repeater only)
  clear_n         INV      ~clamped_clear, from clamped_clear (repeater only)
  clear_window    NOR2     clamped_clear & ~lite_tick
  flag_hold       NOR2     clamped & ~clear_window
  flag_next_n     AOI21    ~(res_valid & res_clamped | flag_hold)
  flag_next       NOR2     clamped_next & ~core_reset, into the flop

A repeater is placed only where the tap's driver lies more than 80 um from the
flags; otherwise the gate takes the tap's other polarity directly. The input
of u_clamped_hold moves from its tie to flag_next_n, so the inverter drives
clamped_next into the FLAGS copy with no spare. The change thus takes four to
six gates; on run full-3 it took four.

Rule 1 of unpack takes no spare. Its reserved-mode decode reads
m0 & ~m1 | ~m2 and the inverse, and the m0 pin of those gates moves to the
~m1 of their own A2 pin, which leaves ~m1 | ~m2. The script finds the decode
by that structure, through any hold or placement buffers on ~m1 and ~m2, and
stops if synthesis built it otherwise. The specification's alternative (one
inverter or a NAND2) is then made by hand.

The spare flop holds the flag. It joins the ungated core_clk leaf of the
flags that is nearest to it, and is stitched into a scan chain before a flop
on that leaf, at the link with the shortest detour.

4. Revision A taps

The script finds the taps listed below by name.

  Tap                                      Use
  u_finish/res_clamped (flop and net)      set, with res_valid
  u_regs/flags_clear[5], u_batch/clamped_clear
                                           clear of bit 5
  u_batch/u_clamped_hold                   next state into the FLAGS copy
  res_valid, core_reset, lite_tick         as for bits 0 to 4
  unpack mode[2:0] flops                   rule-1 decode

With ECO_DRY_RUN set, a missing set, clear or copy tap is left out, its input
tied to the spare group's tie, so that the rest can be rehearsed on a database
that predates it.

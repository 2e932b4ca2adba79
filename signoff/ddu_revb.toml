# ----------------------------------------------------------------------
# ddu_revb.toml    revision B sign-off configuration
# ----------------------------------------------------------------------

include = ["signoff/ddu.limits.toml", "signoff/ddu_common.toml"]
design  = "build/revb/design.json"

# The flow variant of revision A that revision B is made from
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/ddu/$variant-revb-synth/1_2_yosys.v"
odb   = "build/flow/results/asap7/ddu/$variant-revb/6_final.odb"
gds   = "build/flow/results/asap7/ddu/$variant-revb/6_final.gds"

# ----------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------

# The clamped flag is the spare flip-flop that eco/revb_eco.tcl takes
# nearest the flags, so the tree gains that one sink. The spare list that the
# script prints names the flop of each run of revision A.
[frozen]
start  = "build/flow/results/asap7/ddu/$variant-eco/6_final.odb"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_24_sdfhx1_l_0"]
reason = "revision B is a metal-only change of revision A, and the spare flip-flop spare_24_sdfhx1_l_0 that holds its clamped flag joins the nearest ungated core_clk leaf"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/ddu_func.sdc"]
vars = { CORE_CLOCK_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc  = ["sdc/ddu_shift.sdc"]
vars = { CORE_CLOCK_PERIOD_PS = "1250" }

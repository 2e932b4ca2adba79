# ------------------------------------------------------------------------------
# eco.tcl    Timing and slew repair on the routed database
# ------------------------------------------------------------------------------

# Reads the final database (ECO_INPUT_ODB, ECO_INPUT_SDC) and writes the
# repaired, refilled one (ECO_OUTPUT_ODB), from which the flow's final report
# and GDS steps run again. ECO_MODE shift runs a second pass on that result
# with the shift-mode flow constraints, for hold alone: in shift mode the lite
# registers are clocked through the clock mux's bypass, not the divider, so
# paths from them into core registers lose the margin that they have in the
# functional mode, and no earlier stage times them. ECO_MODE fast runs a last
# pass for hold alone, with the fast corner alone loaded (below).
source [file join $::env(SCRIPTS_DIR) util.tcl]
set_thread_count $::env(NUM_CORES)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set name [string toupper $corner]_LIB_FILES
  foreach file $::env($name) { read_liberty -corner $corner $file }
}
set ::eco_mode func
if {[info exists ::env(ECO_MODE)]} { set ::eco_mode $::env(ECO_MODE) }
if {$::eco_mode ni {func shift fast}} { error "eco.tcl: unknown ECO_MODE $::eco_mode" }

read_db  $::env(ECO_INPUT_ODB)
# The port delays count from the register clock pin nearest the mean arrival
# over the loaded corners. With both corners loaded, that need not be the pin
# nearest the fast corner's mean, which sign-off takes at FF. In run
# release-11 the func and shift passes left the paths from fill_data[59] and
# fill_data[48] at 5 ps or more, and sign-off read -0.6 ps on them. The fast
# pass loads the fast corner alone, so it chooses the pin as sign-off does.
if {$::eco_mode eq "func"} {
  read_sdc $::env(ECO_INPUT_SDC)
} elseif {$::eco_mode eq "shift"} {
  set ::clock_tree_built 1
  source $::env(FLOW_SHIFT_SDC_FILE)
} else {
  if {$::env(CORNERS) ne "fast"} { error "eco.tcl: ECO_MODE fast needs CORNERS fast" }
  set ::clock_tree_built 1
  source $::env(TREE_SDC_FILE)
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The flow's stages bar these cells each in its own script. Without them the
# repair took the hold buffer HB1xp67 as its long-wire buffer, and in run
# full-4 two of them left a 120 um scan link at 333 ps of slew.
set_dont_use $::env(DONT_USE_CELLS)
source [file join $::env(FLOW_DIR) repair_hold.tcl]

set block [ord::get_db_block]
set start_time [clock seconds]
set_propagated_clock [all_clocks]

# New and resized cells need the room that fill takes
remove_fillers

# ==============================================================================
# Extracted parasitics
# ==============================================================================

# From flow/eco_extract.tcl, one rule set for both corners
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(ECO_SPEF) }

proc eco_report {stage} {
  puts "ECO $::eco_mode $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
eco_report "before repair"

# ==============================================================================
# Repair
# ==============================================================================

# Cells as routed: master, place and the net on each pin
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $cells
}
set before [snapshot]

# Routed cells stay put, so that legalization moves only new and resized ones
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# With extracted parasitics the flow's slack matched sign-off's, so the repair
# here keeps smaller margins than the stages before routing
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN)  $::env(ECO_HOLD_SLACK_MARGIN)

# The routing layers of the global-route stage, which this stage does not load
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# test_mode is held by case analysis, so repair passes over its net, while
# sign-off still checks the slew on it: in run release-5 its long wire from
# the west edge to the clock multiplexer read 338 ps against 320. It is freed
# for the slew repair alone.
if {$::eco_mode eq "func"} {
  unset_case_analysis [get_ports test_mode]
  repair_design_helper
  set_case_analysis 0 [get_ports test_mode]
  repair_timing_helper
} else {
  repair_hold_with $::env(HOLD_BULK_CELL) $::env(HOLD_BULK_MARGIN)
  repair_hold_with $::env(HOLD_BUFFER_CELL) $::env(HOLD_SLACK_MARGIN)
}

# A resized cell may now overlap its neighbours, so it moves with the new ones
set kept {}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lappend kept $inst
  if {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    $inst setPlacementStatus PLACED
  }
}
set result [catch { detailed_placement } message]
foreach inst $kept { $inst setPlacementStatus PLACED }
if {$result != 0} {
  error "eco.tcl: detailed placement failed: $message"
}
check_placement

# The clock trunk's double-spacing rule comes off before the router runs.
# Kept on, it left 1,130 violations in run release-5. Kept on with the trunk
# routed again beside the changed nets, it left none here in run release-8,
# but revision B's metal-only route on that database then stopped beside the
# trunk and left 338 spacing violations. The trunk keeps the wires that the
# full route gave it with the rule.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  incr ruled
}
if {$ruled > 0} {
  utl::info FLW 9123 "The non-default rule came off $ruled nets, which keep their wires"
}

# ==============================================================================
# Nets to reroute
# ==============================================================================

# Every net on a new, resized or moved cell, and every net that a pin left or
# joined, loses its wires and is routed again
set after   [snapshot]
set touched {}
set changed_cells 0
dict for {name state} $after {
  lassign $state master location pins
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_location old_pins
    if {$master eq $old_master && $location eq $old_location && $pins eq $old_pins} continue
    foreach {pin net} $old_pins { if {$net ne ""} { dict set touched $net 1 } }
  }
  incr changed_cells
  foreach {pin net} $pins { if {$net ne ""} { dict set touched $net 1 } }
}
set removed_cells 0
dict for {name state} $before {
  if {[dict exists $after $name]} continue
  incr removed_cells
  foreach {pin net} [lindex $state 2] { if {$net ne ""} { dict set touched $net 1 } }
}

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 9120 "ECO $::eco_mode changed $changed_cells cells, removed $removed_cells, rerouting $rerouted nets"

global_route -end_incremental -congestion_report_file \
  [file join $::env(REPORTS_DIR) congestion_eco_$::eco_mode.rpt]

source [file join $::env(FLOW_DIR) eco_route.tcl]

# The detailed router takes its full time even on a few nets, so a pass that
# changed nothing skips it
if {$rerouted > 0} {
  set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_eco_${::eco_mode}_drc.rpt] -verbose 1 \
                    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
  if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
  route_changed_nets $route_args
}

# ==============================================================================
# Result
# ==============================================================================

# The flow's final report step extracts and times the result
utl::info FLW 9121 "ECO took [expr {[clock seconds] - $start_time}] s"

# ==============================================================================
# Fill and supplies
# ==============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
source [file join $::env(FLOW_DIR) supplies.tcl]
write_db $::env(ECO_OUTPUT_ODB)

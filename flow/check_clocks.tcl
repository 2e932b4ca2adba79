# ------------------------------------------------------------------------------
# check_clocks.tcl    Insertion delay and skew at the slow corner
# ------------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {CLOCK_CHECK_ODB CLOCK_CHECK_SDC SLOW_LIB_FILES PLATFORM_DIR CLOCK_WIRE_LAYER
              CORE_CLOCK_LATENCY_PS LITE_CLOCK_LATENCY_PS CLOCK_SKEW_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

source [file join [file dirname [info script]] clock_sinks.tcl]

set limits [dict create \
  core_clk [list $::env(CORE_CLOCK_LATENCY_PS) $::env(CLOCK_SKEW_PS)] \
  lite_clk [list $::env(LITE_CLOCK_LATENCY_PS) $::env(CLOCK_SKEW_PS)]]

# ==============================================================================
# Design at the slow corner
# ==============================================================================

# One corner only, because with two loaded a divided clock takes the slow
# latency up to its divider at the fast corner as well
foreach file $::env(SLOW_LIB_FILES) { read_liberty $file }
read_db  $::env(CLOCK_CHECK_ODB)
read_sdc $::env(CLOCK_CHECK_SDC)
set_propagated_clock [all_clocks]

# Parasitics from a SPEF, from global routes, or estimated from placement
if {[info exists ::env(CLOCK_CHECK_SPEF)] && $::env(CLOCK_CHECK_SPEF) ne ""} {
  read_annotated_spef $::env(CLOCK_CHECK_SPEF)
} elseif {[info exists ::env(CLOCK_CHECK_GLOBAL_ROUTES)] && $::env(CLOCK_CHECK_GLOBAL_ROUTES)} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}

# ==============================================================================
# Sinks
# ==============================================================================

set block [ord::get_db_block]

# A register or SRAM on the port's own net means that no tree was built. The
# divider in the clock entry is the exception, being clocked ahead of the tree.
set root [[$block findBTerm clk] getNet]
foreach pin [$root getITerms] {
  set master [[$pin getInst] getMaster]
  if {[string match *u_clock_entry* [[$pin getInst] getName]]} continue
  if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
    fail "[[$pin getInst] getName]/[[$pin getMTerm] getName] is on the clock port's net, so the tree is missing"
  }
}

lassign [clock_sinks] sinks macros

# ==============================================================================
# Arrivals
# ==============================================================================

# With the SDC's driving cell, OpenSTA counts the cell's delay into every
# arrival. These figures, with and without the 5% derate, are printed for
# integration only.
sta::worst_slack_cmd max
lassign [sink_arrivals $sinks] derated tied
unset_timing_derate
sta::worst_slack_cmd max
lassign [sink_arrivals $sinks] driven tied

# The judged figures count from the pin, without derates
set transitions [drive_clk_by_transition]
lassign [sink_arrivals $sinks] arrivals tied
puts [format "clk transition at the port %.1f ps rising, %.1f ps falling" \
        [dict get $transitions rise,max] [dict get $transitions fall,max]]

# ==============================================================================
# Report
# ==============================================================================

puts [format "%-9s %6s %9s %9s %9s %9s %9s %9s %9s" clock sinks mean_ps max_ps min_ps skew_ps \
        limit_ps margin_ps skew_lim]
set failed 0
foreach clock {core_clk lite_clk} {
  if {![dict exists $arrivals $clock]} { fail "$clock reaches no sink" }
  set times [lsort -real -index 0 [dict get $arrivals $clock]]
  set count [llength $times]
  set sum 0.0
  foreach entry $times { set sum [expr {$sum + [lindex $entry 0]}] }
  lassign [lindex $times 0]   early early_pin
  lassign [lindex $times end] late  late_pin
  set mean [expr {$sum / $count}]
  set skew [expr {$late - $early}]
  lassign [dict get $limits $clock] latency_limit skew_limit

  puts [format "%-9s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $count $mean $late $early \
          $skew $latency_limit [expr {$latency_limit - $late}] $skew_limit]
  puts "          latest   $late_pin"
  puts "          earliest $early_pin"
  if {$late > $latency_limit} {
    puts "FAIL $clock insertion delay [format %.1f $late] ps is above $latency_limit ps"
    set failed 1
  }
  if {$skew > $skew_limit} {
    puts "FAIL $clock skew [format %.1f $skew] ps is above $skew_limit ps"
    set failed 1
  }
}
puts "SRAM clock pins $macros, tied-off spare clock pins $tied"

# ==============================================================================
# Figures for integration
# ==============================================================================

foreach clock {core_clk lite_clk} {
  set latest  [tcl::mathfunc::max {*}[lmap entry [dict get $driven $clock] {lindex $entry 0}]]
  set derate  [tcl::mathfunc::max {*}[lmap entry [dict get $derated $clock] {lindex $entry 0}]]
  puts [format "%s latest arrival with the driving cell %.1f ps, and with the 5%% late derate %.1f ps" \
          $clock $latest $derate]
}

if {$failed} { exit 1 }
puts "PASS clock insertion delay and skew"

# ------------------------------------------------------------------------------
# views.tcl    Hand-off views of the routed block, one corner
# ------------------------------------------------------------------------------

foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_LIB_FILES VIEWS_LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}

# ==============================================================================
# Design at one corner
# ==============================================================================

# One corner only, because with two loaded the fast model takes the slow
# clock-to-output delays and hides hold misses at the top level
foreach file $::env(VIEWS_LIB_FILES) { read_liberty $file }
read_db  $::env(VIEWS_ODB)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(VIEWS_SPEF)

# ==============================================================================
# Abstract and netlist
# ==============================================================================

if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}

# Netlist without taps, fillers and decaps
if {[info exists ::env(VIEWS_NETLIST)] && $::env(VIEWS_NETLIST) ne ""} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
}

# ==============================================================================
# Timing model
# ==============================================================================

set model [file rootname [file tail $::env(VIEWS_LIBERTY)]]
write_timing_model -library_name $model -cell_name ddu $::env(VIEWS_LIBERTY)

# The model has no clock tree paths on clk, because the SDC names two clocks
# there. They are taken from a second model, written with lite_clk on the
# multiplexer alone, and put into the first one's clk pin.
delete_generated_clock [get_clocks lite_clk]
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_clock_entry/u_lite_mux/Y]
set_propagated_clock [get_clocks lite_clk]

set tree_model [file rootname $::env(VIEWS_LIBERTY)]_tree.lib
write_timing_model -library_name $model -cell_name ddu $tree_model

proc clk_pin_group {text} {
  set start [string first "    pin(\"clk\") \{\n" $text]
  set end [string first "\n    \}\n" $text $start]
  if {$start < 0 || $end < 0} {
    puts "FAIL no clk pin group in a timing model"
    exit 1
  }
  return [list $start [expr {$end + 6}]]
}

set channel [open $tree_model]
set tree_text [read $channel]
close $channel
file delete $tree_model
set channel [open $::env(VIEWS_LIBERTY)]
set text [read $channel]
close $channel

lassign [clk_pin_group $tree_text] tree_start tree_end
lassign [clk_pin_group $text] start end
set clk_group [string range $tree_text $tree_start $tree_end]
if {![string match *max_clock_tree_path* $clk_group]} {
  puts "FAIL the second model has no clock tree path on clk"
  exit 1
}
set text [string replace $text $start $end $clk_group]
set channel [open $::env(VIEWS_LIBERTY) w]
puts -nonewline $channel $text
close $channel

# ==============================================================================
# Arcs of the AXI4-Lite ports
# ==============================================================================

# Every AXI4-Lite input that reaches a register must have setup and hold arcs
# against clk, and every output that a register drives a clock-to-output arc
set groups {}
foreach group [lrange [split [string map [list "\n    pin(\"" \x01] $text] \x01] 1 end] {
  dict set groups [string range $group 0 [string first \" $group]-1] $group
}

set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

set counts [dict create setup_rising 0 hold_rising 0 rising_edge 0]
set missing {}
foreach port [get_ports s_axil_*] {
  set name [get_full_name $port]
  if {$name eq "s_axil_aresetn"} continue
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
    set types {setup_rising hold_rising}
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
    set types {rising_edge}
  }
  set clocked 0
  foreach cell $cells { if {[dict exists $registers [get_full_name $cell]]} { set clocked 1 } }
  if {!$clocked} continue
  set group [expr {[dict exists $groups $name] ? [dict get $groups $name] : ""}]
  foreach type $types {
    if {[regexp "related_pin : \"clk\";\n *timing_type : $type;" $group]} {
      dict incr counts $type
    } else {
      lappend missing "$name $type"
    }
  }
}
puts "AXI4-Lite arcs against clk: [dict get $counts setup_rising] setup, [dict get $counts hold_rising] hold,\
      [dict get $counts rising_edge] clock-to-output"
if {[llength $missing]} {
  puts "FAIL [llength $missing] AXI4-Lite arcs missing, first [lindex $missing 0]"
  exit 1
}

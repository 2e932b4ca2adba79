# ------------------------------------------------------------------------------
# revb_eco.tcl    Revision B on revision A's routed database
# ------------------------------------------------------------------------------

set input_odb  $::env(ECO_INPUT_ODB)
set output_odb $::env(ECO_OUTPUT_ODB)
set route      [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : 1}]
set threads    [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 3}]
set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 64}]
set dry_run    [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)}]

set gate_budget 30
set flop_budget 1

read_db $input_odb
set_thread_count $threads

set block [ord::get_db_block]

# ==============================================================================
# Lookup helpers
# ==============================================================================

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "revb_eco: instance $name not found"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "revb_eco: net $name not found"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "revb_eco: [$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

# The one instance or net whose name matches, or "" when there is none
proc match_one {objects pattern} {
  set found {}
  foreach object $objects {
    if {[string match $pattern [$object getName]]} { lappend found $object }
  }
  if {[llength $found] > 1} {
    error "revb_eco: [llength $found] objects match $pattern"
  }
  return [lindex $found 0]
}

# A net and the nets that buffers repeat it on
proc buffered {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
        lappend nets [pin_net $inst Y]
      }
    }
  }
  return $nets
}

# Output of an inverter that reads a net or a copy of it that buffers repeat
proc inverted {net} {
  foreach copy [buffered $net] {
    foreach iterm [$copy getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match INVx* [[$inst getMaster] getName]]} {
        return [pin_net $inst Y]
      }
    }
  }
  error "revb_eco: [$net getName] has no inverter"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "revb_eco: [$net getName] has no driver"
}

proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# ==============================================================================
# Revision A taps
# ==============================================================================

set insts [$block getInsts]
set nets  [$block getNets]

set lite_tick    [find_inst "u_clock_entry\\/lite_tick\$_DFF_P_"]
set unpack       u_sequencer/u_unpack
set unpack_mode0 [find_inst "$unpack/mode\\\[0\\\]\$_DFFE_PP_"]
set unpack_mode1 [find_inst "$unpack/mode\\\[1\\\]\$_DFFE_PP_"]
set unpack_mode2 [find_inst "$unpack/mode\\\[2\\\]\$_DFFE_PP_"]
set result_valid [find_inst "u_sequencer/u_finish/res_valid\$_SDFF_PP0_"]

# Centre of the five flags flops
set flag_flops {}
set sx 0.0
set sy 0.0
foreach bit {0 1 2 3 4} {
  set inst [find_inst "u_batch\\/flags\\\[$bit\\\]\$_SDFF_PP0_"]
  lappend flag_flops $inst
  lassign [location $inst] x y
  set sx [expr {$sx + $x / 5.0}]
  set sy [expr {$sy + $y / 5.0}]
}
set flags_point [list $sx $sy]

set reset_flop [find_inst "u_reset_control\\/core_reset\$_DFF_P_"]

set tap(res_valid)   [find_net res_valid]
set tap(reset)       [inverted [pin_net $reset_flop QN]]
set tap(lite_tick_n) [pin_net $lite_tick QN]
set tap(lite_tick)   [inverted $tap(lite_tick_n)]

# Parts of the flag that revision A builds, kept under their own names. Both
# polarities of the two set and clear taps exist: the kept net and its flop's
# inverted output.
set missing {}
set clamped_flop [match_one $insts "*u_finish/res_clamped\$*"]
set clamped_net  [match_one $nets "*u_finish/res_clamped"]
set clear_flop   [$block findInst "u_regs\\/flags_clear\\\[5\\\]\$_SDFF_PP0_"]
set clear_net    [match_one $nets "*u_batch*clamped_clear"]
set hold_cell    [match_one $insts "*u_batch*u_clamped_hold"]
if {$clamped_flop eq "" || $clamped_net eq ""} {
  lappend missing "u_finish/res_clamped (clamp terms in the result register)"
} else {
  set tap(res_clamped)   $clamped_net
  set tap(res_clamped_n) [pin_net $clamped_flop QN]
}
if {$clear_flop eq "NULL" || $clear_net eq ""} {
  lappend missing "u_batch/clamped_clear (bit 5 of the FLAGS clear)"
} else {
  set tap(clear)   $clear_net
  set tap(clear_n) [pin_net $clear_flop QN]
}
if {$hold_cell eq ""} {
  lappend missing "u_batch/u_clamped_hold (next state of bit 5 into the FLAGS copy)"
}

# The pins whose inputs revision B moves
set moves {}
proc move {iterm from to} {
  global moves
  if {[$iterm getNet] ne $from} {
    error "revb_eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on [$from getName]"
  }
  lappend moves [list $iterm $to]
}

# ==============================================================================
# Logic
# ==============================================================================

# Each gate is: role, spare kind, preferred flavour, inputs. An input is a tap,
# the output of another role (new:role), the flag's output (flop:QN), or the
# group's tie (tie).
#
# A set or clear tap farther than repeat_um from the flags passes one
# inverter halfway, fed from the other polarity, in place of a direct wire.
set repeat_um 80.0
set gates {}
set clamped_set tie
if {[info exists tap(res_clamped)]} {
  set clamped_set res_clamped
  if {[distance [location [driver $tap(res_clamped)]] $flags_point] > $repeat_um} {
    lappend gates {clamped_set INVx1 L {A res_clamped_n}}
    set clamped_set new:clamped_set
  }
}
if {[info exists tap(clear)]} {
  set clear_n clear_n
  if {[distance [location [driver $tap(clear_n)]] $flags_point] > $repeat_um} {
    lappend gates {clear_n INVx1 L {A clear}}
    set clear_n new:clear_n
  }
  lappend gates [list clear_window NOR2x1 L [list A $clear_n B lite_tick]]
  lappend gates {flag_hold NOR2x1 L {A flop:QN B new:clear_window}}
} else {
  lappend gates {flag_hold NOR2x1 L {A flop:QN B tie}}
}

# Next state: the flag kept unless cleared in its window, or set by a result
# with res_clamped. The inverted form also drives the FLAGS copy through
# revision A's inverter u_clamped_hold, and the flop takes it with the reset.
lappend gates \
  [list flag_next_n AOI21x1 L [list A1 res_valid A2 $clamped_set B new:flag_hold]] \
  {flag_next NOR2x1 L {A new:flag_next_n B reset}}

if {$hold_cell ne ""} {
  set hold_input [$hold_cell findITerm A]
  lappend moves [list $hold_input new:flag_next_n]
}

# Rule 1 for codes 110 and 111 only. The reserved-mode decode reads
# m0 & ~m1 | ~m2 and its inverse, so its m0 pin takes the ~m1 of its A2 pin
# to leave ~m1 | ~m2. Hold and placement buffers may repeat ~m1 and ~m2.
set mode0   [inverted [pin_net $unpack_mode0 QN]]
set mode1_n [buffered [pin_net $unpack_mode1 QN]]
set mode2_n [buffered [pin_net $unpack_mode2 QN]]
set decode {}
foreach iterm [$mode0 getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A1"} continue
  if {![string match AO*21x* [[$inst getMaster] getName]]} continue
  set a2 [pin_net $inst A2]
  if {[lsearch -exact $mode1_n $a2] >= 0 && [lsearch -exact $mode2_n [pin_net $inst B]] >= 0} {
    set tap(decode_[llength $decode]) $a2
    move $iterm $mode0 decode_[llength $decode]
    lappend decode $inst
  }
}
if {[llength $decode] == 0} {
  error "revb_eco: no reserved-mode decode of the form m0 & ~m1 | ~m2 in unpack"
}

if {[llength $missing] > 0} {
  foreach item $missing {
    puts "ECO MISSING $item"
  }
  if {!$dry_run} {
    error "revb_eco: [llength $missing] revision A taps are missing"
  }
  puts "ECO dry run: missing taps are replaced by the spare group's tie"
}

# ==============================================================================
# Spare cells
# ==============================================================================

# A spare is free while every input sits on its group's tie and its output
# drives nothing.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} { return 0 }
    }
  }
  return 1
}

set free {}
foreach inst $insts {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)_(l|sl)_\d+$} [$inst getName] -> group kind flavour]} {
    if {[spare_free $inst]} {
      lappend free [list $inst $group [[$inst getMaster] getName] $flavour [location $inst]]
    }
  }
}

# Nearest free spare of a cell. The other flavour counts 6 um farther, about
# the width of a group, so a group's own copy of the flavour comes first.
proc take_spare {kind flavour point} {
  global free
  set best -1
  set best_cost 1e12
  set index 0
  foreach spare $free {
    lassign $spare inst group master spare_flavour spare_point
    if {[string match ${kind}_ASAP7_75t_* $master]} {
      set cost [distance $point $spare_point]
      if {[string toupper $spare_flavour] ne $flavour} {
        set cost [expr {$cost + 6.0}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $index
      }
    }
    incr index
  }
  if {$best < 0} {
    error "revb_eco: no free spare $kind left"
  }
  set spare [lindex $free $best]
  set free [lreplace $free $best $best]
  return $spare
}

# Flop next to the flags
set flop_spare  [take_spare SDFHx1 L $flags_point]
set flop        [lindex $flop_spare 0]

# The gates of the flag's loop go next to the flop. Any other gate goes to the
# centre of the cells on its nets: the drivers of its taps, the pins that it
# takes over, and the spares already taken for the gates that read it, so a
# repeater lands halfway. The gates are taken from the flop backwards.
set placed(flop) [lindex $flop_spare 4]
set chosen {}
foreach gate [lreverse $gates] {
  lassign $gate role kind flavour inputs
  set points {}
  foreach {pin source} $inputs {
    if {$source eq "flop:QN"} {
      lappend points $placed(flop)
    } elseif {[string match new:* $source]} {
      set other [string range $source 4 end]
      if {[info exists placed($other)]} { lappend points $placed($other) }
    } elseif {[info exists tap($source)]} {
      lappend points [location [driver $tap($source)]]
    }
  }
  foreach other $gates {
    if {[lsearch -exact [lindex $other 3] new:$role] >= 0 && [info exists placed([lindex $other 0])]} {
      lappend points $placed([lindex $other 0])
    }
  }
  foreach entry $moves {
    if {[lindex $entry 1] eq "new:$role"} { lappend points [location [[lindex $entry 0] getInst]] }
  }
  if {$role in {clear_window flag_hold flag_next_n flag_next}} {
    set points [list $placed(flop)]
  }
  set px 0.0
  set py 0.0
  foreach point $points {
    set px [expr {$px + [lindex $point 0] / [llength $points]}]
    set py [expr {$py + [lindex $point 1] / [llength $points]}]
  }
  set spare [take_spare $kind $flavour [list $px $py]]
  set placed($role) [lindex $spare 4]
  set spare_of($role) $spare
  lappend chosen $role
}

if {[llength $gates] > $gate_budget} {
  error "revb_eco: [llength $gates] spare gates exceed the budget of $gate_budget"
}

# ==============================================================================
# Clock leaf and scan position
# ==============================================================================

# Leaf of the flags nearest the flop, on core_clk and ungated: its buffers lead
# back to the clk port without a clock gate or the lite clock mux
proc ungated_core {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set source [driver $net]
    if {![string match BUF* [[$source getMaster] getName]]} {
      return 0
    }
    set net [pin_net $source A]
  }
  return 0
}

set leaf ""
set leaf_distance 1e12
foreach inst [concat $flag_flops [list $lite_tick]] {
  set net [pin_net $inst CLK]
  if {![ungated_core $net]} continue
  set d [distance [location [driver $net]] $placed(flop)]
  if {$d < $leaf_distance} {
    set leaf_distance $d
    set leaf $net
  }
}
if {$leaf eq ""} {
  error "revb_eco: no ungated core_clk leaf found at the flags"
}

# Chain link with the shortest detour, into a flop on the same leaf. The flop
# shifts on that leaf, so the link needs no lockup latch.
set link ""
set link_detour 1e12
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [driver [pin_net $inst SI]]
  set detour [expr {[distance [location $source] $placed(flop)] + [distance $placed(flop) [location $inst]] \
                    - [distance [location $source] [location $inst]]}]
  if {$detour < $link_detour} {
    set link_detour $detour
    set link $inst
  }
}
if {$link eq ""} {
  error "revb_eco: no scan link on [$leaf getName]"
}
set link_scan   [pin_net $link SI]
set link_enable [pin_net $link SE]

# ==============================================================================
# Connections
# ==============================================================================

# Incremental global routing records every net changed from here on
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
if {$route} {
  global_route -start_incremental
}

set touched {}
proc touch {net} {
  global touched
  if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
}

# Spare gates, ties and kept nets are dont_touch. Each is released for its
# edit and guarded again after.
proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  set guarded {}
  foreach object [list [$iterm getInst] $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend guarded $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
  foreach object $guarded { $object setDoNotTouch 1 }
}

proc source_net {source group_tie} {
  global tap output flop_out
  if {$source eq "tie"} { return $group_tie }
  if {$source eq "flop:QN"} { return $flop_out }
  if {[string match new:* $source]} { return $output([string range $source 4 end]) }
  return $tap($source)
}

# Outputs first, so that every new net exists before it is read
set flop_out [odb::dbNet_create $block eco_revb_clamped_n]
foreach role $chosen {
  set inst [lindex $spare_of($role) 0]
  set output($role) [odb::dbNet_create $block eco_revb_$role]
  connect [$inst findITerm Y] $output($role)
}
connect [$flop findITerm QN] $flop_out

foreach gate $gates {
  lassign $gate role kind flavour inputs
  set inst [lindex $spare_of($role) 0]
  set group_tie [pin_net $inst [lindex $inputs 0]]
  foreach {pin source} $inputs {
    connect [$inst findITerm $pin] [source_net $source $group_tie]
  }
}

foreach entry $moves {
  lassign $entry iterm source
  connect $iterm [source_net $source NULL]
}

# Flag flop: next state, clock leaf, scan link
connect [$flop findITerm D]   $output(flag_next)
connect [$flop findITerm CLK] $leaf
connect [$flop findITerm SE]  $link_enable
connect [$flop findITerm SI]  $link_scan
connect [$link findITerm SI]  $flop_out

# ==============================================================================
# Record
# ==============================================================================

# Distances in um to finish's result register (its res_valid flop) and to the
# centre of the five flags flops
set finish_point [location $result_valid]
puts "ECO spare use"
puts [format "  %-13s %-5s %-22s %-20s %7s %7s" role group spare cell finish flags]
set gate_count 0
foreach gate [concat $gates [list [list flag]]] {
  set role [lindex $gate 0]
  if {$role eq "flag"} {
    lassign $flop_spare inst group master flavour point
  } else {
    lassign $spare_of($role) inst group master flavour point
    incr gate_count
  }
  puts [format "  %-13s %-5s %-22s %-20s %7.1f %7.1f" $role $group [$inst getName] $master \
          [distance $point $finish_point] [distance $point $flags_point]]
}
puts "ECO spare gates $gate_count of $gate_budget, spare flops 1 of $flop_budget"
puts "ECO flop [$flop getName] on [$leaf getName], leaf driver [format %.1f $leaf_distance] um away"
puts "ECO scan [$flop getName] before [$link getName], detour [format %.1f $link_detour] um"
puts "ECO reserved-mode decode [llength $decode] gates, pins moved [llength $moves], nets touched [llength $touched]"
foreach net $touched {
  puts "ECO touched [$net getName]"
}

if {[info exists ::env(ECO_SCAN_CHAINS)] && [info exists ::env(ECO_OUTPUT_CHAINS)]} {
  set in  [open $::env(ECO_SCAN_CHAINS)]
  set out [open $::env(ECO_OUTPUT_CHAINS) w]
  set stitched 0
  while {[gets $in line] >= 0} {
    set words [split $line " "]
    set index [lsearch -exact $words [$link getName]]
    if {$index > 0} {
      set line [join [linsert $words $index [$flop getName]] " "]
      incr stitched
    }
    puts $out $line
  }
  close $in
  close $out
  if {$stitched != 1} {
    error "revb_eco: [$link getName] found in $stitched chains of $::env(ECO_SCAN_CHAINS)"
  }
}

if {[info exists ::env(ECO_OUTPUT_VERILOG)]} {
  write_verilog $::env(ECO_OUTPUT_VERILOG)
}

# ==============================================================================
# Reroute
# ==============================================================================

# Every touched net loses its old wires and is routed again, globally and then
# in detail. The detailed router may also rip up a neighbour to clear a
# violation, so the nets it changed are found by comparing the two databases.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# A pin without access point near the changes (DRT-1231) strips that pin's net
# and the route runs again, as in the ECO stage of revision A. Run release-8
# stopped so on a scan-enable pin beside the clock trunk.
source [file join $::env(FLOW_DIR) eco_route.tcl]

if {$route} {
  global_route -end_incremental
  route_changed_nets [list -droute_end_iter $iterations -verbose 1 \
                        -output_drc [file rootname $output_odb]_drc.rpt]
  check_antennas -report_file [file rootname $output_odb]_antennas.rpt
}

write_db $output_odb

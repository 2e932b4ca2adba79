# ------------------------------------------------------------------------------
# spare_map.tcl    Spare cell map and revision B spare use
# ------------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc value {dictionary key default} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

proc area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

foreach name {SPARE_MAP_ODB SPARE_MAP_CSV SPARE_MAP_SUMMARY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

read_db $::env(SPARE_MAP_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Spare groups
# ==============================================================================

set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> number]} continue
  dict lappend groups spare_$number $inst
}
if {[dict size $groups] == 0} { fail "no spare group in $::env(SPARE_MAP_ODB)" }
set groups [lsort -stride 2 -index 0 $groups]
dict for {group members} $groups {
  dict set groups $group [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
}

# Signal pins of a cell as pin, net pairs, with - for a pin on no net
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return $pins
}

# A spare is free while every input sits on its group's tie and its output
# drives nothing
proc spare_state {inst group} {
  set inputs tied
  set output open
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set output [$net getName]
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne "${group}_low"} { set inputs connected }
    }
  }
  set state [expr {$inputs eq "tied" && $output eq "open" ? "free" : "used"}]
  return [list $inputs $output $state]
}

proc microns {length} {
  return [format %.3f [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

set boxes {}
dict for {group members} $groups {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  dict set boxes $group [list $x0 $y0 $x1 $y1]
}

# ==============================================================================
# Nearby units
# ==============================================================================

# Synthesis keeps the unit's path in the names of its cells, but not in the
# names of repair buffers or of glue flattened into the top level. A group is
# near the unit that holds most of the named cells within 10 um of its centre.
set near_radius [expr {10.0 * $dbu}]
set centres {}
dict for {group box} $boxes {
  lassign $box x0 y0 x1 y1
  dict set centres $group [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

set counts {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set parts [split $name /]
  if {[llength $parts] < 2 || [string match spare_* $name]} continue
  set unit [lindex $parts 0]
  if {$unit eq "u_sequencer" && [llength $parts] > 2} { set unit [join [lrange $parts 0 1] /] }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  dict for {group centre} $centres {
    lassign $centre cx cy
    if {abs($x - $cx) <= $near_radius && abs($y - $cy) <= $near_radius
        && hypot($x - $cx, $y - $cy) <= $near_radius} {
      dict update counts $group units { dict incr units $unit }
    }
  }
}

set near {}
foreach group [dict keys $groups] {
  if {![dict exists $counts $group]} {
    dict set near $group [list - 0]
    continue
  }
  set units [lsort -stride 2 -index 1 -integer -decreasing [dict get $counts $group]]
  set total [tcl::mathop::+ {*}[dict values $units]]
  dict set near $group [list [lindex $units 0] [expr {round(100.0 * [lindex $units 1] / $total)}]]
}

# ==============================================================================
# Map
# ==============================================================================

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match CORE_WELLTAP* [$master getType]] \
        || [string match CORE_SPACER* [$master getType]]} continue
  set cell_area [expr {$cell_area + [area $master]}]
}

set vt_names {L LVT SL SLVT R RVT}

set csv [open $::env(SPARE_MAP_CSV) w]
puts $csv "# Generated by flow/spare_map.tcl from $::env(SPARE_MAP_ODB)"
puts $csv "group,group_x0_um,group_y0_um,group_x1_um,group_y1_um,near_unit,near_share_pct,cell,type,vt,cell_x_um,cell_y_um,dont_touch,inputs,output,state"

set totals     {}
set used       {}
set spare_area 0.0
dict for {group members} $groups {
  lassign [dict get $boxes $group] x0 y0 x1 y1
  lassign [dict get $near $group] unit share
  foreach inst $members {
    set master [$inst getMaster]
    if {![regexp {^(.+)_ASAP7_75t_(L|SL|R)$} [$master getName] -> type flavour]} {
      fail "[$inst getName] is a [$master getName], not a kit cell"
    }
    set vt [dict get $vt_names $flavour]
    lassign [$inst getLocation] x y
    if {[string match TIE* $type]} {
      lassign {tie - - -} state inputs output
    } else {
      lassign [spare_state $inst $group] inputs output state
      dict update totals $type entry {
        dict incr entry $vt
        dict incr entry $state
        dict set entry area [expr {[value $entry area 0.0] + [area $master]}]
      }
      if {$state eq "used"} { lappend used "[$inst getName] ([$master getName]) inputs $inputs, output $output" }
    }
    set spare_area [expr {$spare_area + [area $master]}]
    puts $csv [join [list $group [microns $x0] [microns $y0] [microns $x1] [microns $y1] $unit $share \
                       [$inst getName] $type $vt [microns $x] [microns $y] \
                       [expr {[$inst isDoNotTouch] ? "yes" : "no"}] $inputs $output $state] ,]
  }
}
close $csv

# Revision A must leave every spare free
set failed 0
foreach entry $used {
  puts "FAIL spare already used in revision A: $entry"
  set failed 1
}

# ==============================================================================
# Summary
# ==============================================================================

set summary [open $::env(SPARE_MAP_SUMMARY) w]
puts $summary "Spare cell map of $::env(SPARE_MAP_ODB)"
puts $summary "Generated by flow/spare_map.tcl\n"
puts $summary [format "%-9s %8s %8s %8s %8s %6s %5s  %s" group x0_um y0_um x1_um y1_um spares free \
                 "near (share of named cells within 10 um)"]
dict for {group members} $groups {
  lassign [dict get $boxes $group] x0 y0 x1 y1
  lassign [dict get $near $group] unit share
  set spares 0
  set free   0
  foreach inst $members {
    if {[string match TIE* [[$inst getMaster] getName]]} continue
    incr spares
    if {[lindex [spare_state $inst $group] 2] eq "free"} { incr free }
  }
  puts $summary [format "%-9s %8s %8s %8s %8s %6d %5d  %s (%d%%)" $group [microns $x0] [microns $y0] \
                   [microns $x1] [microns $y1] $spares $free $unit $share]
}

puts $summary "\nTotals by type, tie cells left out"
puts $summary [format "%-10s %6s %6s %6s %6s %6s %9s" type LVT SLVT total free used area_um2]
set sum {LVT 0 SLVT 0 free 0 used 0 area 0.0}
foreach type [lsort [dict keys $totals]] {
  set entry [dict get $totals $type]
  foreach key {LVT SLVT free used} { dict incr sum $key [value $entry $key 0] }
  dict set sum area [expr {[dict get $sum area] + [dict get $entry area]}]
  puts $summary [format "%-10s %6d %6d %6d %6d %6d %9.2f" $type [value $entry LVT 0] \
                   [value $entry SLVT 0] [expr {[value $entry LVT 0] + [value $entry SLVT 0]}] \
                   [value $entry free 0] [value $entry used 0] [dict get $entry area]]
}
puts $summary [format "%-10s %6d %6d %6d %6d %6d %9.2f" all [dict get $sum LVT] [dict get $sum SLVT] \
                 [expr {[dict get $sum LVT] + [dict get $sum SLVT]}] [dict get $sum free] [dict get $sum used] \
                 [dict get $sum area]]
puts $summary [format "\n%d groups, %d tie cells, spare area with ties %.2f um2, %.2f%% of %.2f um2 of cells" \
                 [dict size $groups] [expr {[llength [concat {*}[dict values $groups]]] - [dict get $sum LVT] \
                 - [dict get $sum SLVT]}] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
close $summary
puts [format "Spare map: %d groups, %d spare cells, %d free, %d used" [dict size $groups] \
        [expr {[dict get $sum LVT] + [dict get $sum SLVT]}] [dict get $sum free] [dict get $sum used]]

# ==============================================================================
# Revision B spare use
# ==============================================================================

if {[info exists ::env(SPARE_USE_ODB)] && $::env(SPARE_USE_ODB) ne ""} {
  foreach name {SPARE_USE_CSV SPARE_USE_SUMMARY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  }
  set gate_budget [expr {[info exists ::env(SPARE_GATE_BUDGET)] ? $::env(SPARE_GATE_BUDGET) : 30}]
  set flop_budget [expr {[info exists ::env(SPARE_FLOP_BUDGET)] ? $::env(SPARE_FLOP_BUDGET) : 1}]

  set revb_db [odb::dbDatabase_create]
  odb::read_db $revb_db $::env(SPARE_USE_ODB)
  set revb_block [[$revb_db getChip] getBlock]

  set rows  {}
  set gates 0
  set flops 0
  dict for {group members} $groups {
    foreach inst $members {
      set revb_inst [$revb_block findInst [$inst getName]]
      if {$revb_inst eq "NULL"} { fail "[$inst getName] is missing from $::env(SPARE_USE_ODB)" }
      set before [connections $inst]
      set after  [connections $revb_inst]
      if {$before eq $after} continue

      set changes {}
      set role -
      foreach {pin net} $after {
        set old [value $before $pin -]
        if {$old ne $net} { lappend changes "$pin:$old>$net" }
        if {[[$revb_inst findITerm $pin] isOutputSignal] && $net ne "-"} {
          set role [regsub {^eco_revb_} $net {}]
        }
      }
      set master [[$revb_inst getMaster] getName]
      regexp {^(.+)_ASAP7_75t_(L|SL|R)$} $master -> type flavour
      if {[string match SDF* $type]} { incr flops } else { incr gates }
      lappend rows [list $group [$inst getName] $type [dict get $vt_names $flavour] $role [join $changes {;}]]
    }
  }

  # Cells outside the spares whose pins moved, listed for the frozen table
  set moved {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isFiller]} continue
    set revb_inst [$revb_block findInst [$inst getName]]
    if {$revb_inst eq "NULL"} {
      lappend moved [list [$inst getName] [[$inst getMaster] getName] "missing from revision B"]
      continue
    }
    set before [connections $inst]
    set after  [connections $revb_inst]
    if {$before eq $after} continue
    set changes {}
    foreach {pin net} $after {
      set old [value $before $pin -]
      if {$old ne $net} { lappend changes "$pin:$old>$net" }
    }
    lappend moved [list [$inst getName] [[$inst getMaster] getName] [join $changes {;}]]
  }

  set csv [open $::env(SPARE_USE_CSV) w]
  puts $csv "# Generated by flow/spare_map.tcl from $::env(SPARE_MAP_ODB) and $::env(SPARE_USE_ODB)"
  puts $csv "group,cell,type,vt,role,pins"
  foreach row $rows { puts $csv [join $row ,] }
  close $csv

  set summary [open $::env(SPARE_USE_SUMMARY) w]
  puts $summary "Spare use of $::env(SPARE_USE_ODB) against $::env(SPARE_MAP_ODB)"
  puts $summary "Generated by flow/spare_map.tcl\n"
  puts $summary [format "%-9s %-24s %-9s %-5s %-14s %s" group cell type vt role "pins (A>B)"]
  foreach row $rows {
    lassign $row group cell type vt role changes
    puts $summary [format "%-9s %-24s %-9s %-5s %-14s %s" $group $cell $type $vt $role $changes]
  }
  puts $summary "\nSpare gates used $gates of $gate_budget, spare flops used $flops of $flop_budget"
  puts $summary "\nOther cells with changed pins"
  foreach entry $moved {
    lassign $entry cell master changes
    puts $summary [format "  %-32s %-24s %s" $cell $master $changes]
  }
  close $summary

  puts "Spare use: gates $gates of $gate_budget, flops $flops of $flop_budget, other cells with changed pins [llength $moved]"
  if {$gates > $gate_budget} {
    puts "FAIL revision B takes $gates spare gates, more than the $gate_budget allowed"
    set failed 1
  }
  if {$flops > $flop_budget} {
    puts "FAIL revision B takes $flops spare flip-flops, more than the $flop_budget allowed"
    set failed 1
  }
}

if {$failed} { exit 1 }
puts "PASS spare map"

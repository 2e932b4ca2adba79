# ------------------------------------------------------------------------------
# clock_leaves.tcl    Leaf buffers beside their sinks, root buffer at the pin
# ------------------------------------------------------------------------------
#
# Sourced by cts_post.tcl once the tree is built, ahead of its detailed
# placement, which legalizes the moved and the added buffers.
#
# The global router gives the clock layers (MIN_CLK_ROUTING_LAYER up) only to
# clock nets that drive no register. A leaf net is routed like a signal, mostly
# on M2 and M3 at about 38 ohm/um, while the tree builder sized it with the
# CLOCK_WIRE_LAYER estimate. The H-tree of a small gated tree puts each leaf
# buffer at the branch point of its sub-region, which can lie far from the
# sinks: in run full-3, the buffer of clknet_2_1_0_u_regs/register_file_clk
# stood 25 to 50 um from its 16 sinks, and the leaf wire gave 117 ps of slew at
# the typical corner. Leaf buffers are moved here to the centre of their
# sinks, so that the long wire becomes their input net, which is routed on the
# clock layers.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc clock_sink {pin} {
  set master [[$pin getInst] getMaster]
  if {[$master isBlock]} { return 1 }
  return [regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]
}

# ==============================================================================
# Leaf buffers to their sinks
# ==============================================================================

# A leaf buffer further than leaf_move_um from the centre of its sinks moves
# there, with the tree builder's dummy loads beside it. A sink further than
# leaf_split_um from that centre gets a copy of the buffer of its own, driven
# from the same input net: in run full-3, irq_enable sat 80 um from the ten
# other sinks of its leaf.
set leaf_move_um  8.0
set leaf_split_um 30.0

proc distance {x0 y0 x1 y1} { expr {abs($x0 - $x1) + abs($y0 - $y1)} }

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point pin x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc place_at {inst x y} {
  set box [$inst getBBox]
  $inst setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL"} continue
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue

  # Leaf nets only: every load is a register, latch, clock gate or SRAM, or a
  # dummy load of the tree builder, whose output is left open
  set sinks {}
  set dummies {}
  set leaf 1
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set load [$pin getInst]
    if {![clock_sink $pin]} {
      set load_output [$load findITerm Y]
      if {$load_output ne "NULL" && [$load_output getNet] ne "NULL"} { set leaf 0; break }
      lappend dummies $load
      continue
    }
    lassign [$pin getAvgXY] found x y
    if {!$found} { lassign [$load getLocation] x y }
    lappend sinks [list $pin $x $y]
  }
  if {$leaf && [llength $sinks]} { lappend leaf_buffers [list $inst $net $sinks $dummies] }
}

set moved 0
set split 0
foreach entry $leaf_buffers {
  lassign $entry inst net sinks dummies
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [centre $sinks] centre_x centre_y

  # Far sinks onto a copy of the buffer
  set near {}
  set far  {}
  foreach sink $sinks {
    lassign $sink pin sink_x sink_y
    if {[distance $sink_x $sink_y $centre_x $centre_y] > $leaf_split_um * $dbu} {
      lappend far $sink
    } else {
      lappend near $sink
    }
  }
  if {[llength $far] && [llength $near]} {
    set copy     [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach sink $far {
      set pin [lindex $sink 0]
      $pin disconnect
      $pin connect $copy_net
    }
    place_at $copy {*}[centre $far]
    $copy setPlacementStatus PLACED
    utl::info FLW 9134 "[$copy getName] drives [llength $far] of the [llength $sinks] sinks of [$net getName]"
    incr split
    set sinks $near
    lassign [centre $sinks] centre_x centre_y
  }

  set away [expr {double([distance $x $y $centre_x $centre_y]) / $dbu}]
  if {$away <= $leaf_move_um} continue
  place_at $inst $centre_x $centre_y
  foreach dummy $dummies { place_at $dummy $centre_x $centre_y }
  utl::info FLW 9130 [format "%s moved %.1f um to the centre of its %d sinks" \
    [$inst getName] $away [llength $sinks]]
  incr moved
}
utl::info FLW 9131 "Moved $moved and split $split of [llength $leaf_buffers] leaf buffers"

# ==============================================================================
# Root buffer at the clock pin
# ==============================================================================

# The port's net ran some 60 um to the roots of the register and SRAM trees
# and carried 21 fF, and in run full-3 the divider's clock pin on it saw 60.5 ps
# of slew at the typical corner. A buffer at the pin now drives the roots, and
# the port's net keeps only the clock entry (divider and the mux's test-mode
# input), so that lite_clk's path is unchanged.
set root   [[$block findBTerm clk] getNet]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set buffer [odb::dbInst_create $block $master clkbuf_root]
set net    [odb::dbNet_create $block clknet_root]
$net setSigType CLOCK

set kept 0
foreach pin [$root getITerms] {
  if {[$pin getInst] in $::clock_entry} { incr kept; continue }
  $pin disconnect
  $pin connect $net
}
if {$kept != 2} {
  utl::error FLW 9132 "Expected the divider and the clock mux on the port's net, found $kept"
}
set loads [llength [$net getITerms]]
[$buffer findITerm A] connect $root
[$buffer findITerm Y] connect $net

# In the row above the clock entry, over the pin
set pin_box [[$block findBTerm clk] getBBox]
set entry   [lindex $::clock_entry 0]
lassign [$entry getLocation] entry_x entry_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$buffer setLocation [expr {[$pin_box xCenter] - [[$buffer getBBox] getDX] / 2}] \
                    [expr {$entry_y + $row_height}]
$buffer setPlacementStatus PLACED
utl::info FLW 9133 "clkbuf_root drives $loads pins of the tree from the clk pin"

# ------------------------------------------------------------------------------
# clock_sinks.tcl    Clock sinks, their arrivals and the clk pin drive
# ------------------------------------------------------------------------------

# Register clock pins without the clock gates and the divider, which is
# clocked from the port ahead of the tree, and the SRAM clock pins
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[string match u_clock_entry/* [get_full_name $pin]]} continue
    dict set sinks [get_full_name $pin] $pin
  }
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins -quiet [$inst getName]/clk]
    if {$pin eq ""} { fail "[$inst getName] has no clock pin" }
    dict set sinks [get_full_name $pin] $pin
    incr macros
  }
  list $sinks $macros
}

# Arrival of the rising clock edge at each sink, in ps from the edge, as a
# dictionary of clocks holding {arrival pin} pairs, and the count of spare
# flops, whose clock pins are tied off
proc sink_arrivals {sinks {min_max max}} {
  set arrivals {}
  set tied     0
  dict for {name pin} $sinks {
    set vertex [lindex [$pin vertices] 0]
    set found  0
    set paths  [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (\S+)\)} [$path tag] -> clock kind]} continue
      if {$kind ne "prop"} { fail "$clock is ideal at $name" }
      set edge [[sta::find_clock $clock] time rise]
      dict lappend arrivals $clock [list [expr {([$path arrival] - $edge) * 1e12}] $name]
      set found 1
    }
    $paths finish
    if {$found} continue

    set net    [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver ne "" && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      incr tied
      continue
    }
    fail "$name has no clock arrival"
  }
  list $arrivals $tied
}

# With the SDC's driving cell on clk, OpenSTA counts the cell's delay into
# every clock arrival, while that delay belongs to the spine leaf that drives
# the pin. The cell is replaced here by the transitions that it gives at the
# port, which are returned in ps. OpenSTA has no command that removes a
# driving cell, so the one behind set_driving_cell is called without a cell,
# and the divider's cached latency needs the delays invalidated.
proc drive_clk_by_transition {} {
  set port [get_ports clk]
  set transitions {}
  foreach edge {rise fall} {
    foreach side {max min} {
      dict set transitions $edge,$side [get_property $port slew_${side}_${edge}]
    }
  }
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
  dict for {key value} $transitions {
    lassign [split $key ,] edge side
    set_input_transition -$edge -$side $value $port
  }
  sta::delays_invalid
  sta::worst_slack_cmd max
  return $transitions
}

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

# Reads a SPEF and fails unless every driver with a load has its full
# parasitics. A SPEF whose names miss the database's (sign-off's extraction of
# its own copy read onto the flow's database, say) is otherwise read with a
# warning a net, and the clock figures come out early without a word.
# The reader ignores the file's *DIVIDER, and sign-off's extraction writes |,
# so the divider is taken from the header for the read and then restored.
proc read_annotated_spef {path} {
  set divider /
  set spef [open $path]
  for {set line 0} {$line < 20 && [gets $spef text] >= 0} {incr line} {
    regexp {^\*DIVIDER\s+(\S)} $text -> divider
  }
  close $spef
  sta::set_path_divider $divider
  read_spef $path
  sta::set_path_divider /

  # Drivers without parasitics, then those with a part of them. Undriven
  # nets, unused inputs and the outputs of spare and dummy cells have no
  # load and no wire, so only drivers with a load count.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set block   [ord::get_db_block]
  set section ""
  set found   {}
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section $kind
      dict set found $kind $count
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {$section eq ""} { fail "unread line in the parasitics annotation report: $line" }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} { fail "annotation report names $name, which is neither a pin nor a port" }
      set net [$port getNet]
    }
    if {$net eq "NULL"} continue
    set loads 0
    foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
    foreach load [$net getBTerms] { if {[$load getIoType] eq "OUTPUT"} { incr loads } }
    if {$loads > 0 || $section eq "partially unannotated"} { lappend missing "$name ($section)" }
  }
  foreach kind {unannotated "partially unannotated"} {
    if {![dict exists $found $kind]} { fail "the parasitics annotation report has no count of $kind drivers" }
  }
  if {[llength $missing]} {
    fail "[llength $missing] loaded drivers lack parasitics from $path, first [lrange $missing 0 2]"
  }
  puts "Parasitics from $path on every loaded driver\
        ([dict get $found unannotated] unloaded drivers without any)"
}

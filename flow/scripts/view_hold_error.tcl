set side $::env(VIEW_HOLD_SIDE)
set corner $::env(VIEW_HOLD_CORNER)
set output $::env(VIEW_HOLD_OUTPUT)
set tile_table $output/$corner/tile.tsv
file mkdir $output/$corner

# Stops the session on an input that can't be read, matched or checked.
proc stop {message} {
  puts "VIEWHOLD FAIL $::corner $message"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    stop "missing input '$path'"
  }
}

if {$side ni {tile view}} {
  stop "VIEW_HOLD_SIDE is '$side', not tile or view"
}

# Shortest arrival at an output port from the clock, in ps, and the register
# that launches it, or "" where no clocked path ends at the port.
proc clock_to_output {port edge} {
  set path [lindex [find_timing_paths -${edge}_to $port -path_delay min -sort_by_slack] 0]
  if {$path eq ""} {
    return ""
  }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  return [list $arrival [get_full_name [get_property $path startpoint]]]
}

# Latest change at an input port, after the clock port's edge, that every
# hold check reached from it still meets, and the endpoint that sets it. The
# port is launched at 0 ps by the ideal clock port_edge, so the requirement
# is the negated slack.
proc hold_requirement {port edge} {
  set path [lindex [find_timing_paths -${edge}_from $port -path_delay min -sort_by_slack] 0]
  if {$path eq ""} {
    return ""
  }
  set launch [get_name [get_property $path startpoint_clock]]
  if {$launch ne "port_edge"} {
    stop "the worst hold path from [get_full_name $port] is launched by $launch, not at the clock port's edge"
  }
  return [list [expr {-[get_property $path slack]}] [get_full_name [get_property $path endpoint]]]
}

if {$side eq "tile"} {
  # INPUTS
  set libraries $::env(VIEW_HOLD_LIBS)
  set netlist $::env(VIEW_HOLD_NETLIST)
  set parasitics $::env(VIEW_HOLD_SPEF)
  set constraints $::env(VIEW_HOLD_SDC)
  if {![llength $libraries]} {
    stop "no standard-cell Liberty for the corner"
  }
  foreach path [concat $libraries [list $netlist $parasitics $constraints]] {
    need_file $path
  }
  puts "VIEWHOLD INPUT $corner tile $netlist $parasitics"
  puts "VIEWHOLD INPUT $corner constraints $constraints"

  # LIBRARIES
  suppress_msg 1212
  foreach library $libraries {
    read_liberty $library
  }

  # NETLIST
  read_verilog $netlist
  if {![link_design ulc_tile]} {
    stop "ulc_tile does not link"
  }
  foreach cell [get_cells *] {
    set reference [get_property $cell ref_name]
    if {[get_lib_cells -quiet */$reference] eq "" && [llength [get_pins -quiet -of_objects $cell]]} {
      stop "[get_full_name $cell] of $reference has no Liberty view"
    }
  }

  # PARASITICS
  # Every driver of a net must be annotated. The report lists drivers one
  # space in, and those without a net are the tree's dummy loads.
  read_spef $parasitics
  report_parasitic_annotation -report_unannotated > $output/$corner/annotation.rpt
  set channel [open $output/$corner/annotation.rpt]
  set annotation [split [read $channel] \n]
  close $channel
  if {[llength [lsearch -all -regexp $annotation {^Found \d+ }]] != 2} {
    stop "report_parasitic_annotation gave no counts"
  }
  set unannotated 0
  foreach line $annotation {
    if {[regexp {^ (\S+)$} $line -> name] && [get_nets -quiet -of_objects [get_pins $name]] ni {"" NULL}} {
      incr unannotated
    }
  }
  if {$unannotated} {
    stop "annotation $unannotated drivers without parasitics, see $output/$corner/annotation.rpt"
  }

  # CONSTRAINTS
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  set clock [get_clocks clk]
  if {$clock eq ""} {
    stop "the constraints define no clock clk"
  }
  set period [get_property $clock period]

  # The derates, hold uncertainty and loads in force are read back from the
  # effective constraints.
  write_sdc -no_timestamp $output/$corner/effective.sdc
  set channel [open $output/$corner/effective.sdc]
  set effective [split [read $channel] \n]
  close $channel
  set uncertainty 0.0
  set loads {}
  foreach line $effective {
    if {[string match {set_timing_derate *} $line]} {
      puts "VIEWHOLD $corner tile $line"
    }
    regexp {^set_clock_uncertainty -hold ([0-9.]+) clk$} $line -> uncertainty
    if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(.*)\}\]$} $line -> load name]} {
      dict set loads $name $load
    }
  }
  puts [format "VIEWHOLD %s tile clock clk %.1f ps, hold uncertainty %.1f ps" $corner $period $uncertainty]

  # CLOCK TO OUTPUT
  set channel [open $tile_table w]
  puts $channel "# period $period uncertainty $uncertainty"
  puts $channel "pin\tdirection\tedge\ttile_ps\tload_ff\tpath"
  set inputs [all_inputs -no_clocks]
  set input_names [lmap port $inputs {get_full_name $port}]
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $input_names} {
      puts $channel "[get_full_name $port]\tclock\t-\t-\t-\t-"
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set load [expr {[dict exists $loads $name] ? [dict get $loads $name] : 0.0}]
    foreach edge {rise fall} {
      set found [clock_to_output $port $edge]
      if {$found eq ""} {
        stop "$name $edge has no clock-to-output path in the tile"
      }
      lassign $found delay start
      if {$start in $input_names} {
        stop "$name $edge is reached from the input $start, and the view has no such arc"
      }
      puts $channel [format "%s\toutput\t%s\t%.3f\t%s\t%s" $name $edge $delay $load $start]
    }
  }

  # INPUT HOLD REQUIREMENT
  # The constraints' own input delays count from a register's clock pin and
  # can't be removed, so the ports also get a zero delay from an ideal clock
  # that rises with the clock port.
  create_clock -name port_edge -period $period
  set_input_delay -clock port_edge -min 0 -add_delay $inputs
  set unchecked {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set found [hold_requirement $port $edge]
      if {$found eq ""} {
        puts $channel "$name\tinput\t$edge\t-\t-\t-"
        lappend unchecked $name
        continue
      }
      lassign $found requirement end
      puts $channel [format "%s\tinput\t%s\t%.3f\t-\t%s" $name $edge $requirement $end]
    }
  }
  close $channel
  if {[llength $unchecked]} {
    puts "VIEWHOLD $corner tile no hold check from [lsort -unique $unchecked]"
  }
  puts "VIEWHOLD $corner tile [llength [all_outputs]] outputs and [llength $inputs] inputs in $tile_table"
  exit 0
}

# TILE FIGURES
set view $::env(VIEW_HOLD_VIEW)
need_file $view
need_file $tile_table
puts "VIEWHOLD INPUT $corner view $view"
set channel [open $tile_table]
set lines [split [string trim [read $channel]] \n]
close $channel
if {![regexp {^# period ([0-9.]+) uncertainty ([0-9.]+)$} [lindex $lines 0] -> period uncertainty]} {
  stop "$tile_table has no clock line"
}
set directions {}
set tile {}
foreach line [lrange $lines 2 end] {
  if {[llength [split $line \t]] != 6} {
    stop "$tile_table has a line that can't be read: $line"
  }
  lassign [split $line \t] name direction edge value load path
  dict set directions $name $direction
  if {$direction ne "clock"} {
    dict set tile $name $edge [list $value $load $path]
  }
}

# VIEW PINS
# The view carries the supply pins as plain inputs, and the netlist has none.
set supplies {VDD VSS}
read_liberty $view
set cell [get_lib_cells -quiet */ulc_tile]
if {[llength $cell] != 1} {
  stop "$view holds no single cell ulc_tile"
}
set view_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  dict set view_pins [get_property $pin name] [get_property $pin direction]
}
set missing {}
dict for {name direction} $directions {
  set expected [expr {$direction eq "clock" ? "input" : $direction}]
  if {![dict exists $view_pins $name]} {
    lappend missing $name
  } elseif {[dict get $view_pins $name] ne $expected} {
    stop "$name is an $expected of the tile but an [dict get $view_pins $name] of the view"
  }
}
if {[llength $missing]} {
  stop "the view lacks [llength $missing] pins of the tile: [lrange $missing 0 9]"
}
dict for {name direction} $view_pins {
  set base [regsub {\[\d+\]$} $name {}]
  set bus [expr {$base eq $name && [llength [dict filter $view_pins key "$name\\\[*"]]}]
  if {![dict exists $directions $name] && !$bus && $name ni $supplies} {
    stop "the view has a pin $name that the tile lacks"
  }
}

# WRAPPER
# The view is timed as one instance in a netlist of its own, so its arcs are
# read the way the top reads them.
set widths {}
dict for {name direction} $directions {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict set widths $base [expr {[dict exists $widths $base] ? max([dict get $widths $base], $bit) : $bit}]
    dict set kinds $base $direction
  } else {
    dict set widths $name ""
    dict set kinds $name $direction
  }
}
set wrapper $output/$corner/wrapper.v
set channel [open $wrapper w]
puts $channel "module ulc_tile_view ([join [dict keys $widths] {, }]);"
set connections {}
dict for {base msb} $widths {
  set range [expr {$msb eq "" ? "" : "\[$msb:0\] "}]
  puts $channel "  [expr {[dict get $kinds $base] eq "output" ? "output" : "input"}] $range$base;"
  lappend connections ".$base\($base\)"
}
puts $channel "  ulc_tile u_tile ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
if {![link_design ulc_tile_view]} {
  stop "the view does not link in $wrapper"
}

# VIEW CONSTRAINTS
# No derate and no uncertainty, so the figures are the view's own arcs. The
# loads are the tile's, and the arcs have no slew axis.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
create_clock -name port_edge -period $period
set view_inputs {}
set view_outputs {}
dict for {name direction} $directions {
  if {$direction eq "input"} {
    lappend view_inputs [get_ports $name]
  } elseif {$direction eq "output"} {
    lappend view_outputs [get_ports $name]
    set_load [lindex [dict get $tile $name rise] 1] [get_ports $name]
  }
}
set_input_delay -clock port_edge 0 $view_inputs
set_output_delay -clock port_edge 0 $view_outputs

# COMPARISON
# An output's delay derate is the tile's shortest clock-to-output over the
# view's arc. An input's check derate is the tile's hold requirement over the
# view's hold check, with and without the tile's hold uncertainty, which the
# top adds again at its own check.
set table $output/$corner.tsv
set channel [open $table w]
puts $channel "pin\tdirection\tedge\ttile_ps\tview_ps\tderate\tderate_without_uncertainty\ttile_path"
set delay_derate ""
set check_derate ""
set check_net ""
set unchecked {}
dict for {name direction} $directions {
  if {$direction eq "clock"} continue
  foreach edge {rise fall} {
    lassign [dict get $tile $name $edge] tile_value load path
    set port [get_ports $name]
    if {$direction eq "output"} {
      set found [clock_to_output $port $edge]
      if {$found eq ""} {
        stop "$name $edge has no clock-to-output arc in the view"
      }
      set view_value [lindex $found 0]
      if {$view_value <= 0} {
        stop "$name $edge has a clock-to-output arc of $view_value ps in the view"
      }
      set ratio [expr {$tile_value / $view_value}]
      puts $channel [format "%s\toutput\t%s\t%.2f\t%.2f\t%.4f\t-\t%s" $name $edge $tile_value $view_value $ratio $path]
      if {$delay_derate eq "" || $ratio < [lindex $delay_derate 0]} {
        set delay_derate [list $ratio $name $edge $tile_value $view_value]
      }
      continue
    }
    set found [hold_requirement $port $edge]
    if {$tile_value eq "-" && $found eq ""} {
      puts $channel "$name\tinput\t$edge\t-\t-\t-\t-\t-"
      lappend unchecked $name
      continue
    }
    if {$tile_value eq "-"} {
      stop "$name $edge has a hold check in the view but none in the tile"
    }
    if {$found eq ""} {
      stop "$name $edge has a hold check in the tile but none in the view"
    }
    set view_value [lindex $found 0]
    if {$view_value <= 0} {
      stop "$name $edge has a hold check of $view_value ps in the view, which no derate can scale up"
    }
    set ratio [expr {$tile_value / $view_value}]
    set net [expr {($tile_value - $uncertainty) / $view_value}]
    puts $channel [format "%s\tinput\t%s\t%.2f\t%.2f\t%.4f\t%.4f\t%s" $name $edge $tile_value $view_value $ratio $net $path]
    if {$check_derate eq "" || $ratio > [lindex $check_derate 0]} {
      set check_derate [list $ratio $name $edge $tile_value $view_value]
    }
    if {$check_net eq "" || $net > [lindex $check_net 0]} {
      set check_net [list $net $name $edge]
    }
  }
}
close $channel
if {$delay_derate eq "" || $check_derate eq ""} {
  stop "no output or no checked input to compare"
}

# SUMMARY
lassign $delay_derate delay_value out_pin out_edge out_tile out_view
lassign $check_derate check_value in_pin in_edge in_tile in_view
puts [format "VIEWHOLD %s delay_derate %.3f check_derate %.3f worst_out %s worst_in %s" \
  $corner $delay_value $check_value $out_pin $in_pin]
puts [format "VIEWHOLD %s worst_out %s %s: tile %.2f ps, view %.2f ps" $corner $out_pin $out_edge $out_tile $out_view]
puts [format "VIEWHOLD %s worst_in %s %s: tile %.2f ps, view %.2f ps" $corner $in_pin $in_edge $in_tile $in_view]
puts [format "VIEWHOLD %s check_derate without the %.1f ps uncertainty %.3f at %s %s" $corner $uncertainty \
  {*}$check_net]
if {[llength $unchecked]} {
  puts "VIEWHOLD $corner no hold check in the tile or the view from [lsort -unique $unchecked]"
}
puts "VIEWHOLD $corner table $table"

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# PATH ENDS
# A hold buffer is followed forward and back through buffers to the pins
# that its path joins: a register's data, scan or enable input, a tile's
# pin or a port at the end, and a register's output, a tile's pin or a port
# at the start.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc ends_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set found [concat $found [ends_after [[$inst findITerm Y] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

proc start_before {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [lindex [$net getBTerms] 0]
  }
  set inst [$driver getInst]
  if {[is_buffer $inst]} {
    return [start_before [[$inst findITerm A] getNet]]
  }
  return $driver
}

proc clock_net {inst} {
  set clock [$inst findITerm CLK]
  return [expr {$clock eq "NULL" || [$clock getNet] eq "NULL" ? "" : [[$clock getNet] getName]}]
}

proc is_iterm {object} {
  return [string match *dbITerm* $object]
}

proc in_tile {object} {
  return [expr {[is_iterm $object] && [[[$object getInst] getMaster] getName] eq "ulc_tile"}]
}

# PATH CLASS
proc path_class {start end} {
  if {[in_tile $start] || [in_tile $end]} {
    return "across a tile's edge"
  }
  if {![is_iterm $end] || ![is_iterm $start]} {
    return "from or to a port"
  }
  set pin [[$end getMTerm] getName]
  set end_inst [$end getInst]
  set start_inst [$start getInst]
  if {$pin eq "SI"} {
    if {[clock_net $end_inst] eq [clock_net $start_inst]} {
      return "scan, within a clock leaf"
    }
    return "scan, across clock leaves"
  }
  if {$pin eq "SE"} {
    return "scan enable"
  }
  foreach unit {u_sample_spine u_weight_bus} {
    if {[string match $unit.* [$end_inst getName]] && [string match $unit.* [$start_inst getName]]} {
      return "pipeline of $unit"
    }
  }
  return "other"
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  # The resizer names its hold buffers hold*, the ECO's explicit ones
  # eco_hold_* (flow/scripts/eco.tcl).
  set name [$inst getName]
  if {!([string match hold* $name] || [string match eco_hold_* $name]) || ![is_buffer $inst]} {
    continue
  }
  set ends [ends_after [[$inst findITerm Y] getNet]]
  if {![llength $ends]} {
    error "hold buffer [$inst getName] reaches no endpoint"
  }
  set start [start_before [[$inst findITerm A] getNet]]
  dict incr counts [path_class $start [lindex $ends 0]]
  incr total
}
set channel [open $::env(HOLD_REPORT) w]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $channel [format "%-32s %6d" $class $count]
}
puts $channel [format "%-32s %6d" "hold buffers" $total]
close $channel
puts "Hold buffers: $total in [dict size $counts] classes, see $::env(HOLD_REPORT)"

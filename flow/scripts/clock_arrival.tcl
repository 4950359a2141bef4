# Clock arrival of the rising edge at a register's clock pin, in ps at each
# corner, midway between the early and the late arrival, as the port budgets
# count it.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set sides {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\d+ (\S+) \^\S+ clk \^ \(clock prop\)} [$path tag] -> scene]} {
        dict lappend sides $scene [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return [dict map {scene times} $sides {expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}}]
}

proc clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    return ""
  }
  return [get_full_name [get_pins -of_objects $cell -filter "is_clock"]]
}

# Registers that take an input port (clock and scan enable aside) or drive an
# output port. Clock gates are left out, since they are no sinks of the tree.
proc port_register_pins {} {
  set port_pins {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_pins [clock_pin [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_pins [clock_pin [get_property $path startpoint]]
  }
  return [lsort -unique [lsearch -all -inline -not $port_pins ""]]
}

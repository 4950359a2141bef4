# TILE CLOCK DRIFT (sourced by flow/scripts/eco.tcl in its first repair)
# The top's tree is balanced on placement estimates, with clock wires at the
# RC of M4 and M5 (flow/ulc_top/clock_tree.tcl). The router may put a long
# trunk on another layer: on run 017's routed top, 70 um of the tiles'
# trunk went to M7, and the tiles' clock pins came 34.1 ps earlier at SS than
# estimated while the spine's registers came 11.5 ps earlier, so 511 paths
# out of the tiles fell under the hold margin and took 606 hold buffers.
# Where ECO_TILE_CLOCK_PINS is set, the first repair reads the difference
# between the tiles' clock pins and the top's registers (mean arrivals at
# SS) on the estimate and on the extracted layout. Where the tiles have
# drifted earlier by more than half a stage, BUFx4 stages go ahead of the
# tiles' trunk buffer (ECO_TILE_CLOCK_TRUNK, a regular expression for its
# whole name), one at a time, while the drift
# exceeds half a stage and at most ECO_TILE_CLOCK_STAGES of them. The
# estimate is read before the SPEF, in the same way as the tree step reads it.
source flow/scripts/clock_arrival.tcl

proc tile_clock_pins {} {
  set pins [get_pins $::env(ECO_TILE_CLOCK_PINS)]
  if {[llength $pins] == 0} {
    error "TILE CLOCK: $::env(ECO_TILE_CLOCK_PINS) finds no pin"
  }
  return $pins
}

proc top_register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match DFF* $ref] || [string match SDF* $ref]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "TILE CLOCK: no register clock pin at the top"
  }
  return $pins
}

proc mean_ss_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {![dict exists $arrival ss]} {
      error "TILE CLOCK: no clock arrival at SS at [get_full_name $pin]"
    }
    set sum [expr {$sum + [dict get $arrival ss]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Tiles' pins less the top's registers, mean arrivals at SS, in ps.
proc tile_clock_offset {} {
  # The arrivals are read from the paths of a timing update.
  report_worst_slack -max
  return [expr {[mean_ss_arrival [tile_clock_pins]] - [mean_ss_arrival [top_register_clock_pins]]}]
}

proc tile_clock_estimate {} {
  set_wire_rc -clock -layers {M4 M5}
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set offset [tile_clock_offset]
  puts [format "TILE CLOCK: on the estimate the tiles' pins are clocked %.1f ps after the top's registers at SS" $offset]
  return $offset
}

proc tile_clock_correct {estimated} {
  set stage_limit $::env(ECO_TILE_CLOCK_STAGES)
  set trunk {}
  foreach cell [get_cells clkbuf_*] {
    if {[regexp "^$::env(ECO_TILE_CLOCK_TRUNK)\$" [get_full_name $cell]]} {
      lappend trunk $cell
    }
  }
  if {[llength $trunk] != 1} {
    error "TILE CLOCK: the expression $::env(ECO_TILE_CLOCK_TRUNK) finds [llength $trunk] clock buffers, where one is expected"
  }
  set input [get_pins -of_objects $trunk -filter "direction==input"]
  set stages 0
  set last ""
  while 1 {
    set drift [expr {[tile_clock_offset] - $estimated}]
    if {$last ne "" && $stages > 0} {
      set stage [expr {$drift - $last}]
    }
    puts [format "TILE CLOCK: extracted, the tiles' pins are %.1f ps off the estimate against the top's registers at SS, %d stages added" $drift $stages]
    set half [expr {[info exists stage] ? $stage / 2.0 : 12.0}]
    if {$drift >= -$half || $stages >= $stage_limit} {
      break
    }
    lassign [[sta::sta_to_db_pin $input] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $input] -load_pins $input \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_eco_tiles \
      -net_name clk_eco_tiles
    set last $drift
    incr stages
  }
  puts "TILE CLOCK: $stages stages ahead of [get_full_name $trunk]"
  return $stages
}

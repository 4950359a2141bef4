# LATER CAPTURE CLOCKS FOR SETUP MISSES (sourced by flow/scripts/eco.tcl)
# A register that misses setup because its launching register is clocked
# far later than itself, as where a branch of the top's tree hangs several
# split buffers below its neighbours, gets a later clock: BUFx4 stages ahead
# of its clock pin, placed at the pin, one at a time while its worst data
# input is short of the setup margin. On run 011's routed top one stage
# delayed the capture clock by 29.7 ps at SS, gained 22.5 ps of setup (the
# setup time grew with the new clock slew) and cost 15.3 ps of hold at FF
# on the register's scan input. A stage is added only while the register's
# outgoing paths keep the setup margin after losing stage_late ps, and its
# incoming paths keep a positive hold slack after losing stage_early ps; the
# hold repair that follows brings them back to the hold margin, on scan or
# data paths with hundreds of picoseconds of setup to spare. The timing is
# read again after each stage.
proc register_slacks {cell} {
  set worst_in ""
  set hold_in ""
  set worst_out ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {[get_property $pin direction] eq "input"} {
      if {$max ne "" && ($worst_in eq "" || $max < $worst_in)} {
        set worst_in $max
      }
      if {$min ne "" && ($hold_in eq "" || $min < $hold_in)} {
        set hold_in $min
      }
    } elseif {$max ne "" && ($worst_out eq "" || $max < $worst_out)} {
      set worst_out $max
    }
  }
  return [list $worst_in $hold_in $worst_out]
}

proc delay_capture_clocks {setup_margin {stage_late 30.0} {stage_early 16.0} {max_stages 4}} {
  set short {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    set max [get_property $pin slack_max]
    if {$max eq "" || $max >= $setup_margin} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {![string match DFF* $ref] && ![string match SDF* $ref]} {
      continue
    }
    set short [lsort -unique [concat $short [list [get_full_name $cell]]]]
  }
  set stages_added 0
  foreach name $short {
    set cell [get_cells $name]
    set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
    lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
    set stages 0
    while 1 {
      lassign [register_slacks $cell] worst_in hold_in worst_out
      set reason ""
      if {$worst_in eq "" || $worst_in >= $setup_margin} {
        set reason "met"
      } elseif {$stages >= $max_stages} {
        set reason "at $max_stages stages"
      } elseif {$worst_out ne "" && $worst_out - $stage_late < $setup_margin} {
        set reason [format "outgoing setup %.1f ps" $worst_out]
      } elseif {$hold_in ne "" && $hold_in - $stage_early < 0.0} {
        set reason [format "incoming hold %.1f ps" $hold_in]
      }
      if {$reason ne ""} {
        puts [format "ECO clock delay: %s, %d stages, setup %s ps in, %s ps out, hold %s ps in (%s)" $name $stages \
          [format_slack $worst_in] [format_slack $worst_out] [format_slack $hold_in] $reason]
        break
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_eco_delay \
        -net_name clk_eco_delay
      incr stages
      incr stages_added
    }
  }
  puts "ECO clock delay: [llength $short] registers short of $setup_margin ps of setup, $stages_added stages added"
  return $stages_added
}

proc format_slack {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format "%.1f" $value]
}

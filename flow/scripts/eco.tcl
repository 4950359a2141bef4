source flow/scripts/corners.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(FLOW_DONT_USE)
set report $::env(LEVEL_BUILD)/6_4_eco.round$::env(ECO_ROUND)
set block [ord::get_db_block]

# ONE SESSION OF AN ECO ROUND (run by flow/scripts/eco.sh)
# check: the routed layout is extracted as the final step extracts it, whose
# slack equals sign-off's, and timed with the SDC read on the extracted
# wires, the shift paths released and the hardened blocks' early derates, as
# at global route. The endpoints short of ECO_SETUP_MARGIN at SS or of
# ECO_HOLD_MARGIN at FF, and the pins over a slew or capacitance limit, are
# counted into ECO_STATUS.
# repair: the same database and that SPEF are read again in a new session,
# since extraction drops the router's patches from the wires in memory and
# the router would then see every net as broken. The repairs run on the
# extracted wires, only new and resized cells are legalised, the nets whose
# pins changed lose their wires and are routed again, the other nets keep
# theirs unless the router must move them, and the result is written to
# ECO_OUT.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_buffers [expr {[info exists ::env(HOLD_BUFFER_PERCENT)] ? $::env(HOLD_BUFFER_PERCENT) : 20}]

proc read_timing {spef} {
  # Nets that a repair changes lose their extracted values and are estimated
  # from placement, so the estimate is made first and the SPEF read over it.
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source flow/scripts/scan_paths.tcl
  source flow/scripts/block_hold_derates.tcl
  if {[info exists ::env(PIN_MAX_TRANSITION)]} {
    set_max_transition $::env(PIN_MAX_TRANSITION) [current_design]
  }
}

# Endpoints short of a margin, and pins over an electrical limit.
proc shortfalls {setup_margin hold_margin} {
  set setup 0
  set hold 0
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$max ne "" && $max < $setup_margin} {
      incr setup
    }
    if {$min ne "" && $min < $hold_margin} {
      incr hold
    }
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "ECO shortfalls: %d endpoints under %.1f ps of setup, %d under %.1f ps of hold, %d slew and %d capacitance violations; worst setup %.1f ps, worst hold %.1f ps" \
    $setup $setup_margin $hold $hold_margin $slew $cap [worst_slack -max] [worst_slack -min]]
  return [expr {$setup + $hold + $slew + $cap}]
}

# Master and location of every instance, and the pins of every signal net,
# to find what a repair changed.
proc instance_signatures {block} {
  set signatures {}
  foreach inst [$block getInsts] {
    dict set signatures [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $signatures
}
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation],[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Wires of the nets that keep them, to count those that the router routes
# again.
proc wire_signatures {nets} {
  set signatures {}
  foreach net $nets {
    set wire [$net getWire]
    set data {}
    if {$wire ne "NULL"} {
      for {set i 0} {$i < [$wire length]} {incr i} {
        lappend data [$wire getOpcode $i] [$wire getData $i]
      }
    }
    dict set signatures [$net getName] [zlib crc32 $data]
  }
  return $signatures
}

# Endpoints under the hold margin at FF, with their slack.
proc hold_endpoints {hold_margin} {
  set short {}
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set min [get_property $pin slack_min]
    if {$min ne "" && $min < $hold_margin} {
      lappend short [get_full_name $pin] $min
    }
  }
  return $short
}

# EXPLICIT HOLD BUFFERS
# The resizer times each net that it changes on its placement estimate, in
# place of the net's extracted wire. Where it inserts a hold buffer at one
# load of a net, the net's estimate rises (on run 014's top, from 13.3 to
# 19.6 fF), and the other loads' hold slack rises with it although nothing on
# their path changed: the repair counted u_tree_p1.pair_re[75]/SI mended
# (+4.99 ps to +16.4 ps) while the routed path stayed at +4.99 ps. So each
# endpoint that was under the hold margin before the repair, and whose worst
# hold path after it holds no cell that the repair inserted or resized, gets
# its delay explicitly: BUFx2 stages at its pin, one for each 10 ps short (at
# most three), where its setup slack at SS allows 30 ps a stage above the
# setup margin.
proc explicit_hold_buffers {short insts_before hold_margin setup_margin} {
  set block [ord::get_db_block]
  set cell BUFx2_ASAP7_75t_L
  set inserted 0
  set endpoints 0
  foreach {name slack} $short {
    # An output port is left to the resizer.
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set changed 0
    foreach path_end [find_timing_paths -path_delay min -to $pin] {
      foreach point [get_property $path_end points] {
        # A port has no instance.
        set inst [[get_property $point pin] instance]
        if {$inst eq "NULL" || $inst eq ""} {
          continue
        }
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL"} {
          continue
        }
        set inst_name [$db_inst getName]
        if {![dict exists $insts_before $inst_name] ||
            [lindex [dict get $insts_before $inst_name] 0] ne [[$db_inst getMaster] getName]} {
          set changed 1
        }
      }
    }
    if {$changed} {
      continue
    }
    set stages [expr {min(3, int(ceil(($hold_margin - $slack) / 10.0)))}]
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < $setup_margin + 30.0 * $stages} {
      puts [format "ECO explicit hold: %s at %+.3f ps of hold, its path unchanged by the repair, left as it is: %.1f ps of setup" $name $slack $setup]
      continue
    }
    # The buffers stand at the pin, as the resizer's own do.
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      set net [get_nets -of_objects $pin]
      incr inserted
      insert_buffer -buffer_cell $cell -net $net -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$::env(ECO_ROUND)_$inserted -net_name eco_hold_net_$::env(ECO_ROUND)_$inserted
    }
    incr endpoints
    puts [format "ECO explicit hold: %s at %+.3f ps of hold, its path unchanged by the repair: %d BUFx2 inserted; on the estimate %+.3f ps of hold, %+.1f ps of setup (%+.1f ps before)" \
      $name $slack $stages [get_property $pin slack_min] [get_property $pin slack_max] $setup]
  }
  puts "ECO explicit hold: $inserted buffers at $endpoints endpoints"
}

if {$::env(ECO_PHASE) eq "check"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  read_timing $::env(ECO_SPEF)
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  set short [shortfalls $setup_margin $hold_margin]
  set status [open $::env(ECO_STATUS) w]
  puts $status $short
  close $status
  exit
}
if {$::env(ECO_PHASE) ne "repair"} {
  error "ECO_PHASE must be check or repair, not $::env(ECO_PHASE)"
}
set round $::env(ECO_ROUND)
set tile_clock [expr {$round == 1 && [info exists ::env(ECO_TILE_CLOCK_PINS)] && $::env(ECO_TILE_CLOCK_PINS) ne ""}]
if {$tile_clock} {
  source flow/scripts/eco_tile_clock.tcl
  set tile_clock_estimated [tile_clock_estimate]
}
read_timing $::env(ECO_SPEF)
set insts_before [instance_signatures $block]
set nets_before [net_signatures $block]

# REPAIRS
# A setup miss is first met where it arises, on the clock: its capturing
# register is clocked later (flow/scripts/eco_skew.tcl). The resizer's
# buffering moves would rebuild nets from global routes that a routed
# database does not hold (RSZ-0074), so setup is then repaired by sizing and
# pin swaps alone; hold buffers are inserted as usual, and mend the hold
# that the later clocks took.
source flow/scripts/eco_skew.tcl
global_route -start_incremental
if {$tile_clock} {
  tile_clock_correct $tile_clock_estimated
}
repair_design -verbose
delay_capture_clocks $setup_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -verbose
set hold_short [hold_endpoints $hold_margin]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffers -verbose
explicit_hold_buffers $hold_short $insts_before $hold_margin $setup_margin

# LEGALISATION OF NEW AND RESIZED CELLS
# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name] &&
      [dict get $insts_before $name] eq "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report.placement.rpt

# GUIDES OF CHANGED NETS
global_route -end_incremental -congestion_report_file $report.congestion.rpt

# WIRES OF CHANGED NETS
set nets_after [net_signatures $block]
set changed 0
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
set moved 0
dict for {name signature} [instance_signatures $block] {
  if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $signature} {
    incr moved
  }
}
# Nets that the router could not reach in an earlier try of this round
# (DRT-1231 on a pin of an unchanged net beside the changes, seen on run
# 010's top) lose their wires too and keep their first guides, which still
# cover their unchanged pins.
set rerouted {}
if {[info exists ::env(ECO_REROUTE_PINS)]} {
  foreach pin_name [regexp -all -inline {\S+} $::env(ECO_REROUTE_PINS)] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO_REROUTE_PINS names no connected pin: $pin_name"
    }
    set net [$iterm getNet]
    if {[lsearch -exact $rerouted [$net getName]] < 0} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rerouted [$net getName]
    }
  }
}

# KEPT WIRES THAT STRAND A PIN
# The router splits a wire at each worker edge. Where an edge crossed a
# pin's M2 shape just ahead of its access points, the wire ends on the pin
# with a 9 nm stub beyond the edge (SDFHx1 D, SI and SE on run 015's top).
# The first route never rebuilds that worker from its wires, but this
# route's first iterations do, and the worker then holds the pin without an
# access point and stops with DRT-1231. Such nets lose their wires here.
source flow/scripts/pin_access_guard.tcl
foreach hazard [pin_access_guard_scan $block] {
  lassign $hazard name pin layer point access shifts
  if {[lsearch -exact $rerouted $name] >= 0} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
  puts "ECO round $round: $pin ends a kept $layer wire at ($point) short of its access points (worker shifts $shifts), net $name routed again"
}
puts "ECO round $round: $moved instances new, moved or resized, $changed nets changed, [llength $rerouted] more for pin access"

# NETS TO ROUTE
# With ECO_ROUTE at full, eco.sh's fallback, every signal net is routed again
# from its guides, as in the first route.
set route $::env(ECO_ROUTE)
if {$route ni {incremental full}} {
  error "ECO_ROUTE must be incremental or full, not $route"
}
set kept {}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {$route eq "full" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getWire] ne "NULL"} {
    lappend kept $net
  } elseif {[llength [$net getGuides]] == 0} {
    error "net [$net getName] has neither wires nor guides"
  } else {
    incr unrouted
  }
}
puts "ECO round $round: $route route, $unrouted signal nets to route, [llength $kept] keep their wires"

# DETAILED ROUTE
# The nets that keep their wires keep their guides too. With wires in the
# database the router routes only the nets without wires in its first three
# iterations and from the fourth also rips up the nets that a violation
# names, but only those with guides: with the other nets' guides cleared the
# route stalled (573 to 675 violations on run 010's top, 259 from the fourth
# to the ninth iteration on the tile). Each of the first three iterations
# still covers the whole layout, and the router reads its own clean wires
# with about 230 spacing violations, most at the clock roots' wide-spaced
# wires, so on the routed tile at 4 threads the route took 982 s with
# nothing changed, 1,092 s for 342 hold buffers (684 nets, four iterations,
# 105 of the 19,987 kept nets moved) and 1,710 s with every net routed again
# (seven iterations). The first route of run 010's top was clean after its
# sixth iteration; the ECO's route stops after ECO_ROUTE_ITERATIONS and fails
# if it is not clean by then.
set wires_before [wire_signatures $kept]
set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 12}]
detailed_route -output_drc $report.drc.rpt -drc_report_iter_step 2 -droute_end_iter $iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "Router violations: $violations"
if {$violations > 0} {
  write_db $report.failed.odb
  error "detailed route of the ECO left $violations violations, see $report.drc.rpt"
}
if {![design_is_routed]} {
  error "detailed route of the ECO left unrouted nets"
}
set kept_rerouted 0
dict for {name signature} [wire_signatures $kept] {
  if {[dict get $wires_before $name] ne $signature} {
    incr kept_rerouted
  }
}
puts "ECO round $round: the router routed $kept_rerouted of the [llength $kept] nets with kept wires again"
report_design_area
write_db $::env(ECO_OUT)

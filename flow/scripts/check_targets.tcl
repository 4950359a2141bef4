read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set level $::env(LEVEL)
set failures 0
if {$::env(CHECK_STAGE) ni {floorplan place route}} {
  error "unknown stage $::env(CHECK_STAGE), not floorplan, place or route"
}

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "TARGET PASS $name: $detail"
  } else {
    puts "TARGET FAIL $name: $detail"
    incr failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The edge of the die that a pin lies on.
proc pin_edge {bterm die} {
  set box [$bterm getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create \
    west [expr {$cx - [$die xMin]}] east [expr {[$die xMax] - $cx}] \
    south [expr {$cy - [$die yMin]}] north [expr {[$die yMax] - $cy}]]
  set nearest west
  dict for {edge distance} $distances {
    if {$distance < [dict get $distances $nearest]} {
      set nearest $edge
    }
  }
  return $nearest
}

proc signal_bterms {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

# The net that a net is buffered from, and the loads a net reaches through
# buffers, since repair may buffer the scan enable and the chains.
proc buffer_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[buffered_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads [list pin [[$iterm getMTerm] getName] $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName] $bterm]
  }
  return $loads
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE
set aspect [expr {$die_width / $die_height}]
verdict outline_square [expr {$aspect >= 0.9 && $aspect <= 1.1}] \
  [format "die %.3f x %.3f um, aspect %.3f (0.9 to 1.1)" $die_width $die_height $aspect]

# PIN SIDES
set pin_side [dict get {ulc_tile east ulc_top south} $level]
set wrong {}
foreach bterm [signal_bterms] {
  if {[pin_edge $bterm $die] ne $pin_side} {
    lappend wrong [$bterm getName]
  }
}
verdict pin_side [expr {[llength $wrong] == 0}] \
  "[llength [signal_bterms]] signal pins, [llength $wrong] off the $pin_side edge [lrange $wrong 0 4]"

# ROUTING LAYERS
set top_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
set expected_top [dict get {ulc_tile M5 ulc_top M7} $level]
verdict routing_top_layer [expr {$::env(MAX_ROUTING_LAYER) eq $expected_top}] \
  "flow routes signals up to $::env(MAX_ROUTING_LAYER) (target $expected_top)"
set high_pins {}
foreach bterm [signal_bterms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $expected_top [lrange $high_pins 0 4]"

# SCAN CHAINS
# A chain runs from scan_in[i] through SI and QN of each scan flop to scan_out[i].
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {[llength $plain] == 0}] \
  "[llength $flops] scan flops, [llength $plain] flops without scan [lrange $plain 0 4]"

set scan_en [$block findNet scan_en]
set free_enable {}
foreach inst $flops {
  if {[buffer_source [[$inst findITerm SE] getNet]] ne $scan_en} {
    lappend free_enable [$inst getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [buffer_source [[$inst findITerm SE] getNet]] ne $scan_en} {
    lappend free_enable [$inst getName]
  }
}
verdict scan_enable [expr {[llength $free_enable] == 0}] \
  "[llength $free_enable] scan flops or clock gates whose SE is not scan_en [lrange $free_enable 0 4]"

# Chains are stitched after global placement.
if {$::env(CHECK_STAGE) eq "floorplan"} {
  set chain_count 0
} else {
  set chain_count [dict get {ulc_tile 4 ulc_top 4} $level]
}
set chain_first [dict get {ulc_tile 0 ulc_top 16} $level]
set visited [dict create]
set lengths {}
for {set chain $chain_first} {$chain < $chain_first + $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$length <= [llength $flops]} {
    set next ""
    foreach load [buffered_loads $net] {
      lassign $load kind name object
      if {$kind eq "pin" && $name eq "SI"} {
        set next $object
      } elseif {$kind eq "port" && $name eq "scan_out\[$chain\]"} {
        set ended 1
      }
    }
    if {$next eq ""} break
    dict set visited [$next getName] $chain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  verdict "scan_chain_$chain" $ended "scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
}
if {$chain_count > 0} {
verdict scan_coverage [expr {[dict size $visited] == [llength $flops]}] \
  "[dict size $visited] of [llength $flops] scan flops on a chain, lengths $lengths"
}
if {$chain_count > 0} {
  # The longest chain sets the shift time, so it may lie 1% above the mean.
  set longest [tcl::mathfunc::max {*}$lengths]
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  verdict scan_balance [expr {$longest <= 1.01 * $mean}] \
    [format "longest chain %d flops, mean %.1f (1%% above the mean at most)" $longest $mean]
}

# UTILIZATION
# The starting figure is read from the floorplan database: standard cells
# without taps and fill over the core.
if {$level eq "ulc_tile"} {
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE* [$master getType]]} continue
    if {[string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  if {$::env(CHECK_STAGE) eq "floorplan"} {
    verdict start_utilization [expr {abs($utilization - 58.0) <= 1.0}] \
      [format "%.1f%% of the core at the floorplan (target 58%%)" $utilization]
  } else {
    verdict utilization [expr {$utilization <= 75.0}] \
      [format "%.1f%% of the core at %s" $utilization $::env(CHECK_STAGE)]
  }
}

# MACROS
# Tiles of polarization 0 stand west of the spine upright, those of
# polarization 1 east of it mirrored, so that every tile's pin edge faces the
# spine. The SRAM stands upright in the north half of the spine.
if {$level eq "ulc_top"} {
  set tiles {}
  set sram ""
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      ulc_tile { lappend tiles $inst }
      fakeram7_2048x39 { set sram $inst }
    }
  }
  verdict tile_count [expr {[llength $tiles] == 16}] "[llength $tiles] tiles"

  set west_edge [$die xMax]
  set east_edge [$die xMin]
  set misplaced {}
  foreach tile $tiles {
    regexp {_p([01])_c[0-7]$} [$tile getName] -> polarization
    set box [$tile getBBox]
    set orient [$tile getOrient]
    if {$polarization == 0} {
      set west_edge [expr {min($west_edge, [$box xMax])}]
      if {$orient ne "R0"} { lappend misplaced "[$tile getName] $orient" }
    } else {
      set east_edge [expr {max($east_edge, [$box xMin])}]
      if {$orient ne "MY"} { lappend misplaced "[$tile getName] $orient" }
    }
  }
  verdict tile_orientation [expr {[llength $misplaced] == 0}] \
    "pol 0 R0, pol 1 MY; wrong: [lrange $misplaced 0 3]"

  set spine_west 0
  set spine_east [$die xMax]
  foreach tile $tiles {
    set box [$tile getBBox]
    if {[string match *_p0_* [$tile getName]]} {
      set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
      set spine_east [expr {min($spine_east, [$box xMin])}]
    }
  }
  verdict spine [expr {$spine_east > $spine_west}] \
    [format "spine from %.3f to %.3f um, %.3f um wide" [um $spine_west] [um $spine_east] [um [expr {$spine_east - $spine_west}]]]

  # Channels: the gap to the nearest tile beside or above each tile.
  set widest 0
  set overlaps {}
  foreach tile $tiles {
    set a [$tile getBBox]
    foreach other $tiles {
      if {$other eq $tile} continue
      set b [$other getBBox]
      set beside [expr {[$b yMin] < [$a yMax] && [$b yMax] > [$a yMin]}]
      set above [expr {[$b xMin] < [$a xMax] && [$b xMax] > [$a xMin]}]
      if {$beside && $above} {
        lappend overlaps "[$tile getName] [$other getName]"
      }
      if {$beside && [$b xMin] >= [$a xMax] && [$b xMin] - [$a xMax] < $spine_east - $spine_west} {
        set widest [expr {max($widest, [$b xMin] - [$a xMax])}]
      }
      if {$above && [$b yMin] >= [$a yMax]} {
        set gap [expr {[$b yMin] - [$a yMax]}]
        if {[um $gap] < 20.0} {
          set widest [expr {max($widest, $gap)}]
        }
      }
    }
  }
  verdict channels [expr {[llength $overlaps] == 0 && [um $widest] <= 10.0}] \
    [format "widest channel between tiles %.3f um (10 um at most), %d overlaps" [um $widest] [llength $overlaps]]

  if {$sram eq ""} {
    verdict sram 0 "no fakeram7_2048x39 instance"
  } else {
    set box [$sram getBBox]
    set upright [expr {[$sram getOrient] in {R0 MX MY R180} && [$box getDY] > [$box getDX]}]
    set north [expr {([$box yMin] + [$box yMax]) / 2 > ([$die yMin] + [$die yMax]) / 2}]
    set inside [expr {[$box xMin] >= $spine_west && [$box xMax] <= $spine_east}]
    verdict sram_orientation $upright "[$sram getOrient], [um [$box getDX]] x [um [$box getDY]] um"
    verdict sram_place [expr {$north && $inside}] \
      [format "x %.3f to %.3f, y %.3f to %.3f um (north half of the spine)" \
        [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  }

  # Keep-outs: no row runs under a macro, and every row keeps its distance
  # from the SRAM.
  set covered {}
  set nearest [$die dx]
  foreach row [$block getRows] {
    set r [$row getBBox]
    foreach macro [concat $tiles [expr {$sram eq "" ? {} : $sram}]] {
      set m [$macro getBBox]
      if {[$r xMin] < [$m xMax] && [$r xMax] > [$m xMin] && [$r yMin] < [$m yMax] && [$r yMax] > [$m yMin]} {
        lappend covered "[$row getName] [$macro getName]"
      }
    }
    if {$sram ne ""} {
      set m [$sram getBBox]
      if {[$r yMin] < [$m yMax] && [$r yMax] > [$m yMin]} {
        set gap [expr {max([$m xMin] - [$r xMax], [$r xMin] - [$m xMax])}]
        if {$gap >= 0} {
          set nearest [expr {min($nearest, $gap)}]
        }
      }
    }
  }
  verdict keepout_rows [expr {[llength $covered] == 0}] "[llength $covered] rows under a macro [lrange $covered 0 2]"
  verdict keepout_sram [expr {[um $nearest] >= 2.0}] [format "rows keep %.3f um from the SRAM (2 um at least)" [um $nearest]]

  # PIN ORDER
  # The south edge carries the pins in the order of the frozen pin-order file.
  set expected {}
  set channel [open $::env(PIN_ORDER)]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend expected "$name\[$bit\]"
      }
    } else {
      lappend expected $line
    }
  }
  close $channel
  set placed {}
  foreach bterm [signal_bterms] {
    set box [$bterm getBBox]
    lappend placed [list [expr {[$box xMin] + [$box xMax]}] [$bterm getName]]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $placed] {
    lappend order [lindex $entry 1]
  }
  set first_difference -1
  for {set index 0} {$index < max([llength $order], [llength $expected])} {incr index} {
    if {[lindex $order $index] ne [lindex $expected $index]} {
      set first_difference $index
      break
    }
  }
  verdict pin_order [expr {$first_difference < 0}] \
    "[llength $order] pins against [llength $expected] in the file; first difference at [expr {$first_difference < 0 ? "none" : "$first_difference: [lindex $order $first_difference] for [lindex $expected $first_difference]"}]"

  # TILE CHAINS
  # Chain k runs from scan_in[k] through the four chains of tile k to scan_out[k].
  if {$::env(CHECK_STAGE) ne "floorplan"} {
    set broken {}
    foreach tile $tiles {
      regexp {_p([01])_c([0-7])$} [$tile getName] -> polarization column
      set chain [expr {8 * $polarization + $column}]
      set net [buffer_source [[$tile findITerm "scan_in\[0\]"] getNet]]
      if {$net ne [[$block findBTerm "scan_in\[$chain\]"] getNet]} {
        lappend broken "scan_in\[$chain\]"
      }
      for {set link 0} {$link < 3} {incr link} {
        set from [buffer_source [[$tile findITerm "scan_in\[[expr {$link + 1}]\]"] getNet]]
        if {$from ne [[$tile findITerm "scan_out\[$link\]"] getNet]} {
          lappend broken "[$tile getName] $link"
        }
      }
      set reached 0
      foreach load [buffered_loads [[$tile findITerm "scan_out\[3\]"] getNet]] {
        if {[lindex $load 0] eq "port" && [lindex $load 1] eq "scan_out\[$chain\]"} {
          set reached 1
        }
      }
      if {!$reached} {
        lappend broken "scan_out\[$chain\]"
      }
    }
    verdict tile_chains [expr {[llength $broken] == 0}] "chains 0 to 15 through the tiles, broken: [lrange $broken 0 4]"
  }
}

# SPARE CELLS
# Spares are placed after global placement, so a floorplan has none. A
# cluster's cells are found by their names (spare_N_KIND_I), and each
# spare's tie by its own (spare_N_KIND_I_tie, on net spare_N_KIND_I_low).
proc sample {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? ", ..." : ""}])"
}

proc count_difference {found plan} {
  set differences {}
  foreach kind [lsort -unique [concat [dict keys $found] [dict keys $plan]]] {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    set want [expr {[dict exists $plan $kind] ? [dict get $plan $kind] : 0}]
    if {$have != $want} {
      lappend differences "$kind $have of $want"
    }
  }
  return $differences
}

# The port that a clock pin is reached from through buffers, inverters and
# clock gates, or nothing where a net on the way has no driver.
proc clock_origin {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc signal_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

if {$::env(CHECK_STAGE) ne "floorplan"} {
  source flow/scripts/spare_plan.tcl
  set regular_plan [dict create]
  foreach {kind count} [concat $cluster_gates $cluster_flops] {
    dict incr regular_plan $kind $count
  }
  set decode_plan $regular_plan
  foreach {kind count} $decode_gates {
    dict incr decode_plan $kind $count
  }
  set flop_kinds [dict keys $cluster_flops]

  # Level cells, counted as the placement counts them: standard cells
  # without taps, ties, fill and spares.
  set ties [dict create]
  set members [dict create]
  set strays {}
  set level_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_\d+_[A-Za-z0-9]+_\d+)_tie$} $name -> spare]} {
      dict set ties $spare $inst
    } elseif {[regexp {^spare_(\d+)_([A-Za-z0-9]+)_(\d+)$} $name -> cluster kind index]} {
      dict lappend members $cluster [list $kind $inst]
    } elseif {[string match spare_* $name]} {
      lappend strays $name
    } elseif {[[$inst getMaster] getType] eq "CORE" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      lappend level_cells $inst
    }
  }
  set spares_named {}
  foreach cluster [dict keys $members] {
    foreach member [dict get $members $cluster] {
      set name [[lindex $member 1] getName]
      lappend spares_named $name
      if {![dict exists $ties $name]} {
        lappend strays "$name without its tie"
      }
    }
  }
  foreach spare [dict keys $ties] {
    if {$spare ni $spares_named} {
      lappend strays "${spare}_tie without its spare"
    }
  }
  set clusters [lsort -integer [dict keys $members]]

  # Kinds and counts
  set regular_clusters 0
  set decode_clusters 0
  set wrong {}
  set totals [dict create]
  foreach cluster $clusters {
    set found [dict create]
    if {[dict exists $members $cluster]} {
      foreach member [dict get $members $cluster] {
        lassign $member kind inst
        dict incr found $kind
        dict incr totals $kind
        if {[[$inst getMaster] getName] ne "$kind$spare_flavour" && $kind ni $flop_kinds} {
          lappend wrong "[$inst getName] is [[$inst getMaster] getName]"
        }
      }
    }
    if {[llength [count_difference $found $regular_plan]] == 0} {
      incr regular_clusters
    } elseif {[llength [count_difference $found $decode_plan]] == 0} {
      incr decode_clusters
    } else {
      lappend wrong "cluster $cluster: [join [count_difference $found $regular_plan] {, }]"
    }
  }
  set total_text {}
  foreach kind [lsort [dict keys $totals]] {
    lappend total_text "$kind [dict get $totals $kind]"
  }
  puts "Spare totals: [llength $clusters] clusters, [dict size $ties] ties, [join $total_text {, }]"
  verdict spare_kinds [expr {[llength $clusters] > 0 && [llength $wrong] == 0 && [llength $strays] == 0}] \
    "$regular_clusters clusters and $decode_clusters decode clusters as planned, [llength $wrong] not[sample $wrong], [llength $strays] spares outside a cluster[sample $strays]"

  # Decode clusters, one for each register group
  set decode_groups [dict create]
  set decode_text "no decode groups set"
  set decode_found 1
  if {[info exists ::env(SPARE_DECODE_GROUPS)] && $::env(SPARE_DECODE_GROUPS) ne ""} {
    lassign $::env(SPARE_DECODE_GROUPS) register group_bits
    foreach inst $level_cells {
      set name [string map {\\ {}} [$inst getName]]
      if {[string first "$register\[" $name] == 0 && [regexp {^[^\[]*\[(\d+)\]} $name -> bit]} {
        dict incr decode_groups [expr {$bit / $group_bits}]
      }
    }
    set decode_text "[dict size $decode_groups] groups of $group_bits bits of $register"
    set decode_found [expr {[dict size $decode_groups] > 0}]
  }
  verdict spare_decode [expr {$decode_found && $decode_clusters == [dict size $decode_groups]}] \
    "$decode_clusters decode clusters for $decode_text"

  set needed [expr {int(ceil(double([llength $level_cells]) / $::env(SPARE_GROUP_CELLS)))}]
  verdict spare_cluster_count [expr {$regular_clusters >= $needed}] \
    "$regular_clusters clusters for [llength $level_cells] cells ($needed at $::env(SPARE_GROUP_CELLS) cells each at least)"

  # Tie-offs and open outputs
  set off_tie {}
  set used_outputs {}
  set foreign {}
  set checked_pins 0
  foreach cluster $clusters {
    foreach member [dict get $members $cluster] {
      lassign $member kind inst
      set name [$inst getName]
      if {![dict exists $ties $name]} {
        continue
      }
      set tie [dict get $ties $name]
      set low [$block findNet ${name}_low]
      if {$low eq "NULL"} {
        lappend off_tie "no net ${name}_low"
        continue
      }
      set drivers {}
      foreach iterm [$low getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        } elseif {[$iterm getInst] ne $inst} {
          lappend foreign "[[$iterm getInst] getName] on ${name}_low"
        }
      }
      foreach bterm [$low getBTerms] {
        lappend foreign "port [$bterm getName] on ${name}_low"
      }
      if {$drivers ne [list "${name}_tie/L"] || [[$tie getMaster] getName] ne "TIELOx1$spare_flavour"} {
        lappend off_tie "${name}_low driven by $drivers ([[$tie getMaster] getName])"
      }
      set flop [expr {$kind in $flop_kinds}]
      foreach iterm [signal_iterms $inst] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && (!$flop || $pin eq "D")} {
          incr checked_pins
          if {$net ne $low} {
            lappend off_tie "$name/$pin on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
          }
        } elseif {!$flop && [$iterm isOutputSignal] && $net ne "NULL"} {
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            lappend used_outputs "$name/$pin on [$net getName]"
          }
        }
      }
    }
  }
  verdict spare_ties [expr {[llength $clusters] > 0 && [llength $off_tie] + [llength $used_outputs] + [llength $foreign] == 0}] \
    "$checked_pins inputs on their own spare's TIELOx1 net, [llength $off_tie] not[sample $off_tie], [llength $used_outputs] gate outputs used[sample $used_outputs], [llength $foreign] other loads[sample $foreign]"

  # Supply pins
  set unpowered {}
  set spare_insts [dict values $ties]
  foreach cluster [dict keys $members] {
    foreach member [dict get $members $cluster] {
      lappend spare_insts [lindex $member 1]
    }
  }
  foreach inst $spare_insts {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict spare_supply [expr {[llength $spare_insts] > 0 && [llength $unpowered] == 0}] \
    "[llength $unpowered] supply pins of [llength $spare_insts] spares and ties off VDD and VSS[sample $unpowered]"

  # Dont_touch
  set touchable {}
  set untouchable {}
  dict for {spare tie} $ties {
    if {![$tie isDoNotTouch]} {
      lappend touchable [$tie getName]
    }
    set low [$block findNet ${spare}_low]
    if {$low ne "NULL" && ![$low isDoNotTouch]} {
      lappend touchable ${spare}_low
    }
  }
  foreach cluster [dict keys $members] {
    foreach member [dict get $members $cluster] {
      lassign $member kind inst
      if {$kind in $flop_kinds} {
        if {[$inst isDoNotTouch]} {
          lappend untouchable [$inst getName]
        }
      } elseif {![$inst isDoNotTouch]} {
        lappend touchable [$inst getName]
      }
    }
  }
  verdict spare_dont_touch [expr {[llength $clusters] > 0 && [llength $touchable] + [llength $untouchable] == 0}] \
    "gates, ties and tie nets dont_touch and flops not, [llength $touchable] without[sample $touchable], [llength $untouchable] flops with[sample $untouchable]"

  # Flops
  set flops_found {}
  set flops_wrong {}
  foreach cluster $clusters {
    set found {}
    if {[dict exists $members $cluster]} {
      foreach member [dict get $members $cluster] {
        lassign $member kind inst
        # The flops are free, so the repairs may size them. They are held
        # by name and count, as scan flops of any drive.
        if {$kind in $flop_kinds} {
          lappend found $inst
          if {![string match SDFH*$spare_flavour [[$inst getMaster] getName]]} {
            lappend flops_wrong "[$inst getName] is [[$inst getMaster] getName]"
          }
        }
      }
    }
    if {[llength $found] != [tcl::mathop::+ {*}[dict values $cluster_flops]]} {
      lappend flops_wrong "cluster $cluster has [llength $found]"
    }
    lappend flops_found {*}$found
  }
  verdict spare_flops [expr {[llength $clusters] > 0 && [llength $flops_wrong] == 0}] \
    "[llength $flops_found] flops spare_N_[join $flop_kinds /]_I in [llength $clusters] clusters, [llength $flops_wrong] wrong[sample $flops_wrong]"

  # Clock and scan
  set unclocked {}
  set unchained {}
  foreach inst $flops_found {
    set origin [clock_origin [$inst findITerm CLK]]
    if {$origin ne "clk"} {
      set net [[$inst findITerm CLK] getNet]
      lappend unclocked "[$inst getName] on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
    }
    set si_net [[$inst findITerm SI] getNet]
    set driven 0
    if {$si_net ne "NULL"} {
      foreach iterm [$si_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driven 1
        }
      }
      foreach bterm [$si_net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driven 1
        }
      }
    }
    set feeds 0
    set qn_net [[$inst findITerm QN] getNet]
    if {$qn_net ne "NULL"} {
      foreach load [buffered_loads $qn_net] {
        lassign $load kind name object
        if {($kind eq "pin" && $name eq "SI") || ($kind eq "port" && [string match scan_out* $name])} {
          set feeds 1
        }
      }
    }
    if {!$driven || !$feeds || ![dict exists $visited [$inst getName]]} {
      lappend unchained "[$inst getName] (SI driven $driven, QN to a chain $feeds, traced [dict exists $visited [$inst getName]])"
    }
  }
  verdict spare_clock [expr {[llength $flops_found] > 0 && [llength $unclocked] == 0}] \
    "[expr {[llength $flops_found] - [llength $unclocked]}] of [llength $flops_found] spare flops clocked from clk through the tree[sample $unclocked]"
  verdict spare_scan [expr {[llength $flops_found] > 0 && [llength $unchained] == 0}] \
    "[expr {[llength $flops_found] - [llength $unchained]}] of [llength $flops_found] spare flops on a scan chain[sample $unchained]"

  # Distance to the nearest spare of each kind
  # Centres in database units. Every cell is held against every kind, so a
  # missing or moved spare shows as the distance to the next one.
  set spots [dict create]
  foreach cluster [dict keys $members] {
    foreach member [dict get $members $cluster] {
      lassign $member kind inst
      set box [$inst getBBox]
      dict lappend spots $kind [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set centres {}
  foreach inst $level_cells {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set limit [expr {[info exists ::env(SPARE_MAX_DISTANCE)] && [string is double -strict $::env(SPARE_MAX_DISTANCE)] ? $::env(SPARE_MAX_DISTANCE) : -1}]
  set worst -1
  set worst_text "nothing measured"
  set far_kinds {}
  foreach kind [lsort [dict keys $regular_plan]] {
    if {![dict exists $spots $kind]} {
      lappend far_kinds "$kind none"
      continue
    }
    set places [dict get $spots $kind]
    set kind_worst -1
    set kind_index 0
    set index 0
    foreach {x y} $centres {
      set nearest -1
      foreach {spot_x spot_y} $places {
        set distance [expr {abs($x - $spot_x) + abs($y - $spot_y)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $kind_worst} {
        set kind_worst $nearest
        set kind_index $index
      }
      incr index
    }
    if {$kind_worst < 0} continue
    set cell [lindex $level_cells $kind_index]
    set text [format "%s %.1f um from %s at (%.1f, %.1f)" $kind [um $kind_worst] [$cell getName] \
      [um [lindex $centres [expr {2 * $kind_index}]]] [um [lindex $centres [expr {2 * $kind_index + 1}]]]]
    puts "Spare distance: $text"
    if {[um $kind_worst] > $limit} {
      lappend far_kinds $kind
    }
    if {$kind_worst > $worst} {
      set worst $kind_worst
      set worst_text $text
    }
  }
  verdict spare_distance [expr {$limit > 0 && $worst >= 0 && [llength $far_kinds] == 0}] \
    "largest distance to the nearest spare of a kind: $worst_text (limit [expr {$limit > 0 ? "$limit um" : "SPARE_MAX_DISTANCE not set"}]), [llength $far_kinds] kinds beyond[sample $far_kinds]"

  # PIN ACCESS
  # On the routed database every connected spare pin must hold the access
  # point that the router chose. Open outputs get none from the router, so
  # they are tied to probe nets of this session and pin access is run again
  # over the whole layout, after which every spare pin must hold one.
  if {$::env(CHECK_STAGE) eq "route"} {
    set unrouted {}
    set open_pins {}
    set spare_pins 0
    foreach inst $spare_insts {
      foreach iterm [signal_iterms $inst] {
        incr spare_pins
        if {[$iterm getNet] eq "NULL"} {
          lappend open_pins $iterm
        } elseif {[llength [$iterm getPrefAccessPoints]] == 0} {
          lappend unrouted "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set probe 0
    foreach iterm $open_pins {
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect [odb::dbNet_create $block access_probe_[incr probe]]
      $inst setDoNotTouch $kept
    }
    # The router stops on a pin without access (DRT-0073), and the log
    # names the pin.
    set unreached {}
    if {[catch {source $::env(FASTROUTE_TCL); pin_access -verbose 0} message]} {
      set unreached [list "pin_access stopped with $message"]
    } else {
      foreach inst $spare_insts {
        foreach iterm [signal_iterms $inst] {
          if {[llength [$iterm getPrefAccessPoints]] == 0} {
            lappend unreached "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
    verdict spare_pin_access [expr {$spare_pins > 0 && [llength $unrouted] + [llength $unreached] == 0}] \
      "$spare_pins signal pins of spares, [llength $open_pins] open, [llength $unrouted] connected without the router's access point[sample $unrouted], [llength $unreached] without an access point after pin_access[sample $unreached]"
  }
}

puts "TARGETS [expr {$failures == 0 ? "PASS" : "FAIL"}] $level $::env(CHECK_STAGE): $failures failed"
exit [expr {$failures == 0 ? 0 : 1}]

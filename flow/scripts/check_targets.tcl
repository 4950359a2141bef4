read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set level $::env(LEVEL)
set failures 0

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
# without taps over the core.
if {$level eq "ulc_tile"} {
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE* [$master getType]]} continue
    if {[string match TAPCELL* [$master getName]]} continue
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

puts "TARGETS [expr {$failures == 0 ? "PASS" : "FAIL"}] $level $::env(CHECK_STAGE): $failures failed"
exit [expr {$failures == 0 ? 0 : 1}]

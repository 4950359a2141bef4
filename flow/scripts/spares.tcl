set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source flow/scripts/spare_plan.tcl

# NODES
# Every standard cell of the level, by its centre. Taps and ties are left
# out, since they say nothing about where logic stands.
set nodes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]] || [string match TIE* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend nodes [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Splits nodes at the median of their longer side until each group has at
# most count nodes and spans at most span um (half perimeter), but never
# into halves under floor nodes: a few cells far out in a row channel are
# served from the next cluster rather than one of their own.
proc bisect {nodes count span floor} {
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {([llength $nodes] <= $count && [um [expr {$width + $height}]] <= $span) || [llength $nodes] < 2 * $floor} {
    return [list $nodes]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $nodes]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $count $span $floor] \
    [bisect [lrange $sorted $half end] $count $span $floor]]
}

# The member nearest the group's centre, so that a cluster always lands
# where the group's own cells stand and never over a macro or a tile.
proc nearest_member {nodes} {
  set sum_x 0.0
  set sum_y 0.0
  foreach node $nodes {
    set sum_x [expr {$sum_x + [lindex $node 1]}]
    set sum_y [expr {$sum_y + [lindex $node 2]}]
  }
  set centre_x [expr {$sum_x / [llength $nodes]}]
  set centre_y [expr {$sum_y / [llength $nodes]}]
  set best {}
  set best_distance Inf
  foreach node $nodes {
    set distance [expr {abs([lindex $node 1] - $centre_x) + abs([lindex $node 2] - $centre_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $node
    }
  }
  return [lrange $best 1 2]
}

# CLUSTER SITES
set sites {}
foreach group [bisect $nodes $::env(SPARE_GROUP_CELLS) $::env(SPARE_GROUP_SPAN) $::env(SPARE_GROUP_FLOOR)] {
  lappend sites [concat [nearest_member $group] [list $cluster_gates] [llength $group]]
}

# COVERAGE
# Any cell farther than SPARE_REACH um from every cluster, such as one at
# the far end of a channel or beside the SRAM, gets a cluster of its own at
# the farthest such cell, one at a time, until none is left.
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set nearest {}
foreach node $nodes {
  set best Inf
  foreach site $sites {
    set distance [expr {abs([lindex $node 1] - [lindex $site 0]) + abs([lindex $node 2] - [lindex $site 1])}]
    if {$distance < $best} {
      set best $distance
    }
  }
  lappend nearest $best
}
while {[set worst [tcl::mathfunc::max {*}$nearest]] > $reach} {
  set node [lindex $nodes [lsearch -exact $nearest $worst]]
  lassign $node inst site_x site_y
  lappend sites [list $site_x $site_y $cluster_gates reach]
  set index 0
  foreach node $nodes {
    set distance [expr {abs([lindex $node 1] - $site_x) + abs([lindex $node 2] - $site_y)}]
    if {$distance < [lindex $nearest $index]} {
      lset nearest $index $distance
    }
    incr index
  }
}

# Decode clusters: SPARE_DECODE_GROUPS holds a register name and a group
# size, and each group of that many bits (bit index divided by the size)
# gets a decode cluster at its registers.
if {[info exists ::env(SPARE_DECODE_GROUPS)] && $::env(SPARE_DECODE_GROUPS) ne ""} {
  lassign $::env(SPARE_DECODE_GROUPS) register group_bits
  set groups {}
  foreach node $nodes {
    set name [string map {\\ {}} [[lindex $node 0] getName]]
    if {[string first "$register\[" $name] == 0 && [regexp {^[^\[]*\[(\d+)\]} $name -> bit]} {
      dict lappend groups [expr {$bit / $group_bits}] $node
    }
  }
  if {[dict size $groups] == 0} {
    error "no register matches $register for the decode clusters"
  }
  set gates $cluster_gates
  foreach {kind count} $decode_gates {
    dict incr gates $kind $count
  }
  foreach part [lsort -integer [dict keys $groups]] {
    lappend sites [concat [nearest_member [dict get $groups $part]] [list $gates] decode]
  }
}

# CLUSTERS
# A cluster's cells are set down in rows about 3 um long from its site,
# and detailed placement legalizes them. Each spare has a tie cell of its
# own beside it, which holds every input low (the flop's data input alone),
# so that an ECO that takes a spare leaves its tie without a load and
# touches no other spare's wiring. Every gate output stays open. The gates
# and the ties are dont_touch, so that no repair sizes or removes them. The
# flops are not: the tree builder and the scan stitching must reach them.
# They are clocked from the level's clock and scan enable, and the scan
# stitching puts them on the chains.
set tie_master [$db findMaster TIELOx1$spare_flavour]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set row_height [$tie_master getHeight]
set counts {}
set untouchable {}
set tie_nets {}
set ties 0
set cluster 0
foreach site $sites {
  lassign $site site_x site_y gates group_cells
  puts [format "Spare cluster %d at (%.1f, %.1f) for %s" $cluster [um $site_x] [um $site_y] \
    [expr {[string is integer $group_cells] ? "$group_cells cells" : $group_cells}]]
  set x $site_x
  set y $site_y
  set row_start $site_x
  set cells {}

  foreach {kind count} [concat $gates $cluster_flops] {
    set master [$db findMaster $kind$spare_flavour]
    if {$master eq "NULL"} {
      error "no spare cell $kind$spare_flavour"
    }
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${cluster}_${kind}_$index
      set inst [odb::dbInst_create $block $master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set low [odb::dbNet_create $block ${name}_low]
      [$tie findITerm L] connect $low
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {[string match SDF* $kind]} {
        foreach pin {CLK SE SI} {
          [$inst findITerm $pin] disconnect
        }
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable_net
        [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_q]
      } else {
        lappend untouchable $inst
      }
      lappend untouchable $tie
      lappend tie_nets $low
      lappend cells $inst $tie
      dict incr counts $kind
      incr ties
    }
  }

  foreach inst $cells {
    if {[um [expr {$x - $row_start}]] > 3.0} {
      set x $row_start
      set y [expr {$y + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  incr cluster
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# The supply pins are joined before dont_touch is set, since global_connect
# skips dont_touch cells (ODB-0383).
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}

set spares [tcl::mathop::+ {*}[dict values $counts]]
puts [format "Spare cells: %d clusters, %d cells and %d ties, %s" $cluster $spares $ties $counts]

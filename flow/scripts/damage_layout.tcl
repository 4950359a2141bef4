# A deliberately broken copy of a layout, for the target checks' own test.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

set damages $::env(DAMAGE)
foreach damage $damages {
  if {$damage ni {pin_side pin_layer scan_chain tile_orientation channel_east channel_north core
      spare_gate spare_tie spare_dont_touch spare_flop spare_clock spare_scan spare_supply spare_far spare_access spare_decode}} {
    error "unknown damage $damage"
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name to damage"
  }
  return $inst
}

# Moves a tile away from its neighbour until the channel between them is 12 um wide.
proc widen_channel {moved fixed axis} {
  set inst [find_inst $moved]
  set a [$inst getBBox]
  set b [[find_inst $fixed] getBBox]
  set width [expr {12 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  if {$axis eq "x"} {
    $inst setLocation [expr {$x + $width - ([$a xMin] - [$b xMax])}] $y
  } else {
    $inst setLocation $x [expr {$y + $width - ([$a yMin] - [$b yMax])}]
  }
  set a [$inst getBBox]
  puts "moved $moved to [$a xMin] [$a yMin] [$a xMax] [$a yMax]"
}

# PIN ON THE WRONG EDGE
set bterm [$block findBTerm "scan_in\[$::env(SCAN_FIRST)\]"]
if {"pin_side" in $damages} {
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    odb::dbBox_destroy $box
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
  }
}

# PIN ABOVE THE ROUTING LAYERS
if {"pin_layer" in $damages} {
  set tech [ord::get_db_tech]
  set high [$tech findRoutingLayer [expr {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] + 1}]]
  foreach bpin [[$block findBTerm "scan_out\[$::env(SCAN_FIRST)\]"] getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $high {*}$corners
  }
}

# BROKEN CHAIN
# The first flop of the level's first own chain loses its scan input, where
# the chains are stitched already.
if {"scan_chain" in $damages} {
  set net [$bterm getNet]
  set victim ""
  while {$victim eq "" && $net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || [string match "scan_in*" $pin]} {
        set victim $iterm
      } elseif {$pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  if {$victim ne ""} {
    $victim disconnect
  }
}

# MIRRORED TILE ON THE WRONG SIDE
if {"tile_orientation" in $damages} {
  set inst [find_inst u_tile_p1_c0]
  $inst setPlacementStatus PLACED
  $inst setOrient R0
}

# WIDE CHANNELS
if {"channel_east" in $damages} {
  widen_channel u_tile_p0_c0 u_tile_p0_c4 x
}
if {"channel_north" in $damages} {
  widen_channel u_tile_p0_c3 u_tile_p0_c2 y
}

# SMALLER CORE
# The rows in the top 6% of the core are removed and the core ends at the
# last row left, which lifts the starting utilization from 58% to about 62%.
if {"core" in $damages} {
  set core [$block getCoreArea]
  set x_min [$core xMin]
  set y_min [$core yMin]
  set x_max [$core xMax]
  set cut [expr {[$core yMax] - [$core dy] * 6 / 100}]
  set y_max $y_min
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $cut} {
      odb::dbRow_destroy $row
    } else {
      set y_max [expr {max($y_max, [$box yMax])}]
    }
  }
  set smaller [odb::Rect]
  $smaller init $x_min $y_min $x_max $y_max
  $block setCoreArea $smaller
  puts "core cut to $x_min $y_min $x_max $y_max"
}

# SPARE CELLS
# Each damage takes a cluster of its own, but the move, which takes the
# cluster at a corner. Dont_touch is lifted only for an edit and put back, so
# that only spare_dont_touch changes it.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  set old [$iterm getNet]
  set old_kept [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
  if {$old ne "NULL"} {
    $old setDoNotTouch $old_kept
  }
}

if {"spare_gate" in $damages} {
  set inst [find_inst spare_1_NAND2x1_0]
  set low [$block findNet spare_1_NAND2x1_0_low]
  $inst setDoNotTouch 0
  $low setDoNotTouch 0
  odb::dbInst_destroy $inst
  $low setDoNotTouch 1
}

# One input tied high, and one output driving another spare's input.
if {"spare_tie" in $damages} {
  set victim [find_inst spare_2_NOR2x1_0]
  set tie_high [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] damage_tie_high]
  lassign [$victim getLocation] x y
  $tie_high setLocation $x $y
  $tie_high setPlacementStatus PLACED
  set high [odb::dbNet_create $block damage_high]
  [$tie_high findITerm H] connect $high
  rewire [$victim findITerm A] $high
  set chained [odb::dbNet_create $block damage_chained]
  rewire [[find_inst spare_2_INVx2_0] findITerm Y] $chained
  rewire [[find_inst spare_2_INVx2_1] findITerm A] $chained
}

if {"spare_dont_touch" in $damages} {
  [find_inst spare_3_INVx2_0] setDoNotTouch 0
  [find_inst spare_3_SDFHx1_0] setDoNotTouch 1
}

# A spare flop lost, as a repair that took it for dead logic might.
if {"spare_flop" in $damages} {
  set flop [find_inst spare_4_SDFHx1_0]
  [[$flop findITerm D] getNet] setDoNotTouch 0
  odb::dbInst_destroy $flop
}

if {"spare_clock" in $damages} {
  rewire [[find_inst spare_5_SDFHx1_0] findITerm CLK] [odb::dbNet_create $block damage_clock]
}

if {"spare_scan" in $damages} {
  rewire [[find_inst spare_6_SDFHx1_0] findITerm SI] [odb::dbNet_create $block damage_scan]
}

if {"spare_supply" in $damages} {
  rewire [[find_inst spare_7_SDFHx1_0] findITerm VSS] NULL
}

# The cluster that moves is the one whose loss leaves a cell farthest from
# the next cluster, and it goes to the corner of the core farthest from it.
if {"spare_far" in $damages} {
  set sites {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_INVx2_0$} [$inst getName] -> cluster]} {
      lappend sites $cluster {*}[$inst getLocation]
    }
  }
  if {[llength $sites] < 6} {
    error "fewer than two spare clusters to move one of"
  }
  set moved ""
  set farthest -1
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set first ""
    set first_distance -1
    set second_distance -1
    foreach {cluster site_x site_y} $sites {
      set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
      if {$first_distance < 0 || $distance < $first_distance} {
        set second_distance $first_distance
        set first_distance $distance
        set first $cluster
      } elseif {$second_distance < 0 || $distance < $second_distance} {
        set second_distance $distance
      }
    }
    if {$second_distance > $farthest} {
      set farthest $second_distance
      set moved $first
    }
  }
  set tie [find_inst spare_${moved}_INVx2_0]
  lassign [$tie getLocation] x y
  set core [$block getCoreArea]
  set margin [expr {4 * [$block getDbUnitsPerMicron]}]
  set corner_x [expr {$x - [$core xMin] > [$core xMax] - $x ? [$core xMin] + $margin : [$core xMax] - $margin}]
  set corner_y [expr {$y - [$core yMin] > [$core yMax] - $y ? [$core yMin] + $margin : [$core yMax] - $margin}]
  foreach inst [$block getInsts] {
    if {![string match spare_${moved}_* [$inst getName]]} continue
    lassign [$inst getLocation] cell_x cell_y
    $inst setLocation [expr {$cell_x + $corner_x - $x}] [expr {$cell_y + $corner_y - $y}]
  }
  puts "moved spare cluster $moved to [$tie getLocation]"
}

# A decode cluster without its two extra NORs is an ordinary cluster.
if {"spare_decode" in $damages} {
  set cluster ""
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_NOR4xp75_3$} [$inst getName] -> cluster]} break
  }
  if {$cluster eq ""} {
    error "no decode cluster to damage"
  }
  foreach index {2 3} {
    set inst [find_inst spare_${cluster}_NOR4xp75_$index]
    set low [$block findNet spare_${cluster}_NOR4xp75_${index}_low]
    $low setDoNotTouch 0
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    $low setDoNotTouch 1
  }
}

# On a routed layout, one input loses the router's access point, and one
# gate is moved off the die, beyond the routing tracks.
if {"spare_access" in $damages} {
  [[find_inst spare_8_NAND2x1_0] findITerm A] clearPrefAccessPoints
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  [find_inst spare_9_XOR2x1_0] setLocation [expr {[$die xMax] + $margin}] [expr {[$die yMax] + $margin}]
}

write_db $::env(DAMAGED_DB)

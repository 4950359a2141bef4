# A deliberately broken copy of a layout, for the target checks' own test.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

set damages $::env(DAMAGE)
foreach damage $damages {
  if {$damage ni {pin_side pin_layer scan_chain tile_orientation channel_east channel_north core}} {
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

write_db $::env(DAMAGED_DB)

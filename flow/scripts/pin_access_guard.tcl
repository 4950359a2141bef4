# Pin shapes of an instance terminal by routing layer, in block coordinates.
proc pin_access_guard_rects {inst mterm} {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set rects {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch [$inst getOrient] {
        R0 { set rect [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
        MX { set rect [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
        MY { set rect [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
        R180 { set rect [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
        default { error "pin access guard: orientation [$inst getOrient] of [$inst getName] is not handled" }
      }
      lappend rects [$layer getName] $rect
    }
  }
  return $rects
}

# Worker intervals along one axis that hold a coordinate, for each shift of
# the router's 7-gcell worker grid.
proc pin_access_guard_intervals {edges coord limit} {
  set intervals {}
  for {set shift 0} {$shift < 7} {incr shift} {
    set low 0
    set count [llength $edges]
    for {set k $shift} {$k <= $count} {incr k 7} {
      set high [expr {$k < $count ? [lindex $edges $k] : $limit}]
      if {$coord >= $low && $coord <= $high} {
        lappend intervals [list $shift $low $high]
      }
      set low $high
    }
  }
  return $intervals
}

# Kept wires that end on a pin short of all its access points at a worker
# edge: {net pin layer end_point access_coordinates shifts} for each.
proc pin_access_guard_scan {block} {
  set tech [$block getTech]
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set edges_x [$grid getGridX]
  set edges_y [$grid getGridY]
  set decoder [odb::dbWireDecoder]
  set hazards {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }

    # truncated wire ends
    set ends {}
    set layer ""
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
        if {$extension == 0} {
          lappend ends $layer $x $y
        }
      }
    }
    if {$ends eq ""} {
      continue
    }

    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      foreach {pin_layer rect} [pin_access_guard_rects $inst [$iterm getMTerm]] {
        lassign $rect x0 y0 x1 y1
        set tech_layer [$tech findLayer $pin_layer]
        set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
        set wire_width [$tech_layer getWidth]
        set above [$tech findRoutingLayer [expr {[$tech_layer getRoutingLevel] + 1}]]
        foreach {end_layer x y} $ends {
          if {$end_layer ne $pin_layer || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
          }

          # access point candidates on the tracks of the layer above
          set candidates {}
          if {$horizontal} {
            foreach track [[$block findTrackGrid $above] getGridX] {
              if {$track >= $x0 && $track <= $x1} {
                lappend candidates $track
              }
            }
            set coord $x
          } else {
            foreach track [[$block findTrackGrid $above] getGridY] {
              if {$track >= $y0 && $track <= $y1} {
                lappend candidates $track
              }
            }
            set coord $y
          }
          if {$coord in $candidates} {
            continue
          }

          # the stub from the wire end on to the access point
          set stub 0
          foreach {other_layer other_x other_y} $ends {
            if {$other_layer ne $pin_layer || ($other_x == $x && $other_y == $y)} {
              continue
            }
            if {$horizontal && $other_y == $y && abs($other_x - $x) <= $wire_width && $other_x >= $x0 && $other_x <= $x1} {
              set stub 1
            } elseif {!$horizontal && $other_x == $x && abs($other_y - $y) <= $wire_width && $other_y >= $y0 && $other_y <= $y1} {
              set stub 1
            }
          }
          if {!$stub} {
            continue
          }

          # worker boxes that would hold the wire end and no access point
          if {$horizontal} {
            set intervals [pin_access_guard_intervals $edges_x $coord [$die xMax]]
          } else {
            set intervals [pin_access_guard_intervals $edges_y $coord [$die yMax]]
          }
          set shifts {}
          foreach interval $intervals {
            lassign $interval shift low high
            set covered 0
            foreach candidate $candidates {
              if {$candidate >= $low && $candidate <= $high} {
                set covered 1
                break
              }
            }
            if {!$covered && $shift ni $shifts} {
              lappend shifts $shift
            }
          }
          if {$shifts ne ""} {
            lappend hazards [list [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]" $pin_layer [list $x $y] $candidates $shifts]
          }
        }
      }
    }
  }
  return $hazards
}

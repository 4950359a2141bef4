# PIN CLEARANCE
# The spine's M5 straps end at the core's south edge, right beside the top's
# M5 pins, and the router can't leave a pin on the track next to a strap's
# end. Over the pins the straps start 0.45 um up instead. Their first vias
# lie higher still, so no connection is lost.
set block [ord::get_db_block]
set pin_west ""
set pin_east ""
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        set pin_west [expr {$pin_west eq "" ? [$box xMin] : min($pin_west, [$box xMin])}]
        set pin_east [expr {$pin_east eq "" ? [$box xMax] : max($pin_east, [$box xMax])}]
      }
    }
  }
}
set reach [ord::microns_to_dbu 1.0]
set clear_to [ord::microns_to_dbu 0.45]
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box yMin] >= $clear_to} {
        continue
      }
      if {[$box xMax] < $pin_west - $reach || [$box xMin] > $pin_east + $reach} {
        continue
      }
      foreach via [$swire getWires] {
        if {[$via isVia] && [$via yMin] < $clear_to && [$via xMax] > [$box xMin] && [$via xMin] < [$box xMax]
            && [$via xMax] - [$via xMin] < $reach} {
          error "a via at ([$via xMin], [$via yMin]) lies under the clearance"
        }
      }
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box xMax] [$box yMax] [$box getWireShapeType]] x_min x_max y_max shape
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x_min $clear_to $x_max $y_max $shape
      incr trimmed
    }
  }
}
puts "M5 straps cleared above the pins: $trimmed"

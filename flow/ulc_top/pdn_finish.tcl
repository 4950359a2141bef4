# PIN CLEARANCE
# The spine's M5 straps end at the core's south edge, right beside the top's
# M5 pins, and the router can't leave a pin on the track next to a strap's
# end. Over the pins the straps start 0.45 um up instead, above the first
# row's VSS rail at 0.27 um.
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
set trim_west ""
set trim_east ""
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
      set trim_west [expr {$trim_west eq "" ? $x_min : min($trim_west, $x_min)}]
      set trim_east [expr {$trim_east eq "" ? $x_max : max($trim_east, $x_max)}]
      incr trimmed
    }
  }
}
puts "M5 straps cleared above the pins: $trimmed"

# FIRST ROW UNDER THE PINS
# With the straps trimmed, the first row's VSS rail has no via to M5 under
# the pins, and its cells there fed VSS along the rail alone (10.9 mV of drop
# on the first routed top, against at most 6.3 mV elsewhere). No cell is
# placed in that row from one strap pitch west of the first trimmed strap to
# one pitch east of the last.
set row_box ""
foreach row [$block getRows] {
  if {$row_box eq "" || [[$row getBBox] yMin] < [$row_box yMin]} {
    set row_box [$row getBBox]
  }
}
set pitch [ord::microns_to_dbu 2.7]
set free_west [expr {$trim_west - $pitch}]
set free_east [expr {$trim_east + $pitch}]

# The row's tap cells stay, and the blockage is cut around them.
set taps {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] == [$row_box yMin] && [$box xMax] > $free_west && [$box xMin] < $free_east} {
    lappend taps [list [$box xMin] [$box xMax]]
  }
}
set gap_west $free_west
foreach tap [lsort -integer -index 0 $taps] {
  lassign $tap tap_west tap_east
  if {$tap_west > $gap_west} {
    odb::dbBlockage_create $block $gap_west [$row_box yMin] $tap_west [$row_box yMax]
  }
  set gap_west [expr {max($gap_west, $tap_east)}]
}
if {$free_east > $gap_west} {
  odb::dbBlockage_create $block $gap_west [$row_box yMin] $free_east [$row_box yMax]
}
puts [format "first row kept free from %.3f to %.3f um around %d tap cells" [ord::dbu_to_microns $free_west] \
  [ord::dbu_to_microns $free_east] [llength $taps]]

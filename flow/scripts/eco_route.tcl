source flow/scripts/corners.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set output $::env(ECO_BUILD)
read_def $output/1_patch.def
set block [ord::get_db_block]

set file [open $output/eco_nets.txt]
set eco_nets [split [string trim [read $file]] \n]
close $file

# MARKERS OF EARLIER TRIES
# Where an earlier try left a marker of the router's checker between a
# changed net and a held one (end-of-line and corner rules, which this
# router did not hold against the special shapes on run 016's top), each
# held wire within 40 nm of the marker on its layer is held 9 nm wider on
# every side, so that the changed net keeps the rules' spacing from it. A
# blockage on the marker itself lay against a spare's pin and left
# violations that the router could not clear.
set dbu [$block getDbUnitsPerMicron]
set markers {}
if {[file exists $output/eco_widened.txt]} {
  set file [open $output/eco_widened.txt]
  foreach marker [split [string trim [read $file]] \n] {
    lassign $marker layer_name x1 y1 x2 y2
    lappend markers [list $layer_name [expr {round($x1 * $dbu) - 40}] [expr {round($y1 * $dbu) - 40}] \
      [expr {round($x2 * $dbu) + 40}] [expr {round($y2 * $dbu) + 40}]]
  }
  close $file
}

proc near_marker {layer_name x1 y1 x2 y2} {
  foreach marker $::markers {
    lassign $marker name mx1 my1 mx2 my2
    if {$name eq $layer_name && $x1 <= $mx2 && $x2 >= $mx1 && $y1 <= $my2 && $y2 >= $my1} {
      return 1
    }
  }
  return 0
}

# HELD NETS
# The router moves the wires of neighbouring nets, clock nets among them,
# whatever their wire type. Every net that the patch does not change
# therefore becomes a special net without wires here, and its wires become
# routing obstructions, so that the router takes them as fixed. As special
# shapes they were not held to the end-of-line and corner rules (run 016),
# which the router does hold against obstructions. Only this session sees
# them so: the changed nets' new wiring is spliced into the patched DEF
# afterwards.
set held 0
set shapes 0
set widened 0
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -sorted -exact $eco_nets [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
          set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
          foreach box [$via getBoxes] {
            odb::dbObstruction_create $block [$box getTechLayer] [expr {$origin_x + [$box xMin]}] \
              [expr {$origin_y + [$box yMin]}] [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]
          }
        } else {
          set layer [$shape getTechLayer]
          set bloat [expr {[near_marker [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] ? 9 : 0}]
          odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $bloat}] [expr {[$shape yMin] - $bloat}] \
            [expr {[$shape xMax] + $bloat}] [expr {[$shape yMax] + $bloat}]
          incr widened [expr {$bloat > 0}]
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "ECO route: $held nets held with $shapes shapes, $widened of them widened at [llength $markers] markers, [llength $eco_nets] nets to route"

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -output_drc $output/2_route.drc.rpt -droute_end_iter 20 -verbose 1
write_def $output/2_route.def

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

# HELD NETS
# The router moves the wires of neighbouring nets, clock nets among them,
# whatever their wire type. Every net that the patch does not change
# therefore becomes a special net here, with its wires as special shapes,
# so that the router takes them as fixed. Only this session sees them so:
# the changed nets' new wiring is spliced into the patched DEF afterwards.
set held 0
set shapes 0
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -sorted -exact $eco_nets [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net FIXED]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set box [$via getBBox]
          odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "ECO route: $held nets held with $shapes shapes, [llength $eco_nets] nets to route"

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -output_drc $output/2_route.drc.rpt -verbose 1
write_def $output/2_route.def

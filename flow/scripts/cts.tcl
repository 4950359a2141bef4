source flow/scripts/corners.tcl
read_db $::env(LEVEL_BUILD)/5_repair.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(FLOW_DONT_USE)

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and M5 at about 20, so the tree would be built too strong and the
# latency reported too long.
set_wire_rc -clock -layers {M4 M5}

# LATE MACROS
# The tree builder puts SRAMs on one macro tree with the hardened blocks and
# clocks them well before the registers. Their clock pins are taken off the
# clock here and hung on the leaf net of the nearest register once the tree
# stands.
set block [ord::get_db_block]
set late_masters [expr {[info exists ::env(CTS_LATE_MACROS)] ? $::env(CTS_LATE_MACROS) : ""}]
set late_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $late_masters} {
    set iterm [$inst findITerm clk]
    lappend late_pins $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
# A level with a tree of its own design gives its script in CLOCK_TREE_TCL.
repair_clock_inverters
if {[info exists ::env(CLOCK_TREE_TCL)]} {
  source $::env(CLOCK_TREE_TCL)
} else {
  set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
  clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -repair_clock_nets {*}$cts_args
}
detailed_placement

# PORT BUFFER
# The tree builder gives the registers and the clock gates roots of their
# own, both on the clock port's net. Where CTS_PORT_BUFFER is set, one buffer
# at the roots' centre takes that net's loads, so that the port's net ends on
# one pin. In a parent's flat timing the parent's wire to the pin is then
# common to every path of the block, and its derates cancel; with two roots
# on that wire, the first routed top read the tile's own hold 9.5 ps worse
# than the tile alone.
if {[info exists ::env(CTS_PORT_BUFFER)] && $::env(CTS_PORT_BUFFER)} {
  set port_net [[$block findBTerm clk] getNet]
  set sum_x 0
  set sum_y 0
  set roots [$port_net getITerms]
  foreach iterm $roots {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $roots]
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [$port_net getName] \
    -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
    -buffer_name clkbuf_port -net_name clk_port
  detailed_placement
  set port_loads [[[$block findBTerm clk] getNet] getITerms]
  if {[llength $port_loads] != 1} {
    error "the clock port still drives [llength $port_loads] pins"
  }
  puts "clock port buffer [[[lindex $port_loads 0] getInst] getName] takes $count roots"
}

foreach iterm $late_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set leaf_net [[$nearest findITerm CLK] getNet]
  $iterm connect $leaf_net
  puts [format "%s/%s hung on %s of %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$leaf_net getName] [$nearest getName] [ord::dbu_to_microns $nearest_distance]]

  # A buffer of its own beside the pin drives the macro, since the leaf's
  # wire to it left 117 ps of slew at the SRAM's pin at SS (run 008).
  estimate_parasitics -placement
  set macro_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets -of_objects $macro_pin] -load_pins $macro_pin \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] -buffer_name clkbuf_macro -net_name clk_macro
}

# SCAN ORDER
if {[info exists ::env(SCAN_REORDER)]} {
  source flow/scripts/scan_reorder.tcl
}

write_db $::env(LEVEL_BUILD)/6_1_tree.odb

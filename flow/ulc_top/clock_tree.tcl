source flow/scripts/clock_arrival.tcl

set block [ord::get_db_block]
set clock_buffer BUFx12_ASAP7_75t_L
set root_buffer BUFx24_ASAP7_75t_L

proc clock_net_of {iterm} {
  return [[$iterm getNet] getName]
}

proc pin_names {iterms} {
  set names {}
  foreach iterm $iterms {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $names
}

# Mean clock arrival at SS over a list of pins, midway between early and late.
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {![dict exists $arrival ss]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + [dict get $arrival ss]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc update_arrivals {} {
  estimate_parasitics -placement
  report_worst_slack -max
}

# TILES OFF THE CLOCK
# The tree builder balances the tiles' pins against the registers with the
# tiles' own insertion delay, and at 16 tiles that built 18 levels and
# clocked the top's registers at about 600 ps. The tiles get a tree of their
# own, below, and the builder sees the registers and the clock gates alone.
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ulc_tile"} {
    set iterm [$inst findITerm clk]
    lappend tile_pins $iterm
    $iterm disconnect
  }
}

# REGISTER TREE
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -sink_clustering_enable \
  -repair_clock_nets {*}$::env(CTS_ARGS)
detailed_placement

# ROOT
# The builder puts its root at the registers' centre, so the clock pin would
# drive 150 um of wire. One buffer at the pin takes the pin's net, and the
# tile tree and the register tree both start on its output, the last point
# that their clock paths share.
set port_pin [lindex [[$block findBTerm clk] getBPins] 0]
set port_box [$port_pin getBBox]
set root_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y 1.0
set first_load [lindex [[[$block findBTerm clk] getNet] getITerms] 0]
estimate_parasitics -placement
insert_buffer -buffer_cell $root_buffer -net [[[$block findBTerm clk] getNet] getName] -location [list $root_x $root_y] \
  -buffer_name clkbuf_root -net_name clk_root
set root_net [$first_load getNet]
set register_roots [lmap pin [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction==input"] {get_full_name $pin}]

# TILE PINS
# The tiles' pins stand in four columns, on the tiles' edges beside the
# spine and in the two side channels, and in four rows. Their tree is an H
# from the middle of the spine: one buffer at the centre of the array, one
# for each half, one for each row, and one beside each tile's pin.
set tile_rows [dict create]
set spine_x 0.0
foreach iterm $tile_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend tile_rows $y $iterm
  set spine_x [expr {$spine_x + [ord::dbu_to_microns $x] / [llength $tile_pins]}]
}
set row_heights [lsort -integer [dict keys $tile_rows]]
if {[llength $row_heights] != 4} {
  error "expected four rows of tile clock pins, found [llength $row_heights]"
}
set row_y {}
foreach y $row_heights {
  lappend row_y [ord::dbu_to_microns $y]
}
set centre_y [expr {([lindex $row_y 0] + [lindex $row_y end]) / 2}]
foreach iterm $tile_pins {
  $iterm connect $root_net
}
estimate_parasitics -placement
insert_buffer -buffer_cell $root_buffer -net [$root_net getName] -load_pins [get_pins [pin_names $tile_pins]] \
  -location [list $spine_x $centre_y] -buffer_name clkbuf_tiles -net_name clk_tiles
set centre_net [clock_net_of [lindex $tile_pins 0]]
set centre_buffer [[[$block findNet $centre_net] getFirstOutput] getInst]

foreach half {0 1} {
  set half_pins [concat {*}[lmap y [lrange $row_heights [expr {2 * $half}] [expr {2 * $half + 1}]] {dict get $tile_rows $y}]]
  set half_y [expr {([lindex $row_y [expr {2 * $half}]] + [lindex $row_y [expr {2 * $half + 1}]]) / 2}]
  insert_buffer -buffer_cell $clock_buffer -net $centre_net -load_pins [get_pins [pin_names $half_pins]] \
    -location [list $spine_x $half_y] -buffer_name clkbuf_tiles_half$half -net_name clk_tiles_half$half
}

set row 0
foreach y $row_heights {
  set row_pins [dict get $tile_rows $y]
  insert_buffer -buffer_cell $clock_buffer -net [clock_net_of [lindex $row_pins 0]] \
    -load_pins [get_pins [pin_names $row_pins]] -location [list $spine_x [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_tiles_row$row -net_name clk_tiles_row$row
  incr row
}

# Each tile's last buffer stands beside its pin, in the spine or in a side
# channel, on the far side of the pin from the tile.
foreach iterm $tile_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set tile_box [$inst getBBox]
  set offset [ord::microns_to_dbu 2.0]
  set buffer_x [expr {$x > ([$tile_box xMin] + [$tile_box xMax]) / 2 ? $x + $offset : $x - $offset}]
  insert_buffer -buffer_cell $clock_buffer -net [clock_net_of $iterm] -load_pins [get_pins [pin_names [list $iterm]]] \
    -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_[$inst getName] -net_name clk_[$inst getName]
}
detailed_placement

# BALANCE
# The tiles' registers are clocked the view's clock tree path after the
# tile's pin, midway between its early and late values at SS. Buffers are
# added ahead of the register tree's roots until the top's registers are
# clocked as late as the tiles' registers, to within half a buffer.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set tile_view [lsearch -inline $::env(MACRO_LIBS_SS) *ulc_tile_ss.lib]
set view_text [read [set channel [open $tile_view]]]
close $channel
set tree_paths {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  set pattern [format {timing_type : %s;.*?cell_rise\(scalar\) \x7b\s*values\("([0-9.]+)"\)} $type]
  if {![regexp $pattern $view_text -> value]} {
    error "no $type in $tile_view"
  }
  lappend tree_paths $value
}
set tile_latency [expr {([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2}]

set registers {}
foreach cell [all_registers -edge_triggered] {
  if {[string match DFF* [get_property $cell ref_name]] || [string match SDF* [get_property $cell ref_name]]} {
    lappend registers [get_pins -of_objects $cell -filter "is_clock"]
  }
}
set tile_clocks [get_pins [pin_names $tile_pins]]
set delay_stages 0
while 1 {
  update_arrivals
  set tile_mean [mean_arrival $tile_clocks]
  set register_mean [mean_arrival $registers]
  set target [expr {$tile_mean + $tile_latency}]
  puts [format "clock balance: tile pins %.1f ps, tile registers %.1f ps, top registers %.1f ps at SS after %d stages" \
    $tile_mean $target $register_mean $delay_stages]
  if {$register_mean > $target - 15.0 || $delay_stages >= 8} {
    break
  }
  insert_buffer -buffer_cell $clock_buffer -net [$root_net getName] -load_pins [get_pins $register_roots] \
    -location [list $root_x [expr {$root_y + 1.0}]] -buffer_name clkbuf_delay$delay_stages -net_name clk_delay$delay_stages
  set register_roots {}
  foreach pin [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction==input"] {
    if {[get_full_name $pin] ne "[$centre_buffer getName]/A"} {
      lappend register_roots [get_full_name $pin]
    }
  }
  incr delay_stages
  detailed_placement
}

# LONG NETS
# Where the builder's buffer could not stand among its sinks, as in the side
# channels and across the tiles, its net runs tens of microns and leaves up
# to 140 ps of clock slew at SS, or 90 ps of wire delay at FF into the next
# level. Such a net gets a second buffer for its farther half of sinks,
# midway between its driver and their centre. The root, the delay chain and
# the tile tree are left as balanced.
set leaf_slew 50.0
proc tree_buffer_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {[$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
      lappend pins [$inst getName]/A
    }
  }
  return [get_pins $pins]
}

for {set round 0} {$round < 2} {incr round} {
  update_arrivals
  set slow_nets [dict create]
  set tree_sinks [concat $registers [get_pins -of_objects [get_cells -filter "ref_name=~ICG*"] -filter "is_clock"] \
    [tree_buffer_inputs]]
  foreach pin $tree_sinks {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[regexp {^clk_(root|delay|tiles|u_tile)} [get_full_name $net]]} {
      continue
    }
    if {[llength $driver] != 1 || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    if {[get_property $pin slew_max_rise] > $leaf_slew} {
      dict set slow_nets [get_full_name $net] $net
    }
  }
  dict for {net_name net} $slow_nets {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
    }
    set far [lrange [lsort -real -index 0 $sinks] [expr {[llength $sinks] / 2}] end]
    set sum_x 0
    set sum_y 0
    set far_pins {}
    foreach sink $far {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
      lappend far_pins [lindex $sink 3]
    }
    set split_x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
    set split_y [expr {($driver_y + $sum_y / [llength $far]) / 2}]
    insert_buffer -buffer_cell $clock_buffer -net $net -load_pins $far_pins \
      -location [list [ord::dbu_to_microns $split_x] [ord::dbu_to_microns $split_y]] -buffer_name clkbuf_split -net_name clk_split
  }
  puts "clock nets over $leaf_slew ps of slew at SS, round $round: [dict size $slow_nets]"
  detailed_placement
}

# FAR REGISTERS
# The split above leaves the nearer half of a net's sinks on its buffer. A
# leaf buffer that stands away from all of its registers keeps some of them
# far: in run 009 a gated weight-bus leaf buffer stood in the row channel at
# y 85.5 um, its registers 70 to 85 um away up the east side channel, and
# after two splits it still drove two of them at 83 and 84 um, whose routed
# wire read 69.3 ps of clock slew at TT against the 60 ps limit; a second
# such leaf read 58.0 ps at 69 um. No other leaf that drives registers
# reached 48 um there. Each net that drives a register farther than
# leaf_reach from its buffer hands every sink farther than half that to one
# new buffer, midway between its buffer and their centre.
set leaf_reach 55.0
proc sink_distances {net driver_x driver_y} {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set db_pin [sta::sta_to_db_pin $pin]
    set master [[[$db_pin getInst] getMaster] getName]
    lassign [$db_pin getAvgXY] found x y
    set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    set register [expr {[string match *DFF* $master] || [string match SDF* $master]}]
    lappend sinks [list $distance $x $y $pin $register]
  }
  return $sinks
}
update_arrivals
set reach_nets [dict create]
foreach pin $registers {
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {[dict exists $reach_nets $net_name] || [regexp {^clk_(root|delay|tiles|u_tile)} $net_name]} {
    continue
  }
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1 || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set sinks [sink_distances $net $driver_x $driver_y]
  set reach 0.0
  foreach sink $sinks {
    if {[lindex $sink 4]} {
      set reach [expr {max($reach, [lindex $sink 0])}]
    }
  }
  dict set reach_nets $net_name $reach
  if {$reach <= $leaf_reach} {
    continue
  }
  set far_pins {}
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    if {[lindex $sink 0] > $leaf_reach / 2} {
      lappend far_pins [lindex $sink 3]
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
  }
  set split_x [expr {($driver_x + $sum_x / [llength $far_pins]) / 2}]
  set split_y [expr {($driver_y + $sum_y / [llength $far_pins]) / 2}]
  puts [format "clock net %s reaches a register %.1f um from its buffer: %d of %d sinks to a new buffer" \
    $net_name $reach [llength $far_pins] [llength $sinks]]
  insert_buffer -buffer_cell $clock_buffer -net $net -load_pins $far_pins \
    -location [list [ord::dbu_to_microns $split_x] [ord::dbu_to_microns $split_y]] -buffer_name clkbuf_reach -net_name clk_reach
}
detailed_placement

# PORT REGISTERS
# The port budgets count from one clock arrival, so the registers at the
# top's ports must be clocked within 5% of the period of each other. Around
# the median of their arrivals, a leaf whose port registers come more than
# 15 ps early takes one more buffer ahead of its loads, and a leaf whose port
# registers come more than 15 ps late is driven from one level higher in
# the tree.
proc driver_of {net} {
  return [get_pins -of_objects $net -filter "direction==output"]
}

set port_registers [get_pins [lsearch -all -inline -not -glob [port_register_pins] u_tile_*]]
for {set round 0} {$round < 3} {incr round} {
  update_arrivals
  set leaf_arrivals [dict create]
  set leaf_nets [dict create]
  set all {}
  foreach pin $port_registers {
    set arrival [dict get [clock_arrival $pin] ss]
    lappend all $arrival
    set net [get_nets -of_objects $pin]
    dict lappend leaf_arrivals [get_full_name $net] $arrival
    dict set leaf_nets [get_full_name $net] $net
  }
  set all [lsort -real $all]
  set median [lindex $all [expr {[llength $all] / 2}]]
  set early 0
  set late_leaves {}
  dict for {net_name arrivals} $leaf_arrivals {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set net [dict get $leaf_nets $net_name]
    set driver [sta::sta_to_db_pin [driver_of $net]]
    if {$mean < $median - 15.0} {
      lassign [$driver getAvgXY] found x y
      insert_buffer -buffer_cell $clock_buffer -net $net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_port_delay -net_name clk_port_delay
      incr early
    } elseif {$mean > $median + 15.0} {
      lappend late_leaves [$driver getInst]
    }
  }
  set late 0
  foreach leaf_buffer $late_leaves {
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      continue
    }
    set leaf_input [$leaf_buffer findITerm A]
    set parent_buffer [[[$leaf_input getNet] getFirstOutput] getInst]
    set parent_net [$leaf_input getNet]
    if {[string match BUF* [[$parent_buffer getMaster] getName]] && [llength [$parent_net getITerms]] > 2} {
      $leaf_input disconnect
      $leaf_input connect [[$parent_buffer findITerm A] getNet]
      incr late
    }
  }
  puts [format "port registers: median %.1f ps, spread %.1f ps at SS, %d early and %d late leaves moved in round %d" \
    $median [expr {[lindex $all end] - [lindex $all 0]}] $early $late $round]
  detailed_placement
}
update_arrivals

# PORT REGISTER OUTLIERS
# Ends of the top's scan chains count as port registers wherever they lie,
# and the leaf trim can't move one register alone. A port register more than
# 12 ps early takes a BUFx4 ahead of its clock pin for each 18 ps. One more
# than 12 ps late that no clock gate drives moves to the nearest free leaf
# within 40 um whose registers are clocked near the median, or else is
# placed beside such a leaf (below).
#
# The top's chains are put in clock leaf order first, since the order picks
# new chain ends: in run 010's first tree the reorder ran after this pass,
# and a new chain end beside the SRAM stayed 118 ps after the mean at SS.
# The variable is then cleared, so that the flow's tree stage does not
# order the chains again.
if {[info exists ::env(SCAN_REORDER)]} {
  source flow/scripts/scan_reorder.tcl
  unset ::env(SCAN_REORDER)
  detailed_placement
  update_arrivals
  set port_registers [get_pins [lsearch -all -inline -not -glob [port_register_pins] u_tile_*]]
}

proc behind_gate {pin} {
  set net [get_nets -of_objects $pin]
  while 1 {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return 1
    }
    set net [get_nets -of_objects [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]]
  }
}

set all {}
set arrivals [dict create]
foreach pin $port_registers {
  set arrival [dict get [clock_arrival $pin] ss]
  lappend all $arrival
  dict set arrivals [get_full_name $pin] $arrival
}
set median [lindex [lsort -real $all] [expr {[llength $all] / 2}]]

set free_leaves {}
foreach pin $registers {
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {[dict exists $free_leaves $name] || [behind_gate $pin]} {
    continue
  }
  lassign [[sta::sta_to_db_pin [driver_of $net]] getAvgXY] found x y
  dict set free_leaves $name [list $net [dict get [clock_arrival $pin] ss] $x $y]
}

set delayed 0
set late {}
dict for {name arrival} $arrivals {
  set pin [get_pins $name]
  if {$arrival < $median - 12.0} {
    set stages [expr {min(4, max(1, round(($median - $arrival) / 18.0)))}]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_skew -net_name clk_skew
    }
    incr delayed
  } elseif {$arrival > $median + 12.0 && ![behind_gate $pin]} {
    lappend late $pin
  }
}

set moved 0
set stranded {}
foreach pin $late {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  dict for {leaf_name leaf} $free_leaves {
    lassign $leaf net leaf_arrival leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {abs($leaf_arrival - $median) < 6.0 && $distance < [ord::microns_to_dbu 40.0]
        && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    set target [sta::sta_to_db_net $best]
    $iterm disconnect
    $iterm connect $target
    incr moved
  } else {
    lappend stranded $pin
  }
}

# A late port register with no such leaf near it, as near the SRAM where
# every leaf comes late, moves itself: it is placed beside the driver of the
# nearest free leaf whose registers are clocked near the median, and joins
# that leaf; the repairs after the tree then time its longer data wires. In
# run 010's first tree a chain end beside the SRAM hung three split levels
# below its branch, 118 ps after the mean at SS. Taps from that branch's
# own ancestors cost 70 to 95 ps of wire and buffer and left it 37 to 45 ps
# late, and no clock buffer within 40 um had an input early enough.
set tapped 0
foreach pin $stranded {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  dict for {leaf_name leaf} $free_leaves {
    lassign $leaf net leaf_arrival leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {abs($leaf_arrival - $median) < 6.0 && ($best eq "" || $distance < $best_distance)} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts [format "port register %s: no free leaf near the median" $name]
    continue
  }
  lassign $best net leaf_arrival leaf_x leaf_y
  [$iterm getInst] setLocation $leaf_x $leaf_y
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $net]
  detailed_placement
  update_arrivals
  puts [format "port register %s moved %.1f um to leaf %s: %+.1f ps from the median at SS, %+.1f before" \
    $name [ord::dbu_to_microns $best_distance] [get_full_name $net] \
    [expr {[dict get [clock_arrival $pin] ss] - $median}] [expr {[dict get $arrivals $name] - $median}]]
  incr tapped
}
puts [format "port register outliers: median %.1f ps at SS, %d delayed, %d moved to a leaf, %d moved with their register" $median $delayed $moved $tapped]
detailed_placement
update_arrivals


source flow/scripts/clock_arrival.tcl

set block [ord::get_db_block]
set root_buffer BUFx24_ASAP7_75t_L
set trunk_buffer BUFx12_ASAP7_75t_L
set branch_buffer BUFx12_ASAP7_75t_L
set leaf_buffer BUFx8_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set gate_cell ICGx4_ASAP7_75t_L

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
  if {!$count} {
    error "no clock pins to take a mean arrival over"
  }
  return [expr {$sum / $count}]
}

proc update_arrivals {} {
  estimate_parasitics -placement
  report_worst_slack -max
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# FLOORPLAN REGIONS
# The top's own cells stand in the spine, in the two channels between the
# inner and outer tiles, and in the row channels and margins. Each region
# gets a subtree of its own, so that no clock buffer is placed over a tile
# and legalized tens of microns from its loads. The regions are the gaps
# between the tiles' columns, found from the tiles' outlines; a sink outside
# them lies in a row channel or a margin.
set tiles {}
set column_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ulc_tile"} {
    lappend tiles $inst
    set box [$inst getBBox]
    dict set column_edges [$box xMin] [$box xMax]
  }
}
set column_gaps {}
set previous ""
foreach left [lsort -integer [dict keys $column_edges]] {
  if {$previous ne "" && $left > $previous} {
    lappend column_gaps [list $previous $left]
  }
  set previous [dict get $column_edges $left]
}
if {[llength $column_gaps] != 3} {
  error "expected three gaps between the tiles' columns, found [llength $column_gaps]"
}
set region_names {west spine east}

# A sink in a row channel or a margin joins the column gap nearest to it.
proc region_of {x y} {
  set best ""
  foreach gap $::column_gaps name $::region_names {
    lassign $gap left right
    set distance [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# BUILDING BLOCKS
# A node is a pin that a clock net drives: a register's or clock gate's
# clock pin, or a tree buffer's input, as {iterm x y}.
set ::tree_count 0
proc node_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $iterm $x $y]
}

proc new_buffer {master x y prefix} {
  set block [ord::get_db_block]
  set name [format "%s_%d" $prefix $::tree_count]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell clkbuf_$name]
  set x [expr {max(0, $x - [$cell getWidth] / 2)}]
  set y [expr {max(0, $y - [$cell getHeight] / 2)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  incr ::tree_count
  return $inst
}

proc drive {inst nodes} {
  set net [[$inst findITerm Y] getNet]
  foreach node $nodes {
    set iterm [lindex $node 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Splits nodes at the median of their longer side until each group has at
# most count nodes and spans at most span um (half perimeter).
proc bisect {nodes count span} {
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $nodes] <= $count && [um [expr {$width + $height}]] <= $span} {
    return [list $nodes]
  }
  if {[llength $nodes] == 1} {
    return [list $nodes]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $nodes]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [bisect [lrange $sorted $half end] $count $span]]
}

proc centre {nodes} {
  set sum_x 0
  set sum_y 0
  foreach node $nodes {
    incr sum_x [lindex $node 1]
    incr sum_y [lindex $node 2]
  }
  return [list [expr {$sum_x / [llength $nodes]}] [expr {$sum_y / [llength $nodes]}]]
}

# One level of the tree: a buffer at the centre of each group drives it.
proc build_level {nodes master count span prefix} {
  set parents {}
  foreach group [bisect $nodes $count $span] {
    lassign [centre $group] x y
    set inst [new_buffer $master $x $y $prefix]
    drive $inst $group
    lappend parents [node_of [$inst findITerm A]]
  }
  return $parents
}

# TILES OFF THE CLOCK
# The tiles' pins get a tree of their own (below), since the tile's view
# carries its own insertion delay and the top's registers must come after it.
set tile_pins {}
foreach inst $tiles {
  set iterm [$inst findITerm clk]
  lappend tile_pins $iterm
  $iterm disconnect
}

# ROOT
# One buffer at the clock pin takes the pin's net, so the pin drives a few
# microns of wire. The tile tree and the register tree both start on its
# output, the last point that their clock paths share.
set port_pin [lindex [[$block findBTerm clk] getBPins] 0]
set port_box [$port_pin getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [ord::microns_to_dbu 1.0]
set root [new_buffer $root_buffer $root_x $root_y root]
set root_net [[$root findITerm Y] getNet]
set port_net [[$block findBTerm clk] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root findITerm A] connect $port_net

# CLOCK GATES
# Each gate's registers get a subtree below the gate, and the gate then
# stands in the register tree as a buffer of the same height: a gate that
# drives its registers directly counts as a leaf buffer.
set leaf_count 20
set leaf_span 40.0
set branch_count 4
set branch_span 150.0

set gates {}
set sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend sinks [node_of $iterm]
  }
}

# A gate whose registers lie in more than one region drives one subtree in
# each, of equal height, so that no buffer stands over a tile.
proc build_up {nodes region count} {
  set height 1
  set nodes [build_level $nodes $::leaf_buffer $::leaf_count $::leaf_span ${region}_leaf]
  while {[llength $nodes] > $count} {
    set nodes [build_level $nodes $::branch_buffer $::branch_count $::branch_span ${region}_branch]
    incr height
  }
  return [list $height $nodes]
}

set gate_nodes {}
set gated_registers 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set parts {}
  set gated_count 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        error "clock gate [$gate getName] drives [[$iterm getInst] getName], which is no register"
      }
      set node [node_of $iterm]
      dict lappend parts [region_of [lindex $node 1] [lindex $node 2]] $node
      incr gated_count
    }
  }
  incr gated_registers $gated_count
  if {[dict size $parts] == 1 && [llength [bisect [lindex [dict values $parts] 0] $leaf_count $leaf_span]] == 1} {
    set height 1
  } else {
    set tops {}
    set height 0
    dict for {region nodes} $parts {
      set count [expr {[dict size $parts] == 1 ? $branch_count : 1}]
      lassign [build_up $nodes $region $count] part_height part_nodes
      dict set tops $region [list $part_height $part_nodes]
      set height [expr {max($height, $part_height)}]
    }
    dict for {region top} $tops {
      lassign $top part_height nodes
      for {} {$part_height < $height} {incr part_height} {
        set nodes [build_level $nodes $branch_buffer $branch_count $branch_span ${region}_branch]
      }
      foreach node $nodes {
        [lindex $node 0] connect $gated_net
      }
    }
    incr height
  }
  if {$height > 1} {
    $gate swapMaster [[ord::get_db] findMaster $gate_cell]
  }
  dict lappend gate_nodes $height [node_of [$gate findITerm CLK]]
  puts [format "clock gate %s: %d registers in %s, height %d" [$gate getName] $gated_count [dict keys $parts] $height]
}
puts "[llength $gates] clock gates with $gated_registers registers, [llength $sinks] other sinks"

# REGION TREES
# Each region's sinks are built level by level into one root: leaves of at
# most 20 sinks within 40 um, then buffers for at most four nodes each.
# Clock gates join at their height, so every register of a region hangs the
# same number of stages below the region's root.
set region_sinks {}
foreach node $sinks {
  dict lappend region_sinks [region_of [lindex $node 1] [lindex $node 2]] $node
}
set region_gates {}
dict for {height nodes} $gate_nodes {
  foreach node $nodes {
    dict lappend region_gates [region_of [lindex $node 1] [lindex $node 2]] [list $height $node]
  }
}
set region_roots {}
foreach region [lsort -unique [concat [dict keys $region_sinks] [dict keys $region_gates]]] {
  set nodes [expr {[dict exists $region_sinks $region] ? [dict get $region_sinks $region] : {}}]
  set pending [expr {[dict exists $region_gates $region] ? [dict get $region_gates $region] : {}}]
  if {[llength $nodes]} {
    set nodes [build_level $nodes $leaf_buffer $leaf_count $leaf_span ${region}_leaf]
  }
  set height 1
  while 1 {
    foreach gate $pending {
      if {[lindex $gate 0] == $height} {
        lappend nodes [lindex $gate 1]
      }
    }
    set pending [lsearch -all -inline -index 0 -integer -not $pending $height]
    if {[llength $nodes] == 1 && ![llength $pending]} {
      break
    }
    if {[llength $nodes]} {
      set nodes [build_level $nodes $branch_buffer $branch_count $branch_span ${region}_branch]
    }
    incr height
  }
  dict set region_roots $region [lindex $nodes 0]
  puts [format "region %s: %d sinks, %d clock gates, root at height %d" $region \
    [expr {[dict exists $region_sinks $region] ? [llength [dict get $region_sinks $region]] : 0}] \
    [expr {[dict exists $region_gates $region] ? [llength [dict get $region_gates $region]] : 0}] $height]
}

# TRUNKS
# Each region's root is fed from the root by its own chain of buffers at
# most 60 um apart: up the spine from the clock pin, then along the row
# channel nearest the region's root, then along its side channel. Every
# buffer of a trunk therefore stands in a channel or in the spine.
set row_gaps {}
set previous 0
foreach bottom [lsort -integer -unique [lmap tile $tiles {[$tile getBBox] yMin}]] {
  lappend row_gaps [expr {($previous + $bottom) / 2}]
  set previous [expr {$bottom + [[[lindex $tiles 0] getBBox] getDY]}]
}
lappend row_gaps [expr {($previous + [[$block getDieArea] yMax]) / 2}]
set trunk_step [ord::microns_to_dbu 60.0]

proc trunk_points {from_x from_y to_x to_y} {
  set nearest [lindex $::row_gaps 0]
  foreach y $::row_gaps {
    if {abs($y - $to_y) < abs($nearest - $to_y)} {
      set nearest $y
    }
  }
  set corners [list [list $from_x $from_y]]
  if {abs($to_x - $from_x) > [ord::microns_to_dbu 25.0]} {
    lappend corners [list $from_x $nearest] [list $to_x $nearest]
  }
  lappend corners [list $to_x $to_y]
  set points {}
  set travelled 0
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set at [expr {$::trunk_step - $travelled}]} {$at < $length} {incr at $::trunk_step} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $at / $length}] [expr {$y0 + ($y1 - $y0) * $at / $length}]]
    }
    set travelled [expr {($travelled + $length) % $::trunk_step}]
  }
  return $points
}

set trunk_starts {}
dict for {region node} $region_roots {
  lassign $node iterm x y
  set points [lreverse [trunk_points $root_x $root_y $x $y]]
  set child $node
  foreach point $points {
    set inst [new_buffer $trunk_buffer {*}$point ${region}_trunk]
    drive $inst [list $child]
    set child [node_of [$inst findITerm A]]
  }
  [lindex $child 0] connect $root_net
  dict set trunk_starts $region [lindex $child 0]
  puts [format "region %s: root at %.1f %.1f um, %d trunk buffers" $region [um $x] [um $y] [llength $points]]
}

set clock_buffer $trunk_buffer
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
# tile's pin, midway between its early and late values at SS. Each region's
# registers and the tiles' registers are brought to the latest of them by
# buffers ahead of the region's trunk, or of the tile tree, to within half a
# buffer's delay.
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
set tile_clocks [get_pins [pin_names $tile_pins]]

# Register clock pins below a tree pin. The walk goes by objects, since
# register names carry escaped brackets.
proc registers_below {pin} {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(BUF|ICG)} [get_property $cell ref_name]]} {
    return [list $pin]
  }
  set found {}
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      set found [concat $found [registers_below $load]]
    }
  }
  return $found
}

set region_registers {}
dict for {region start} $trunk_starts {
  dict set region_registers $region [registers_below [get_pins [lindex [pin_names [list $start]] 0]]]
}
# A stage is one BUFx4 ahead of a pin, about 24 ps at SS. An arrival is
# mended once it is more than 0.6 of a stage off, so that a stage never
# overshoots.
set stage_delay 24.0
set tolerance [expr {0.6 * $stage_delay}]

proc add_stage {pin name} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $::delay_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [um $x] [um $y]] -buffer_name clkbuf_${name} -net_name clk_${name}
}

# Hangs a tree pin one level higher, beside the buffer that drives it now.
# Returns 0 where that buffer is a trunk, delay or root buffer.
proc raise_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set parent [$driver getInst]
  if {![regexp {^clkbuf_(spine|west|east)_(leaf|branch)_} [$parent getName]]} {
    return 0
  }
  set parent_net [[$parent findITerm A] getNet]
  $iterm disconnect
  $iterm connect $parent_net
  return 1
}

# GATES AGAINST THEIR REGION
# A clock gate is slower than a buffer, so its registers come late against
# the free registers of its region. Its clock pin is hung one level higher
# for each stage that they are late, and takes stages where they are early.
set gate_registers {}
set gated_pins {}
foreach cell [get_cells -filter "ref_name=~ICG*"] {
  set pin [get_pins -of_objects $cell -filter "is_clock"]
  set below [registers_below $pin]
  dict set gate_registers [get_full_name $pin] [list $pin $below]
  foreach register $below {
    dict set gated_pins [get_full_name $register] 1
  }
}
set free_registers {}
dict for {region pins} $region_registers {
  dict set free_registers $region [lmap pin $pins {
    if {[dict exists $gated_pins [get_full_name $pin]]} continue
    set pin
  }]
}
for {set round 0} {$round < 4} {incr round} {
  update_arrivals
  set free_means {}
  dict for {region pins} $free_registers {
    dict set free_means $region [mean_arrival $pins]
  }
  set raised 0
  set delayed 0
  set to_raise {}
  dict for {name gate} $gate_registers {
    lassign $gate pin below
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set off [expr {[mean_arrival $below] - [dict get $free_means [region_of $x $y]]}]
    if {$off > $tolerance} {
      lappend to_raise $pin
    } elseif {$off < -$tolerance} {
      add_stage $pin gate_delay
      incr delayed
    }
  }
  foreach pin $to_raise {
    incr raised [raise_pin $pin]
  }
  puts "clock gates round $round: $raised hung one level higher, $delayed delayed"
  if {!$raised && !$delayed} {
    break
  }
  detailed_placement
}

# CLOCK SLEW
# Hung gates and leaves load their new nets, and the pins beside the SRAM
# sit on long wires. The driver of every clock net that has a pin over
# 35 ps of slew at SS on the estimate is taken one size up. A buffer that is
# already the largest and has a register or clock gate over the limit is
# cloned instead: the clone takes the half of the net's loads that lies
# farther from it, from the same input net, so that those loads stay at the
# same depth of the tree. Buffers over the limit at the input of another
# tree buffer alone are not cloned, since each clone loads the net above it. In run 013, every register
# and clock gate pin that read at most 37 ps here read at most 38.8 ps at TT
# on the routed top; a leaf at 37.7 to 38.1 ps read up to 56.5 ps there, and
# five gates that stayed at 55 ps behind a BUFx24 read 56.3 ps.
set stronger [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L]
set slew_limit 35.0

# Moves the half of a buffer's loads that lies farther from it to a clone of
# the buffer at their centre. Returns 1 if the buffer was cloned.
proc clone_driver {inst} {
  set net [[$inst findITerm Y] getNet]
  set input_net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || $input_net eq "NULL"} {
    return 0
  }
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend nodes [node_of $iterm]
    }
  }
  if {[llength $nodes] < 2} {
    return 0
  }
  lassign [[$inst findITerm Y] getAvgXY] found x y
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $nodes]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set own [expr {$axis == 1 ? $x : $y}]
  lassign [centre $low] low_x low_y
  lassign [centre $high] high_x high_y
  set low_distance [expr {abs($own - ($axis == 1 ? $low_x : $low_y))}]
  set high_distance [expr {abs($own - ($axis == 1 ? $high_x : $high_y))}]
  set far [expr {$low_distance > $high_distance ? $low : $high}]
  lassign [centre $far] far_x far_y
  set clone [new_buffer [[$inst getMaster] getName] $far_x $far_y slew_clone]
  [$clone findITerm A] connect $input_net
  drive $clone $far
  return 1
}

proc repair_clock_slew {} {
  update_arrivals
  set drivers [dict create]
  set sink_drivers [dict create]
  foreach cell [concat [get_cells -filter "ref_name=~ICG*"] [get_cells -quiet clkbuf_*]] {
    set is_gate [string match ICG* [get_property $cell ref_name]]
    set pins [get_pins -of_objects $cell -filter "direction==input"]
    if {$is_gate} {
      set pins [get_pins -of_objects $cell -filter "is_clock"]
    }
    foreach pin $pins {
      set slew [get_property $pin slew_max_rise]
      if {$slew ne "" && $slew > $::slew_limit} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] == 1} {
          set inst [[sta::sta_to_db_pin $driver] getInst]
          dict set drivers [$inst getName] $inst
          if {$is_gate} {
            dict set sink_drivers [$inst getName] 1
          }
        }
      }
    }
  }
  foreach register $::all_registers {
    set slew [get_property $register slew_max_rise]
    if {$slew ne "" && $slew > $::slew_limit} {
      set driver [get_pins -of_objects [get_nets -of_objects $register] -filter "direction==output"]
      set inst [[sta::sta_to_db_pin $driver] getInst]
      dict set drivers [$inst getName] $inst
      dict set sink_drivers [$inst getName] 1
    }
  }
  set resized 0
  set cloned 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {[dict exists $::stronger $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $::stronger $master]]
      incr resized
    } elseif {[dict exists $sink_drivers $name] && [string match clkbuf_* $name] && [clone_driver $inst]} {
      puts "clock slew: $name ($master) cloned for its farther loads"
      incr cloned
    }
  }
  puts "clock slew: [dict size $drivers] drivers with a pin over $::slew_limit ps at SS, $resized taken one size up, $cloned cloned"
  return [expr {$resized + $cloned}]
}

# The regions are balanced against the tiles on a tree whose slew is
# repaired, since the sizes move the regions' arrivals (in run 013, where the
# repair came after the balance, their registers' mean went from about 475
# to 460.5 ps at SS).
set all_registers [concat {*}[dict values $region_registers]]
for {set round 0} {$round < 4} {incr round} {
  if {![repair_clock_slew]} {
    break
  }
  detailed_placement
}

# REGIONS AGAINST THE TILES
# The top's registers are brought to tile_lead ahead of the tiles'
# registers. A tile's outputs come straight from its registers, so a path
# out of a tile is short and needs the top's capturing clock no later than
# the tile's; a path into a tile passes the top's wires and the tile's input
# gates. At the tree stage of run 013, with the top's registers about 15 ps
# ahead of the tiles', hold repair put 294 buffers on paths across a tile's
# edge; with them about 11 ps behind, 988. The balance runs again after the
# leaf trim, which moves the regions' means.
set tile_lead 15.0
set starts [dict create tiles "[$centre_buffer getName]/A"]
dict for {region start} $trunk_starts {
  dict set starts $region [lindex [pin_names [list $start]] 0]
}
proc balance_regions {pass} {
  for {set round 0} {$round < 16} {incr round} {
    update_arrivals
    set means [dict create tiles [expr {[mean_arrival $::tile_clocks] + $::tile_latency - $::tile_lead}]]
    dict for {region pins} $::region_registers {
      dict set means $region [mean_arrival $pins]
    }
    set goal [tcl::mathfunc::max {*}[dict values $means]]
    puts "clock balance $pass round $round: [join [lmap {name value} $means {format {%s %.1f} $name $value}] {, }] ps at SS, tiles less $::tile_lead ps"
    set added 0
    dict for {name mean} $means {
      if {$mean < $goal - $::tolerance} {
        add_stage [get_pins [dict get $::starts $name]] ${name}_delay
        incr added
      }
    }
    if {!$added} {
      break
    }
    detailed_placement
  }
}
balance_regions first

# LEAF TRIM
# Leaves differ by their wires and loads. A leaf whose registers come early
# takes a stage ahead of its driver, and one whose registers come late is
# hung one level higher. Up to six rounds: after three, a development tree
# on run 013's placement still had 40 early leaves in its last round and
# spread 52 ps at SS on the estimate, and after six 33 ps.
proc leaf_nets {registers} {
  set nets [dict create]
  foreach pin $registers {
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  return [dict values $nets]
}
for {set round 0} {$round < 6} {incr round} {
  repair_clock_slew
  detailed_placement
  update_arrivals
  set arrivals {}
  foreach pin $all_registers {
    lappend arrivals [dict get [clock_arrival $pin] ss]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "register clocks round %d: %.1f to %.1f ps at SS, mean %.1f" $round [lindex $arrivals 0] [lindex $arrivals end] $mean]
  set early 0
  set late 0
  set to_raise {}
  foreach net [leaf_nets $all_registers] {
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set off [expr {[mean_arrival $loads] - $mean}]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    set driver_input [get_pins -of_objects $driver -filter "direction==input && is_clock"]
    if {[llength $driver_input] != 1} {
      set driver_input [lindex [get_pins -of_objects $driver -filter "direction==input"] 0]
    }
    if {$off < -$tolerance} {
      add_stage $driver_input leaf_delay
      incr early
    } elseif {$off > $tolerance} {
      lappend to_raise $driver_input
    }
  }
  foreach pin $to_raise {
    incr late [raise_pin $pin]
  }
  puts "leaf trim round $round: $early early leaves delayed, $late late leaves hung one level higher"
  detailed_placement
  if {!$early && !$late} {
    break
  }
}
balance_regions second
# Each round resizes or clones; a net whose one far pin stays over the limit
# would be cloned for ever, so the rounds are counted.
for {set round 0} {$round < 8} {incr round} {
  if {![repair_clock_slew]} {
    break
  }
  detailed_placement
}
update_arrivals
set means [dict create tiles [expr {[mean_arrival $tile_clocks] + $tile_latency}]]
dict for {region pins} $region_registers {
  dict set means $region [mean_arrival $pins]
}
puts "clock balance at the end: [join [lmap {name value} $means {format {%s %.1f} $name $value}] {, }] ps at SS (tiles at their own mean)"

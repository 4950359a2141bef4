set corner $::env(FLAT_CORNER)
set output $::env(FLAT_OUTPUT)
set run [expr {[info exists ::env(FLAT_RUN)] && $::env(FLAT_RUN) ne "" ? $::env(FLAT_RUN) : "routed"}]
set mode [expr {[info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) ne "" ? $::env(FLAT_MODE) : "func"}]
set notes {}
if {$run ne "routed"} {
  lappend notes $run
}
if {$mode ne "func"} {
  lappend notes "mode $mode"
}
set label [expr {[llength $notes] ? " ([join $notes {, }])" : ""}]
file mkdir $output

# Stops the session on an input that can't be read or checked.
proc stop {message} {
  puts "FLAT FAIL $::corner $message$::label"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    stop "missing input '$path'"
  }
}

# Path name of the tile copy that holds a pin, or "" for the top's own.
proc tile_of {name} {
  if {[regexp {^(u_tile_p[01]_c[0-7])/} $name -> tile]} {
    return $tile
  }
  return ""
}

# Rising clock arrival at a register's clock pin in ps, midway between the
# early and the late arrival.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\S+ \^ \(clock prop\)} [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

# INPUTS
set libraries [concat $::env(FLAT_LIBS) $::env(FLAT_SRAM_LIB)]
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set constraints $::env(FLAT_SDC)
foreach path [concat $libraries [list $top_netlist $top_spef $tile_netlist $tile_spef $constraints]] {
  need_file $path
}
if {$mode ni {func shift}} {
  stop "unknown mode '$mode'"
}
puts "FLAT INPUT top $top_netlist $top_spef"
puts "FLAT INPUT tile $tile_netlist $tile_spef"
puts "FLAT INPUT constraints $constraints, mode $mode"

# LIBRARIES
# Every threshold voltage of the corner is read, although the flow maps to
# LVT alone, so that a cell of another flavour placed by repair still links.
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# NETLISTS
# The tile is read as gates, so its copies link as hierarchy and not as the
# Liberty view the top was built against.
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design ulc_top]} {
  stop "ulc_top does not link"
}

# A cell without a Liberty view may only be one without pins, such as the
# fillers and taps that the flow's own netlists hold.
set references {}
foreach cell [get_cells -hierarchical *] {
  set reference [get_property $cell ref_name]
  if {![dict exists $references $reference]} {
    dict set references $reference $cell
  }
}
set physical {}
dict for {reference cell} $references {
  if {[get_property $cell is_hierarchical] || [get_lib_cells -quiet */$reference] ne ""} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    stop "[get_full_name $cell] of $reference has no Liberty view"
  }
  lappend physical $reference
}
if {[llength $physical]} {
  puts "FLAT PHYSICAL CELLS without timing [lsort $physical]"
}

set tiles {}
foreach polarization {0 1} {
  foreach column {0 1 2 3 4 5 6 7} {
    lappend tiles u_tile_p${polarization}_c${column}
  }
}
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {$cell eq ""} {
    stop "no instance $tile in the top"
  }
  if {[get_property $cell ref_name] ne "ulc_tile" || ![get_property $cell is_hierarchical]
      || [llength [get_cells -quiet $tile/*]] < 1000} {
    stop "$tile is not linked to the tile's netlist"
  }
}
puts "FLAT LINKED [llength $tiles] tiles as netlists"

# PARASITICS
# Each copy gets the tile's own SPEF under its path. A copy named in
# FLAT_LEAVE_OUT is skipped, which only the failure test does.
set leave_out [expr {[info exists ::env(FLAT_LEAVE_OUT)] ? $::env(FLAT_LEAVE_OUT) : ""}]
read_spef $top_spef
foreach tile $tiles {
  if {$tile in $leave_out} {
    puts "FLAT LEAVE OUT $tile parasitics"
    continue
  }
  read_spef -path $tile $tile_spef
}

# Every driver of a net must be annotated, in the top and in every copy, and
# reach each of its loads. The report lists drivers one space in and their
# missing loads two. The tree's dummy loads (clkload) drive no net and are
# passed over.
report_parasitic_annotation -report_unannotated > $output/annotation.rpt
set channel [open $output/annotation.rpt]
set annotation [split [read $channel] \n]
close $channel
set counts [lsearch -all -inline -regexp $annotation {^Found \d+ }]
if {[llength $counts] != 2} {
  stop "report_parasitic_annotation gave no counts"
}
set unannotated 0
set floating 0
foreach line $annotation {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[get_nets -quiet -of_objects [get_pins $name]] in {"" NULL}} {
    incr floating
  } else {
    incr unannotated
  }
}
if {$unannotated} {
  stop "annotation $unannotated drivers without parasitics, see $output/annotation.rpt"
}
puts "FLAT ANNOTATED every driver of a net, $floating drivers without a net"

# CONSTRAINTS
# The port budgets count from the built tree, as in the flow after its tree
# stage, so the variable is set before the SDC is read.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach clock [all_clocks] {
  puts "FLAT CLOCK [get_name $clock] period [get_property $clock period] ps"
}

# OCV
# The SDC sets the 5% derates and the 10% on the typical-only SRAM's delays
# and timing checks. Any that
# it doesn't set are added here, and the effective constraints are kept.
# write_sdc folds equal cell and net derates into one line without a kind.
write_sdc -no_timestamp $output/effective.sdc
set channel [open $output/effective.sdc]
set effective [split [read $channel] \n]
close $channel
set derates {}
foreach line $effective {
  if {![regexp {^set_timing_derate (.*) ([0-9.]+)( \[.*\])?$} $line -> flags value object]} continue
  set side [expr {[string match *-early* $flags] ? "early" : "late"}]
  if {$object ne ""} {
    if {[string match *fakeram7_2048x39* $object]} {
      foreach kind [regexp -all -inline -- {cell_delay|cell_check} $flags] {
        dict set derates sram_$kind $side $value
      }
    }
    continue
  }
  if {[regexp -- {-clock|-data|-cell_check} $flags]} continue
  set kinds [regexp -all -inline -- {cell_delay|net_delay} $flags]
  if {![llength $kinds]} {
    set kinds {cell_delay net_delay}
  }
  foreach kind $kinds {
    dict set derates $kind $side $value
  }
}
foreach {kind side value} {cell_delay early 0.95 cell_delay late 1.05 net_delay early 0.95 net_delay late 1.05} {
  if {[dict exists $derates $kind $side]} {
    puts "FLAT DERATE $kind $side [dict get $derates $kind $side] from the SDC"
  } else {
    set_timing_derate -$side -$kind $value
    puts "FLAT DERATE $kind $side $value added"
  }
}
foreach {kind side value} {cell_delay early 0.90 cell_delay late 1.10 cell_check early 1.10 cell_check late 1.10} {
  if {[dict exists $derates sram_$kind $side]} {
    puts "FLAT DERATE SRAM $kind $side [dict get $derates sram_$kind $side] from the SDC"
  } else {
    set_timing_derate -$side -$kind $value [get_lib_cells */fakeram7_2048x39]
    puts "FLAT DERATE SRAM $kind $side $value added"
  }
}

# CHECKS OF THE CONSTRAINTS
# An unclocked register or unconstrained endpoint in the flat design means
# that part of it is not timed.
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $output/check_setup.rpt
if {[file size $output/check_setup.rpt] > 0} {
  stop "check_setup is not clean, see $output/check_setup.rpt"
}

# CLOCK ARRIVAL
# The SDC counts the port budgets from the register nearest the mean arrival
# of every register in the session, and in a flat session that takes in the
# tiles' own registers, which the top's sign-off does not see. The means of
# the top's registers and of each copy's show how far that moves the budgets.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [clock_arrival $pin]
  if {$arrival ne ""} {
    set region [tile_of [get_full_name $pin]]
    dict lappend arrivals [expr {$region eq "" ? "top" : $region}] $arrival
  }
}
foreach region [concat top $tiles] {
  if {![dict exists $arrivals $region]} {
    stop "no clocked register in $region"
  }
  set times [dict get $arrivals $region]
  puts [format "FLAT %s clock %-13s mean %6.1f ps, %6.1f to %6.1f ps, %d registers" $corner $region \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] [llength $times]]
}
foreach key [array names ::clock_arrival::chosen] {
  set pin $::clock_arrival::chosen($key)
  puts [format "FLAT %s clock port budget reference %.1f ps at %s" $corner [clock_arrival $pin] [get_full_name $pin]]
}

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $output/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $output/hold.rpt

# SLACK BY REGION
# The worst endpoints are sorted by where their paths start and end: the top
# alone, inside one copy, or across the tile boundary. A path that leaves a
# copy and comes back into it, as the scan chains do, counts as inside.
set endpoint_count 5000
set worst {}
foreach {side delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count $endpoint_count -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $paths]} {
    stop "no $side path was found"
  }
  dict set worst $side [get_property [lindex $paths 0] slack]
  set regions {}
  foreach path $paths {
    set from [tile_of [get_full_name [get_property $path startpoint]]]
    set to [tile_of [get_full_name [get_property $path endpoint]]]
    if {$from eq "" && $to eq ""} {
      set region "top"
    } elseif {$from eq $to} {
      set region "inside a tile"
    } elseif {$from eq ""} {
      set region "into a tile"
    } elseif {$to eq ""} {
      set region "out of a tile"
    } else {
      set region "tile to tile"
    }
    if {![dict exists $regions $region]} {
      dict set regions $region [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  foreach region {top "inside a tile" "into a tile" "out of a tile" "tile to tile"} {
    if {[dict exists $regions $region]} {
      lassign [dict get $regions $region] slack from to
      puts [format "FLAT %s %s %-13s %+8.1f ps  %s -> %s" $corner $side $region $slack $from $to]
    } else {
      puts [format "FLAT %s %s %-13s not among the worst %d endpoints" $corner $side $region [llength $paths]]
    }
  }
}

# TILE BOUNDARY
# Paths through the tiles' own pins, both ways, the clock and the scan enable
# aside. The worst is listed for each copy and for each group of tile ports,
# and the worst few are reported in full.
set into {}
set out_of {}
set groups {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set port [regsub {^.*/} [get_full_name $pin] {}]
    set base [regsub {\[\d+\]$} $port {}]
    if {$base in {clk scan_en}} continue
    dict lappend groups $base $pin
    if {[get_property $pin direction] eq "input"} {
      lappend into $pin
    } else {
      lappend out_of $pin
    }
  }
}
foreach {side delay} {setup max hold min} {
  foreach {way pins} [list into $into out_of $out_of] {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 2000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      stop "no $side path $way the tiles was found"
    }
    set per_tile {}
    foreach path $paths {
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
      set tile [tile_of [expr {$way eq "into" ? $to : $from}]]
      if {$tile ne "" && ![dict exists $per_tile $tile]} {
        dict set per_tile $tile [list [get_property $path slack] $from $to]
      }
    }
    set direction [string map {_ " "} $way]
    foreach tile $tiles {
      if {[dict exists $per_tile $tile]} {
        lassign [dict get $per_tile $tile] slack from to
        puts [format "FLAT %s %s %-6s %-13s %+8.1f ps  %s -> %s" $corner $side $direction $tile $slack $from $to]
      } else {
        puts [format "FLAT %s %s %-6s %-13s not among the worst %d endpoints" $corner $side $direction $tile \
          [llength $paths]]
      }
    }
    report_checks -through $pins -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $output/${side}_${way}_tiles.rpt
  }
  dict for {base pins} $groups {
    set path [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      puts [format "FLAT %s %s port %-11s no path" $corner $side $base]
      continue
    }
    puts [format "FLAT %s %s port %-11s %+8.1f ps  %s -> %s" $corner $side $base [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# SCAN ENABLE
# In mode shift the scan enable is free, and its paths run from the top's
# port through each copy's pin to the SE pins of the copy's scan flops and
# clock gates. The tile boundary lines leave it out, so it is timed here into
# every copy, and a copy without a timed path stops the session.
if {$mode eq "shift"} {
  set enable [get_ports -quiet scan_en]
  if {$enable eq ""} {
    stop "no port scan_en"
  }
  set enable_pins {}
  foreach tile $tiles {
    set pin [get_pins -quiet $tile/scan_en]
    if {$pin eq ""} {
      stop "no pin scan_en on $tile"
    }
    lappend enable_pins $pin
  }
  foreach {side delay} {setup max hold min} {
    set least {}
    foreach tile $tiles pin $enable_pins {
      set path [lindex [find_timing_paths -from $enable -through $pin -path_delay $delay -group_path_count 1 \
        -sort_by_slack] 0]
      if {$path eq ""} {
        stop "no $side path from scan_en into $tile"
      }
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) >= 1e6} {
        stop "$side slack '$slack' from scan_en into $tile is not a finite number"
      }
      if {![llength $least] || $slack < [lindex $least 0]} {
        set least [list $slack [get_full_name [get_property $path endpoint]]]
      }
    }
    lassign $least slack to
    puts [format "FLAT %s %s scan_en into a tile %+8.1f ps  scan_en -> %s" $corner $side $slack $to]
    report_checks -from $enable -through $enable_pins -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $output/${side}_scan_en.rpt
  }
}

# VERDICT
# Setup and hold are both judged at each corner. Setup binds at SS and hold
# at FF, so those come first.
set sides [expr {$corner eq "ff" ? {hold setup} : {setup hold}}]
set failed 0
foreach side $sides {
  set slack [dict get $worst $side]
  set result [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$slack < 0} {
    set failed 1
  }
  puts [format "FLAT %s %s %s %+.1f ps%s" $result $corner $side $slack $label]
}
exit $failed

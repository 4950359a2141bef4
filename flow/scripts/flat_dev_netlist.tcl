source flow/scripts/corners.tcl

# DATABASE
# The newest top database is taken: after global route where it exists,
# else after the clock tree, else the repaired placement.
foreach stage {6_2_global_route 6_1_cts 5_repair} {
  set database $::env(LEVEL_BUILD)/$stage.odb
  if {[file exists $database]} {
    break
  }
}
if {![file exists $database]} {
  error "no top database in $::env(LEVEL_BUILD)"
}
puts "FLAT DEV top database $database"
read_db $database
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M4 M5}
set output $::env(FLAT_DEV_DIR)
file mkdir $output

# PROVISIONAL CLOCK TREE
# Before the tree stage the clock is one net from the port to every sink, and
# a propagated clock on it says nothing. A tree is built here with the flow's
# buffers, without repair and with the SRAM left on the macro tree, so that
# the tiles and the top's registers are clocked roughly as the flow will
# clock them. It serves the development run alone.
set tree flow
if {[file tail $database] eq "5_repair.odb"} {
  set tree provisional
  clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -repair_clock_nets
  detailed_placement
}

# ESTIMATED PARASITICS
# The top's wires are estimated from the placement and written as SPEF, so
# that the flat run reads the top as it will read the routed one. The clock
# must be propagated first, or the tree's nets are left out as ideal. One
# file is written a corner, ulc_top_ss.spef and ulc_top_ff.spef.
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $output/ulc_top.spef

# NETLIST
# Fillers, taps and other cells without signal pins are left out.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $output/ulc_top.v

set channel [open $output/ulc_top.source w]
puts $channel "database $database"
puts $channel "tree $tree"
puts $channel "parasitics estimated from placement"
close $channel

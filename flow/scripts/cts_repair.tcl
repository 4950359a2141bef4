source flow/scripts/corners.tcl
read_db $::env(LEVEL_BUILD)/6_1_tree.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(FLOW_DONT_USE)
set_wire_rc -clock -layers {M4 M5}
set block [ord::get_db_block]

# CONSTRAINTS ON THE TREE
# The tree is read from its own database, so that the repairs start from a
# fresh timing graph after the tree's own edits. The SDC is read once the
# tree stands and its wires are estimated, so the port budgets count from
# the register nearest the mean clock arrival with wires, as sign-off picks
# it. Read before the estimate, the SDC took the register nearest the mean
# of cell delays alone, clocked 21 ps later at FF than sign-off's, and the
# input hold of the ingress registers missed by 8.9 ps at FF (run 009).
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/scripts/scan_paths.tcl
source flow/scripts/block_hold_derates.tcl
source flow/scripts/setup_reserve.tcl

# SETUP AND HOLD
# Setup is repaired at the slow corner and hold at the fast one, with both
# loaded.
estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
set hold_buffers [expr {[info exists ::env(HOLD_BUFFER_PERCENT)] ? $::env(HOLD_BUFFER_PERCENT) : 20}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $hold_buffers -verbose
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::env(LEVEL_BUILD)/6_1_cts.placement.rpt

# REPORTS
set report $::env(LEVEL_BUILD)/6_1_cts
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_cell_usage -file $report.cells.rpt
source flow/scripts/port_clocks.tcl
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.hold.rpt
check_setup -verbose > $report.check_setup.rpt

write_db $::env(LEVEL_BUILD)/6_1_cts.odb

source flow/scripts/corners.tcl
read_db $::env(LEVEL_BUILD)/6_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(FLOW_DONT_USE)
set report $::env(LEVEL_BUILD)/6_2_global_route

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $report.congestion.rpt -verbose

# CONSTRAINTS
# The SDC is read on the routed wires' estimate, so the port budgets count
# from the register nearest the mean clock arrival with wires, as sign-off
# picks it.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/scripts/scan_paths.tcl
source flow/scripts/block_hold_derates.tcl
source flow/scripts/setup_reserve.tcl

# PIN SLEW LIMIT
# A hardened block's timing view gives its input pins no slew limit, so long
# nets into the tiles would keep up to 1 ns of slew, which the tile's first
# gates see in flat timing. Where PIN_MAX_TRANSITION is set, that limit holds
# on every pin.
if {[info exists ::env(PIN_MAX_TRANSITION)]} {
  set_max_transition $::env(PIN_MAX_TRANSITION) [current_design]
}

# REPAIR ON ROUTED WIRES
# Extraction reads long nets' wire capacitance 25 to 35% above the global
# route's estimate, so where SLEW_MARGIN is set the electrical repairs aim
# that many percent under the limits.
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -verbose
detailed_placement

# Every net is routed again after the first legalization. The incremental
# route takes the nets that the legalizer moved in the order of their
# addresses in memory, and here, with thousands of them, two runs from one
# database at one thread count routed them differently and ended with
# different hold repairs. The later repairs move few cells, and routing only
# their nets keeps the clock routes that the hold repair saw.
global_route -congestion_report_file $report.congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
set hold_buffers [expr {[info exists ::env(HOLD_BUFFER_PERCENT)] ? $::env(HOLD_BUFFER_PERCENT) : 20}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $hold_buffers -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion_timing.rpt

# Hold buffers load the nets that they split, so under the pin slew limit the
# electrical repair runs once more, and hold after it.
if {[info exists ::env(PIN_MAX_TRANSITION)]} {
  estimate_parasitics -global_routing
  repair_design -slew_margin $slew_margin -verbose
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $hold_buffers -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report.congestion_final.rpt
}
check_placement -verbose -report_file_name $report.placement.rpt

# REPORTS
estimate_parasitics -global_routing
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

write_db $::env(LEVEL_BUILD)/6_2_global_route.odb

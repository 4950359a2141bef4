source flow/scripts/corners.tcl
read_db $::env(LEVEL_BUILD)/4_place.odb
read_sdc $::env(SDC)
source flow/scripts/setup_reserve.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(FLOW_DONT_USE)

# DESIGN RULES
estimate_parasitics -placement
repair_design -verbose

# LEGALIZATION
detailed_placement
improve_placement
optimize_mirroring

# SETUP
# Setup is repaired against both corners at once, with 20 ps kept for the
# clock tree and the wires that the ideal clocks and estimates leave out.
# Hold waits for the clock tree, since ideal clocks say little about it.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::env(LEVEL_BUILD)/5_repair.placement.rpt

# REPORTS
# Setup is reported at the slow corner and hold at the fast one.
set report $::env(LEVEL_BUILD)/5_repair
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_cell_usage -file $report.cells.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.hold.rpt
check_setup -verbose > $report.check_setup.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report.$net.rpt
}

write_db $::env(LEVEL_BUILD)/5_repair.odb

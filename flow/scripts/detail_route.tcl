source flow/scripts/corners.tcl
read_db $::env(LEVEL_BUILD)/6_2_global_route.odb
source $::env(FASTROUTE_TCL)
set report $::env(LEVEL_BUILD)/6_3_detail_route

# DETAILED ROUTE
detailed_route -output_drc $report.drc.rpt -output_maze $report.maze.log -drc_report_iter_step 5 -verbose 1

# CHECKS
# A violation left by the router or an open net stops the flow here.
set violations [detailed_route_num_drvs]
puts "Router violations: $violations"
if {$violations > 0} {
  write_db $::env(LEVEL_BUILD)/6_3_detail_route.failed.odb
  error "detailed route left $violations violations, see $report.drc.rpt"
}
if {![design_is_routed]} {
  error "detailed route left unrouted nets"
}
report_design_area

write_db $::env(LEVEL_BUILD)/6_3_detail_route.odb

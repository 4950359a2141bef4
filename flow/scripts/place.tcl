source flow/scripts/corners.tcl
read_db $::env(LEVEL_BUILD)/3_pdn.odb
read_sdc $::env(SDC)
source flow/scripts/setup_reserve.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(FLOW_DONT_USE)

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole level, so every
# load gets its own, and placement spreads them.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
repair_tie_fanout -separation 0 [lindex [get_lib_pins */$tie_cell/$tie_port] 0]
lassign $::env(TIEHI_CELL_AND_PORT) tie_cell tie_port
repair_tie_fanout -separation 0 [lindex [get_lib_pins */$tie_cell/$tie_port] 0]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# SPARE CELLS
# Placed among the level's own cells ahead of the scan stitching, which
# puts the spare flops on the chains.
source flow/scripts/spares.tcl

# SCAN CHAINS
source flow/scripts/scan_stitch.tcl

# PORT BUFFERS
# The ports are buffered after stitching, so the scan outputs get theirs too.
# scan_en is held by case analysis in the functional mode, which buffer_ports skips.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets scan_en] -buffer_name scan_en_input

# REPORTS
set report $::env(LEVEL_BUILD)/4_place
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report.setup.rpt

write_db $::env(LEVEL_BUILD)/4_place.odb

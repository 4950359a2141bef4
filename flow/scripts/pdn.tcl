source flow/scripts/corners.tcl
read_db $::env(LEVEL_BUILD)/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
source $::env(LEVEL_DIR)/pdn.tcl
pdngen
if {[file exists $::env(LEVEL_DIR)/pdn_finish.tcl]} {
  source $::env(LEVEL_DIR)/pdn_finish.tcl
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(LEVEL_BUILD)/3_pdn.$net.rpt
}

write_db $::env(LEVEL_BUILD)/3_pdn.odb

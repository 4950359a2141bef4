source flow/scripts/corners.tcl
read_db $::env(FINAL_INPUT)
set report $::env(LEVEL_BUILD)/6_final

# FILL
# Plain fillers close every gap in the rows. The decap cells are left out,
# because their metal added after routing can break spacing to the wires.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
global_connect
check_placement -verbose -report_file_name $report.placement.rpt

# FINAL DATABASE
write_db $::env(LEVEL_BUILD)/6_final.odb
write_def $::env(LEVEL_BUILD)/6_final.def
write_verilog $::env(LEVEL_BUILD)/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LEVEL_BUILD)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LEVEL_BUILD)/6_final.spef
}

# CONSTRAINTS
# Read on the extracted wires, so the port budgets count from the register
# that sign-off takes as nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# REPORTS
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

# THRESHOLD VOLTAGE SHARE
# SLVT is capped at a quarter of the cells. Taps and fillers are not counted.
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
puts [format "Threshold voltage: %s, %d cells, SLVT %.1f%%" $flavours $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > 0.25 * $cells} {
  error "SLVT holds $slvt of $cells cells, over a quarter"
}

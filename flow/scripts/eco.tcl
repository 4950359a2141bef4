source flow/scripts/corners.tcl
read_db $::env(LEVEL_BUILD)/6_3_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/scripts/scan_paths.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(FLOW_DONT_USE)
set report $::env(LEVEL_BUILD)/6_4_eco
set block [ord::get_db_block]

# Net and pin signature of every net, to find the nets that the repair
# touches, whose wires must then be routed again.
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# EXTRACTED PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report.before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $report.before.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $report.electrical_before.rpt

# ELECTRICAL AND HOLD REPAIR
# The tile's timing view gives its input pins no slew limit, so long nets
# into the tiles reached up to 1 ns of slew, and flat timing counts that slew
# inside the tile. The kit's own 320 ps limit is set on every pin here. Hold
# buffers added after the last electrical repair left some drivers over the
# limit, so the repair runs again after the hold repair.
set before [net_signatures $block]
remove_fillers
global_route -start_incremental
set_max_transition 320 [current_design]
repair_design -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
repair_design -verbose
detailed_placement
check_placement -verbose -report_file_name $report.placement.rpt

# WIRES OF TOUCHED NETS
set after [net_signatures $block]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "Nets routed again: $touched"
global_route -end_incremental -congestion_report_file $report.congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $report.drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
puts "Router violations: $violations"
if {$violations > 0} {
  error "detailed route after the repair left $violations violations, see $report.drc.rpt"
}
if {![design_is_routed]} {
  error "detailed route after the repair left unrouted nets"
}

write_db $::env(LEVEL_BUILD)/6_4_eco.odb

# The clock network's power of one stage's database at TT, on placement
# estimates, with the clock's own activity and the tool's default activity
# on data: the clock group of report_power, which counts the tree's buffers
# and clock gates. The figure compares trees on one method; sign-off's power
# on the workload activity is the release figure.
source flow/scripts/corners.tcl
read_db $::env(CLOCK_POWER_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M4 M5}
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set report $::env(CLOCK_POWER_REPORT)
report_power -digits 5 > $report
set groups [dict create]
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
    dict set groups $group $total
  }
}
close $channel
foreach group {Clock Total} {
  if {![dict exists $groups $group]} {
    error "no $group line in $report"
  }
}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_* [$inst getName]] || [string match ICG* $master]} {
    dict incr counts $master
  }
}
set out [open $report a]
foreach line [list \
  [format "clock network power %.3f mW of %.3f mW at TT (%.1f%%), %s" \
    [expr {[dict get $groups Clock] * 1e3}] [expr {[dict get $groups Total] * 1e3}] \
    [expr {100.0 * [dict get $groups Clock] / [dict get $groups Total]}] $::env(CLOCK_POWER_DB)] \
  "clock network cells: [join [lmap master [lsort [dict keys $counts]] {format {%s %d} $master [dict get $counts $master]}] {, }]"] {
  puts $line
  puts $out $line
}
close $out

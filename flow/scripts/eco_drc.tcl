read_db $::env(ECO_BUILD)/3_eco.odb
set block [ord::get_db_block]
set output $::env(ECO_BUILD)

set file [open $output/eco_nets.txt]
set eco_nets [split [string trim [read $file]] \n]
close $file

# The router's checker runs over the box of the changed nets' pins, with
# every net as an ordinary net again. Only markers on a changed net count:
# the checker also marks held wires alone at its tiles' edges, which the
# ECO did not touch.
set xs {}
set ys {}
foreach name $eco_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
}
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
drt::check_drc -box $box -output_file $output/eco_drc.rpt

set markers {}
set type ""
set sources {}
set file [open $output/eco_drc.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {violation type: (.*)$} $line -> type]} {
    set sources {}
  } elseif {[regexp {srcs:(.*)$} $line -> text]} {
    set sources [regsub -all {net:} [string trim $text] {}]
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    set ours [lmap name $sources {expr {$name in $eco_nets ? $name : [continue]}}]
    if {[llength $ours] > 0} {
      lappend markers [list $layer $x1 $y1 $x2 $y2 $type $sources]
    }
  }
}
close $file

set file [open $output/eco_drc_markers.txt w]
foreach marker $markers {
  puts $file $marker
  puts "ECO DRC marker: [lindex $marker 5] on [lindex $marker 0] at ([lindex $marker 1], [lindex $marker 2]), [join [lindex $marker 6] { and }]"
}
close $file
puts "ECO DRC: [llength $markers] markers on the changed nets"

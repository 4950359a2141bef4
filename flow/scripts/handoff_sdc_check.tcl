set level $::env(LEVEL)
set folder $::env(HANDOFF_FOLDER)
set role $::env(HANDOFF_CHECK_ROLE)
set label "$level $::env(HANDOFF_CHECK_MODE) ($role SDC)"
set corners $::env(CORNERS)

# Stops the session with the check's verdict line.
proc stop {message} {
  puts "HANDOFF SDC FAIL $::label $message"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    stop "missing input '$path'"
  }
}

# LIBRARIES
# Read here rather than by the flow's corner script, whose platform file has
# OpenROAD commands that sta lacks.
define_corners {*}$corners
foreach corner $corners {
  set upper [string toupper $corner]
  foreach library [concat $::env(LIBS_$upper) $::env(MACRO_LIBS_$upper)] {
    need_file $library
    read_liberty -corner $corner $library
  }
}

# NETLIST
# OpenROAD needs the abstracts to link, and takes the blocks named in them
# out of the clock arrival that the project's SDC measures, as sign-off does.
set netlist $folder/$level.v
need_file $netlist
if {[info commands ::ord::get_db] ne ""} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(MACRO_LEFS)] {
    need_file $lef
    read_lef $lef
  }
}
read_verilog $netlist
set top [expr {[info exists ::env(HANDOFF_TOP)] ? $::env(HANDOFF_TOP) : $level}]
if {[catch {link_design $top} linked] || $linked eq "0"} {
  stop "$level does not link: $linked"
}

# PARASITICS
foreach corner $corners {
  set spef $folder/${level}_$corner.spef
  need_file $spef
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The tree is built, which only the project's SDC reads. The written SDC
# must not bring in the sign-off tool's file.
set sdc $::env(HANDOFF_CHECK_SDC)
need_file $sdc
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "read_sdc $sdc: $message"
}
if {$role eq "hand-off" && [info procs ::at_mean_arrival] ne ""} {
  stop "$sdc sources the sign-off tool's file"
}
set_propagated_clock [all_clocks]

# PORT SLACKS
# The worst setup and hold slack from each input and to each output, a line
# a port and corner, in ps to the femtosecond.
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set ports [get_full_name $port] $port
}
set table [open $::env(HANDOFF_CHECK_TABLE) w]
set slacks {}
set timed 0
foreach name [lsort -dictionary [dict keys $ports]] {
  set port [dict get $ports $name]
  set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach corner $corners {
    set row {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths $way $port -path_delay $delay -scenes $corner -group_path_count 1] 0]
      if {$path eq ""} {
        lappend row none
      } else {
        lappend row [format %.3f [expr {[$path slack] * 1e12}]]
        incr timed
      }
    }
    puts $table [list $name $corner {*}$row]
    dict set slacks $name $corner $row
  }
}
close $table
if {$timed == 0} {
  stop "no port has a timed path"
}
puts "HANDOFF SDC $label [dict size $ports] ports, $timed port slacks timed"

# COMPARISON
# Against the table of the other session, where one is given.
if {![info exists ::env(HANDOFF_CHECK_AGAINST)] || $::env(HANDOFF_CHECK_AGAINST) eq ""} {
  exit 0
}
set other_file $::env(HANDOFF_CHECK_AGAINST)
need_file $other_file
set other {}
set channel [open $other_file]
foreach line [split [read -nonewline $channel] \n] {
  if {[llength $line] != 4} {
    stop "unreadable line '$line' in $other_file"
  }
  lassign $line name corner setup hold
  dict set other $name $corner [list $setup $hold]
}
close $channel

set tolerance 0.01
set differences 0
set missing 0
foreach name [lsort -unique [concat [dict keys $slacks] [dict keys $other]]] {
  foreach corner $corners {
    if {![dict exists $slacks $name $corner] || ![dict exists $other $name $corner]} {
      puts "HANDOFF SDC $label $name at $corner is missing from one session"
      incr missing
      continue
    }
    foreach side {setup hold} here [dict get $slacks $name $corner] there [dict get $other $name $corner] {
      if {$here eq $there} continue
      if {$here ne "none" && $there ne "none" && abs($here - $there) <= $tolerance} continue
      incr differences
      if {$differences <= 20} {
        puts "HANDOFF SDC $label $name $corner $side: $here ps with the $role SDC, $there ps in $other_file"
      }
    }
  }
}
if {$differences || $missing} {
  stop "$differences port slacks differ by more than $tolerance ps, and $missing port rows are missing"
}
puts "HANDOFF SDC PASS $level $::env(HANDOFF_CHECK_MODE): [dict size $slacks] ports at [llength $corners] corners, setup and hold within $tolerance ps of the hand-off SDC"

source flow/scripts/corners.tcl
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output $::env(ECO_BUILD)

# REGISTERS AND SPARES
# Registers are found by their name up to the cell suffix that synthesis
# appends ($_SDFF_PN1_ and the like). Free spares are the spare gates
# whose output drives nothing.
set registers {}
set free {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match spare_* $name]} {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] || [string match SDF* $master]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      dict lappend free [regsub {_ASAP7_75t_\w+$} $master {}] $inst
    }
    continue
  }
  dict set registers [lindex [split $name \$] 0] $inst
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the routed database"
  }
  return [dict get $::registers $name]
}

# PATCH
# The patch script lists its gates and rewired pins, in order from inputs
# to outputs, with eco_gate NAME KIND PIN SOURCE ... and eco_rewire
# REGISTER PIN GATE. A source is {data REGISTER}, the net at the
# register's D pin in the routed database, or {gate NAME}.
set gates {}
set rewires {}
proc eco_gate {name kind args} {
  lappend ::gates [list $name $kind $args]
}
proc eco_rewire {register pin gate} {
  lappend ::rewires [list $register $pin $gate]
}
source $::env(ECO_PATCH)

# Every data net is read before any pin is moved.
set sources {}
foreach gate $gates {
  foreach {pin source} [lindex $gate 2] {
    if {[lindex $source 0] eq "data"} {
      set inst [register [lindex $source 1]]
      dict set sources $source [list [[$inst findITerm D] getNet] [centre_of $inst]]
    }
  }
}
# SOURCE TIMING
# The base's setup slack at SS at each data source's register ranks the
# sources: the least slack is the latest arrival.
read_spef -corner ss $::env(ECO_BASE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set lateness {}
foreach source [dict keys $sources] {
  set inst [register [lindex $source 1]]
  set slack [get_property [get_pins [$inst getName]/D] slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    error "no setup slack at [$inst getName]/D"
  }
  dict set lateness $source $slack
}

# Fastest pins first, from the kit's Liberty at SS: a NOR4's and a NAND4's
# A input is 4 to 7 ps faster than its D input, and a NAND2's or NOR2's B
# input faster than its A input. The inputs of these gates are alike, so
# the latest source takes the fastest pin.
set fast_pins {NOR4xp75 {A B C D} NAND4xp75 {A B C D} NAND2x1 {B A} NOR2x1 {B A}}

set loads {}
foreach rewire $rewires {
  lassign $rewire register pin gate
  dict lappend loads $gate [centre_of [register $register]]
}

proc mean_of {points} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list $x $y]
}

# PATCH GROUPS
# Gates joined through each other's outputs form a group, such as one part
# of a patch. A group takes all its spares from the one cluster nearest the
# mean place of its registers that still holds every kind it needs, so
# that its inner wires stay inside the cluster. A group that no cluster can
# hold takes each gate's nearest spare below.
set group_of {}
foreach gate $gates {
  set name [lindex $gate 0]
  set group $name
  foreach {pin source} [lindex $gate 2] {
    if {[lindex $source 0] eq "gate"} {
      set joined [dict get $group_of [lindex $source 1]]
      foreach other [dict keys $group_of] {
        if {[dict get $group_of $other] eq $joined} {
          dict set group_of $other $group
        }
      }
    }
  }
  dict set group_of $name $group
}

proc cluster_of {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  return $cluster
}

set assigned {}
foreach group [lsort -unique [dict values $group_of]] {
  set points {}
  set needs {}
  foreach gate $gates {
    lassign $gate name kind connections
    if {[dict get $group_of $name] ne $group} {
      continue
    }
    dict incr needs $kind
    if {[dict exists $loads $name]} {
      lappend points {*}[dict get $loads $name]
    }
    foreach {pin source} $connections {
      if {[lindex $source 0] eq "data"} {
        lappend points [lindex [dict get $sources $source] 1]
      }
    }
  }
  lassign [mean_of $points] target_x target_y

  set stock {}
  dict for {kind spares} $free {
    foreach spare $spares {
      dict lappend stock [cluster_of $spare] $spare
    }
  }
  set best {}
  set best_distance Inf
  dict for {cluster spares} $stock {
    set held {}
    foreach spare $spares {
      dict incr held [regsub {_ASAP7_75t_\w+$} [[$spare getMaster] getName] {}]
    }
    set enough 1
    dict for {kind count} $needs {
      if {![dict exists $held $kind] || [dict get $held $kind] < $count} {
        set enough 0
      }
    }
    if {!$enough} {
      continue
    }
    lassign [mean_of [lmap spare $spares {centre_of $spare}]] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $cluster
    }
  }
  if {$best eq ""} {
    puts "ECO group $group: no cluster holds $needs, so each gate takes its nearest spare"
    continue
  }
  puts [format "ECO group %s: cluster %s, %.1f um from its registers' mean" $group $best [expr {double($best_distance) / $dbu}]]
  foreach gate $gates {
    lassign $gate name kind connections
    if {[dict get $group_of $name] ne $group} {
      continue
    }
    foreach spare [dict get $free $kind] {
      if {[cluster_of $spare] eq $best} {
        dict set assigned $name $spare
        dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $spare]
        break
      }
    }
  }
}

# SPARE CHOICE
# A gate outside a group's cluster takes the free spare of its kind nearest
# to the mean place of its sources and of the registers that it drives.
set changed {}
set used_spares {}
foreach gate $gates {
  lassign $gate name kind connections
  if {[dict exists $fast_pins $kind]} {
    set ranked [lsort -real -index 0 [lmap {pin source} $connections {list [dict get $lateness $source] $source}]]
    set connections {}
    foreach pin [dict get $fast_pins $kind] entry $ranked {
      if {$entry ne ""} {
        lappend connections $pin [lindex $entry 1]
      }
    }
  }
  set points [expr {[dict exists $loads $name] ? [dict get $loads $name] : {}}]
  foreach {pin source} $connections {
    lappend points [lindex [dict get $sources $source] 1]
  }
  lassign [mean_of $points] target_x target_y

  if {[dict exists $assigned $name]} {
    set best [dict get $assigned $name]
    lassign [centre_of $best] x y
    set best_distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  } else {
    if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
      error "no free spare $kind for $name"
    }
    set best {}
    set best_distance Inf
    foreach spare [dict get $free $kind] {
      lassign [centre_of $spare] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $spare
      }
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  }

  # CONNECTION
  $best setDoNotTouch 0
  foreach {pin source} $connections {
    set iterm [$best findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    dict set changed [$tie getName] $tie
    $iterm disconnect
    set net [lindex [dict get $sources $source] 0]
    $iterm connect $net
    dict set changed [$net getName] $net
  }
  set net [odb::dbNet_create $block eco_$name]
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  dict set changed [$net getName] $net
  dict set sources [list gate $name] [list $net [centre_of $best]]
  dict set lateness [list gate $name] [tcl::mathfunc::min {*}[lmap {pin source} $connections {dict get $lateness $source}]]
  lappend used_spares [list $name $kind $best $best_distance]
  puts [format "ECO gate %-24s %-10s %-28s %6.1f um from its pins' mean" $name $kind [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# REWIRED PINS
foreach rewire $rewires {
  lassign $rewire register pin gate
  set iterm [[register $register] findITerm $pin]
  set old [$iterm getNet]
  dict set changed [$old getName] $old
  $iterm disconnect
  $iterm connect [lindex [dict get $sources [list gate $gate]] 0]
  puts "ECO rewire [[register $register] getName]/$pin from [$old getName] to eco_$gate"
}

# WIRES
# Every changed net loses its wires and is routed again on its own, except
# the ties of the taken spares, which are left without a load and so
# without wires. The rest keep theirs.
set names {}
set emptied {}
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend emptied $name
  } else {
    lappend names $name
  }
}
foreach name $names {
  if {[[dict get $changed $name] getSigType] eq "CLOCK"} {
    error "the patch changes the clock net $name"
  }
}
foreach name [concat $names $emptied] {
  set wire [[dict get $changed $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $output/eco_nets.txt w]
puts $file [join $names \n]
close $file
puts [format "ECO patch: %d spares taken, %d nets to route, %d ties left without a load" [llength $used_spares] \
  [llength $names] [llength $emptied]]

write_db $output/1_patch.odb
write_def $output/1_patch.def

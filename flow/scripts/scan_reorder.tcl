set block [ord::get_db_block]

# The loads that a net reaches through buffers: scan inputs, other input
# pins and ports, as {kind object}.
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set found [concat $found [chain_loads [[$inst findITerm Y] getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list si $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port $bterm]
  }
  return $found
}

# The last buffer or port on the way from a net to a scan output port.
proc tail_load {net port} {
  foreach bterm [$net getBTerms] {
    if {$bterm eq $port} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      foreach bterm [$output getBTerms] {
        if {$bterm eq $port} {
          return [list buffer $iterm]
        }
      }
      set found [tail_load $output $port]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Removes buffers whose output drives nothing, repeatedly, since one
# removed buffer can leave the buffer ahead of it without a load.
proc remove_idle_buffers {block} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      if {[llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set changed 1
      }
    }
  }
  return $removed
}

for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port_index [expr {$::env(SCAN_FIRST) + $chain}]
  set scan_out [$block findBTerm "scan_out\[$port_index\]"]

  # TRACE
  set head_net [[$block findBTerm "scan_in\[$port_index\]"] getNet]
  set loads [chain_loads $head_net]
  set flops {}
  while {1} {
    set scan_loads [lsearch -all -inline -index 0 $loads si]
    if {[llength $scan_loads] != 1} {
      break
    }
    set iterm [lindex $scan_loads 0 1]
    if {[llength $flops] == 0} {
      set head_net [$iterm getNet]
    }
    set inst [$iterm getInst]
    lappend flops $inst
    set tail_net [[$inst findITerm QN] getNet]
    set loads [chain_loads $tail_net]
  }
  set tail [tail_load $tail_net $scan_out]
  if {[llength $flops] == 0 || $tail eq ""} {
    error "scan chain $port_index could not be traced from scan_in to scan_out"
  }

  # ORDER
  # Flops on one clock leaf net are kept together, so that the shift path
  # between neighbours sees no skew. The leaves follow the mean position of
  # their flops in the placed chain, which keeps the chain's route.
  set position 0
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $position]
    incr position
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    lappend groups [list $members [expr {double($sum) / [llength $members]}]]
  }
  set order {}
  foreach group [lsort -real -index 1 $groups] {
    foreach member [lindex $group 0] {
      lappend order [lindex $member 0]
    }
  }

  # STITCH
  set previous $head_net
  foreach inst $order {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  lassign $tail kind object
  $object disconnect
  $object connect $previous
  puts [format "Scan chain %d: %d flops on %d clock leaf nets reordered" $port_index [llength $order] [dict size $leaves]]
}
puts "Idle buffers removed: [remove_idle_buffers $block]"

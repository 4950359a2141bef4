# SETUP RESERVE
# A metal-only ECO can add logic only after the registers' present cones,
# and no cell may be resized then, so the slack that it needs must be left
# in the base. Where SETUP_RESERVE_CLOCK_PINS is set, the flow's placement
# and repairs up to global route see a setup uncertainty SETUP_RESERVE ps
# larger than the clock's at those registers' clock pins, and so keep that
# much slack at their D pins beyond what the others keep. Sign-off's SDC,
# the timing views, the post-route ECO stage and the final reports read the
# constraints without it.
#
# A pin's uncertainty replaces the clock's in OpenSTA, so the clock's own
# setup uncertainty is read from the SDC and the reserve added to it. An SDC
# without exactly one setup uncertainty, or a pattern that finds another
# count of pins than SETUP_RESERVE_COUNT, stops the stage.
if {[info exists ::env(SETUP_RESERVE_CLOCK_PINS)] && $::env(SETUP_RESERVE_CLOCK_PINS) ne ""} {
  set channel [open $::env(SDC)]
  set text [read $channel]
  close $channel
  set found [regexp -all -inline -line {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s} $text]
  if {[llength $found] != 2} {
    error "SETUP RESERVE: $::env(SDC) holds [expr {[llength $found] / 2}] setup uncertainties, where exactly one is read"
  }
  set clock_uncertainty [lindex $found 1]
  set reserve_pins [get_pins -quiet $::env(SETUP_RESERVE_CLOCK_PINS)]
  if {[llength $reserve_pins] != $::env(SETUP_RESERVE_COUNT)} {
    error "SETUP RESERVE: $::env(SETUP_RESERVE_CLOCK_PINS) finds [llength $reserve_pins] pins, where $::env(SETUP_RESERVE_COUNT) are expected"
  }
  set reserve_uncertainty [expr {$clock_uncertainty + $::env(SETUP_RESERVE)}]
  set_clock_uncertainty -setup $reserve_uncertainty $reserve_pins
  puts "SETUP RESERVE: $::env(SETUP_RESERVE) ps at [llength $reserve_pins] clock pins ($::env(SETUP_RESERVE_CLOCK_PINS)), setup uncertainty $reserve_uncertainty ps there, $clock_uncertainty ps elsewhere"
}

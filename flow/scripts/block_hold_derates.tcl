# HOLD ON THE HARDENED BLOCKS' VIEWS
# A block's timing view, written by write_timing_model, gives each arc from
# the block's longest paths, so its clock-to-output delays and its input hold
# checks are looser for hold than the block's shortest paths. On the first
# routed top, flat timing read the tiles' outputs about 26 ps earlier at SS
# than the view did, and the hold requirement at a tile input about 18 ps
# higher at FF. Where BLOCK_HOLD_DERATE is set (instance pattern, early cell
# delay derate, early check derate), the blocks' arcs get those early
# derates before the flow's timing repair, which brought the view's hold
# slack on the measured paths to within 5 ps of flat timing. The flow alone
# reads them: the sign-off constraints are unchanged, and flat timing is the
# check on the result.
if {[info exists ::env(BLOCK_HOLD_DERATE)] && $::env(BLOCK_HOLD_DERATE) ne ""} {
  lassign $::env(BLOCK_HOLD_DERATE) pattern delay_derate check_derate
  set blocks [get_cells $pattern]
  if {[llength $blocks] == 0} {
    error "BLOCK_HOLD_DERATE names no instance: $pattern"
  }
  set_timing_derate -early -cell_delay $delay_derate $blocks
  set_timing_derate -early -cell_check $check_derate $blocks
  puts "block hold derates on [llength $blocks] instances of $pattern: early cell delay $delay_derate, early check $check_derate"
}

Both levels rebuilt, and hold that the tile's view hid
=====================================================

Both levels were built from RTL with ``make THREADS=8 handoff-ulc_tile``
and ``handoff-ulc_top`` on the flow of commit 36ea372 (the flow of run 005
with the strap clearance, the pin slew limit and the GDS merge of the
tile). The tile came out as in run 003, figure for figure: its whole
sign-off run passed with +28.0 ps of setup at SS, +8.8 ps of hold at FF,
9.25 mW and 0.179% of drop.

Top
---

=============================================  ===========================
figure                                         value
=============================================  ===========================
hold buffers at the tree                        3,856
setup and hold after the tree (ps)              +3.3 and +7.7
slew buffers at global route                    988 in 514 nets
hold buffers at global route                    746, then 30 more
setup and hold at global route (ps)             +59.7 and +11.9
global-route overflow                           0 (wire 538,125 um)
detailed route                                  0 violations in 6,720 s
setup and hold, flow's final report (ps)        +47.3 and -25.8
=============================================  ===========================

The detailed route ran beside the tile of run 007 and took longer than in
run 005. The final report's hold miss is a shift path in the top
(``u_egress.g_entry[9].stored[29]`` to ``u_sample_spine.tile_bank[4]/SI``),
whose capture leaf ``clkbuf_leaf_177_clk_regs`` read 100.4 ps once
extracted. No sign-off run was made on this layout, since the flat timing
below called for a change to the flow first.

Flat timing at global route
---------------------------

``make flat-dev-netlist flat-timing-dev`` now takes the global-routed
database (placement parasitics for the top, the tiles' sign-off layout and
SPEF). It read three hold misses that the top's timing on the tile's view
did not show:

======================================  ===========  =====================
path                                    flat (ps)    top on the view (ps)
======================================  ===========  =====================
``psum_data`` into the tree, at SS      -6.6         +19.2
``cmp_bank`` into ``u_tile_p0_c1``, FF  -4.3         +14.2
inside ``u_tile_p0_c4``, at FF          -0.7         +8.8 (tile alone)
======================================  ===========  =====================

Reading the two timings side by side:

- The view's clock-to-output of ``psum_data[39]`` is 293.4 ps at SS where
  the tile's shortest path to that pin arrives at about 266 ps (nominal).
  A view written once without the SDC's derates came out identical, so
  ``write_timing_model`` gives each arc from the longest path, and the
  top's hold reads it as if it were the shortest.
- The view's hold check at ``cmp_bank`` is 62.4 ps at FF; the tile's own
  path, with the flat derates, needs about 18 ps more.
- Inside the tile, the top's leaf buffer drove the tile's pin on a wire of
  about 110 ps, and that wire ended on two roots in the tile, one for the
  registers and one for the clock gates. The derates split the wire's delay
  on the two branches, beyond the last common pin.

In a trial on this database, early derates of 0.86 on the tiles' arc
delays and 1.3 on their checks brought the view's hold slack on four
measured endpoints (``psum_data`` at SS, two tree inputs and ``cmp_bank``
at FF) to -7.2, +0.2, -2.8 and -4.6 ps, against flat timing's -6.6, +1.4,
+1.6 and -4.3 ps, and left setup on them unchanged. The flow of run
007 uses them, and buffers the tile's clock port at its roots.

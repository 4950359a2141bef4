Top clock tree and first detailed route
=======================================

The top of run 004 was taken through the clock tree, global route and a
first detailed route with ``make THREADS=8``. Three causes stopped it or
made it unfit for sign-off, and each got a fix in the flow before the run
that followed (run 006).

Clock tree
----------

The first tree used the tile's settings, with the SRAM's clock pin already
taken off the tree and hung on the nearest register's leaf afterwards. The
tree builder put the 41 clock gates on its macro tree with the 16 tiles
(``Clock net "clk" for macros has 57 sinks``), and hold repair stopped at its
buffer limit:

::

   [INFO RSZ-0032] Inserted 7057 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
       final |  ... | -50.671 | -6317.787 | u_egress.spare_entry[54]$_DFFE_PP_/SI

Trial trees were built from the placement of run 004 and timed before any
repair (placement parasitics, arrivals at the register clock pins):

==============================================  ===============  ===============
figure                                          stock settings   run 006 settings
==============================================  ===============  ===============
free registers at SS (ps)                       616.5 to 769.8   614.2 to 694.1
gated registers at SS (ps)                      646.4 to 744.1   608.5 to 690.3
tile clock pins at SS (ps)                      457.5 to 523.4   411.4 to 482.6
hold TNS at FF before repair (ps)               -77,666          -40,983
scan inputs missing hold before repair          1,477            122 (chains reordered)
==============================================  ===============  ===============

One leaf buffer read 151.5 ps at FF, because the builder had hung a dummy
load (an ``INVx11``) on it to balance the leaf. The settings that were kept
are leaves of at most 40 um and 20 sinks, balanced levels and no dummy loads.
The tiles' pins then sit about 200 ps ahead of the top's registers, which is
the tiles' own insertion (187 to 204 ps at SS in their view). Most remaining
hold misses were shift paths between flops on different leaves, so the top's
four chains are put in clock leaf order once the tree stands
(``flow/scripts/scan_reorder.tcl``). With that, the tree step inserted 3,856
hold buffers and ended at +3.3 ps of setup and +7.7 ps of hold, and global
route 1,148 more, at +43.0 ps and +12.0 ps with no overflow.

Detailed route
--------------

The router took 55 minutes to its seventh pass and stalled:

::

   [INFO DRT-0199]   Number of violations = 13743.
   [INFO DRT-0199]   Number of violations = 2058.
   [INFO DRT-0199]   Number of violations = 1453.
   [INFO DRT-0199]   Number of violations = 126.
   [INFO DRT-0199]   Number of violations = 75.
   [INFO DRT-0199]   Number of violations = 66.
   [INFO DRT-0199]   Number of violations = 65.

Of the 65, 63 lay between y = 0.227 and 0.323 um on M5, between a pin on the
south edge and the lower end of a spine M5 strap 0.036 um beside it (for
example ``scan_in[11]`` at x = 192.096 um against the VSS strap ending at
192.060 um). The run was stopped. The 14 straps over the pins now start
0.45 um up (``flow/ulc_top/pdn_finish.tcl``), below their first via stacks
at 0.517 and 0.787 um, and ``check_power_grid`` still finds every shape of
both nets connected. The router now also saves its database before it
stops on violations, so that a stalled run can be read.

Slew into the tiles
-------------------

Flat timing of the netlist after the tree (``make flat-timing-dev``, placement
parasitics for the top) read -86.2 ps of setup at SS on ``scan_in[7]`` into
``u_tile_p0_c7``, where 873 ps of slew reaches the tile pin, and -5.3 ps of
hold at FF into ``u_tile_p0_c1``. The tile's timing view has no slew limit on
its inputs, so no repair had seen those nets. With the kit's 320 ps set on
every pin, the global-routed top had 1,150 pins over the limit, the worst
``u_tile_p1_c7/wgt_data[5]`` at 1,014 ps. The limit is now set at global
route (``PIN_MAX_TRANSITION``), and the electrical and hold repairs run once
more after the first hold repair, since hold buffers had left drivers over
the limit too (worst 366 ps).

A repair on the routed database was tried first, on a copy of the routed
tile: extraction, ``repair_design`` and hold repair inside an incremental
global route, the wires of the touched nets destroyed, then detailed route.
The router reported pins not visited and broken connectivity on nets that
the repair had not touched, so that stage was dropped.

Not run
-------

Sign-off, GDS and the top's views, which wait for run 006.

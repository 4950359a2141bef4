Tile clock port buffer, derated tile views, first whole sign-off of the top
==========================================================================

Both levels were built from RTL with ``make THREADS=8 handoff-ulc_tile``
and ``handoff-ulc_top`` on the flow of commit dd19666, which adds to the flow
of run 006 the tile's clock port buffer (``CTS_PORT_BUFFER``) and the tiles'
early derates in the top's repairs (``BLOCK_HOLD_DERATE``, 0.86 on delays and
1.3 on checks). The top's GDS was then streamed again with the LEF paths
made absolute (``flow/scripts/gds.py``), see GDS below.

Tile
----

The port buffer ``clkbuf_port951`` took the two roots of the tile's trees.
The whole sign-off run passed:

=============================================  ==========  ==========
figure                                         run 006     run 007
=============================================  ==========  ==========
setup at SS (ps)                               +28.0       +26.2
hold at FF (ps)                                +8.8        +7.0
clock latency at SS (ps)                       202.8       218.2
clock skew (ps)                                29.8        27.3
power on the workload (mW)                     9.25        9.26
static drop (%)                                0.179       0.179
cell area (um2)                                3,009.7     3,011.6
=============================================  ==========  ==========

Top
---

=============================================  ===========================
figure                                         value
=============================================  ===========================
hold buffers at the tree                        5,331
setup and hold after the tree (ps)              +15.1 and +3.5 (derated)
slew buffers at global route                    1,071 in 546 nets
hold buffers at global route                    1,062, then 5 more
setup and hold at global route (ps)             +10.8 and +11.0 (derated)
global-route overflow                           0 (wire 537,990 um)
detailed route                                  0 violations in 5,584 s
setup and hold, flow's final report (ps)        +8.3 and +0.3
=============================================  ===========================

The derated figures are the flow's own, with the tiles' early derates; the
final report and sign-off read the tiles' view without them.

Flat timing at global route (``make flat-dev-netlist flat-timing-dev``,
placement parasitics for the top) now met hold: +8.0 ps at SS and +3.9 ps
at FF overall, +6.9 ps inside a tile, +13.3 ps into a tile and +30.2 ps
out of a tile at SS. Setup read -34.1 ps at SS on ``scan_in[7]`` and
-30.6 ps on ``scan_in[15]``, into the SI pins of the tiles in column 7 in
the functional mode, where the nets from the pins to those tiles had no
repeaters; the functional paths into the tiles had 105 ps or more. On the
routed top with the flow's SPEF, ``make flat-timing`` read +56.1 ps of
setup and +0.3 ps of hold at SS.

GDS
---

The first sign-off run on this layout failed ``lvs`` on ``gds/cells``: the
eight mirrored tiles stood one tile width west of their places. The
stream script had passed the tile's LEF by a relative path, which KLayout
counts from the DEF's folder, so the tile came in as a dummy macro without
its size (``Macro not found in LEF file: ulc_tile``), and each mirrored
instance was flipped about its own origin. The script now makes every LEF
path absolute and stops on a missing one; the streamed top then has every
tile at its DEF place, and that run was stopped and started again on the
new GDS.

Sign-off
--------

``signoff run signoff/ulc_tile.toml -j 10 --record`` on the tile's layout
and GDS as streamed by the new script: SIGNOFF PASS.

``signoff run signoff/ulc_top.toml -j 8 --record``, whole, both modes, on the
new GDS, was run twice. The first ran before the tile's own run had judged
the newly streamed tile GDS, so ``levels`` failed and the tiles' power was
not counted in the top's drop (27.6 mW in all, VSS drop 1.430%). The
second followed the tile's run and ended SIGNOFF FAIL: ``ir`` failed, and
``clocks`` and ``electrical`` failed under their pending rows; the row for
``ir`` was written after this run. Every other check passed, ``levels``
among them. The top's power with the tiles counted from their own run was
175.7 mW, 154.1 mW of it in the tiles and the SRAM.

==========================================  ===============================
item                                        figure
==========================================  ===============================
setup at SS, on the tiles' views (ps)       +34.6
hold at FF, on the tiles' views (ps)        +0.3
slew at SS                                  five pins over 320 ps, worst
                                            ``u_weight_bus.group_data[206]/D``
                                            at 364.4 ps
clock slew at TT                            27 of 6,366 clock pins over
                                            60 ps, worst
                                            ``u_weight_bus.group_data[254]/CLK``
                                            at 157.1 ps
skew at the port registers                  70.4 ps at SS and 51.4 ps at TT
                                            (47.15 ps allowed); 193 of 355
                                            over at SS
static drop with the tiles' power           VDD passes, VSS 1.559% (1.5%
                                            allowed) at ``input5683`` on the
                                            south edge
DRC on 238 of 1,188 windows                 0 violations
==========================================  ===============================

The five slew misses are long nets of the weight bus that the repairs at
global route left just under the limit on estimated wires; a margin under
the limit at global route is the next step. The clock slew misses sit on
the clock net of the same weight-bus group registers, and the skew at the
port registers comes from ingress registers clocked about 70 ps before the
mean at SS; both need a change to the top's tree. The drop peaks in the
first row at the south edge, under the pins. The spine's M5 straps there
start 0.45 um up to clear the pins (run 005); whether that trim adds to the
drop has not been checked.

Flat timing
-----------

``make flat-timing`` on sign-off's layouts and SPEF of both levels, one
corner a session:

=====================================  ==========  ==========
figure (ps)                            SS          FF
=====================================  ==========  ==========
setup, whole design                    +56.1       +261.8
hold, whole design                     +0.3        +0.8
hold inside a tile                     +27.9       +6.9
hold out of a tile                     +7.2        +2.3
setup into a tile                      +135.2      +263.0
=====================================  ==========  ==========

Hold into a tile and between tiles was not among the worst 5,000
endpoints at either corner. The worst hold at SS is a top input,
``cfg_data[4]`` to ``u_config.word_data[4]``.

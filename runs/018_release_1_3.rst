Run 018: release 1.3, the SRAM's check derate and the tiles' clock correction in one make signoff
==================================================================================================

Release 1.3's tile, top and metal-only ECO were built and signed off by one
uninterrupted ``make signoff THREADS=12 SIGNOFF_CORES=10
SIGNOFF_ARGS=--record`` in a fresh clone with an empty ``build/``, at
commit fcbf22c, started 2026-12-25 18:27:38 UTC. The release runs
(``signoff run signoff/NAME.toml --release``, each with its own ``--out``)
ran in the same clone on its databases and its ``runs/signoff.csv``, each
started as its level's sign-off ended, beside the rest of the make. The
before-and-after figures are against run 017 (release 1.2, commit
ee17c9e). The RTL, the spare cells and the ECO's patch are release 1.2's.

Changes against run 017
-----------------------

The index SRAM's timing checks. The top's constraints derated the
typical-only ``fakeram7_2048x39`` by 0.90 and 1.10 on ``-cell_delay``,
which in OpenSTA reaches its delay arcs (clock to ``rd_out``) and not its
setup and hold checks, so those were read at the view's 50 ps at every
corner. Both modes' constraints now also set ``-early`` and ``-late
-cell_check 1.10`` on the macro, so the checks read 55 ps; flat timing
reads the SRAM's derates by kind and adds any that the constraints leave
out. The top's ``signoff run --early`` on its synthesized netlist passed
``sdc`` (20 items) with the new lines before the run.

The tiles' clock. The timing ECO stage's first repair, in main since
release 1.2 and run then only in development on run 017's routed top,
compares the tiles' clock pins against the top's registers on the
estimate and on the extraction (``flow/scripts/eco_tile_clock.tcl``):

::

    TILE CLOCK: extracted, the tiles' pins are -18.3 ps off the estimate against the top's registers at SS, 0 stages added
    TILE CLOCK: extracted, the tiles' pins are 9.5 ps off the estimate against the top's registers at SS, 1 stages added
    TILE CLOCK: 1 stages ahead of clkbuf_tiles6120
    ECO shortfalls: 0 endpoints under 10.0 ps of setup, 290 under 12.0 ps of hold, 0 slew and 0 capacitance violations; worst setup 87.1 ps, worst hold -1.7 ps
    ECO round 1: 69 instances new, moved or resized, 138 nets changed, 1 more for pin access
    ECO round 2: 47 instances new, moved or resized, 94 nets changed, 0 more for pin access
    ECO round 3: nothing short

Results
-------

::

    SIGNOFF PASS ulc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ulc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ulc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    ECO LOCKED BENCH FAILS AS IT MUST: 48 beam words read 8001 where the frozen cases hold 8000, and nothing else failed
    FLAT PASS ss setup +78.2 ps
    FLAT PASS ss hold +25.9 ps
    FLAT PASS ff hold +10.1 ps
    FLAT PASS ff setup +247.7 ps
    FLAT PASS ss setup +3881.5 ps (mode shift)
    FLAT PASS ss hold +25.9 ps (mode shift)
    FLAT PASS ff hold +10.1 ps (mode shift)
    FLAT PASS ff setup +4648.5 ps (mode shift)
    SCAN PASS 4 chains, 3335 shift cycles
    SCAN PASS 20 chains, 13335 shift cycles
    SIGN-OFF STEPS PASSED
    EXIT 0, end 2026-12-25 21:45:28 UTC

in 3 h 18 min. Every own check passed and every failing run failed as it
must (own targets with the damaged routed spares, flat timing's failing
runs in both modes, the hand-off SDC's failing run, the four-state and
scan shift simulations, the locked bench on the ECO's netlist).

Release runs, each at 3 jobs beside the rest of the run:

::

    SIGNOFF PASS ulc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ulc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` and ``record`` (16 items) passed in all three; they took 857 s,
4,527 s and 4,461 s (drc 844, 4,522 and 4,454 s).

Hand-off
--------

``make handoff`` in the clone after the run (1,192 s):

::

    HANDOFF SDC PASS ulc_tile func: 232 ports at 3 corners, setup and hold within 0.01 ps of the hand-off SDC
    HANDOFF SDC PASS ulc_tile shift: 232 ports at 3 corners, setup and hold within 0.01 ps of the hand-off SDC
    HANDOFF ulc_tile PASS, 11 files in build/handoff/ulc_tile
    HANDOFF SDC PASS ulc_top func: 377 ports at 3 corners, setup and hold within 0.01 ps of the hand-off SDC
    HANDOFF SDC PASS ulc_top shift: 377 ports at 3 corners, setup and hold within 0.01 ps of the hand-off SDC
    HANDOFF ulc_top PASS, 11 files in build/handoff/ulc_top
    HANDOFF SDC PASS ulc_top_eco func: 377 ports at 3 corners, setup and hold within 0.01 ps of the hand-off SDC
    HANDOFF SDC PASS ulc_top_eco shift: 377 ports at 3 corners, setup and hold within 0.01 ps of the hand-off SDC
    HANDOFF ulc_top_eco PASS, 11 files in build/handoff/ulc_top_eco

The top's hold buffers
----------------------

==============================  ====================  ====================
stage                           run 017               run 018
==============================  ====================  ====================
tree step                       2,038                 2,071
global route                    469                   403
timing ECO stage                606                   115
in all (target 3,000 at most)   3,113                 **2,589**
==============================  ====================  ====================

Counted from the databases (instances named ``hold*`` and ``eco_hold*``).
By class (``make hold-classes-ulc_top``): 1,245 from or to a port, 548
across a tile's edge (run 017: 1,213), 578 other (429) and 218 scan across
clock leaves (225).

The top's least setup at SS is now on a path whose launch passes the
correction's stage: the tile's last scan flop, ``u_tile_p1_c7/scan_out[3]``
to the ``scan_out[15]`` port in mode func (+48.3 ps by sign-off; +100.7 ps
in run 017 on another path). The
top's least hold at FF is now at the SRAM, ``u_index_table.u_sram.macro_write``
to ``we_in`` with the 55 ps check, +10.1 ps.

Target table of release 1.3
---------------------------

=============================================  ==============================  ==============================  ==============================
item                                           release 1.2 (run 017)           release 1.3 base (run 018)      ECO (run 018)
=============================================  ==============================  ==============================  ==============================
sign-off                                       PASS at all three               PASS both levels                PASS
setup at SS, tile / top                        +31.7 / +100.7 ps; ECO +74.8    +31.7 / +48.3 ps                +47.1 ps (+77.3 ps on the
                                                                                                               patched rounding paths)
hold at FF, top                                +12.0 ps                        +10.1 ps (SRAM ``we_in``)       +10.1 ps
flat timing: setup at SS; hold at FF at the    +105.0; +12.0, +10.1, +13.3     +78.2; +10.1, +10.1, not        not run
top, inside, out of a tile                     ps                              among the 5,000 worst
top hold buffers (3,000 at most)               3,113                           **2,589**                       no cell added
top registers' clock spread at SS, port        45.4, 19.6 ps                   49.0, 19.9 ps                   49.1, 20.0 ps
registers off the mean
clock slew at TT                               38.4 ps                         37.1 ps                         37.1 ps
power, clock network                           177.69 mW, 5.52 mW              177.41 mW, 5.52 mW              177.43 mW, 5.52 mW
static drop, top and tile                      0.920%, 0.160%                  0.920%, 0.160%                  0.920%
placed cells at the top                        33,341                          32,834                          32,834
=============================================  ==============================  ==============================  ==============================

Stage times at 12 threads
-------------------------

Tile: synthesis 37 s, placement 41 s, repairs 26 s, tree 12 s and its
repairs 29 s, global route 90 s, detailed route 618 s, timing ECO stage
528 s, final step 18 s, views 25 s; its sign-off beside the top's build.
Top: placement 260 s (with the spares), repairs 121 s, tree 207 s and its
repairs 64 s, global route 785 s, detailed route 811 s, timing ECO stage
1,215 s (three rounds, each route in one try), final step 41 s, GDS 40 s,
views 61 s. Metal-only ECO: patch 22 s, route 76 s (clean at the first
try), final step 38 s, GDS 34 s, views 48 s.

Spare cells
-----------

::

    Spare cells: 16 clusters, 368 cells and 368 ties, INVx2 32 BUFx2 32 NAND2x1 32 NOR2x1 32 ... NOR4xp75 32 ... SDFHx1 16
    Spare cells: 62 clusters, 1434 cells and 1434 ties, INVx2 124 BUFx2 124 NAND2x1 124 NOR2x1 124 ... NOR4xp75 132 ... SDFHx1 62
    TARGET PASS spare_distance: largest distance to the nearest spare of a kind: AOI21x1 22.4 um from _19386_ at (1.6, 36.0) (limit 25 um), 0 kinds beyond
    TARGET PASS spare_pin_access: 1728 signal pins of spares, 352 open, 0 connected without the router's access point, 0 without an access point after pin_access
    TARGET PASS spare_distance: largest distance to the nearest spare of a kind: OR4x1 57.0 um from wire6246 at (120.5, 245.3) (limit 60 um), 0 kinds beyond
    TARGET PASS spare_pin_access: 6744 signal pins of spares, 1372 open, 0 connected without the router's access point, 0 without an access point after pin_access
    TARGET PASS spare_scan: 62 of 62 spare flops on a scan chain

The lines are the tile's and then the top's, the target lines from the
routed layouts (``make own-targets``).

The ECO
-------

::

    ECO splice: 96 nets take their new wiring, 32555 keep theirs
    ECO DRC: 0 markers on the changed nets
    ECO route: clean after try 1

``eco_spares.tcl`` took one decode cluster a part (58 to 61), each 1.3 to
4.1 um from its registers' mean, and every gate within 6.5 um of its pins'
mean. The ECO's sign-off: ``frozen`` held ports, pins, pin order, outline,
placement, base layers, clock tree and V4 to M9 with 0 changes; ``goals``
read cells added, removed, moved and resized 0 each and 128 rerouted nets
(at most 128); ``equiv`` proved the ECO's netlist equal to the patched
RTL's synthesis (6,425 registers' next states, 103 outputs, 2,933 macro
inputs); the patched bench and the gate simulations passed; drc, lvs,
routing and grid passed. Its least setup at SS is the base's path out of
a tile to ``scan_out[15]`` (+47.1 ps); the patched rounding paths read
+77.3 ps (``u_egress.round_up[2]`` to ``rounded[32]``) against the 20 ps
that the ECO is to keep.

Open
----

- The ECO's ``nets_rerouted`` of 128 sits at its limit of 128.
- The top's Liberty views give ``max_clock_tree_path`` below
  ``min_clock_tree_path`` at every corner (ECO view at SS: 281.2 and
  391.9 ps; the base's 290.5 and 400.7 ps; the tile's view 172.9 and 207.6
  ps, in order), both below the top's registers (416.8 to 468.2 ps at SS in
  flat timing). The writer was not traced.
- The top's least setup at SS fell from +100.7 ps to +48.3 ps. It is now
  the path from a tile's last scan flop to the ``scan_out`` port, which
  mode func times on the 330 ps budget, and whose launch passes the
  correction's stage (``clkbuf_eco_tiles10418``); the share of the stage
  and of this run's route of that path (four buffers from the tile's pin
  to the port's) was not separated.

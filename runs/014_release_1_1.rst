Run 014: release 1.1, make signoff on the balanced tree
=======================================================

Run 013 left three items of release 1.1 open on its development build:
clock slew at TT (56.5 ps on a gated egress leaf, against the 55 ps aim),
an ECO stage that routed every signal net again, and one uninterrupted
``make signoff``. This record covers the development runs that decided the
changes of commits 0afae5b and 934bc1e, and the release run.

Clock slew at TT
----------------

The routed top of run 013 was timed at TT with its SPEF, and the clock pins
over 45 ps listed with their drivers (a script outside the flow, not
committed):

::

    56.5 u_egress.g_entry[11].stored[4]$_DFF_P_/CLK drv clkbuf_spine_leaf_17 BUFx8_ASAP7_75t_L fanout 16
    56.3 u_egress.g_entry[24].u_gate.u_icg/CLK drv clkbuf_spine_branch_763 BUFx24_ASAP7_75t_L fanout 10

Twelve pins were over 45 ps, on these two nets alone. The leaf's driver
had 29.0 ps at its output, and its far registers, 8 to 10 um west of it,
read 51 to 56 ps: its routed net has 2,277 ohm in 54 segments. The branch
buffer is a ``BUFx24`` whose five egress clock gates the gate balance had
hung on it from 37 um away. The same pins at SS on the tree step's
estimate, against TT on the routed top, over all 7,069 register and gate
clock pins:

===============================  ==========  =======  ====================================
limit at SS on the estimate      pins over   drivers  worst routed TT of the pins under it
===============================  ==========  =======  ====================================
35 ps                            493         33       38.8 ps
37 ps                            360         26       38.8 ps
38 ps                            261         21       55.7 ps
40 ps (run 013's limit)          97          --       56.5 ps
===============================  ==========  =======  ====================================

The leaf read 37.7 to 38.1 ps on the estimate, and the gates 55.0 to
55.5 ps, which the slew pass could not mend, since a ``BUFx24`` has no
larger size. The limit is now 35 ps, and a ``BUFx24`` with a register or
gate over it is cloned: the clone takes the farther half of its loads from
the same input net. The first version cloned any driver over the limit,
buffers feeding buffers too; each clone loaded the net above it, the
clones climbed the tree, and the registers' mean moved from 497.2 to
518.0 ps at SS in three rounds. It was stopped, and cloning is now for
drivers of registers and gates alone.

Balance against the tiles
-------------------------

With the slew repair ahead of the region balance, so that the balance sees
the final sizes, the tree step on run 013's placement gave (development
runs at 8 threads, tree and its repairs only):

===============================================  ======  ============  =============
version                                          spread  hold buffers  across a tile
===============================================  ======  ============  =============
run 013 (limit 40 ps after the balance)          46.1    1,791         294
limit 35 ps before the balance, 3 trim rounds    51.6    2,472         --
the same, 6 trim rounds                          30.9    2,595         988
6 trim rounds, top 15 ps ahead of the tiles      30.9    1,895         275
===============================================  ======  ============  =============

Spread is the top's registers at SS on the tree step's estimate
(``port_clocks.tcl``), in ps; hold buffers are those of the tree step,
and the last column their class across a tile's edge
(``make hold-classes-ulc_top HOLD_STAGE=6_1_cts``). With the repair ahead
of the balance, the registers came later than the tiles' (479.4 against
468.3 ps at SS), and the hold buffers on paths across a tile's edge rose
from 294 to 988. The regions are now balanced to 15 ps ahead of the tiles'
registers, before and after the leaf trim; the tree ended at

::

    clock balance at the end: tiles 468.3, east 457.2, spine 457.1, west 453.4 ps at SS (tiles at their own mean)

and its hold buffers by class were 1,157 from or to a port, 275 across a
tile's edge, 272 other and 191 scan across clock leaves. A version without
the slew repair ahead of the balance, with six trim rounds, still spread
71 ps on the estimate after its last round (423.7 to 494.7 ps) and was
stopped. Its global route took 1,068 s, added 375 and 37 hold buffers
with no overflow, and ended at +73.6 ps of setup and +12.0 ps of hold, the
registers spread 46.3 ps at SS on the global route's wires.

The leaf trim delays early leaves by a ``BUFx4`` stage each. The
version of the last row has 253 of them, against 61 in run 013, and a
version of it with three trim rounds had 187 after its third. By
``make clock-power-ulc_top`` on the tree step's database (clock group of
``report_power`` at TT on placement estimates, default data activity), the
clock network took 4.751 mW on release 1.0's tree (the flow of 423e7b5,
rebuilt to its tree step), 5.505 mW on run 013's and 5.898 mW on this
version's.

ECO route
---------

The incremental ECO (``flow/scripts/eco.sh``, ``eco.tcl``) ran on run
013's routed top at 4 threads, with run 013's margins of 10 ps:

::

    ECO shortfalls: 0 endpoints under 10.0 ps of setup, 37 under 10.0 ps of hold, 0 slew and 0 capacitance violations; worst setup 94.5 ps, worst hold -2.7 ps
    ECO round 1: 37 instances new, moved or resized, 74 nets changed, 0 more for pin access
    ECO round 1: incremental route, 76 signal nets to route, 30575 keep their wires
    Router violations: 0
    ECO round 1: the router routed 0 of the 30575 nets with kept wires again
    ECO shortfalls: 0 endpoints under 0.0 ps of setup, 0 under 0.0 ps of hold, 0 slew and 0 capacitance violations; worst setup 94.3 ps, worst hold 5.9 ps

The stage took 1,416 s at 4 threads (the full route of run 013: 1,180 s
at 8 threads). The repaired endpoints lost up to 4.1 ps to the route, so
the top's ECO hold margin is now 12 ps.

Hand-off SDC at the top
-----------------------

``make handoff-sdc-check-ulc_top`` on run 013's routed top:

::

    HANDOFF SDC ulc_top clk reference pin u_tree_p0.column_im[180]$_DFF_P_/CLK
    HANDOFF SDC PASS ulc_top shift: 377 ports at 3 corners, setup and hold within 0.01 ps of the hand-off SDC

and the same for the functional mode.

Release run
-----------

``make signoff THREADS=12 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` in a
fresh clone with an empty ``build/``, started at commit 0afae5b
(2026-12-24 15:49 UTC). The tile was signed off beside the top's build:

::

    SIGNOFF PASS ulc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The top's ECO stage read 224 hold endpoints under its 12 ps and repaired
them (``RSZ-0032`` reports 99 hold buffers; the database holds 179 more
than the routed one). Its route stopped once on a pin without an access
point and was tried again with that net routed anew:

::

    ECO round 1: try 1 stopped on DRT-1231 at u_egress.g_entry\[10\].stored\[65\]$_DFF_P_/D; trying again with its net routed anew
    ECO round 1: incremental route, 364 signal nets to route, 31247 keep their wires
    ECO round 1: the router routed 23 of the 31247 nets with kept wires again
    ECO shortfalls: 0 endpoints under 0.0 ps of setup, 0 under 0.0 ps of hold, 0 slew and 0 capacitance violations; worst setup 75.4 ps, worst hold 5.0 ps

The top's sign-off run then read +4.993 ps of hold at FF (scan input
``u_tree_p1.pair_re[75]$_DFF_P_/SI`` from ``u_tree_p1.quad_im[14]``),
under the +5 ps of release 1.1, with 7 endpoints under 10 ps. Its slack,
corner and timing-related items had passed when it was stopped at 17:58,
before drc. Commit 934bc1e makes the ECO's later rounds repair hold under
8 ps at the top; the clone was brought forward to 8d27b43 (which adds
``make clock-power-ulc_top`` as well) and ``make signoff`` started again
in it at 17:59. Every stage before the ECO was up to date and was not run
again; the top was rebuilt from its ECO stage on, and both sign-off runs
and every own check ran on 8d27b43. So the release's stages through
detailed routing ran under the first invocation and the rest under the
second, not in one uninterrupted run.

The second round of the new ECO repaired 5 endpoints under 8 ps with 2
hold buffers, yet the routed top still read 5.0 ps at the same endpoint:

::

    ECO round 2: 2 instances new, moved or resized, 4 nets changed, 0 more for pin access
    ECO round 2: the router routed 0 of the 31606 nets with kept wires again
    ECO round 3: check build/ulc_top/6_4_eco.round2.odb, margins 0 ps setup and 8 ps hold
    ECO shortfalls: 0 endpoints under 0.0 ps of setup, 3 under 8.0 ps of hold, 0 slew and 0 capacitance violations; worst setup 75.4 ps, worst hold 5.0 ps
    ECO: 3 shortfalls left after 2 rounds

The repair's own estimate had the endpoint at 9.0 ps or more after it
(its last line names another endpoint at 9.015 ps), while the extracted
path is unchanged: a direct wire from ``quad_im[14]``'s QN, launched at
272.1 ps and captured at 315.8 ps at FF, a scan hop across two clock
leaves 43.7 ps apart. Why the repair counted it mended was not found.

Stage times at 12 threads: tile 23 min to its views (detailed route
891 s); top placement 473 s, tree 281 s, its repairs 73 s, global route
1,226 s, detailed route 1,348 s with 0 violations, ECO stage 1,510 s (one
round, first invocation) and 1,907 s (two rounds, second), final step
66 s, GDS 49 s, views 72 s.

Repeatability
-------------

A second build of the top from the release's tree database (the clone's
``6_1_cts.odb``, copied with the tile's views into a clone at 0afae5b, and
``make`` of the global route, detailed route, ECO and final steps at 12
threads, with a lower scheduling priority) gave the same global-route
cell, setup, hold and clock reports, the same ECO checks, the same final
cell, setup, hold, electrical and clock reports as the release's first
invocation, and an extracted SPEF of the ECO's result equal to it but for
its date line. The sign-off command's slack check on the second build
(``signoff run signoff/ulc_top.toml --only slack``) read the same figures
as the first invocation's sign-off run: setup +75.45 ps at SS and hold
+4.993 ps at FF. The whole sign-off run was not repeated on it.

Results
-------

The second invocation ended:

::

    SIGNOFF PASS ulc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ulc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    FLAT PASS ss setup +65.1 ps
    FLAT PASS ss hold +17.7 ps
    FLAT PASS ff hold +5.0 ps
    FLAT PASS ff setup +233.4 ps
    SIGN-OFF STEPS PASSED

and wrote the figures to ``runs/signoff.csv`` (``--record``). Against
release 1.0 (run 012):

=====================================================  ======================  ===================================
item                                                   run 012                 run 014
=====================================================  ======================  ===================================
top registers' clock spread at SS (final report)       299.5 ps                49.5 ps (436.7 to 486.2)
hold buffers, tree + global route + ECO                6,718 + 142 + 370       2,149 + 526 + 181 = 2,856
``HOLD_BUFFER_PERCENT``                                30                      10
clock delay stages of the ECO                          3                       0
setup at SS, top (sign-off)                            +28.1 ps                +75.5 ps
hold at FF, top (sign-off)                             +2.7 ps                 +4.993 ps
flat hold at FF: top, inside, out of, into a tile      +2.7, +8.2, +12.3, --   +4.99, +7.4, +21.1, +22.8 ps
clock slew at TT, top                                  56.8 ps                 49.8 ps
port registers off the mean, SS / TT / FF              36.5 / 27.8 / 22.0 ps   16.1 / 18.6 / 19.6 ps
top's placed cells                                     34,611                  30,456
power, all / top's own                                 176.59 / 22.6 mW        176.58 / 22.49 mW
clock network power on the workload                    not recorded            5.86 mW
clock network power at the tree step (estimate)        4.751 mW                5.957 mW
scan enable, setup in mode shift at SS                 untimed                 +4.52 ns top, +6.02 ns tile
tile: setup at SS / hold at FF                         +26.8 / +8.2 ps         +31.2 / +7.4 ps
static drop, top / summed                              0.913 / 1.092%          0.912 / 1.091%
sign-off                                               PASS both               PASS both
=====================================================  ======================  ===================================

Flat timing's summary lines list hold into a tile (and at FF out of a
tile) as not among the worst 5,000 endpoints; the figures given are the
least of its per-tile lines (``FLAT ff hold into u_tile_p0_c7 +22.8 ps``,
``FLAT ff hold out of u_tile_p1_c3 +21.1 ps``). Run 012 gave no per-tile
line for hold into a tile. The tree-step clock power is ``make clock-power-ulc_top`` on
the tree databases of release 1.0's flow (rebuilt at 423e7b5 to its tree
step) and of run 014. Hold buffers by class on the routed top: 1,426 from
or to a port, 870 across a tile's edge, 320 other, 238 scan across clock
leaves, 2 scan within a leaf.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on run 014's databases, in
the main checkout at 8d27b43 (so ``lock`` is compared) with ``build/``
linked to the clone's build folder and run 014's ``runs/signoff.csv``:

::

    SIGNOFF PASS ulc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` (16 items) passed at both levels. The tile's release run had
passed on 0afae5b as well, before the second invocation. ``make handoff``
in the clone wrote both folders, and its SDC check passed at both levels:

::

    HANDOFF SDC PASS ulc_top func: 377 ports at 3 corners, setup and hold within 0.01 ps of the hand-off SDC
    HANDOFF SDC PASS ulc_top shift: 377 ports at 3 corners, setup and hold within 0.01 ps of the hand-off SDC
    HANDOFF ulc_tile PASS, 11 files in build/handoff/ulc_tile
    HANDOFF ulc_top PASS, 11 files in build/handoff/ulc_top

A CI dry run on 8d27b43 (clean clone, empty HOME, ``.ci/run``) ended CI
PASS.


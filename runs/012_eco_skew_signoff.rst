Run 012: make signoff with later capture clocks in the ECO stage
================================================================

``make signoff THREADS=12 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` in a
fresh clone with an empty ``build/``, started at commit b7ba573
(2026-12-23 15:34 UTC). The clone was brought forward once with ``git
pull`` at 15:50, during the tile's detailed route and before the top's
first stage, to b6ebb34, which adds the ECO's later capture clocks
(``flow/scripts/eco_skew.tcl``) and changes nothing that the tile's
stages read. Every stage of the top ran on b6ebb34.

At 19:22 the top's sign-off run was stopped: its ``slack`` items had all
passed, and sign-off failed the stale pending row
``ulc_top:slack:setup/func/SS`` ("nothing fails under the pending row:
remove the row"). The row was removed at commit 19936e3, the clone pulled
to it, and ``make signoff`` started again in the same clone at 19:23. It
rebuilt nothing (every stage's inputs were unchanged) and ran both
sign-off runs and every own check again.

Stage times at 12 threads: tile 25 min to its views (detailed route
1,106 s); top 3 h 13 min to its views (placement 441 s, tree 137 s, its
repairs 82 s, global route 1,060 s, detailed route 4,448 s with 0
violations, ECO stage 4,922 s, final step 69 s). In the top's sign-off run
drc ended last, at 2,064 s.

The top's layout was the same as runs 010 and 011 through its tree stage
(equal cell reports) and differed from global route on: global route
added 136 and 6 hold buffers (1,511 and 3 in run 011) and ended at -7.3 ps
of setup and +12.0 ps of hold. The tile's timing views equal run 011's
byte for byte.

ECO stage
---------

The later capture clocks were tried first on run 011's routed top, in the
repair session alone (no route): one BUFx4 stage at
``u_tree_p1.quad_im[24]/CLK`` delayed its clock by 29.7 ps at SS, gained
22.5 ps of setup (the setup time grew by 6 ps with the new clock slew) and
took 15.3 ps of hold at FF from its scan input; three stages in all
brought the two misses to +24.3 and +10.9 ps on the estimate, and the hold
repair after them mended 41 endpoints to 10 ps. On run 012's routed top:

::

    ECO round 1: check build/ulc_top/6_3_detail_route.odb, margins 10 ps setup and 10 ps hold
    ECO shortfalls: 2 endpoints under 10.0 ps of setup, 284 under 10.0 ps of hold, 0 slew and 0 capacitance violations; worst setup -19.8 ps, worst hold -4.1 ps
    ECO round 1: repair 286 shortfalls
    ECO clock delay: u_tree_p1.quad_im[24]$_DFF_P_, 2 stages, setup 25.1 ps in, 609.0 ps out, hold 5.0 ps in (met)
    ECO clock delay: u_tree_p1.quad_re[25]$_DFF_P_, 1 stages, setup 25.5 ps in, 704.9 ps out, hold 4.0 ps in (met)
    ECO clock delay: 2 registers short of 10 ps of setup, 3 stages added
    ECO round 1: 373 instances new, moved or resized, 741 nets routed again, 0 more for pin access
    ECO round 1: 35768 signal nets routed again from their guides
    Router violations: 0
    ECO round 2: check build/ulc_top/6_4_eco.round1.odb, margins 0 ps setup and 0 ps hold
    ECO shortfalls: 0 endpoints under 0.0 ps of setup, 0 under 0.0 ps of hold, 0 slew and 0 capacitance violations; worst setup 28.1 ps, worst hold 2.7 ps
    ECO round 2: nothing short
    ECO result: build/ulc_top/6_4_eco.round1.odb

The two misses are the same endpoints as in runs 010 and 011, launched
from registers under the split buffers of the same branch. The sizing
found no setup violation left after the clock stages; the hold repair
added 370 BUFx2 (cell reports of global route and the final step) and the
route was clean after seven iterations (13,494, 2,168, 1,472, 76, 10, 10
and 0 violations). The hold repair aimed at 10 ps on its estimate; the
routed layout reads +2.7 ps at FF on ``u_weight_bus.tile_valid[12]``.

Sign-off
--------

::

    SIGNOFF PASS ulc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ulc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in the clone, which stands outside the
workplace; ``signoff lock`` on the main checkout passes. ``record`` wrote
the figures to ``runs/signoff.csv`` (``--record``).

==========================================  ==================  ==================
item (top)                                  run 011             run 012
==========================================  ==================  ==================
setup at SS (ps)                            -20.7, 2 endpoints  +28.1
hold at FF (ps)                             +4.3                +2.7
hold at TT / SS (ps)                        +17.6 / +20.1       +15.5 / +28.4
port registers off the mean clock, SS       37.2 ps             36.5 ps
port registers off the mean clock, TT / FF  28.1 / 22.2 ps      27.8 / 22.0 ps
clock slew at TT                            54.2 ps             56.8 ps
top registers' spread at SS (ps)            297.0               299.5
static drop, worse rail; summed             0.914%; 1.093%      0.913%; 1.092%
hold buffers, tree + global route + ECO     6,718 + 1,514 + 21  6,718 + 142 + 370
clock delay stages of the ECO               none                3 BUFx4
placed cells                                35,574              34,611
power (mW)                                  177.0               176.6
==========================================  ==================  ==================

The worst setup path is now ``u_tree_p1.pair_re[14]`` to
``u_tree_p1.quad_re[25]`` at +28.1 ps. The clock slew at TT, 56.8 ps on
``u_tree_p1.pair_re[44]/CLK``, leaves 3.2 ps to the 60 ps limit.

Flat timing (``make flat-timing``, sign-off's layouts and SPEF):

=====================================  ==========  ==========
figure (ps)                            SS          FF
=====================================  ==========  ==========
setup, whole design                    +28.1       +261.6
hold at the top                        +21.9       +2.7
hold inside a tile                     +28.7       +8.2
hold out of a tile                     +25.0       +12.3
hold into a tile                       not listed  not listed
=====================================  ==========  ==========

Flat timing passes at SS and FF (``FLAT PASS``). Hold out of a tile ends
at +12.3 ps at FF (+11.4 ps in run 011). The own targets, the summed drop
among them (0.179% + 0.913% = 1.092%), passed with their failing runs.
Flat timing's failing runs (a SPEF left out, a period of 600 ps) failed as
they must. In the last step, ``make checks``, the four-state simulation
and the scan shift simulations of both netlists passed (``SCAN PASS 4
chains, 3315 shift cycles`` and ``SCAN PASS 20 chains, 13255 shift
cycles``), and the run without reset and both broken-chain runs failed as
they must. ``make signoff`` ended:

::

    SIGN-OFF STEPS PASSED

Release runs
------------

``signoff run signoff/NAME.toml --release`` on run 012's databases, in
the main checkout (so ``lock`` is compared) with ``build/`` linked to the
clone's build folder and run 012's ``runs/signoff.csv``; the tile's at
16:16 on the main checkout at e1de534, whose files equal b6ebb34's but for
run 011's record, and the top's at 20:08 on 19936e3:

::

    SIGNOFF PASS ulc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` (16 items) passed at both levels against the run's figures.
``make handoff`` in the clone wrote both hand-off folders
(``HANDOFF ulc_tile PASS, 11 files`` and ``HANDOFF ulc_top PASS, 11
files``). A CI dry run on 19936e3 (clean clone, empty HOME, ``.ci/run``)
ended CI PASS.

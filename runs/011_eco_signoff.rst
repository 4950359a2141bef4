Run 011: make signoff with the ECO stage on the routed top
==========================================================

``make signoff THREADS=12 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` in a
fresh clone with an empty ``build/``, started at commit 2f71cfd
(2026-12-23 10:38 UTC). The ECO stage was still being tried on run 010's
routed top while the run went on, and the clone was brought forward three
times, each time before the run reached the ECO stage, with ``git pull``
alone and no restart of make:

- c7dc5e3 (12:51): a pin's net routed anew on DRT-1231, the ECO's route
  capped, the checked database kept where the repair session fails;
- 6d14197 (12:52): every signal net routed again from its guides;
- 81820e8 (12:53): rounds after the first repair only what sign-off would
  fail.

Those commits change ``flow/scripts/eco.sh`` and ``eco.tcl`` alone, which
only the ECO stage reads, and the stage began at 12:55 on 81820e8's
scripts. Every other stage ran on 2f71cfd's files, which equal 81820e8's
outside those two scripts.

The ECO stage, tried on run 010's routed top
--------------------------------------------

Each try ran the stage's scripts on a copy of run 010's
``6_3_detail_route.odb``. The check reads what sign-off read: setup
-20.1 ps at SS on one endpoint and hold -10.3 ps at FF, with 169 endpoints
under the 10 ps hold margin. The repair resized two registers of the setup
path (``SDFHx1`` to ``SDFHx2``), swapped pins on ten gates, and added 240
hold buffers (231 instances new or resized, 505 nets changed).

=====================================================  ==============================================
try                                                    result
=====================================================  ==============================================
setup repair with the resizer's buffering moves        RSZ-0074: no global routes in a routed database
extraction, repair and route in one session, every     812,922 violations at 40% of the first
guide kept                                             iteration, every net in track assignment
the same with the unchanged nets' guides cleared       3,134 wires in track assignment, still
                                                       466,027 violations at 20%: extraction had
                                                       dropped the router's patches in memory
extraction in a session of its own                     383 violations at 20%, then DRT-1231 at 80%
                                                       on ``u_egress.g_entry[22].stored[41]/SE``,
                                                       an unchanged register's pin
the same, new cells kept two sites from others         the same DRT-1231
that pin's net routed anew too                         first iteration passed; 1,454, 675, 616 and
                                                       573 violations after iterations 0 to 3
=====================================================  ==============================================

The stage therefore extracts in one session and repairs in another,
routes a pin's net anew on DRT-1231, and, after the repairs, routes every
signal net again from its guides, as the first route did.

Run 011
-------

Stage times at 12 threads: tile as in run 010 (detailed route 1,086 s);
top to its routed database: global route 1,088 s, detailed route 4,782 s;
ECO stage 4,388 s (check, repair, full route of round 1, check of round 2,
and round 2's repair up to its stop, below); final step 50 s.

The top's layout was the same as run 010's up to and with its tree stage
(cell and timing reports equal), and differed from its global route on:
global route added 1,511 and 3 hold buffers (451 in run 010) and ended at
+6.2 ps of setup and +12.0 ps of hold (-8.6 and +11.8 in run 010). Runs at
one thread count do not repeat exactly from global route on. The tile's
timing views equal run 010's byte for byte.

The ECO stage on run 011's routed top:

::

    ECO round 1: check build/ulc_top/6_3_detail_route.odb, margins 10 ps setup and 10 ps hold
    ECO shortfalls: 2 endpoints under 10.0 ps of setup, 166 under 10.0 ps of hold, 1 slew and 0 capacitance violations; worst setup -23.5 ps, worst hold -13.4 ps
    ECO round 1: repair 169 shortfalls
    ECO round 1: 231 instances new, moved or resized, 472 nets routed again, 0 more for pin access
    ECO round 1: 36731 signal nets routed again from their guides
    ECO round 2: check build/ulc_top/6_4_eco.round1.odb, margins 0 ps setup and 0 ps hold
    ECO shortfalls: 2 endpoints under 0.0 ps of setup, 0 under 0.0 ps of hold, 0 slew and 0 capacitance violations; worst setup -20.7 ps, worst hold 4.3 ps
    ECO round 2: repair 2 shortfalls
    ECO round 2: REPAIR FAILED on try 1, see build/ulc_top/6_4_eco.round2.try1.log; the database checked in this round stands
    ECO result: build/ulc_top/6_4_eco.round1.odb

Round 1 resized three gates of the setup paths, swapped pins on three and
added 21 hold buffers (the resizer's count; 231 instances were new or
resized), and its route was clean after seven iterations. Its sizing
reached -8.5 ps on the repair's own estimate, but the full route read the
same two endpoints at -20.7 ps again. Round 2's repair reached only -9.9 ps
on its estimate, so its openroad session was stopped by hand at 14:05,
before its second full route of about 70 minutes, which could not have
closed the miss; the stage then kept round 1's database, as it does when a
repair session fails.

Sign-off
--------

::

    SIGNOFF PASS ulc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ulc_top (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
        fail setup/func/SS: -0.020705 ns (at least 0), u_tree_p1.pair_im[9]$_DFF_P_/QN to u_tree_p1.quad_im[24]$_DFF_P_/D; 2 of 15641 endpoints miss, by 0.0311 ns in all
        fail pending/hold/*/FF: nothing fails under the pending row ulc_top:slack:hold/*/FF: remove the row

The second failing endpoint is ``u_tree_p1.quad_re[25]`` (-10.4 ps, from
``u_tree_p1.pair_re[2]``). The hold row is now removed from
``signoff/pending``. ``record`` wrote the figures to ``runs/signoff.csv``;
``lock`` is not applicable in the clone.

==========================================  ==================  ==================
item (top)                                  run 010             run 011
==========================================  ==================  ==================
setup at SS (ps)                            -20.1, 1 endpoint   -20.7, 2 endpoints
hold at FF (ps)                             -10.3, 14 endpoints +4.3
hold at TT / SS (ps)                        +8.6 / +15.5        +17.6 / +20.1
port registers off the mean clock, SS       36.7 ps             37.2 ps
clock slew at TT                            49.1 ps             54.2 ps
top registers' spread at SS (ps)            304.7               297.0
static drop, worse rail; summed             0.914%; 1.093%      0.914%; 1.093%
hold buffers, tree + global route + ECO     6,718 + 451         6,718 + 1,514 + 21
placed cells                                35,539              35,574
power (mW)                                  177.0               177.0
==========================================  ==================  ==================

The launching register of the worst path hangs four split buffers below
its branch (``clkbuf_split6172``, ``clkbuf_split6192``, ``wire6132``,
``clkbuf_split6181``) and is clocked at 678.3 ps at SS, against 388.5 ps at
the capturing ``u_tree_p1.quad_im[24]``. Sizing on the data path cannot
recover that; a later clock at the two capturing registers, or buffering
on the routed database, can.

Flat timing (``make flat-timing``, sign-off's layouts and SPEF):

=====================================  ==========  ==========
figure (ps)                            SS          FF
=====================================  ==========  ==========
setup, whole design                    -20.7       +246.1
hold at the top                        +9.7        +4.0
hold inside a tile                     +28.7       +8.2
hold out of a tile                     not listed  +11.4
hold into a tile                       not listed  not listed
=====================================  ==========  ==========

Hold out of a tile rose from -0.3 ps (run 010) to +11.4 ps: the ECO's
10 ps hold margin on the tiles' derated views covers what flat timing adds
there. Flat timing fails on sign-off's setup paths alone. The own targets
(``OWN TARGETS PASS``, the summed drop 1.093% among them) passed with
their failing runs. In the last step, ``make checks``, the four-state
simulation and the scan shift simulations of both netlists passed (4 and
20 chains), and both broken-chain runs failed as they must. ``make
signoff`` ended:

::

    SIGN-OFF STEPS FAILED: signoff-ulc_top flat-timing

The release run was not made on run 011's top, and ``make handoff`` was not
run in the clone beyond the views that ``make signoff`` builds. A CI dry
run (clean clone, empty HOME, ``.ci/run``) on 81820e8 ended CI PASS.

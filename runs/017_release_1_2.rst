Run 017: release 1.2, spare cells and the metal-only saturation ECO in one make signoff
========================================================================================

Release 1.2's base (spare cells at both levels) and its metal-only ECO
(symmetric beam saturation) were built and signed off by one uninterrupted
``make signoff THREADS=12 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` in a
fresh clone with an empty ``build/``, at commit ee17c9e, started
2026-12-25 06:52:33 UTC. The release runs (``signoff run signoff/NAME.toml
--release``, each with its own ``--out``) ran in the same clone on its
databases and its ``runs/signoff.csv``. Development sessions (a top from
this run's tree step at 5 threads, then its ECO stage at 6 threads) shared
the machine from about 08:20, so the later stage and check times are
longer than on an idle machine. The before-and-after figures are against
run 015 (release 1.1, commit b842221).

The change that decided the ECO's setup
---------------------------------------

Cause. The patch adds three levels of spare gates after the D nets of each
part's rounding registers (``u_egress.rounded``), 74 to 85 ps at SS, and a
metal-only ECO may resize nothing. On run 016's second top, part 1's least
slack there was 139 ps after the placement's repairs and 77 ps after the
tree's, and no repair touched it since it was positive; the ECO then read
+8.8 ps (flow) and +5.357 ps (sign-off) against +20 ps.

Fix (commit ee17c9e). The top's placement and its repairs up to global
route see a setup uncertainty 110 ps larger than the clock's at the 64
rounding registers' clock pins (``flow/scripts/setup_reserve.tcl``,
settings in ``flow/ulc_top.mk``); sign-off's constraints do not change.
Before the release run, the reserve's repair on run 016's second tree took
part 1 from 77.4 to 142.7 ps with three resized cells. In this run:

::

    SETUP RESERVE: 110 ps at 64 clock pins (u_egress.rounded*/CLK), setup uncertainty 138 ps there, 28 ps elsewhere
    PART 0 worst rounded D slack 182.6 at bit 14        (tree step, estimate, true constraints)
    PART 1 worst rounded D slack 173.4 at bit 29
    PART 2 worst rounded D slack 179.2 at bit 40
    PART 3 worst rounded D slack 180.3 at bit 50
    ulc_top_eco 6_final: worst slack max 79.30          (flow's final report, ECO)
    PASS  slack  ...  setup_slack_ns 0.074768           (the ECO's sign-off)

==========================================  ==================  ===================  ====================
item                                        run 015             run 016 (2nd top)    run 017
==========================================  ==================  ===================  ====================
least slack at ``rounded[*]/D``, tree step  --                  77.4 ps (part 1)     173.4 ps (part 1)
top setup at SS, sign-off                   +75.4 ps            +73.1 ps (flow)      +100.7 ps
ECO setup at SS, sign-off                   --                  +5.357 ps            +74.8 ps
==========================================  ==================  ===================  ====================

Results
-------

::

    SIGNOFF PASS ulc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ulc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ulc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    ECO LOCKED BENCH FAILS AS IT MUST: 48 beam words read 8001 where the frozen cases hold 8000, and nothing else failed
    FLAT PASS ss setup +105.0 ps
    FLAT PASS ss hold +20.0 ps
    FLAT PASS ff hold +10.1 ps
    FLAT PASS ff setup +266.3 ps
    FLAT PASS ss setup +3857.8 ps (mode shift)
    FLAT PASS ss hold +20.0 ps (mode shift)
    SIGN-OFF STEPS PASSED
    rc 0 end 2026-12-25 10:18:45

in 3 h 26 min. Every own check passed and every failing run failed as it
must (own targets with the damaged routed spares, flat timing's failing
runs in both modes, the hand-off SDC's failing run, the four-state and
scan shift simulations).

Release runs, each at 3 jobs beside the rest of the run:

::

    SIGNOFF PASS ulc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ulc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` and ``record`` (16 items) passed in all three; they took 821 s,
5,064 s and 5,414 s (drc 814, 5,057 and 5,406 s), run beside the rest of
the make and the development sessions.

Hand-off
--------

``make handoff`` in the clone after the run (1,761 s):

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

Stage times at 12 threads
-------------------------

Tile: synthesis 33 s, placement 52 s, repairs 28 s, tree 14 s and its
repairs 33 s, global route 91 s, detailed route 621 s, timing ECO stage
568 s (one round), final step 20 s, views 24 s; its sign-off beside the
top's build. Top: placement 286 s (with the spares), repairs 115 s, tree
192 s and its repairs 59 s, global route 653 s, detailed route 623 s with 0
violations, timing ECO stage 1,051 s (two rounds, each route in one try),
final step 46 s, GDS 39 s, views 52 s; sign-off about 24 min (drc 1,349 s).
Metal-only ECO: patch 23 s, route 81 s (clean at the first try), final step
44 s, GDS 40 s, views 54 s; its sign-off about 28 min.

Spare cells
-----------

::

    Spare cells: 16 clusters, 368 cells and 368 ties, INVx2 32 BUFx2 32 NAND2x1 32 NOR2x1 32 ... NOR4xp75 32 ... SDFHx1 16
    Spare cells: 62 clusters, 1434 cells and 1434 ties, INVx2 124 BUFx2 124 NAND2x1 124 NOR2x1 124 ... NOR4xp75 132 ... SDFHx1 62
    TARGET PASS spare_distance: largest distance to the nearest spare of a kind: AOI21x1 22.4 um from _19386_ at (1.6, 36.0) (limit 25 um), 0 kinds beyond
    TARGET PASS spare_distance: largest distance to the nearest spare of a kind: OR4x1 57.0 um from wire6246 at (120.5, 245.3) (limit 60 um), 0 kinds beyond
    TARGET PASS spare_pin_access: 1728 signal pins of spares, 352 open, 0 connected without the router's access point, 0 without an access point after pin_access
    TARGET PASS spare_pin_access: 6744 signal pins of spares, 1372 open, 0 connected without the router's access point, 0 without an access point after pin_access
    TARGET PASS spare_scan: 62 of 62 spare flops on a scan chain

The lines are the tile's and then the top's, the target lines from the
routed layouts (``make own-targets``). The top has 58 clusters by
bisection and reach and 4 decode clusters (run 016's second top: 61). The
spare flops' cost on the workload, from sign-off's power table
(``make spare-power-ulc_tile spare-power-ulc_top``, TT): 0.0213 mW of
internal power in a tile's 16 flops and 0.0824 mW in the top's 62, plus
their clock pins on the leaf nets (0.4915 fF each at 0.70 V and 1.0604 GHz)
0.0041 and 0.0158 mW; with the 16 tiles, 0.505 mW in all, 0.28% of the
top's 177.69 mW. Every spare gate and tie together adds 0.0005 mW of leakage
in a tile and 0.0021 mW at the top.

The ECO
-------

``eco_spares.tcl`` took one decode cluster a part (58 to 61), each 1.3 to
4.1 um from its registers' mean, and every gate within 6.5 um of its pins'
mean. The route of the 96 changed nets on M2 to M4:

::

    ECO splice: 96 nets take their new wiring, 33062 keep theirs
    ECO DRC: 0 markers on the changed nets
    ECO route: clean after try 1

The ECO's sign-off: ``frozen`` held ports, pins, pin order, outline,
placement, base layers, clock tree and V4 to M9 with 0 changes; ``goals``
read cells added, removed, moved and resized 0 each and 128 rerouted
nets (the 96 routed and the 32 emptied ties, at most 128); ``equiv``
proved the ECO's netlist equal to the patched RTL's synthesis (6,425
registers' next states, 103 outputs, 2,933 macro inputs); the patched
bench and the gate simulations passed; drc, lvs, routing and grid passed.
The masks that change are M1 to M4 and V1 to V3.

Target table of release 1.2
---------------------------

=============================================  ========================  ==============================  ==============================
item                                           release 1.1 (run 015)     release 1.2 base (run 017)      ECO (run 017)
=============================================  ========================  ==============================  ==============================
sign-off                                       PASS both levels          PASS both levels; release       PASS; release run passes
                                                                         runs pass     
setup at SS, tile / top                        +31.2 / +75.4 ps          +31.7 / +100.7 ps               top +74.8 ps
hold at FF, top; flat: top, inside, out of,    +9.99; +10.0, +7.4,       +12.0; +12.0, +10.1, +13.3,     +12.0 ps
into a tile                                    +21.1, +23.0 ps           not among the worst 5,000
top registers' clock spread at SS              49.5 ps                   45.4 ps                         45.4 ps (sign-off's skew
                                                                                                         figure 45.4 ps)
clock slew at TT / port registers off mean     49.8 / 19.6 ps            38.4 / 19.6 ps (SS; 14.8 TT,    38.4 / 19.6 ps
                                                                         13.2 FF)
top hold buffers                               2,861                     **3,113** (2,038 + 469 + 606)   no cell added
spare cells                                    none                      tile 16 clusters, 368 + 368     32 spares used: 8 INVx2, 16
                                                                         ties, 22.4 um at worst (25);    NOR4xp75, 4 NAND4xp75, 4
                                                                         top 62 clusters, 1,434 +        NAND2x1
                                                                         1,434 ties, 57.0 um (60)
cells added, moved, resized                                                                              0, 0, 0 (removed 0)
masks changed                                                                                            M1 to M4, V1 to V3; V4 to M9
                                                                                                         held by ``[frozen]``
equivalence                                                                                              ECO netlist against the
                                                                                                         patched RTL: pass
bench                                          locked bench passes       locked bench passes             patched bench passes; locked
                                                                                                         bench fails as it must
power, clock network's share                   176.58 mW, 5.86 mW        177.69 mW, 5.52 mW (3.1%)       177.71 mW, 5.52 mW
ECO stage time                                 1,857 s                   tile 568 s, top 1,051 s         104 s (patch 23 s, route 81 s)
=============================================  ========================  ==============================  ==============================

Hold at SS: +20.0 ps flat (top), +24.7 ps by the top's sign-off. The flat
hold into a tile is not among the 5,000 worst endpoints at FF (at SS its
least is +100.6 ps). The power's 1.11 mW rise over run 015 is the tiles'
(9.33 against 9.26 mW a copy) and the top's spares and hold buffers; the
clock network's figure fell by 0.34 mW.

The top's hold buffers
----------------------

The target of 3,000 is missed: the tree step added 2,038 hold buffers,
global route 469 and the timing ECO stage 606 (run 015: 2,149, 526 and
186), by class 1,245 from or to a port, 1,213 across a tile's edge, 429
other, 225 and 1 on scan paths (``make hold-classes-ulc_top``). After
detailed routing 511 endpoints were under the ECO stage's 12 ps of hold
(run 015: 224), the worst at -5.5 ps, nearly all out of the tiles into the
column trees:

::

    ECO shortfalls: 0 endpoints under 10.0 ps of setup, 511 under 12.0 ps of hold, 0 slew and 0 capacitance violations; worst setup 100.4 ps, worst hold -5.5 ps

Cause: the tiles' clock pins came earlier on the routed layout than on the
estimate that the tree was balanced on. Mean clock arrival at the 16 tiles'
pins and at the 800 column registers of the trees
(``u_tree_p*.column_*``), placement estimate with clock wires at M4 and M5
against the extracted final layout:

=========================  =================  =================  =================  =================
                           run 015 estimate   run 015 routed     run 017 estimate   run 017 routed
=========================  =================  =================  =================  =================
tiles' pins, SS / FF       278.2 / 191.3 ps   283.3 / 198.3 ps   276.9 / 190.2 ps   242.8 / 164.8 ps
column registers, SS / FF  459.1 / 291.4 ps   458.5 / 293.9 ps   453.4 / 286.7 ps   441.9 / 280.9 ps
=========================  =================  =================  =================  =================

The router took 70 um of the tiles' trunk (``clkbuf_tiles6120``'s net)
onto M7, where run 015's ran on M5 alone (158.7 um); that stage took
57.4 ps at FF against 80.6 ps in run 015.

Two further attempts, in development on this run's databases and not in a
release run:

- Clock nets held to M4 and M5 at global route (``set_routing_layers
  -clock``), from this run's tree step: global route added 1,025 hold
  buffers (751 and 274) against 469, 3,086 in all before the ECO stage,
  with 858 on top-internal paths against 375; stopped there.
- The ECO stage's first repair reads the tiles' clock drift against the
  top's registers, estimate against extraction, and puts BUFx4 stages
  ahead of the tiles' trunk while the drift exceeds half a stage
  (``flow/scripts/eco_tile_clock.tcl``): on this run's routed top,

  ::

      TILE CLOCK: extracted, the tiles' pins are -24.5 ps off the estimate against the top's registers at SS, 0 stages added
      TILE CLOCK: extracted, the tiles' pins are 3.9 ps off the estimate against the top's registers at SS, 1 stages added
      ECO round 1: 178 instances new, moved or resized, 353 nets changed, 0 more for pin access
      ECO shortfalls: 0 endpoints under 0.0 ps of setup, 0 under 8.0 ps of hold, 0 slew and 0 capacitance violations; worst setup 93.9 ps, worst hold 11.3 ps
      SIGNOFF PARTIAL ulc_top (not signed off): 8 passed; ... (--only timing): setup_slack_ns=0.093353 hold_slack_ns=0.011321

  The stage added 178 hold buffers against 606, 2,685 in all (1,245 from
  or to a port, 728 across a tile's edge, 483 other, 229 on scan paths),
  with the top's registers' clock spread at SS 45.9 ps. It cost 6.5 ps of
  setup on paths out of the tiles (+93.9 against +100.4 ps). Flat timing
  of that top with this run's tiles (``make flat-timing``, development):

  ::

      FLAT PASS ss setup +81.9 ps
      FLAT PASS ss hold +24.7 ps
      FLAT PASS ff hold +10.1 ps
      FLAT PASS ff setup +252.5 ps

  with hold at FF +11.3 ps at the top, +10.1 ps inside a tile, +15.6 ps
  out of a tile and into a tile not among the 5,000 worst endpoints. This
  is in main after ee17c9e (commit 70b4c46) and has not run in a release
  run.

Open
----

- The top's hold buffers: 3,113 in this release run against at most
  3,000 (``signoff/pending``, row ``top_hold_buffers``). Three attempts:
  this run, the clock layers held to M4 and M5 (dropped), and the ECO
  stage's tile clock correction, 2,685 in development; a release run with
  the correction is next.
- The ECO's route clean at the first try and ``nets_rerouted`` of 128 at
  its limit of 128: an ECO with more changed nets needs its own goal.
- The release runs share the figures of ``runs/signoff.csv`` that this
  run recorded (``--record``); the file in main is this run's.

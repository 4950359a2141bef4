Run 016: spare cells at both levels and the metal-only saturation ECO, development build
=========================================================================================

Release 1.2 adds spare cells to both levels and proves them on one
functional change made in metal alone, the symmetric beam saturation. This
record covers the development build that brought the spares and the ECO
flow up, at 8 threads in ``/var/cache`` (not a fresh clone, and with other
jobs on the machine): the tile and top at commit 7b7d814 (the first spare
script), the tile's timing ECO and the metal-only ECO at the commits that
followed, up to e5c92b5. It is not a release run. Release 1.2 is signed off
only by one uninterrupted ``make signoff`` at one commit, which has not run
yet.

Spares on the first build
-------------------------

The first spare script placed 16 clusters in the tile and 50 at the top
(46 by bisection, 4 decode clusters at the rounding registers):

::

    Spare cells: 16 clusters, 368 cells and 16 ties, INVx2 32 BUFx2 32 ... SDFHx1 16
    Spare cells: 50 clusters, 1158 cells and 50 ties, INVx2 100 BUFx2 100 ... NOR4xp75 108 ... SDFHx1 50

The new spare checks of the target check found three faults on this build,
each fixed in commit 17cbf89 or b2972c9:

- Every spare gate and tie had its supply pins open (736 pins in the tile,
  2,316 at the top). The script set ``dont_touch`` before ``global_connect``,
  which skips such cells (ODB-0383). The supply pins are now joined first.
- A top spare flop was sized to ``SDFHx2`` at global route. The flops are
  free by design, so the check now holds them by name and count, as scan
  flops of any drive.
- The largest distance from a top cell to a spare reached 98.9 um at
  placement and 108.4 um at route (the strip west of the SRAM and the ends
  of the side channels), against 60 um. Groups under half of
  SPARE_GROUP_CELLS were never split. Groups are now split down to a floor,
  and any cell farther than the level's reach from every cluster gets a
  cluster of its own. On run 015's placement this gave 61 clusters and a
  worst distance of 56.2 um after legalization (reach 40 um), and in the
  tile 16 clusters and 19.6 um (reach 20 um). The rebuilt tile placement
  (commit 17cbf89) passes every spare item, with 21.1 um at worst.

Tile hold
---------

The routed tile with spares read +2.4 ps of hold at FF on a scan input
(``u_lanes.lane_slot[1].u_multiply.product_im[9]/QN`` to
``u_weight_banks.bank_slot[0].direction_slot[7].chain[78]/SI``), against
+7.4 ps in run 015 and the +5 ps that hold is to keep in every class. The
hold repair at global route ended at 12.0 ps on estimated wires, and the
incremental route after it left 4.15 ps there. The tile now passes its
routed database through the timing ECO stage at 10 ps of hold:

::

    ECO shortfalls: 0 endpoints under 0.0 ps of setup, 32 under 10.0 ps of hold, ... worst hold 2.4 ps
    ECO round 2: check build/ulc_tile/6_4_eco.round1.odb, margins 0 ps setup and 8 ps hold
    ECO shortfalls: 0 endpoints under 0.0 ps of setup, 0 under 8.0 ps of hold, ... worst setup 31.2 ps, worst hold 9.9 ps

The tile's sign-off checks of function, logic, timing and routing
(``--only equiv,structure,gatesim,placement,routing,lvs,timing``) passed on
it: setup +31.2 ps at SS and hold +9.87 ps at FF, with the spares in.

The ECO's route stops on DRT-1231
---------------------------------

Runs 014 and 015 stopped the top ECO's route with DRT-1231 on pins that the
ECO had not touched, first at ``u_egress.g_entry[10].stored[65]/D``. A
probe (not committed) ran the ECO's ``detailed_route`` on run 015's routed
database with nothing changed and stopped at the same place:

::

    Completing 80% with 0 violations.
    [ERROR DRT-1231] Pin u_egress.g_entry\[10\].stored\[65\]$_DFF_P_/D does not have access point

Pin access found access points for every pin (``#stdCellPinNoAp = 0``).
During the first route a worker edge crossed the flop's D pin just ahead of
its access points (at x = 167,580 nm, gcell 294), so the router saved the
net as an M2 wire ending on the pin 9 nm short of the access point, with a
9 nm stub beyond. An ECO route rebuilds every worker from the kept wires in
its first iteration, and the worker on the near side of the edge then held
the pin with none of its access points. The first route never rebuilt that
worker. Placement is not the cause, so the fix is in the ECO: before its
route, every net whose kept wire ends on a pin so (found by
``flow/scripts/pin_access_guard.tcl``) loses its wires. On run 015's
routed top the scan found 7 such nets, both known pins among them. On this
build's top the ECO found one and routed in one try:

::

    ECO round 1: u_egress.guard_mask\[0\]$_DFF_P_/D ends a kept M2 wire at (160740 175653) short of its access points (worker shifts 2), net _00310_ routed again
    ECO round 1: incremental route, 900 signal nets to route, 30163 keep their wires
    ECO round 2: nothing short

The top's timing ECO took 910 s at 8 threads, against 1,857 s at 12
threads in run 015 with its two retries.

The metal-only ECO
------------------

The flow was first tried on run 015's routed top with spare clusters set
into its gaps (every placed cell locked, the fillers removed and put back),
then on this build's routed top:

- ``eco_spares.tcl`` mapped the 32 gates onto spares, and ``eco_route.tcl``
  held the other 31,601 nets as special nets (628,096 shapes) and routed
  the 101 changed nets in 72 s to 0 violations.
- A database built from run 015's DEF alone passed ``[frozen]`` against the
  routed database with every keep and 0 nets rerouted, so the splice
  through DEF changes nothing else.
- With ``layers`` holding M7 to M9 and V6 to V8, ``[frozen]`` passed on the
  test; with M2 and M3 held it failed on the 101 changed nets, so ``layers``
  lists the layers that must not change.

On this build's routed top, the setup slack at SS of bit 0 of part 1 (the
part with the least slack at its rounding registers) moved with the form of
the patch and the choice of spares:

============================================================  ==============
patch                                                         setup at SS
============================================================  ==============
NOR4, NOR2 zero detects, NAND4, OAI21, each gate's nearest     +21.2 ps
same with a NAND2 last, each gate's nearest spare              +0.3 ps
NAND2 last, one cluster a part                                 +20.2 ps
NAND2 last, one cluster a part, latest source on fastest pin   +24.5 ps
============================================================  ==============

Each gate's nearest spare split a part over two clusters (the NAND4 drove
4.1 fF to a NAND2 7 um away). The mapping now takes all of a part's gates
from the one cluster nearest its registers that holds every kind, and
gives the latest source (least base slack) the fastest of like pins (a
NOR4's and NAND4's A, a NAND2's B), which the kit's Liberty puts 4 to 7 ps
ahead of the slowest. The last row is the committed form:

::

    ECO group sat_1_bit: cluster 47, 2.3 um from its registers' mean
    ECO patch: 32 spares taken, 100 nets to route
    1 2.0 52.5 35.8 1251.8 ^ spare_47_NOR4xp75_1/Y (NOR4xp75_ASAP7_75t_L)
    1 1.2 33.1 22.8 1274.6 v spare_47_NAND4xp75_0/Y (NAND4xp75_ASAP7_75t_L)
    1 2.0 37.0 28.9 1303.5 ^ spare_47_NAND2x1_0/Y (NAND2x1_ASAP7_75t_L)

The route of the 100 nets took 79 s and ended with 0 violations, on M2
(139 um), M3 (324 um) and M4 (73 um) alone.

The router's checker on the ECO
-------------------------------

The ECO's sign-off on that top passed equivalence with the patched RTL, the
patched bench, gate simulation, timing and ``[frozen]`` (17 items), and
failed two checks. Its grid check found the first spare script's open
supply pins (above). Its routing check found 8 markers, each between a
changed net and a held one:

::

    fail rules/Corner_Spacing/M2: 2 in .../routing/violations.txt: _14219_ and spare_48_low at 191.077 134.325 um, net6387 and spare_48_low at 191.478 135.909 um
    fail rules/Corner_Spacing/M3: 2 in ...: _04169_ and _07984_ at 169.263 160.014 um, net6387 and spare_48_low at 191.475 135.911 um
    fail rules/Lef58EolKeepOut/M3: 3 in ...: _07978_ and _14392_ at 170.172 159.909 um, ...
    fail rules/Lef58SpacingEndOfLine/M3: 1 in ...: _07978_ and _14392_ at 170.181 159.909 um

The ECO's route had ended with 0 violations, so the router does not hold
the end-of-line and corner rules against the special shapes of the held
nets. ``drt::check_drc`` over the changed nets' box, with every net
ordinary again, gave the same 8 markers on changed nets (and markers on
held wires alone, which sign-off does not report). Three fixes were tried:

============================================  ==========================================
second route with                             result
============================================  ==========================================
a blockage on each marker, one pitch wider    2 violations the router could not clear
                                              (end-of-line keep-out against a blockage
                                              at a pin of ``spare_48_low``)
held wires within 40 nm of a marker 9 nm      every marker on a data net cleared; 1
wider                                         spacing violation left between
                                              ``_14219_`` and ``spare_48_low`` at a
                                              spare's pin
============================================  ==========================================

The last violation comes from the cluster's shared tie: taking a spare from
it reroutes the whole tie, and that route met a held wire at another
spare's pin, where the base's route had been clean. Each spare now has a
tie of its own (commit 898855c), so a taken spare leaves only its own tie
without a load and no tie is routed again. The ECO's route is now checked
by ``drt::check_drc`` after each try, with the held wires near a marker
held wider in the next, up to three tries (commit 1851973).

The second top
--------------

A second top was built from the first top's floorplan with the current
spare script (61 clusters, 1,411 spares with a tie each) on the first
tile's views, and through its timing ECO and the metal-only ECO:

::

    Spare cells: 61 clusters, 1411 cells and 1411 ties, INVx2 122 BUFx2 122 ...
    TARGET PASS spare_distance: largest distance to the nearest spare of a kind: AOI22x1 38.6 um ... (limit 60 um)
    ECO round 1: 180 instances new, moved or resized, 360 nets changed, 6 more for pin access
    ECO round 3: nothing short
    ECO patch: 32 spares taken, 96 nets to route, 32 ties left without a load

Its hold buffers were 2,068 at the tree step, 630 at global route and 185
in the timing ECO (2,883, 4 of them explicit), and the ECO stage took
1,405 s at 12 threads in two rounds with one route each. The metal-only
ECO's route with the held wires as special shapes left 11 markers, then
7, then violations that the router could not clear (the third try
stopped the stage). With the held wires as routing obstructions it was
clean at the first try:

::

    ECO route try 1
    ECO splice: 96 nets take their new wiring, 32900 keep theirs
    ECO DRC: 0 markers on the changed nets
    ECO route: clean after try 1

The ECO's setup at SS on this top was +8.8 ps at ``rounded[16]/D``,
against the +20 ps that it is to keep. The patch took 74 ps (``NOR4xp75``
31.7, ``NAND4xp75`` 23.2, ``NAND2x1`` 18.9 ps), but the base's path to
part 1's rounding registers was about 23 ps slower than on the first top:
``round_up[1]`` drove 9.2 fF at 106.5 ps.

The ECO's sign-off on the second top, without the decks
(``--only function,logic,timing,layout``), passed every check it ran, 25
of them, routing, grid, equivalence, gate simulation and ``[frozen]``
among them:

::

    PASS  grid         7 of 7 items passed, 157 s
    PASS  frozen       17 of 17 items passed, 190 s
    PASS  routing      6 of 6 items passed, 418 s
    figures: ... setup_slack_ns=0.005357 hold_slack_ns=0.009976 ...
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 128, clock_power_mw 5.73

The 128 rerouted nets are the ECO's own: 96 routed and the 32 ties that
lost their wires. DRC, LVS and the goals were not run.

The locked bench on the ECO's netlist
-------------------------------------

``make eco-locked-bench-fails`` ran the locked bench and cases on this
top's ECO netlist (the NAND2 form of the patch) with the tiles' final
netlists, built by Verilator in 912 s at 4 jobs:

::

    workload            0                        12  BENCH FAIL stopping after 12 errors
    configuration       0                        12  BENCH FAIL stopping after 12 errors
    arithmetic          0                        12  BENCH FAIL stopping after 12 errors
    meetings            0                        12  BENCH FAIL stopping after 12 errors
    ECO LOCKED BENCH FAILS AS IT MUST: 48 beam words read 8001 where the frozen cases hold 8000, and nothing else failed

The other six runs passed. With the bench's own -O3 the same build had
compiled 7 of 305 files after 55 minutes, so the netlist build now uses
Verilator's default optimization and more jobs.

Figures
-------

==========================================  ===================  ==========================
item                                        run 015 (1.1)        run 016 (development)
==========================================  ===================  ==========================
tile setup / hold, flow's final report      +31.2 / +7.4 ps      +31.2 / +9.9 ps (tile ECO)
tile placed cells                           20,404               20,831, 368 spare cells
top hold buffers at tree step               2,149                1,709
top hold buffers tree + GR + ECO            2,861                1,709 + 332 + 449
top setup / hold, flow's final report       +75.5 / +10.0 ps     +102.5 / +11.1 ps
top placed cells                            30,461               30,964, 1,158 spare cells
top ECO stage                               1,857 s (12 thr.)    910 s (8 thr.), one try
metal-only ECO setup / hold, flow's final   none                 +24.5 / +11.8 ps (first top),
                                                                 +8.8 / +11.0 ps (second top)
metal-only ECO nets routed                  none                 100 (first), 96 (second),
                                                                 M2 to M4, 79 and 91 s
top hold buffers, second top                2,861                2,068 + 630 + 185 = 2,883
==========================================  ===================  ==========================

The layout pictures in ``runs/`` are drawn from the latest routed GDS of
this run: the tile with its ECO stage and the metal-only ECO on the second
top.

Not run
-------

- The tops were built on the first tile's views, from before the tile's
  ECO, and the first with the first spare script. Neither top's own
  sign-off was run.
- The full ``make signoff`` of the base and the ECO at one commit.

Run 015: release 1.1, explicit hold buffers in the ECO and one uninterrupted make signoff
=========================================================================================

Run 014 left two items of release 1.1 open: hold at FF at the top read
+4.993 ps against the +5 ps of the release, and the release was built in
two ``make signoff`` invocations in one clone. This record covers the
probe that found why the ECO's repair counted the missing endpoint
mended, the change of commit b842221, and the release run at that commit.

Hold at FF: the cause
---------------------

The ECO's second round of run 014 read five endpoints under its 8 ps at
FF, inserted two hold buffers and ended its repair table with a worst
slack of 9.015 ps, yet the routed top read the same +4.993 ps at
``u_tree_p1.pair_re[75]$_DFF_P_/SI``. A probe session (a script outside
the flow, not committed) read run 014's database of that round
(``6_4_eco.round1.odb``) with the round's SPEF as ``eco.tcl`` reads them,
reported the endpoint's path, ran the same ``repair_timing -hold
-hold_margin 8`` and reported the path again:

::

    before:  3   13.3   47.2   46.2  318.3 v u_tree_p1.quad_im[14]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
                        55.7    9.9  328.2 v u_tree_p1.pair_re[75]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                      5.0   slack (MET)
    NEW hold11099 BUFx2_ASAP7_75t_L A=_06510_ Y=net11092
    NEW hold11100 BUFx2_ASAP7_75t_L A=_06471_ Y=net11093
    after:   3   19.6   65.4   50.8  323.0 v u_tree_p1.quad_im[14]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
                        77.7   13.9  336.9 v u_tree_p1.pair_re[75]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                     16.4   slack (MET)

No buffer went onto the endpoint's path. One of the two took another load
of the net from ``quad_im[14]``'s QN, and the resizer then timed that net
on its placement estimate in place of its extracted wire: 19.6 fF against
13.3 fF. The estimate slowed the driver by 4.6 ps and the wire by 4.0 ps,
and with the slower slew the flop's hold time fell by 2.6 ps, so the endpoint read +16.4 ps on the estimate while its routed wire, once
extracted, gave +4.993 ps again. The two other scan inputs under 8 ps
(``u_tree_p0.column_re[102]/SI`` at +5.93 ps and ``column_re[114]/SI`` at
+6.37 ps) were counted mended the same way.

The fix
-------

Commit b842221 changes the ECO's repair session (``flow/scripts/eco.tcl``,
section EXPLICIT HOLD BUFFERS). It notes the endpoints under the hold
margin before the hold repair. After the repair, each of them whose worst
hold path holds no cell that the repair inserted or resized gets BUFx2
stages at its pin by ``insert_buffer -load_pins``, one for each 10 ps short
and at most three, where its setup slack at SS leaves 30 ps a stage above
the setup margin. Output ports are left to the resizer. The new buffers
are named ``eco_hold_*``.

The repair session alone, on run 014's detailed-route database with its
first round's SPEF and margins (probe at 3 threads), repaired the 224
endpoints under 12 ps with 99 hold buffers (as ``RSZ-0032`` counts them)
and then gave 7 endpoints one explicit buffer each. The whole ECO stage at
3 threads on the same database, from ``eco.sh`` with the top's margins,
ended its second round's check at 0 endpoints under 8 ps and a worst hold
of +10.0 ps, after two retries of the first round's route for pins
without an access point; it took 5,188 s.

Release run
-----------

``make signoff THREADS=12 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` in a
fresh clone with an empty ``build/``, at commit b842221, started
2026-12-24 21:00:18 UTC and ran without a stop. Probe sessions, the ECO
development run above (3 threads, 21:06 to 22:33), the tile's release run
(3 jobs) and a CI dry run at low priority shared the machine with it, so
its stage times are longer than on an idle machine.

Repeatability against run 014: the tile's final cell report and its
sign-off figures are equal to run 014's, and so are the top's cell
reports of the tree step and of global route. The top's stages before the
ECO have the same inputs as run 014's.

The ECO stage:

::

    ECO shortfalls: 0 endpoints under 10.0 ps of setup, 224 under 12.0 ps of hold, 0 slew and 0 capacitance violations; worst setup 75.4 ps, worst hold -1.7 ps
    [INFO RSZ-0032] Inserted 99 hold buffers.
    ECO explicit hold: u_index_table.u_sram.u_macro/addr_in[1] at +9.019 ps of hold, its path unchanged by the repair: 1 BUFx2 inserted; on the estimate +23.691 ps of hold, +668.5 ps of setup (+684.2 ps before)
    ECO explicit hold: u_index_table.u_sram.u_macro/addr_in[3] at +6.511 ps of hold, its path unchanged by the repair: 1 BUFx2 inserted; on the estimate +19.291 ps of hold, +677.9 ps of setup (+690.0 ps before)
    ECO explicit hold: u_tree_p0.quad_im[22]$_DFF_P_/D at +9.315 ps of hold, its path unchanged by the repair: 1 BUFx2 inserted; on the estimate +36.761 ps of hold, +268.5 ps of setup (+310.2 ps before)
    ECO explicit hold: u_tree_p0.quad_im[25]$_DFF_P_/D at +8.071 ps of hold, its path unchanged by the repair: 1 BUFx2 inserted; on the estimate +24.626 ps of hold, +182.0 ps of setup (+194.6 ps before)
    ECO explicit hold: u_tree_p0.column_re[102]$_DFF_P_/SI at +5.965 ps of hold, its path unchanged by the repair: 1 BUFx2 inserted; on the estimate +31.228 ps of hold, +674.4 ps of setup (+695.6 ps before)
    ECO explicit hold: u_tree_p0.column_re[114]$_DFF_P_/SI at +6.195 ps of hold, its path unchanged by the repair: 1 BUFx2 inserted; on the estimate +33.522 ps of hold, +669.1 ps of setup (+695.3 ps before)
    ECO explicit hold: u_tree_p1.pair_re[75]$_DFF_P_/SI at +4.967 ps of hold, its path unchanged by the repair: 1 BUFx2 inserted; on the estimate +27.131 ps of hold, +687.9 ps of setup (+702.7 ps before)
    ECO explicit hold: 7 buffers at 7 endpoints
    ECO round 1: try 1 stopped on DRT-1231 at u_egress.g_entry\[10\].stored\[65\]$_DFF_P_/D; trying again with its net routed anew
    ECO round 1: try 2 stopped on DRT-1231 at u_tree_p0.quad_im\[40\]$_DFF_P_/D; trying again with its net routed anew
    ECO round 1: 186 instances new, moved or resized, 372 nets changed, 2 more for pin access
    ECO round 1: incremental route, 376 signal nets to route, 31242 keep their wires
    Router violations: 0
    ECO round 1: the router routed 23 of the 31242 nets with kept wires again
    ECO shortfalls: 0 endpoints under 0.0 ps of setup, 0 under 8.0 ps of hold, 0 slew and 0 capacitance violations; worst setup 75.4 ps, worst hold 10.0 ps
    ECO round 2: nothing short

One round sufficed. The route stopped twice on a pin without an access
point (the first the same pin as in run 014) and was tried again with
those nets routed anew, which the stage's time shows.

Stage times at 12 threads: tile 20 min to its views (detailed route
828 s); top placement 585 s, its repairs 145 s, tree 279 s, its repairs
79 s, global route 1,072 s, detailed route 980 s with 0 violations, ECO
stage 1,857 s (one round, three tries of its route), final step 61 s,
GDS 46 s, views 78 s; the top's sign-off run 29 min (drc 1,743 s of it).

Results
-------

::

    SIGNOFF PASS ulc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ulc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    FLAT PASS ss setup +63.1 ps
    FLAT PASS ss hold +17.7 ps
    FLAT PASS ff hold +7.4 ps
    FLAT PASS ff setup +232.9 ps
    SIGN-OFF STEPS PASSED
    rc 0 end 2026-12-24 23:55:33

in 2 h 55 min, and wrote the figures to ``runs/signoff.csv``
(``--record``). Every own check passed and every failing run failed as it
must (own targets, flat timing's failing runs, the hand-off SDC's failing
run, four-state and scan shift simulations).

The top's least hold at FF is now an SRAM input
(``u_index_table.u_sram.macro_address[7]`` to ``addr_in[7]``, +9.991 ps);
the scan hop of run 014 reads more than that. Against release 1.0 (run 012)
and run 014:

=====================================================  ======================  ===========================  ===============================
item                                                   run 012                 run 014                      run 015
=====================================================  ======================  ===========================  ===============================
top registers' clock spread at SS (final report)       299.5 ps                49.5 ps                      49.5 ps (436.7 to 486.1)
hold buffers, tree + global route + ECO                6,718 + 142 + 370       2,149 + 526 + 181 = 2,856    2,149 + 526 + 186 = 2,861
``HOLD_BUFFER_PERCENT``                                30                      10                           10
clock delay stages of the ECO                          3                       0                            0
setup at SS, top (sign-off)                            +28.1 ps                +75.5 ps                     +75.4 ps
hold at FF, top (sign-off)                             +2.7 ps                 +4.993 ps                    +9.991 ps
flat hold at FF: top, inside, out of, into a tile      +2.7, +8.2, +12.3, --   +4.99, +7.4, +21.1, +22.8    +10.0, +7.4, +21.1, +23.0 ps
clock slew at TT, top                                  56.8 ps                 49.8 ps                      49.8 ps
port registers off the mean, SS / TT / FF              36.5 / 27.8 / 22.0 ps   16.1 / 18.6 / 19.6 ps        16.1 / 18.6 / 19.6 ps
top's placed cells                                     34,611                  30,456                       30,461
power, all / top's own                                 176.592 / 22.6 mW       176.579 / 22.49 mW           176.582 / 22.49 mW
clock network power on the workload                    not recorded            5.86 mW                      5.86 mW
clock network power at the tree step (estimate)        4.751 mW                5.957 mW                     5.957 mW (the same tree)
scan enable, setup in mode shift at SS                 untimed                 +4.52 ns top, +6.02 ns tile  +4.52 ns top, +6.02 ns tile
tile: setup at SS / hold at FF                         +26.8 / +8.2 ps         +31.2 / +7.4 ps              +31.2 / +7.4 ps
static drop, top / summed                              0.913 / 1.092%          0.912 / 1.091%               0.912 / 1.091%
sign-off                                               PASS both               PASS both                    PASS both
=====================================================  ======================  ===========================  ===============================

Hold buffers are counted by ``make hold-classes-ulc_top`` on the routed
top, which now counts the ECO's ``eco_hold_*`` buffers too: 1,426 from or
to a port, 870 across a tile's edge, 322 other, 241 scan across clock
leaves and 2 scan within a leaf, 2,861 in all. The tree step and global
route are run 014's (2,149 and 526); the ECO added 179 buffers named by
the resizer (``RSZ-0032`` reports 99) and 7 explicit ones. The top's own
power is the sign-off total less its macros (154.087 mW). The tree-step
clock power is run 014's measurement: the tree step's database is the
same.

Scan enable across the tiles' edges
-----------------------------------

The tiles' timing views have no arc from ``scan_en`` to their scan
flops, so the top's sign-off times ``scan_en`` only to the tile pin. Flat
timing in mode shift (``make flat-timing
FLAT_SDC=constraints/ulc_top_shift.sdc`` with its own ``FLAT_BUILD``, on
run 015's sign-off layouts and parasitics) times the whole path from the
top's pin to the tiles' SE pins:

::

    FLAT ss setup into a tile    +3785.0 ps  scan_en -> u_tile_p0_c3/u_weight_banks.bank_slot[0].direction_slot[1].chain[11]$_DFF_P_/SE
    FLAT PASS ss setup +3785.0 ps
    FLAT PASS ss hold +17.7 ps
    FLAT PASS ff hold +7.4 ps
    FLAT PASS ff setup +4620.0 ps

The least setup of the whole flat design in mode shift is a ``scan_en``
path into a tile. For hold, every path of the flat design in mode shift
holds by at least +7.4 ps at FF (the least is inside a tile), and no path
into a tile, ``scan_en``'s included, is among the 5,000 worst hold
endpoints at SS or FF. The script's per-tile lines leave ``scan_en`` out,
so no figure of ``scan_en``'s own least hold into a tile is given. This
run of flat timing in mode shift is not part of ``make signoff``.

Release runs and hand-off
-------------------------

``signoff run signoff/NAME.toml --release``, each with its own ``--out``,
on run 015's databases at commit b842221 with run 015's
``runs/signoff.csv``: the tile's in the main checkout (3 jobs, 1,198 s),
the top's in a worktree of that commit whose parent folder links to the
locked limits, so that ``lock`` is compared (8 jobs, 2,248 s):

::

    SIGNOFF PASS ulc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` (3 items) and ``record`` (16 items) passed at both levels.
``make handoff`` in the clone wrote both folders:

::

    HANDOFF SDC PASS ulc_tile func: 232 ports at 3 corners, setup and hold within 0.01 ps of the hand-off SDC
    HANDOFF SDC PASS ulc_tile shift: 232 ports at 3 corners, setup and hold within 0.01 ps of the hand-off SDC
    HANDOFF ulc_tile PASS, 11 files in build/handoff/ulc_tile
    HANDOFF SDC PASS ulc_top func: 377 ports at 3 corners, setup and hold within 0.01 ps of the hand-off SDC
    HANDOFF SDC PASS ulc_top shift: 377 ports at 3 corners, setup and hold within 0.01 ps of the hand-off SDC
    HANDOFF ulc_top PASS, 11 files in build/handoff/ulc_top

A CI dry run on b842221 (clean clone, empty HOME, ``.ci/run``) ended CI
PASS.

Open
----

- Power on the workload is 176.582 mW against release 1.0's 176.592 mW,
  lower by 0.010 mW only. The balanced tree's clock network costs about
  1.2 mW more than release 1.0's at the tree step (estimate), which takes
  back most of what the 4,369 fewer hold buffers save. Delaying early
  leaves by a smaller driver rather than a ``BUFx4`` stage is a candidate
  and was not tried.
- The ECO stage took 1,857 s: the router's first iterations cover the
  whole layout whatever the change, and each retry for a pin without an
  access point repeats the repair session and its route.

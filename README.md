# Jalori-ULC

Jalori-ULC is the uplink DFT-beam combiner for one 100 MHz carrier of a
64T64R radio unit, on ASAP7 at 1.06 GHz (943 ps). Each subcarrier's 64
antenna ports come in as 12-bit I/Q on a 192-bit stream, and 16 beams (eight
directions in two polarizations) leave as 16-bit I/Q on a 64-bit stream. The
design is 16 hardened antenna tiles (`ulc_tile`, one column of one
polarization each) under one top (`ulc_top`) that holds the index-table SRAM,
the weight generator, the two column trees, ingress, egress and
configuration. The specification is [doc/plan.rst](doc/plan.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the review table
is [doc/design_review.rst](doc/design_review.rst) and the testbench and own
checks are described in [doc/verification.rst](doc/verification.rst).

![Routed ulc_top](runs/ulc_top_layout.png)

The picture is the latest routed top, the metal-only ECO's GDS on run
016's second development top (flow at commit 86f515c, record
`runs/016_spares_eco_development.rst`; not a release build), routing and
supply metal alone (`flow/scripts/layout_image.py`, as `make
picture-ulc_top` draws it): the 16 tiles in four rows of four, mirrored in the two
east columns, the spine between the two middle columns with the SRAM (no
layout in the kit, so it is blank) at its north end, and the supply mesh
over all.

## Targets and results

Every figure is from run 015, release 1.1: one uninterrupted `make
signoff` at 12 threads in a fresh clone at commit b842221 (record
`runs/015_release_1_1_hold.rst`), unless a row names another source.

| target | specification | result |
|---|---|---|
| clock | 943 ps at SS 0.63 V 100 C, 5% OCV, 28/8 ps uncertainty, hold also at FF | tile: setup +31.2 ps at SS, hold +7.4 ps at FF; top on the tile's views: setup +75.4 ps at SS, hold +9.99 ps at FF, +16.9 ps at TT, +17.7 ps at SS; both extracted, both modes |
| flat timing | both levels' netlists and SPEF together, setup at SS, hold at SS and FF | passes: setup +63.1 ps at SS; hold at FF at the top +10.0 ps, inside a tile +7.4 ps, out of a tile +21.1 ps, into a tile +23.0 ps (at SS +17.7, +29.4, +37.1 and +95.5 ps) |
| throughput | 8 cycles a subcarrier (11 with 3 lanes) | 8.000, bench workload run (11.000 with 3 lanes, `make sim-lanes3` on the RTL of 21166ca) |
| latency | 24 cycles at most (27 with 3 lanes) | 23, bench runs with beam_ready high (26 with 3 lanes, `make sim-lanes3` on the RTL of 21166ca) |
| SLVT share | 25% of cells at most | LVT only at both levels (`make slvt-ulc_tile slvt-ulc_top`: 0 of 20,404 and 0 of 30,461 cells SLVT) |
| tile outline | near square, 58% at the start, M1 to M5 | 71.874 x 71.820 um, 58% at the floorplan, signals M2 to M5 |
| top outline | near square, channels 10 um at most, M1 to M7, M8 and M9 power | 353.484 x 327.324 um, channels 8.0 um, signals M2 to M7, grid M1 to M9, 79.2% utilization |
| pins | every interface on the south edge, frozen order | 377 pins in the order of `flow/ulc_top/pin_order.txt` (`make targets`) |
| static IR drop | 2% per rail, 0.5% in a tile and 1.5% at the top, fed at the bumps | tile 0.179% (VDD); top 0.912% with the tiles' power counted; 1.091% summed (`make ir-sum`) |
| clock tree | skew at the port registers 5% of the period (47.15 ps), clock slew 60 ps at TT | tile 15.0 ps and 19.8 ps; top 16.1 ps at SS (18.6 at TT, 19.6 at FF) and 49.8 ps |
| slew | the kit's 320 ps | passes at both levels |
| size | about 26,000 cells a tile, 17,000 of the top's own | tile 17,306 logic cells (20,404 placed); top 22,696 of its own (23,821 synthesized), 30,461 placed |
| power | on the workload run's activity | tile 9.26 mW a copy; top 176.58 mW in all as the sign-off command counts it, 154.09 mW of it in the 16 tiles and the SRAM |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.78% and 99.69% (sign-off's coverage check passes at both levels) |
| sign-off | SIGNOFF PASS at both levels | tile: **SIGNOFF PASS**; top: **SIGNOFF PASS** |
| release | `signoff run --release` at both levels | both **SIGNOFF PASS** with the release bars: tile 28 checks passed, top 30 (lock and record among them), at commit b842221 on run 015's databases |

The top's sign-off timing rests on the tile's Liberty views, which give
each arc from the tile's longest paths, and on the SRAM's typical-only
view, derated by 10%, so paths through either are estimates there; flat
timing reads the tiles as netlists. Power and drop rest on the SRAM's
power estimate and are estimates too.

## Release 1.1

Release 1.1 is commit b842221. It recovers hold buffers at the top by a
balanced register tree, built region by region from the floorplan
(`flow/ulc_top/clock_tree.tcl`, specification section Clocking), and
changes nothing in the RTL, the outline, the pin order or the tile's
floorplan and pins. The tile was built again and signed off for its new
constraints (scan enable timed in shift mode). Its ECO stage gives
explicit hold buffers to endpoints that the resizer counted mended only
on its estimate of a changed net (specification, section Clocking, the
ECO paragraphs). Run 015 built it in one uninterrupted `make signoff`; run 014
(commit 8d27b43, record `runs/014_release_1_1.rst`) built the same tree
in two invocations and read +4.993 ps of hold at FF. Release 1.0 is
commit 19936e3 (below). Release 1.1's targets against release 1.0:

| item | release 1.0 (run 012) | release 1.1 (run 015) |
|---|---|---|
| top registers' clock spread at SS | 299.5 ps | 49.5 ps (`port_clocks.tcl`, final report) |
| hold buffers, tree + global route + ECO | 6,718 + 142 + 370 | 2,149 + 526 + 186 = 2,861 (7 of the ECO's explicit) |
| `HOLD_BUFFER_PERCENT` | 30 | 10 |
| clock delay stages of the ECO | 3 | none |
| setup at SS, top | +28.1 ps | +75.4 ps |
| hold at FF, top; flat timing at the top, inside, out of and into a tile | +2.7 ps at the top | top +9.99 ps at FF; flat timing at FF: top +10.0 ps (the same path), inside a tile +7.4 ps, out of a tile +21.1 ps, into a tile +23.0 ps |
| clock slew at TT, top | 56.8 ps | 49.8 ps |
| port registers off the mean clock, SS / TT / FF | 36.5 / 27.8 / 22.0 ps | 16.1 / 18.6 / 19.6 ps |
| top's placed cells | 34,611 | 30,461 |
| power on the workload, in all and the top's own | 176.59 mW, 22.6 mW own | 176.58 mW in all (176.592 and 176.582 mW), 22.49 mW of the top's own; the clock network takes 5.86 mW on the workload (3.3% of all, 26% of the top's own), which run 012 did not record. By `make clock-power-ulc_top` at the tree step (TT, placement estimates, default data activity) it is 4.751 mW on release 1.0's tree and 5.957 mW on release 1.1's (estimates, run 014's tree step, which run 015 repeated) |
| scan enable | untimed | timed in shift mode at both levels: setup +4.52 ns at the top and +6.02 ns in the tile at SS, hold as in mode func. Flat timing in mode shift (run 015, not part of `make signoff`) times it from the top's pin to the tiles' scan flops: setup +3.785 ns at SS |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels in one `make signoff`; release runs pass at both levels; `make handoff` wrote both folders with their SDC checks passing |

Open on release 1.1:

- **Power is lower by 0.010 mW only.** The new tree's clock network costs
  about 1.2 mW more at the tree step (estimate), with more delay stages,
  larger leaf drivers and `ICGx5` gates. That takes back most of what the
  4,369 fewer hold buffers saved. Delaying early leaves with a smaller
  driver, rather than a `BUFx4` stage, was not tried.
- **The ECO stage takes about 31 minutes at 12 threads** for 186 buffers.
  The router's first iterations cover the whole layout, and each retry
  for a pin without an access point repeats the repair and its route
  (two retries in run 015).

## Release 1.2, in progress

Release 1.2 adds spare cells to both levels and a metal-only ECO of the
top on them: beam outputs saturate symmetrically, so a beam that rounds to
-32,768 or below leaves as -32,767 (0x8001). Main holds its whole flow, but
release 1.2 is **not signed off**: the one uninterrupted `make signoff` at
one commit that builds the base and the ECO and signs both off has not run
yet. Release 1.1 (commit b842221) is the signed-off release until then.

- **Spare cells** (`flow/scripts/spares.tcl`, specification section Spare
  cells and metal-only changes): clusters of 22 gates and a scan flop,
  each with a tie of its own, placed among each level's own cells after
  global placement, with a decode cluster beside each of the top's four
  rounding-register groups.
  Gates and ties are `dont_touch`, flops are free, clocked and on the
  chains. The target check holds their kinds, counts, tie-offs, supply
  pins, distance and, on the routed layout, pin access.
- **The ECO** (`eco/`, `flow/ulc_top_eco.mk`, `signoff/ulc_top_eco.toml`):
  the RTL, model, cases and bench change by patches applied to a copy in
  `build/eco/src`; the patch is written as 32 spare gates on the routed
  top's own data nets and mapped by script, and its 96 nets are routed on
  M2 to M4 with every other net held and checked by the router's own
  checker. `make handoff` writes its views in `build/handoff/ulc_top_eco`.
- **Run 016** (development builds, record
  `runs/016_spares_eco_development.rst`): the tile with spares (commit
  7b7d814) and its new timing ECO stage (17cbf89) read +31.2 ps of setup
  and +9.9 ps of hold. Two tops were built, the first at 7b7d814 with the
  metal-only ECO at the commits up to e5c92b5, the second with the spare
  script of 898855c and the ECO route of 86f515c; their timing ECOs routed in one try after the DRT-1231 cause was
  found and removed. On the first, the metal-only ECO kept +24.5 ps of setup
  at SS, with no cell added, moved or resized, and its sign-off passed
  equivalence with the patched RTL, the patched bench, gate simulation,
  timing and `[frozen]`, and failed grid (the first spare script's open
  supply pins) and routing (8 end-of-line and corner markers against the
  held nets' special shapes). On the second, with the current spare script
  and the held wires as routing obstructions, the route was clean at the
  first try, and the top's hold buffers came to 2,883. The ECO's sign-off
  there without the decks (`--only function,logic,timing,layout`) passed
  all 25 checks it ran, routing and grid among them, with 0 cells added,
  removed, moved or resized and 128 rerouted nets, the ECO's own (setup
  +5.4 ps, hold +10.0 ps). The locked bench on the ECO's gate netlist
  fails as it must.
- **Open on release 1.2**:
  - the ECO's setup at SS was +8.8 ps on the second top (+5.4 ps by its sign-off), against +20 ps:
    the patch takes 74 to 85 ps, and the base's slack at part 1's rounding
    registers was about 83 ps there (124 ps in run 015). The base's
    repairs must hold that slack for the ECO;
  - the top's hold buffers (2,883 on the second top) lie close to the
    3,000 of the target;
  - the one uninterrupted `make signoff` of the base and the ECO.
- Flat timing in mode shift is now part of `make signoff`, with
  `scan_en`'s own least setup and hold into the tiles (+3,785.0 ps setup at
  SS and +204.8 ps hold at FF on run 015's layout).

## State

Both levels are signed off on release 1.1 (commit b842221): `signoff run`
ends SIGNOFF PASS for `ulc_tile` (26 passed) and `ulc_top` (28 passed, drc
included) on run 015, and no release 1.1 target is open. Release 1.2 is
not signed off: `signoff/pending` holds its two open rows, the
uninterrupted release run (with the ECO's drc, lvs and goals) and the
ECO's setup at SS (+5.4 ps by its sign-off on run 016's second top,
against +20 ps). Closed in release 1.2's flow: the ECO stage's DRT-1231
retries (one route a round on both development tops) and flat timing in
mode shift as a step of `make signoff`. Still open from release 1.1,
without a target that fails: the power recovery is 0.010 mW only.
Main at the time of writing does not itself hold a signed-off build: a
`make signoff` of it builds release 1.2's base and ECO.

- `make signoff` ended `SIGN-OFF STEPS PASSED` in a fresh clone at
  b842221 in one invocation (2 h 55 min at 12 threads). That covers both
  sign-off runs, flat timing and its failing runs, the hand-off SDC's
  failing run, the own targets, and the four-state and scan shift
  simulations.
- Release runs (`signoff run signoff/NAME.toml --release`) on run 015's
  databases at b842221 with run 015's `runs/signoff.csv` end SIGNOFF PASS
  at both levels (`lock` and `record` pass). `make handoff` in the clone
  wrote both hand-off folders, 11 files each. Each mode's SDC gave the
  same port slacks as the project's constraints within 0.01 ps: 232 ports
  at the tile and 377 at the top, at 3 corners.
- Least margins: the tile's hold +7.4 ps at FF (also the least of flat
  timing), the top's hold +9.99 ps at FF, and setup +31.2 ps in the tile.
  Clock slew at TT is 49.8 ps against 60 ps.
- Hold buffers at the top by path class (`make hold-classes-ulc_top`):
  1,426 from or to a port, 870 across a tile's edge, 322 other, 241 scan
  across clock leaves and 2 scan within a leaf. None sit on a pipeline of
  the sample spine or the weight bus alone.
- RTL freeze was declared at commit 3d6c84f ("Rebalance the tile's lane
  pipeline"). One RTL change followed at commit 21166ca, for a failing
  directed run (`ready_disable`), with the bench, mutants and coverage run
  again on it (specification, section RTL freeze). Runs 010 to 015 are
  built from that RTL.

## Release 1.0

Release 1.0 is commit 19936e3: run 012's `make signoff` built both levels
from its flow, and its sign-off runs, own checks and both release runs
ended in a pass. Its figures are in `runs/012_eco_skew_signoff.rst`.

## Build and test

The test command, which CI runs, is:

    make ci

It runs, for both levels, `signoff run --only lock,design,bench,mutants,coverage`,
and for the ECO the patched bench on the patched RTL;
the bench built with three lanes; the model's self-test; the tile's flow
through global placement with its constraint, placement and supply checks;
`signoff run --early` on both levels; and the floorplan and scan target
check with its failing runs on damaged layouts. Other targets:

| target | result |
|---|---|
| `make signoff` | both levels from RTL to GDS and hand-off views, their whole sign-off runs, the top's metal-only ECO with its own sign-off, and every own check |
| `make handoff-ulc_top_eco`, `make signoff-ulc_top_eco` | the metal-only ECO on the routed top, its views, and its sign-off |
| `make eco-bench`, `make eco-locked-bench-fails` | the patched bench on the patched RTL, and the locked bench on the ECO's netlist, which must fail on the changed beams alone |
| `make all` | the tile from RTL to GDS and its hand-off views |
| `make handoff-ulc_top` | the top from RTL to GDS and its hand-off views, on the tile's views |
| `make handoff` | one folder a level under `build/handoff` with GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist and the SDC of each mode (standalone, checked against the project's constraints by port slacks), checked for a missing or empty file (see `doc/integration.rst`) |
| `make hold-classes-ulc_top` | the top's hold buffers counted by path class, for one stage's database |
| `make clock-power-ulc_top` | the clock network's power at TT on one stage's database, on placement estimates |
| `make sim-all`, `make sim-lanes3` | the testbench at four and three lanes |
| `make sim-directed` | the four directed runs of requests that meet on one resource |
| `make report-psum-ulc_top` | the partial-sum paths from the outer tiles |
| `make own-targets` | every target script and its failing run on a bad input |
| `make flat-timing`, `make flat-timing-bad` | flat timing of both levels at SS and FF, and its failing runs |
| `make flat-timing-shift`, `make flat-timing-shift-bad` | the same in mode shift, with `scan_en`'s own least setup and hold into the tiles |
| `make checks` | the four-state and scan shift simulations, each with its failing run |
| `make bump-plan-ulc_top` | the sign-off feed points written from the top's grid |
| `make cases` | the test vectors in `tests/cases/`, from the model |

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
whose verdict alone signs a level off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `bc` comes from
Debian. `.ci/run` installs the Debian packages and calls `make ci`.

## Own checks

Each check fails when an input is missing, and each has a run on a bad
input that must fail. States are those of run 015's `make signoff`.

| check | where | state |
|---|---|---|
| floorplan and scan targets (outline, pin edge and order, pin and routing layers, tile orientation, channels, SRAM place, keep-outs, scan flops, enables, chains, start utilization) | `flow/scripts/check_targets.tcl`, `make targets` | passes on both levels; the damaged copies fail |
| spare cells (kinds and counts, decode clusters, ties, supply, `dont_touch`, flops, distance, pin access on the routed layout) | `flow/scripts/check_targets.tcl`, `make targets`, `make targets-spares-ulc_tile targets-spares-ulc_top` | new in release 1.2: passes on the placements of run 016 with the current spare script (tile 21.4 um at worst against 25 um, top 38.6 um against 60 um); damaged copies fail on each item; not yet run on a routed layout of the current spare script |
| flat timing in mode shift | `flow/scripts/flat_timing.tcl`, `make flat-timing-shift` | new in release 1.2: passes on run 015's layout (setup +3,785.0 ps at SS, hold +7.4 ps at FF; `scan_en` into a tile +204.8 ps at FF); held `scan_en` and a 3,000 ps period fail |
| the ECO's locked bench on its netlist | `eco/saturation_fails.py`, `make eco-locked-bench-fails` | new in release 1.2: fails as it must on the patched RTL and on run 016's ECO netlist with the tiles' netlists (48 beam words in four runs, 0x8000 to 0x8001 alone; Verilator build 912 s at 4 jobs); a passing log and a log with another difference fail the check |
| SLVT share of each level | `tests/targets/check_vt.py`, `make slvt-ulc_tile slvt-ulc_top` | 0 of 20,404 tile cells and 0 of 30,461 top cells SLVT; the damaged netlists fail |
| summed static drop | `tests/targets/check_ir_sum.py`, `make ir-sum` | passes: tile 0.179% + top 0.912% = 1.091%; doctored tile reports fail as they must |
| flat timing across the hierarchy at SS and FF | `flow/scripts/flat_timing.tcl`, `make flat-timing` | passes: setup +63.1 ps at SS; hold at FF +10.0 ps at the top, +7.4 ps inside a tile, +21.1 ps out of a tile, +23.0 ps into a tile; the runs with one tile's SPEF left out and with the period cut to 600 ps fail |
| four-state simulation after reset (Icarus, RTL) | `tests/fourstate/`, `make fourstate` | passes (100 cycles, no unknown control output); fails with the reset left out |
| scan shift simulation through every chain of the final netlists | `tests/scan/`, `make scan-ulc_tile scan-ulc_top` | tile: 4 chains of 663, 663, 663 and 662 flops pass in Icarus; top: 20 chains pass in Verilator (chains 0 to 15 of 2,651 flops through the tiles, 16 to 19 of 1,592, 1,592, 1,592 and 1,590); a netlist with one chain broken fails on that chain at both levels |
| hand-off SDC against the project's constraints, by port slacks | `flow/scripts/handoff_sdc_check.tcl`, `make handoff`, `make handoff-sdc-bad` | passes at both levels in both modes (232 and 377 ports at 3 corners); the tile's SDC with its reference pin moved fails |
| bump plan against the built grid | `flow/ulc_top/bump_plan.tcl`, `make bump-check-ulc_top` | matches; a plan with one point moved fails |
| clock arrival at the port registers, utilization | `flow/scripts/port_clocks.tcl` | run in every flow stage from the tree on |

Weaknesses of these checks are listed in the verification document,
section Weaknesses of the own checks.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, bit-exact Python model, generated vectors |
| `tests/` | four-state and scan shift simulations, target scripts |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage, level settings, pin order, bump plan |
| `designs/`, `signoff/` | design descriptions, sign-off configurations and open items |
| `doc/` | specification, interface, review table, verification |
| `runs/` | run table, run records, layout pictures, recorded figures |

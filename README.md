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

The picture is release 1.2's routed top with its metal-only ECO, the
ECO's GDS of run 017 (commit ee17c9e, record `runs/017_release_1_2.rst`),
routing and supply metal alone (`flow/scripts/layout_image.py`, as `make
picture-ulc_top` draws it): the 16 tiles in four rows of four, mirrored in the two
east columns, the spine between the two middle columns with the SRAM (no
layout in the kit, so it is blank) at its north end, and the supply mesh
over all.

## Release 1.2

Release 1.2 is commit ee17c9e. It adds spare cells to both levels and a
metal-only ECO of the top on them: beam outputs saturate symmetrically, so
a beam that rounds to -32,768 or below leaves as -32,767 (0x8001). The
RTL, outline, pin order and the tile's floorplan and pins are those of
release 1.1; the ECO's RTL is the base's with the patch of `eco/`. Run 017
built the tile, the top and the ECO and signed all three off in one
uninterrupted `make signoff THREADS=12 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`
in a fresh clone (record `runs/017_release_1_2.rst`):

    SIGNOFF PASS ulc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ulc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ulc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGN-OFF STEPS PASSED
    rc 0 end 2026-12-25 10:18:45

| item | release 1.1 (run 015) | release 1.2 base (run 017) | ECO (run 017) |
|---|---|---|---|
| sign-off | PASS both levels | PASS both levels; release runs pass at both levels (tile 28 checks, top 30, `lock` and `record` among them) | PASS; release run passes (31 checks, `lock` and `record` among them) |
| setup at SS, tile / top | +31.2 / +75.4 ps | +31.7 / +100.7 ps | top +74.8 ps |
| hold at FF, top; flat timing at the top, inside, out of and into a tile | +9.99; +10.0, +7.4, +21.1, +23.0 ps | +12.0; +12.0, +10.1, +13.3 ps, into a tile not among the 5,000 worst endpoints | +12.0 ps |
| top registers' clock spread at SS | 49.5 ps | 45.4 ps | 45.4 ps (clock tree frozen) |
| clock slew at TT / port registers off the mean clock, worst corner | 49.8 / 19.6 ps (FF) | 38.4 / 19.6 ps (SS; 14.8 at TT, 13.2 at FF) | unchanged |
| top hold buffers | 2,861 | **3,113** (2,038 + 469 + 606): target of 3,000 missed, see Open | no cell added |
| spare cells | none | tile 16 clusters, 368 spares and 368 ties, 22.4 um at worst (25 um planned); top 62 clusters (4 decode), 1,434 and 1,434, 57.0 um (60 um); an access point on every spare pin of the routed layouts | 32 spares used: 8 INVx2, 16 NOR4xp75, 4 NAND4xp75, 4 NAND2x1 |
| cells added, removed, moved, resized | | | 0, 0, 0, 0 (`[frozen]` and goals) |
| masks changed | | | M1 (via landings), V1, M2, V2, M3, V3, M4; V4 to M9, placement, base layers and the clock tree held by `[frozen]`; 128 rerouted nets, the ECO's own |
| equivalence | | | the ECO's netlist against the patched RTL's synthesis: pass |
| bench | locked bench passes | locked bench passes | patched bench and gate simulations pass; the locked bench on the ECO's netlist fails as it must (48 words 0x8000 to 0x8001, nothing else) |
| power on the workload, clock network | 176.58 mW, 5.86 mW | 177.69 mW, 5.52 mW (3.1%); spare flops 0.505 mW in all | 177.71 mW, 5.52 mW |
| ECO stage time, 12 threads | 1,857 s | tile 568 s, top 1,051 s | 104 s (patch 23 s, route 81 s, clean at the first try) |

The ECO's setup was decided by a setup reserve: the top's placement and
repairs up to global route keep 110 ps more at the 64 rounding registers
(`flow/scripts/setup_reserve.tcl`, specification section Release 1.2 ECO),
which took the least slack there from 77.4 ps (run 016) to 173.4 ps at the
tree step, and the ECO from +5.357 to +74.8 ps at sign-off.

Open on release 1.2:

- **Top hold buffers 3,113 against at most 3,000.** After detailed
  routing 511 endpoints out of the tiles were under the ECO stage's 12 ps
  (224 in run 015), since the router put 70 um of the tiles' clock trunk on
  M7 and the tiles' pins were clocked 25.4 ps earlier at FF than on the
  estimate that the tree was balanced on (run 015: 7 ps later). Clock nets
  held to M4 and M5 took 3,086 hold buffers by global route (attempt 2).
  The ECO stage now puts the tiles' clock back where the tree balanced it
  (`flow/scripts/eco_tile_clock.tcl`, attempt 3, in main after
  release 1.2): on run 017's routed top one `BUFx4` stage took the tiles' drift from -24.5 to +3.9 ps, and the stage added 178 hold buffers instead of 606, 2,685 in all, with setup +93.4 ps and hold +11.3 ps by sign-off's timing checks (`--only timing`, development), and flat timing +81.9 ps of setup at SS and +10.1 ps of hold at FF (+15.6 ps out of a tile). It has not run in a release run.
- The weaknesses of the own checks that are known (spare distance between cell centres, decode cluster placement not checked against its group, the bench stopping at 12 errors a run, no test of the ECO's mapping script) are listed in the verification document.


## Targets and results

Every figure is from run 017, release 1.2's base: one uninterrupted `make
signoff` at 12 threads in a fresh clone at commit ee17c9e (record
`runs/017_release_1_2.rst`), unless a row names another source.

| target | specification | result |
|---|---|---|
| clock | 943 ps at SS 0.63 V 100 C, 5% OCV, 28/8 ps uncertainty, hold also at FF | tile: setup +31.7 ps at SS, hold +10.1 ps at FF; top on the tile's views: setup +100.7 ps at SS, hold +12.0 ps at FF, +16.5 ps at TT, +24.7 ps at SS; both extracted, both modes |
| flat timing | both levels' netlists and SPEF together, setup at SS, hold at SS and FF | passes: setup +105.0 ps at SS; hold at FF at the top +12.0 ps, inside a tile +10.1 ps, out of a tile +13.3 ps, into a tile not among the 5,000 worst endpoints (at SS +20.0, +30.2 and +31.7 ps); mode shift: setup +3,857.8 ps at SS, `scan_en` into a tile +302.4 ps of hold at SS |
| throughput | 8 cycles a subcarrier (11 with 3 lanes) | 8.000, bench workload run (11.000 with 3 lanes, `make sim-lanes3` on the RTL of 21166ca) |
| latency | 24 cycles at most (27 with 3 lanes) | 23, bench runs with beam_ready high (26 with 3 lanes, `make sim-lanes3` on the RTL of 21166ca) |
| SLVT share | 25% of cells at most | LVT only at both levels (0 of 21,162 and 0 of 33,341 cells SLVT) |
| tile outline | near square, 58% at the start, M1 to M5 | 71.874 x 71.820 um, 58% at the floorplan, signals M2 to M5 |
| top outline | near square, channels 10 um at most, M1 to M7, M8 and M9 power | 353.484 x 327.324 um, channels 8.0 um, signals M2 to M7, grid M1 to M9, 79.4% utilization |
| pins | every interface on the south edge, frozen order | 377 pins in the order of `flow/ulc_top/pin_order.txt` (`make targets`) |
| static IR drop | 2% per rail, 0.5% in a tile and 1.5% at the top, fed at the bumps | tile 0.160%; top 0.920% with the tiles' power counted; 1.080% summed (`make ir-sum`) |
| clock tree | skew at the port registers 5% of the period (47.15 ps), clock slew 60 ps at TT | tile 9.9 ps and 18.8 ps; top 19.6 ps at SS (14.8 at TT, 13.2 at FF) and 38.4 ps |
| slew | the kit's 320 ps | passes at both levels |
| size | about 26,000 cells a tile, 17,000 of the top's own | tile 17,306 logic cells (21,162 placed, spares included); top 22,696 of its own (23,821 synthesized), 33,341 placed |
| power | on the workload run's activity | tile 9.33 mW a copy; top 177.69 mW in all as the sign-off command counts it, 155.34 mW of it in the 16 tiles and the SRAM |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.78% and 99.69% (sign-off's coverage check passes at both levels) |
| sign-off | SIGNOFF PASS at both levels | tile: **SIGNOFF PASS**; top: **SIGNOFF PASS**; the top's metal-only ECO: **SIGNOFF PASS** |
| release | `signoff run --release` at both levels | all three **SIGNOFF PASS** with the release bars: tile 28 checks passed, top 30, ECO 31 (`lock` and `record` among them), at commit ee17c9e on run 017's databases |

The top's sign-off timing rests on the tile's Liberty views, which give
each arc from the tile's longest paths, and on the SRAM's typical-only
view, derated by 10% on its delays and on its setup and hold checks, so
paths through either are estimates there; flat
timing reads the tiles as netlists. Power and drop rest on the SRAM's
power estimate and are estimates too.

## State

Release 1.2 (commit ee17c9e, run 017) is signed off at both levels and
its metal-only ECO too: one uninterrupted `make signoff` ended SIGNOFF
PASS for `ulc_tile` (27 passed), `ulc_top` (29 passed, drc included) and
`ulc_top_eco` (30 passed, drc, lvs, `[frozen]` and goals included), and
the release runs of all three pass. One release 1.2 target is open, in `signoff/pending`: the
top's hold buffers (3,113 against 3,000, section Release 1.2). Main after
ee17c9e adds the ECO stage's tile clock correction, which has run in
development only; a `make signoff` of main builds it.

- `make signoff` ended `SIGN-OFF STEPS PASSED` in a fresh clone at
  ee17c9e in one invocation (3 h 26 min at 12 threads). That covers the
  three sign-off runs, the locked bench on the ECO's netlist, flat timing
  in both modes and its failing runs, the hand-off SDC's failing run, the
  own targets, and the four-state and scan shift simulations.
- Release runs (`signoff run signoff/NAME.toml --release`) on run 017's
  databases at ee17c9e with run 017's `runs/signoff.csv`: tile 28 passed (3 jobs, 821 s), top 30 passed (3 jobs, 5,064 s) and ECO 31 passed (3 jobs, 5,414 s), each SIGNOFF PASS with `lock` and `record` passing, beside the rest of the run.
- `make handoff` in run 017's clone (1,761 s) wrote the three folders (`ulc_tile`, `ulc_top`, `ulc_top_eco`), 11 files each; each mode's SDC gave the same port slacks as the project's constraints within 0.01 ps (232 ports at the tile, 377 at the top and the ECO, 3 corners).
- Least margins: the tile's hold +10.1 ps at FF (also the least of flat
  timing), the top's hold +12.0 ps at FF, setup +31.7 ps in the tile, and
  the ECO's setup +74.8 ps. Clock slew at TT is 38.4 ps against 60 ps.
- Hold buffers at the top by path class (`make hold-classes-ulc_top`):
  1,245 from or to a port, 1,213 across a tile's edge, 429 other, 225 scan
  across clock leaves and 1 scan within a leaf.
- RTL freeze was declared at commit 3d6c84f ("Rebalance the tile's lane
  pipeline"). One RTL change followed at commit 21166ca, for a failing
  directed run (`ready_disable`), with the bench, mutants and coverage run
  again on it (specification, section RTL freeze). Runs 010 to 017 are
  built from that RTL; the ECO's RTL is it with `eco/egress.patch`.

## Release 1.1

Release 1.1 is commit b842221 (run 015, record
`runs/015_release_1_1_hold.rst`). It recovered hold buffers at the top by
a balanced register tree, built region by region from the floorplan
(`flow/ulc_top/clock_tree.tcl`), and gave the ECO stage explicit hold
buffers; both levels were signed off from one uninterrupted `make
signoff`, with release runs passing at both levels. Its figures are in the
first column of release 1.2's table above; run 012's release 1.0 figures
against it are in its record.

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
| `make spare-power-ulc_tile`, `make spare-power-ulc_top`, `make spare-power-ulc_top_eco` | the spare cells' power on the workload by kind, from a sign-off run's power table, with the spare flops' clock cost |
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
input that must fail. States are those of run 017's `make signoff`.

| check | where | state |
|---|---|---|
| floorplan and scan targets (outline, pin edge and order, pin and routing layers, tile orientation, channels, SRAM place, keep-outs, scan flops, enables, chains, start utilization) | `flow/scripts/check_targets.tcl`, `make targets` | passes on both levels; the damaged copies fail |
| spare cells (kinds and counts, decode clusters, ties, supply, `dont_touch`, flops, distance, pin access on the routed layout) | `flow/scripts/check_targets.tcl`, `make targets`, `make targets-spares-ulc_tile targets-spares-ulc_top` | passes on run 017's placements and routed layouts (largest distance at route: tile 22.4 um against 25 um, top 57.0 um against 60 um; an access point on all 1,728 tile and 6,744 top spare signal pins); damaged copies fail on each item |
| flat timing in mode shift | `flow/scripts/flat_timing.tcl`, `make flat-timing-shift` | passes on run 017 (setup +3,857.8 ps at SS, hold +10.1 ps at FF; `scan_en` into a tile +202.3 ps of hold at FF, +302.4 ps at SS); held `scan_en` and a 3,000 ps period fail |
| the ECO's locked bench on its netlist | `eco/saturation_fails.py`, `make eco-locked-bench-fails` | fails as it must on run 017's ECO netlist with the tiles' netlists (48 beam words in four runs, 0x8000 to 0x8001 alone); a passing log and a log with another difference fail the check |
| SLVT share of each level | `tests/targets/check_vt.py`, `make slvt-ulc_tile slvt-ulc_top` | 0 of 21,162 tile cells and 0 of 33,341 top cells SLVT; the damaged netlists fail |
| summed static drop | `tests/targets/check_ir_sum.py`, `make ir-sum` | passes: tile 0.160% + top 0.920% = 1.080%; doctored tile reports fail as they must |
| flat timing across the hierarchy at SS and FF | `flow/scripts/flat_timing.tcl`, `make flat-timing` | passes: setup +105.0 ps at SS; hold at FF +12.0 ps at the top, +10.1 ps inside a tile, +13.3 ps out of a tile, into a tile not among the 5,000 worst endpoints; the runs with one tile's SPEF left out and with the period cut to 600 ps fail |
| four-state simulation after reset (Icarus, RTL) | `tests/fourstate/`, `make fourstate` | passes (100 cycles, no unknown control output); fails with the reset left out |
| scan shift simulation through every chain of the final netlists | `tests/scan/`, `make scan-ulc_tile scan-ulc_top` | tile: 4 chains pass in Icarus (3,335 shift cycles); top: 20 chains pass in Verilator (13,335 shift cycles), spare flops included; a netlist with one chain broken fails on that chain at both levels |
| hand-off SDC against the project's constraints, by port slacks | `flow/scripts/handoff_sdc_check.tcl`, `make handoff`, `make handoff-sdc-bad` | passes at both levels and for the ECO in both modes (232, 377 and 377 ports at 3 corners, `make handoff` in run 017's clone); the tile's SDC with its reference pin moved fails |
| bump plan against the built grid | `flow/ulc_top/bump_plan.tcl`, `make bump-check-ulc_top` | matches; a plan with one point moved fails |
| clock arrival at the port registers, utilization | `flow/scripts/port_clocks.tcl` | run in every flow stage from the tree on |
| spare cells' power on the workload | `flow/scripts/spare_power.py`, `make spare-power-ulc_tile spare-power-ulc_top` | a figure, not a limit: run 017, spare flops 0.0254 mW a tile and 0.0983 mW at the top with their clock pins; a table without spares stops it |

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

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

The picture is release 1.3's routed top with its metal-only ECO, the
ECO's GDS of run 018 (commit fcbf22c, record `runs/018_release_1_3.rst`),
routing and supply metal alone (`flow/scripts/layout_image.py`, as `make
picture-ulc_top` draws it): the 16 tiles in four rows of four, mirrored in the two
east columns, the spine between the two middle columns with the SRAM (no
layout in the kit, so it is blank) at its north end, and the supply mesh
over all.

## Release 1.3

Release 1.3 is commit fcbf22c. Its RTL, spare cells, ECO patch, outline,
pin order and the tile's floorplan and pins are those of release 1.2; the
top is laid out again for two changes:

- The top's constraints derate the index SRAM's setup and hold checks by
  10%, as well as its delays (`constraints/ulc_top_func.sdc`,
  `constraints/ulc_top_shift.sdc`), so its 50 ps checks read 55 ps at every
  corner in the flow, sign-off, flat timing, the hand-off SDC and the ECO.
- The flow's timing ECO stage puts the tiles' clock back where the tree
  balanced it (`flow/scripts/eco_tile_clock.tcl`; specification, section
  Clocking).

The integrated top is the ECO's (`build/handoff/ulc_top_eco`): a beam that
rounds to -32,768 or below leaves as -32,767 (0x8001). Run 018 built the
tile, the top and the ECO and signed all three off in one uninterrupted
`make signoff THREADS=12 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record` in a
fresh clone (record `runs/018_release_1_3.rst`):

    SIGNOFF PASS ulc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ulc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ulc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGN-OFF STEPS PASSED
    EXIT 0, end 2026-12-25 21:45:28 UTC

| item | release 1.2 (run 017) | release 1.3 base (run 018) | ECO (run 018) |
|---|---|---|---|
| sign-off | PASS at all three; release runs pass | PASS both levels; release runs pass at both levels (tile 28 checks, top 30, `lock` and `record` among them) | PASS; release run passes (31 checks, `lock` and `record` among them) |
| setup at SS, tile / top | +31.7 / +100.7 ps; ECO +74.8 ps | +31.7 / +48.3 ps (tile's `scan_out[3]` to the `scan_out[15]` port in mode func) | top +47.1 ps (the base's `scan_out[15]` path); +77.3 ps on the patched rounding paths (target +20 ps) |
| hold at FF, top; flat timing at the top, inside, out of and into a tile | +12.0; +12.0, +10.1, +13.3 ps, into a tile not among the 5,000 worst | +10.1 (the SRAM's `we_in`, 55 ps check); +10.1, +10.1 ps, out of and into a tile not among the 5,000 worst | +10.1 ps |
| flat setup at SS | +105.0 ps | +78.2 ps (out of a tile to the `scan_out[15]` port) | not run (the base's layout with the ECO's wiring) |
| top hold buffers (target 3,000 at most) | 3,113 (2,038 + 469 + 606): missed | **2,589** (2,071 at the tree, 403 at global route, 115 in the timing ECO stage): met | no cell added |
| top registers' clock spread at SS / port registers off the mean | 45.4 / 19.6 ps | 49.0 / 19.9 ps (11.7 at TT, 10.6 at FF) | 49.1 / 20.0 ps (clock tree frozen) |
| clock slew at TT | 38.4 ps | 37.1 ps | 37.1 ps |
| spare cells | tile 16 clusters, 368 + 368 ties; top 62 clusters, 1,434 + 1,434 | tile 16 clusters, 368 + 368 ties, 22.4 um at worst (25 um planned); top 62 clusters (4 decode), 1,434 + 1,434, 57.0 um (60 um); an access point on every spare pin of the routed layouts | 32 spares used: 8 INVx2, 16 NOR4xp75, 4 NAND4xp75, 4 NAND2x1 |
| cells added, removed, moved, resized; masks changed | ECO: 0, 0, 0, 0; M1 to M4 and V1 to V3 | | 0, 0, 0, 0; M1 (via landings), V1, M2, V2, M3, V3, M4; V4 to M9, placement, base layers and the clock tree held by `[frozen]`; 128 rerouted nets, the ECO's own (at most 128) |
| equivalence, bench | ECO netlist against the patched RTL: pass; locked bench fails as it must on the ECO | locked bench passes | the ECO's netlist against the patched RTL's synthesis: pass (6,425 registers, 103 outputs); patched bench and gate simulations pass; the locked bench on the ECO's netlist fails as it must (48 words 0x8000 to 0x8001, nothing else) |
| power on the workload, clock network | 177.69 mW, 5.52 mW; ECO 177.71 mW | 177.41 mW, 5.52 mW (3.1%) | 177.43 mW, 5.52 mW |

Open on release 1.3:

- The ECO's `nets_rerouted` is 128 against its limit of 128: an ECO
  with more changed nets needs its own goal.
- The top's Liberty views give a `max_clock_tree_path` below their
  `min_clock_tree_path` at every corner (281.2 and 391.9 ps at SS in the
  ECO's view), and both below the top's registers (416.8 to 468.2 ps at SS
  in flat timing); the writer (OpenSTA's `write_timing_model`) was not
  traced. The integration notes give the registers' arrivals for the
  chip's balance instead (section Clock).
- The weaknesses of the own checks that are known (spare distance between
  cell centres, decode cluster placement not checked against its group,
  the bench stopping at 12 errors a run, no test of the ECO's mapping
  script) are listed in the verification document.

## Targets and results

Every figure is from run 018, release 1.3's base: one uninterrupted `make
signoff` at 12 threads in a fresh clone at commit fcbf22c (record
`runs/018_release_1_3.rst`), unless a row names another source.

| target | specification | result |
|---|---|---|
| clock | 943 ps at SS 0.63 V 100 C, 5% OCV, 28/8 ps uncertainty, hold also at FF | tile: setup +31.7 ps at SS, hold +10.1 ps at FF; top on the tile's views: setup +48.3 ps at SS, hold +10.1 ps at FF, +19.2 ps at TT, +25.9 ps at SS; the ECO: setup +47.1 ps, hold +10.1 ps; extracted, both modes |
| flat timing | both levels' netlists and SPEF together, setup at SS, hold at SS and FF | passes: setup +78.2 ps at SS (out of a tile to the `scan_out[15]` port); hold at FF at the top +10.1 ps (the SRAM's `we_in`), inside a tile +10.1 ps, out of and into a tile not among the 5,000 worst endpoints (at SS +25.9 ps at the top and +30.2 ps inside a tile, the rest not among the worst); mode shift: setup +3,881.5 ps at SS, `scan_en` into a tile +305.3 ps of hold at SS and +208.9 ps at FF |
| throughput | 8 cycles a subcarrier (11 with 3 lanes) | 8.000, bench workload run (11.000 with 3 lanes, `make sim-lanes3` on the RTL of 21166ca) |
| latency | 24 cycles at most (27 with 3 lanes) | 23, bench runs with beam_ready high (26 with 3 lanes, `make sim-lanes3` on the RTL of 21166ca) |
| SLVT share | 25% of cells at most | LVT only at both levels (0 of 21,162 and 0 of 32,834 cells SLVT) |
| tile outline | near square, 58% at the start, M1 to M5 | 71.874 x 71.820 um, 58% at the floorplan, signals M2 to M5 |
| top outline | near square, channels 10 um at most, M1 to M7, M8 and M9 power | 353.484 x 327.324 um, channels 8.0 um, signals M2 to M7, grid M1 to M9, 79.4% utilization |
| pins | every interface on the south edge, frozen order | 377 pins in the order of `flow/ulc_top/pin_order.txt` (`make targets`) |
| static IR drop | 2% per rail, 0.5% in a tile and 1.5% at the top, fed at the bumps | tile 0.160%; top 0.920% with the tiles' power counted; 1.080% summed (`make ir-sum`) |
| clock tree | skew at the port registers 5% of the period (47.15 ps), clock slew 60 ps at TT | tile 9.9 ps and 18.8 ps; top 19.9 ps at SS (11.7 at TT, 10.6 at FF) and 37.1 ps |
| slew | the kit's 320 ps | passes at both levels |
| size | about 26,000 cells a tile, 17,000 of the top's own | tile 17,306 logic cells (21,162 placed, spares included); top 22,696 of its own (23,821 synthesized), 32,834 placed |
| power | on the workload run's activity | tile 9.33 mW a copy; top 177.41 mW in all as the sign-off command counts it, 155.34 mW of it in the 16 tiles and the SRAM; the ECO 177.43 mW |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.78% and 99.69% (sign-off's coverage check passes at both levels) |
| sign-off | SIGNOFF PASS at both levels | tile: **SIGNOFF PASS**; top: **SIGNOFF PASS**; the top's metal-only ECO: **SIGNOFF PASS** |
| release | `signoff run --release` at both levels | all three **SIGNOFF PASS** with the release bars: tile 28 checks passed, top 30, ECO 31 (`lock` and `record` among them), at commit fcbf22c on run 018's databases |

The top's sign-off timing rests on the tile's Liberty views, which give
each arc from the tile's longest paths, and on the SRAM's typical-only
view, derated by 10% on its delays and on its setup and hold checks, so
paths through either are estimates there; flat
timing reads the tiles as netlists. Power and drop rest on the SRAM's
power estimate and are estimates too.

## State

Release 1.3 (commit fcbf22c, run 018) is signed off at both levels and
its metal-only ECO too: one uninterrupted `make signoff` ended SIGNOFF
PASS for `ulc_tile` (27 passed), `ulc_top` (29 passed, drc included) and
`ulc_top_eco` (30 passed, drc, lvs, `[frozen]` and goals included), and
the release runs of all three pass. Every release target is met;
`signoff/pending` is empty.

- `make signoff` ended `SIGN-OFF STEPS PASSED` in a fresh clone at
  fcbf22c in one invocation (3 h 18 min at 12 threads). That covers the
  three sign-off runs, the locked bench on the ECO's netlist, flat timing
  in both modes and its failing runs, the hand-off SDC's failing run, the
  own targets, and the four-state and scan shift simulations.
- Release runs (`signoff run signoff/NAME.toml --release`) on run 018's
  databases at fcbf22c with run 018's `runs/signoff.csv`: tile 28 passed (3 jobs, 857 s), top 30 passed (3 jobs, 4,527 s) and ECO 31 passed (3 jobs, 4,461 s), each SIGNOFF PASS with `lock` and `record` passing, beside the rest of the run.
- `make handoff` in run 018's clone (1,192 s) wrote the three folders (`ulc_tile`, `ulc_top`, `ulc_top_eco`), 11 files each; each mode's SDC gave the same port slacks as the project's constraints within 0.01 ps (232 ports at the tile, 377 at the top and the ECO, 3 corners).
- Least margins: the tile's hold +10.1 ps at FF, the top's hold +10.1 ps
  at FF (the SRAM's `we_in`), setup +31.7 ps in the tile, +48.3 ps at the
  top and +47.1 ps in the ECO. Clock slew at TT is 37.1 ps against
  60 ps.
- Hold buffers at the top by path class (`make hold-classes-ulc_top`):
  1,245 from or to a port, 548 across a tile's edge, 578 other and 218
  scan across clock leaves, 2,589 in all.
- RTL freeze was declared at commit 3d6c84f ("Rebalance the tile's lane
  pipeline"). One RTL change followed at commit 21166ca, for a failing
  directed run (`ready_disable`), with the bench, mutants and coverage run
  again on it (specification, section RTL freeze). Runs 010 to 018 are
  built from that RTL; the ECO's RTL is it with `eco/egress.patch`.

## Release 1.2

Release 1.2 is commit ee17c9e (run 017, record
`runs/017_release_1_2.rst`). It added spare cells to both levels and the
metal-only ECO of the top on them (symmetric beam saturation), and was
signed off at all three from one uninterrupted `make signoff`, with
release runs passing. It missed one target, the top's hold buffers
(3,113 against 3,000). Its figures are in the first column of release
1.3's table above.

## Release 1.1

Release 1.1 is commit b842221 (run 015, record
`runs/015_release_1_1_hold.rst`). It recovered hold buffers at the top by
a balanced register tree, built region by region from the floorplan
(`flow/ulc_top/clock_tree.tcl`), and gave the ECO stage explicit hold
buffers; both levels were signed off from one uninterrupted `make
signoff`, with release runs passing at both levels. Its figures against
release 1.2's are in run 017's record, and against release 1.0's in its
own.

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
input that must fail. States are those of run 018's `make signoff`.

| check | where | state |
|---|---|---|
| floorplan and scan targets (outline, pin edge and order, pin and routing layers, tile orientation, channels, SRAM place, keep-outs, scan flops, enables, chains, start utilization) | `flow/scripts/check_targets.tcl`, `make targets` | passes on both levels; the damaged copies fail |
| spare cells (kinds and counts, decode clusters, ties, supply, `dont_touch`, flops, distance, pin access on the routed layout) | `flow/scripts/check_targets.tcl`, `make targets`, `make targets-spares-ulc_tile targets-spares-ulc_top` | passes on run 018's placements and routed layouts (largest distance at route: tile 22.4 um against 25 um, top 57.0 um against 60 um; an access point on all 1,728 tile and 6,744 top spare signal pins); damaged copies fail on each item |
| flat timing in mode shift | `flow/scripts/flat_timing.tcl`, `make flat-timing-shift` | passes on run 018 (setup +3,881.5 ps at SS, hold +10.1 ps at FF; `scan_en` into a tile +208.9 ps of hold at FF, +305.3 ps at SS); held `scan_en` and a 3,000 ps period fail |
| the ECO's locked bench on its netlist | `eco/saturation_fails.py`, `make eco-locked-bench-fails` | fails as it must on run 018's ECO netlist with the tiles' netlists (48 beam words in four runs, 0x8000 to 0x8001 alone); a passing log and a log with another difference fail the check |
| SLVT share of each level | `tests/targets/check_vt.py`, `make slvt-ulc_tile slvt-ulc_top` | 0 of 21,162 tile cells and 0 of 32,834 top cells SLVT; the damaged netlists fail |
| summed static drop | `tests/targets/check_ir_sum.py`, `make ir-sum` | passes: tile 0.160% + top 0.920% = 1.080%; doctored tile reports fail as they must |
| flat timing across the hierarchy at SS and FF | `flow/scripts/flat_timing.tcl`, `make flat-timing` | passes: setup +78.2 ps at SS; hold at FF +10.1 ps at the top, +10.1 ps inside a tile, out of and into a tile not among the 5,000 worst endpoints; the runs with one tile's SPEF left out and with the period cut to 600 ps fail |
| four-state simulation after reset (Icarus, RTL) | `tests/fourstate/`, `make fourstate` | passes (100 cycles, no unknown control output); fails with the reset left out |
| scan shift simulation through every chain of the final netlists | `tests/scan/`, `make scan-ulc_tile scan-ulc_top` | tile: 4 chains pass in Icarus (3,335 shift cycles); top: 20 chains pass in Verilator (13,335 shift cycles), spare flops included; a netlist with one chain broken fails on that chain at both levels |
| hand-off SDC against the project's constraints, by port slacks | `flow/scripts/handoff_sdc_check.tcl`, `make handoff`, `make handoff-sdc-bad` | passes at both levels and for the ECO in both modes (232, 377 and 377 ports at 3 corners, `make handoff` in run 018's clone); the tile's SDC with its reference pin moved fails |
| bump plan against the built grid | `flow/ulc_top/bump_plan.tcl`, `make bump-check-ulc_top` | matches; a plan with one point moved fails |
| clock arrival at the port registers, utilization | `flow/scripts/port_clocks.tcl` | run in every flow stage from the tree on |
| spare cells' power on the workload | `flow/scripts/spare_power.py`, `make spare-power-ulc_tile spare-power-ulc_top` | a figure, not a limit: run 018, spare flops 0.0254 mW a tile and 0.0983 mW at the top with their clock pins; a table without spares stops it |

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

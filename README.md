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

The picture is the top's GDS of run 009, routing and supply metal alone
(`make picture-ulc_top`): the 16 tiles in four rows of four, mirrored in the
two east columns, the spine between the two middle columns with the SRAM
(no layout in the kit, so it is blank) at its north end, and the supply
mesh over all.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| clock | 943 ps at SS 0.63 V 100 C, 5% OCV, 28/8 ps uncertainty, hold also at FF | tile (007): setup +26.2 ps at SS, hold +7.0 ps at FF; top on the tile's views (009, commit 9e8ec52): setup +65.3 ps at SS, hold -8.9 ps at FF on 126 `ant_data` inputs, -3.9 ps at TT; both extracted, both modes | 007, 009 |
| flat timing | both levels' netlists and SPEF together, setup at SS, hold at SS and FF | fails on hold from `ant_data` into the ingress registers (-4.2 ps at SS, -7.2 ps at FF); setup +65.3 ps at SS; hold inside a tile +7.1 ps and out of a tile +4.4 ps at FF | 009 |
| throughput | 8 cycles a subcarrier (11 with 3 lanes) | 8.000 (11.000 with 3 lanes) | bench, workload run |
| latency | 24 cycles at most (27 with 3 lanes) | 23 (26 with 3 lanes) | bench, every run with beam_ready high |
| SLVT share | 25% of cells at most | 0% at both levels (0 of 20,417 and 0 of 32,839), LVT only | 007 |
| tile outline | near square, 58% at the start, M1 to M5 | 71.874 x 71.820 um, 58% at the floorplan, signals M2 to M5 | 007 |
| top outline | near square, channels 10 um at most, M1 to M7, M8 and M9 power | 353.484 x 327.324 um, channels 8.0 um, signals M2 to M7, grid M1 to M9, 79.3% utilization | 007 |
| pins | every interface on the south edge, frozen order | 377 pins in the order of `flow/ulc_top/pin_order.txt` | 007, `make targets` |
| static IR drop | 2% per rail, 0.5% in a tile and 1.5% at the top, fed at the bumps | tile 0.179% (007); top 0.913% on VSS with the tiles' power counted; 1.091% summed | 009 |
| clock tree | skew at the port registers 5% of the period, clock slew 60 ps at TT | tile passes (007); top: port registers within 23.4 ps of the mean, 2 clock pins over 60 ps at TT (worst 69.3 ps) | 009 |
| slew | the kit's 320 ps | tile passes (007); top passes | 009 |
| size | about 26,000 cells a tile, 17,000 of the top's own | tile 17,306 logic cells, top 22,433 of its own (23,549 synthesized), 32,839 placed, 299,329 over both levels | 007 |
| power | on the workload run's activity | tile 9.26 mW a copy; top 175.7 mW in all as the sign-off command counts it, 154.1 mW of it in the 16 tiles and the SRAM | 007 |
| coverage | 90% of lines and branches | tile 100% and 100%, top 99.78% and 99.69% | 007 |
| sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (007); top (009, every check but drc): SIGNOFF FAIL on clock slew at TT, hold at FF and TT, gate-level `scan_traffic` and `levels`, all in `signoff/pending` | 007, 009 |

Runs are the records in `runs/` (`runs/runs.csv` is the table). The top's
sign-off timing rests on the tile's Liberty views, which give each arc from
the tile's longest paths, and on the SRAM's typical-only view, derated by
10%, so paths through either are estimates there; flat timing reads the
tiles as netlists.

## State

- `ulc_tile` is built by make from RTL to GDS and its hand-off views, and
  its whole sign-off run passes (run 007, SIGNOFF PASS).
- `ulc_top` is built by make from RTL to GDS and its hand-off views on the
  tile's views. On run 009 (RTL of 21166ca, flow of 9e8ec52, the tile of
  run 007) sign-off without drc ends SIGNOFF FAIL: the three classes that
  failed on run 007 (`ir`, `electrical` and the port skew) now pass, and the
  open items are clock slew on two gated weight-bus pins at TT (69.3 ps),
  hold at FF and TT from `ant_data` into the ingress registers (-8.9 ps on
  126 endpoints), the directed run `scan_traffic` on the routed netlist,
  and `levels`, since the tile's sign-off report predates the RTL change.
  All stand in `signoff/pending`, so the design is not signed off. drc was
  not run on run 009, and `make signoff` has not been run end to end from a
  clean checkout.
- Flat timing of both levels together (`make flat-timing`) passed at SS
  and FF on run 007. On run 009 it fails on the same `ant_data` hold paths
  (-4.2 ps at SS, -7.2 ps at FF) and passes across the tiles' edges (+4.4 ps
  at FF out of a tile). The top's clock tree is built by its own script
  (`flow/ulc_top/clock_tree.tcl`, specification, section Clocking); its
  registers are clocked at 442.5 ps at SS on run 009, and hold repair needed
  3,643 and 634 buffers against 5,331 and 1,067 on run 007.
- RTL freeze was declared at commit 3d6c84f ("Rebalance the tile's lane
  pipeline"). One RTL change followed at commit 21166ca, for a failing
  directed run (`ready_disable`: STATUS[2] read 1 after a late disable);
  the bench, mutants and coverage were run again on it (specification,
  section RTL freeze). Run 009 is built from that RTL; the tile's layout
  and the top's rows of the targets table marked 007 are from the RTL
  before it.
  Coverage runs in CI from the freeze on.
- The project's own checks that stand beside the sign-off command are listed
  below with their state.

## Build and test

The test command, which CI runs, is:

    make ci

It runs, for both levels, `signoff run --only lock,design,bench,mutants,coverage`;
the bench built with three lanes; the model's self-test; the tile's flow
through global placement with its constraint, placement and supply checks;
`signoff run --early` on both levels; and the floorplan and scan target
check with its failing runs on damaged layouts. Other targets:

| target | result |
|---|---|
| `make signoff` | both levels from RTL to GDS and hand-off views, their whole sign-off runs, and every own check |
| `make all` | the tile from RTL to GDS and its hand-off views |
| `make handoff-ulc_top` | the top from RTL to GDS and its hand-off views, on the tile's views |
| `make handoff` | one folder a level under `build/handoff` with GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist and the SDC of each mode, checked for a missing or empty file (see `doc/integration.rst`) |
| `make sim-all`, `make sim-lanes3` | the testbench at four and three lanes |
| `make sim-directed` | the four directed runs of requests that meet on one resource |
| `make report-psum-ulc_top` | the partial-sum paths from the outer tiles |
| `make own-targets` | every target script and its failing run on a bad input |
| `make flat-timing`, `make flat-timing-bad` | flat timing of both levels at SS and FF, and its failing runs |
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
input that must fail. States are those of run 007.

| check | where | state |
|---|---|---|
| floorplan and scan targets (outline, pin edge and order, pin and routing layers, tile orientation, channels, SRAM place, keep-outs, scan flops, enables, chains, start utilization) | `flow/scripts/check_targets.tcl`, `make targets` | passes on both levels; the damaged copies fail |
| SLVT share of each level | `tests/targets/check_vt.py`, `make slvt-ulc_tile slvt-ulc_top` | 0 of 20,417 tile cells and 0 of 32,839 top cells SLVT; the damaged netlists fail |
| summed static drop | `tests/targets/check_ir_sum.py`, `make ir-sum` | fails: the top's 1.559% is over its 1.5% (pending row `ir_drop_ulc_top`); tile 0.179% and 1.738% summed pass; doctored tile reports fail as they must |
| flat timing across the hierarchy at SS and FF | `flow/scripts/flat_timing.tcl`, `make flat-timing` | fails on run 009 (hold from `ant_data` into the ingress registers, -7.2 ps at FF), passed on run 007; the runs with one tile's SPEF left out and with the period cut to 600 ps fail |
| four-state simulation after reset (Icarus, RTL) | `tests/fourstate/`, `make fourstate` | passes (100 cycles, no unknown control output); fails with the reset left out |
| scan shift simulation through every chain of the final netlists | `tests/scan/`, `make scan-ulc_tile scan-ulc_top` | tile: 4 chains of 663, 663, 663 and 662 flops pass in Icarus; top: 20 chains pass in Verilator (chains 0 to 15 of 2,651 flops through the tiles, 16 to 19 of 1,592, 1,592, 1,592 and 1,590); a netlist with one chain broken fails on that chain at both levels |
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

# SYNTHESIS
# The tile and its units are read for the tile's ports alone, so it stays a black box, as does the SRAM, which
# comes in as a Liberty cell.
ulc_top_RTL = rtl/ulc_pkg.sv rtl/ulc_phasor_rom.sv rtl/ulc_phasor_mul.sv rtl/ulc_clock_gate.sv \
  rtl/ulc_reset_pipe.sv rtl/ulc_config.sv rtl/ulc_ingress.sv rtl/ulc_sample_spine.sv \
  rtl/ulc_index_sram.sv rtl/ulc_index_table.sv rtl/ulc_column_stepper.sv rtl/ulc_weight_gen.sv \
  rtl/ulc_weight_bus.sv rtl/ulc_beam_schedule.sv rtl/ulc_column_tree.sv rtl/ulc_egress.sv \
  rtl/ulc_complex_multiply.sv rtl/ulc_sample_regs.sv rtl/ulc_weight_stepper.sv rtl/ulc_weight_banks.sv \
  rtl/ulc_lanes.sv rtl/ulc_tile.sv rtl/ulc_top.sv
ulc_top_BLACKBOXES = ulc_tile
ulc_top_FLATTEN = 1
ulc_top_PERIOD = 943

# MODES
ulc_top_MODES = func shift

# MACROS
# The tile's abstract and timing views are written by its own flow. Without the Liberty views the top is placed
# with no arcs through the tiles, so every path into or out of a tile is unconstrained.
ULC_TILE_VIEWS ?= build/ulc_tile/views
ULC_TILE_LEF ?= $(ULC_TILE_VIEWS)/ulc_tile.lef
ULC_SRAM = fakeram7_2048x39
ulc_top_MACRO_LEFS = $(PLATFORM_DIR)/lef/$(ULC_SRAM).lef $(ULC_TILE_LEF)
ulc_top_MACRO_LIBS_SS = $(PLATFORM_DIR)/lib/NLDM/$(ULC_SRAM).lib $(wildcard $(ULC_TILE_VIEWS)/ulc_tile_ss.lib)
ulc_top_MACRO_LIBS_FF = $(PLATFORM_DIR)/lib/NLDM/$(ULC_SRAM).lib $(wildcard $(ULC_TILE_VIEWS)/ulc_tile_ff.lib)
ulc_top_MACRO_GDS = build/ulc_tile/6_final.gds
ulc_top_GDS_ALLOW_EMPTY = ^$(ULC_SRAM)$$
ulc_top_MACRO_LIBS_TT = $(PLATFORM_DIR)/lib/NLDM/$(ULC_SRAM).lib $(wildcard $(ULC_TILE_VIEWS)/ulc_tile_tt.lib)

# ROUTING LAYERS
# Signals and the clock stay at or below M7, and M8 and M9 carry the supply mesh alone.
ulc_top_MIN_LAYER = M2
ulc_top_MAX_LAYER = M7
ulc_top_MIN_CLOCK_LAYER = M4

# PLACEMENT
ulc_top_PLACE_DENSITY = 0.55

# SPARE CELLS
# One cluster for each 1,500 of the top's own cells, and for each group of
# at least 375 that spans more than 60 um (half perimeter), with a decode
# cluster beside each part's rounding registers. A cell still farther than
# 40 um from every cluster, at the ends of the channels and beside the SRAM,
# gets one of its own. The target check holds every cell within 60 um
# (Manhattan) of a spare of each kind: legalization moved spares up to
# 27 um in the crowded spine on run 015's placement.
ulc_top_SPARE_GROUP_CELLS = 1500
ulc_top_SPARE_GROUP_SPAN = 60
ulc_top_SPARE_GROUP_FLOOR = 375
ulc_top_SPARE_REACH = 40
ulc_top_SPARE_DECODE_GROUPS = u_egress.rounded 16
ulc_top_SPARE_MAX_DISTANCE = 60

# SETUP RESERVE FOR THE SATURATION ECO
# Release 1.2's metal-only ECO adds three levels of spare gates after the D
# nets of each part's rounding registers (74 to 85 ps at SS in run 016), and
# may resize no cell, so the base keeps 110 ps at those D pins beyond the
# other endpoints' margins: 20 ps for the ECO's own setup target, 85 ps for
# the patch and 5 ps for the spread between the flow's and sign-off's
# figures (3.4 ps on run 016's second top). The flow's placement and
# repairs up to global route see it as a larger setup uncertainty at the
# 64 registers' clock pins (flow/scripts/setup_reserve.tcl); sign-off's
# constraints do not change. Without it, run 016's second top kept 79.5 ps
# at part 1 (u_egress.rounded[25]/D), which had 139 ps at placement and lost
# 62 ps to the clock tree, and its ECO read +8.8 ps.
ulc_top_SETUP_RESERVE_CLOCK_PINS = u_egress.rounded*/CLK
ulc_top_SETUP_RESERVE_COUNT = 64
ulc_top_SETUP_RESERVE = 110

# CLOCK TREE
# The top's tree is its own (flow/ulc_top/clock_tree.tcl): a root at the
# pin, an H of buffers to the tiles' pins, and a register tree built from
# the floorplan, one subtree in the spine and one in each side channel,
# balanced against the tiles' registers. The top's own chains are put in
# clock leaf order after the tree, which removes most shift hold misses.
# Hold repair may add buffers up to 10% of the instances: the balanced tree
# needed 1,791 and 2,113 at the tree step on two placements of run 013
# (4.7% and 5.5% of about 38,300 instances, taps included), and the
# allowance leaves room for a changed placement or tile view. The builder's
# tree of run 012 needed 6,718 under an allowance of 30%.
# The kit's 320 ps slew limit is set on every pin at
# global route, since the tile's view has none on its inputs, and the repairs
# there aim 30% under it, since extraction read long nets' wire capacitance
# 25 to 35% above the global route's estimate on the first routed top. The
# tiles' view reads hold from their longest paths, so the repairs give the
# tiles' arcs early derates of 0.90 on delays and 1.3 on checks
# (flow/scripts/block_hold_derates.tcl). make view-hold-error, over every
# pin of run 007's tile against its views written without output loads,
# asks for at most 0.917 (FF) and 0.910 (SS) on delays and at least 1.19
# (FF) and 1.24 (SS) on checks without the tile's own uncertainty. The
# 0.86 was fitted on the first routed top's four endpoints, with views that
# counted the output load twice; with it and the load-free views, run 010's
# first tree took 7,203 hold buffers at the tree step (4,103 on run 009's
# placement and views) and its global route ended at -5 ps of setup.
# The ECO stage's first repair puts the tiles' clock back where the tree
# balanced it, with at most two BUFx4 stages ahead of the tiles' trunk
# (flow/scripts/eco_tile_clock.tcl): on run 017's routed top the tiles'
# clock pins came 34.1 ps earlier at SS than on the estimate, against 11.5
# ps for the spine's registers, and the ECO stage took 606 hold buffers.
# In run 018 one stage took the drift from -18.3 to +9.5 ps, and the stage
# added 115 hold buffers (2,589 at the top in all).
# Clock nets held to M4 and M5, to route as estimated, took 3,086 hold
# buffers by global route on run 017's tree (2,507 without).
ulc_top_BACKEND_EXTRA = CLOCK_TREE_TCL=flow/ulc_top/clock_tree.tcl \
  SCAN_REORDER=1 HOLD_BUFFER_PERCENT=10 PIN_MAX_TRANSITION=320 SLEW_MARGIN=30 BLOCK_HOLD_DERATE="u_tile_* 0.90 1.3" \
  ECO_TILE_CLOCK_PINS="u_tile_*/clk" ECO_TILE_CLOCK_TRUNK="clkbuf_tiles[0-9]+" ECO_TILE_CLOCK_STAGES=2

# ECO
# The routed top is repaired to 10 ps of setup at SS and 12 ps of hold at FF
# on its extracted wires, with the tiles' early derates; a setup miss first
# gets a later clock at its capturing register (flow/scripts/eco_skew.tcl). On run 010's routed
# top this read the path of flat timing's one miss out of a tile
# (u_tile_p1_c7 psum_im[23] to u_tree_p1.column_im[23]) 4.1 ps better than
# flat timing did, so 10 ps there leaves flat timing about 5 ps, as the
# tile's own repairs leave inside it; 169 endpoints were short of it.
# The hold margin is 12 ps, since the ECO's own route takes some of it: on
# run 013's routed top, 37 endpoints repaired to 10 ps on the estimate read
# 5.9 ps at worst once their 76 nets were routed and the layout extracted
# again, against the +5 ps that the top's hold at FF is to keep.
ulc_top_ECO = 1
ulc_top_ECO_SETUP_MARGIN = 10
ulc_top_ECO_HOLD_MARGIN = 12
# Rounds after the first repair hold under 8 ps: in run 014 the first
# round's route took 7 ps from the endpoints that it repaired to 12 ps, and
# the routed top read +4.993 ps at FF against the +5 ps that its hold is to
# keep, with 7 endpoints under 10 ps. A later round changes a few nets, so
# 8 ps leaves 3 ps for its own route.
ulc_top_ECO_LATER_HOLD_MARGIN = 8

# SCAN
ulc_top_SCAN_FIRST = 16
ulc_top_SCAN_CHAINS = 4

$(eval $(call level_rules,ulc_top))

# LAYOUT PICTURE
build/ulc_top/5_repair.def: build/ulc_top/5_repair.odb
	@echo 'read_db $<' > $@.tcl
	@echo 'write_def $@' >> $@.tcl
	$(call run,ulc_top,5_repair_def,$(OPENROAD) $@.tcl)

build/ulc_top/ulc_top_placed.png: build/ulc_top/5_repair.def flow/ulc_top/layout_image.py
	$(call run,ulc_top,layout_image,MACRO_LEFS="$(ulc_top_MACRO_LEFS)" DEF=$< PNG=$@ klayout -b -r flow/ulc_top/layout_image.py)

image-ulc_top: build/ulc_top/ulc_top_placed.png

.PHONY: image-ulc_top

# PARTIAL-SUM PATHS
# Setup at SS and hold at FF from the outer north and south tiles to the tree
# inputs, on the repaired placement.
build/ulc_top/psum_paths.rpt: build/ulc_top/5_repair.odb flow/ulc_top/psum_paths.tcl
	$(ulc_top_ENV) $(OPENROAD) flow/ulc_top/psum_paths.tcl > $@ 2>&1

report-psum-ulc_top: build/ulc_top/psum_paths.rpt
	@grep -E '^PSUM|slack' $<

.PHONY: report-psum-ulc_top

# BUMP PLAN
# Sign-off feeds the top's supply at the bumps alone. Their feed points are
# written from the grid's M9 straps, and the committed copy must match the
# grid as built.
bump-plan-ulc_top: build/ulc_top/3_pdn.odb flow/ulc_top/bump_plan.tcl
	BUMP_DB=$< BUMP_TOML=signoff/ulc_top.bumps.toml $(OPENROAD) flow/ulc_top/bump_plan.tcl

BUMP_REFERENCE ?= signoff/ulc_top.bumps.toml

bump-check-ulc_top: build/ulc_top/3_pdn.odb flow/ulc_top/bump_plan.tcl
	BUMP_DB=$< BUMP_TOML=build/ulc_top/bumps.toml $(OPENROAD) flow/ulc_top/bump_plan.tcl > build/ulc_top/bumps.log 2>&1 \
	  || { tail -n 5 build/ulc_top/bumps.log; exit 1; }
	@cmp -s build/ulc_top/bumps.toml $(BUMP_REFERENCE) \
	  || { echo "$(BUMP_REFERENCE) does not match the grid; run make bump-plan-ulc_top"; exit 1; }
	@echo "bump plan matches the grid"

# A copy of the plan with the first feed point moved 0.1 nm east must not match.
bump-check-damaged-ulc_top: build/ulc_top/3_pdn.odb
	@mkdir -p build/ulc_top/targets
	awk '/"M9"/ && !done { sub(/\["M9", [0-9.]+/, "&1"); done = 1 } { print }' signoff/ulc_top.bumps.toml \
	  > build/ulc_top/targets/bumps_damaged.toml
	! cmp -s build/ulc_top/targets/bumps_damaged.toml signoff/ulc_top.bumps.toml
	! $(MAKE) --no-print-directory bump-check-ulc_top BUMP_REFERENCE=build/ulc_top/targets/bumps_damaged.toml
	@echo "damaged bump plan fails as it must"

.PHONY: bump-plan-ulc_top bump-check-ulc_top bump-check-damaged-ulc_top

# HOLD BUFFERS BY PATH CLASS
# The hold buffers of one stage's database, counted by the class of the
# path that each one sits on: make hold-classes-ulc_top HOLD_STAGE=6_2_global_route
HOLD_STAGE ?= 6_final

hold-classes-ulc_top: build/ulc_top/$(HOLD_STAGE).odb flow/scripts/hold_classes.tcl
	HOLD_DB=$< HOLD_REPORT=build/ulc_top/$(HOLD_STAGE).hold_classes.rpt $(OPENROAD) flow/scripts/hold_classes.tcl
	@cat build/ulc_top/$(HOLD_STAGE).hold_classes.rpt

.PHONY: hold-classes-ulc_top

# CLOCK NETWORK POWER
# The clock group of report_power for one stage's database at TT, on
# placement estimates (flow/scripts/clock_power.tcl), to compare trees on
# one method: make clock-power-ulc_top CLOCK_POWER_STAGE=6_1_cts
CLOCK_POWER_STAGE ?= 6_1_cts

clock-power-ulc_top: build/ulc_top/$(CLOCK_POWER_STAGE).odb flow/scripts/clock_power.tcl
	$(ulc_top_ENV) CORNERS=tt MACRO_LIBS_TT="$(ulc_top_MACRO_LIBS_TT)" CLOCK_POWER_DB=$< \
	  CLOCK_POWER_REPORT=build/ulc_top/$(CLOCK_POWER_STAGE).clock_power.rpt $(OPENROAD) flow/scripts/clock_power.tcl

.PHONY: clock-power-ulc_top

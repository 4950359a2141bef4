SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

# TOOLS
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit
PYTHON ?= python3
KLAYOUT ?= klayout
export TMPDIR := /tmp

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_USE_VT := LVT
include $(PLATFORM_DIR)/config.mk
export FLOW_HOME PLATFORM_DIR

# DESIGN
LANES ?= 4

# SYNTHESIS
# Only LVT is offered to ABC. SLVT is capped per level, so it is left to the
# later repair steps that count the share.
SYNTH_LIBS = $(subst PLACEHOLDER,L,$(WC_NLDM_LIB_FILES_T))
SYNTH_DFF_LIB = $(subst PLACEHOLDER,L,$(WC_NLDM_DFF_LIB_FILE_T))
SYNTH_ABC_SCRIPT ?= abc_speed.script
SYNTH_BOOTH ?= 1

# PHYSICAL
# The scan twins are swapped in by script, so SDF stays usable for sizing.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN*
CORNERS = ss ff
export LIBS_SS = $(WC_NLDM_LIB_FILES)
export LIBS_FF = $(BC_NLDM_LIB_FILES)
export LIBS_TT = $(TC_NLDM_LIB_FILES)

# CLOCK TREE
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L

# TIMING REPAIR AFTER THE TREE
# Hold is repaired on estimated wires, which the extracted layout reads about
# 5 ps worse, and flat timing of the top loses another 4 to 6 ps against the
# tile alone. The hold margin covers both.
SETUP_MARGIN = 10
HOLD_MARGIN = 12

# ECO ON THE ROUTED DATABASE
# A level whose LEVEL_ECO is 1 (ulc_top_ECO) passes its routed database through the ECO
# stage, with its margins in ps on the extracted wires and its rounds of
# repair and routing. At 0 the stage repairs only what sign-off would fail.
# Rounds after the first check and repair hold against ECO_LATER_HOLD_MARGIN
# and setup against 0.
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 0
ECO_LATER_HOLD_MARGIN ?= 0
ECO_ROUNDS ?= 2

VIEW_STAGES = 2_floorplan.odb 3_pdn.odb 5_repair.odb 6_final.odb

# Runs a stage with its log and its wall time beside the result: $(call run,LEVEL,STAGE,COMMAND)
define run
@mkdir -p build/$(1)/logs
@echo "[$(1)] $(2)"
@start=$$(date +%s); \
$(3) > build/$(1)/logs/$(2).log 2>&1 || { tail -n 30 build/$(1)/logs/$(2).log; exit 1; }; \
echo "$(2) $$(( $$(date +%s) - start )) s at $(THREADS) threads" > build/$(1)/logs/$(2).time; \
cat build/$(1)/logs/$(2).time
endef

# Rewritten only when its text changes, so a stage reruns on a changed setting: $(call settings,FILE,TEXT)
define settings
@mkdir -p $(dir $(1))
@echo '$(2)' | cmp -s - $(1) || echo '$(2)' > $(1)
endef

# LEVEL RULES
# A level sets its RTL, modes, layers and the like under its own prefix
# (ulc_tile_RTL) and then calls $(eval $(call level_rules,LEVEL)). Each mode
# has constraints/LEVEL_MODE.sdc, and the flow times the func mode.
define level_rules
$(1)_ENV = LEVEL=$(1) LEVEL_BUILD=build/$(1) LEVEL_DIR=flow/$(1) \
  SDC=constraints/$(1)_func.sdc CORNERS="$(CORNERS)" FLOW_DONT_USE="$(FLOW_DONT_USE)" \
  MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_LIBS_SS="$$($(1)_MACRO_LIBS_SS)" MACRO_LIBS_FF="$$($(1)_MACRO_LIBS_FF)" \
  MIN_ROUTING_LAYER=$$($(1)_MIN_LAYER) MAX_ROUTING_LAYER=$$($(1)_MAX_LAYER) MIN_CLK_ROUTING_LAYER=$$($(1)_MIN_CLOCK_LAYER) \
  PLACE_DENSITY=$$($(1)_PLACE_DENSITY) SCAN_FIRST=$$($(1)_SCAN_FIRST) SCAN_CHAINS=$$($(1)_SCAN_CHAINS) \
  SPARE_GROUP_CELLS=$$($(1)_SPARE_GROUP_CELLS) SPARE_GROUP_SPAN=$$($(1)_SPARE_GROUP_SPAN) \
  SPARE_GROUP_FLOOR=$$($(1)_SPARE_GROUP_FLOOR) SPARE_REACH=$$($(1)_SPARE_REACH) \
  SPARE_DECODE_GROUPS="$$($(1)_SPARE_DECODE_GROUPS)" SETUP_RESERVE_CLOCK_PINS="$$($(1)_SETUP_RESERVE_CLOCK_PINS)" \
  SETUP_RESERVE=$$($(1)_SETUP_RESERVE) SETUP_RESERVE_COUNT=$$($(1)_SETUP_RESERVE_COUNT)

$(1)_ECO_SETUP_MARGIN ?= $(ECO_SETUP_MARGIN)
$(1)_ECO_HOLD_MARGIN ?= $(ECO_HOLD_MARGIN)
$(1)_ECO_LATER_HOLD_MARGIN ?= $(ECO_LATER_HOLD_MARGIN)
$(1)_ECO_ROUNDS ?= $(ECO_ROUNDS)

build/$(1)/synth.vars: FORCE
	$$(call settings,$$@,LANES=$(LANES) BOOTH=$(SYNTH_BOOTH) ABC=$(SYNTH_ABC_SCRIPT) RTL=$$($(1)_RTL) BLACKBOXES=$$($(1)_BLACKBOXES) FLATTEN=$$($(1)_FLATTEN) PERIOD=$$($(1)_PERIOD))

build/$(1)/physical.vars: FORCE
	$$(call settings,$$@,$$($(1)_ENV))

# Settings of the stages from the clock tree on, kept apart so that a change
# there does not rebuild the floorplan.
$(1)_BACKEND_ENV = CTS_BUFFERS="$(CTS_BUFFERS)" CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) \
  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) $$($(1)_BACKEND_EXTRA)

build/$(1)/backend.vars: FORCE
	$$(call settings,$$@,$$(strip $$($(1)_BACKEND_ENV)))

build/$(1)/1_synth.v: $$($(1)_RTL) $$($(1)_MACRO_LIBS_SS) flow/scripts/synth.tcl build/$(1)/synth.vars
	$$(call run,$(1),1_synth,LEVEL=$(1) LEVEL_BUILD=build/$(1) LANES=$(LANES) SYNTH_RTL="$$($(1)_RTL)" \
	  SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_FLATTEN=$$($(1)_FLATTEN) CLOCK_PERIOD=$$($(1)_PERIOD) \
	  SYNTH_LIBS="$$(SYNTH_LIBS)" SYNTH_DFF_LIB="$$(SYNTH_DFF_LIB)" MACRO_LIBS="$$($(1)_MACRO_LIBS_SS)" \
	  SYNTH_ABC_SCRIPT=$(SYNTH_ABC_SCRIPT) SYNTH_BOOTH=$(SYNTH_BOOTH) $(YOSYS) -c flow/scripts/synth.tcl)

build/$(1)/2_floorplan.odb: build/$(1)/1_synth.v constraints/$(1)_func.sdc $$($(1)_MACRO_LEFS) build/$(1)/physical.vars \
  flow/scripts/floorplan.tcl flow/scripts/corners.tcl flow/scripts/scan_swap.tcl $$(wildcard flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl)
	$$(call run,$(1),2_floorplan,$$($(1)_ENV) $$(OPENROAD) flow/scripts/floorplan.tcl)

build/$(1)/3_pdn.odb: build/$(1)/2_floorplan.odb flow/scripts/pdn.tcl $$(wildcard flow/$(1)/pdn.tcl flow/$(1)/pdn_finish.tcl)
	$$(call run,$(1),3_pdn,$$($(1)_ENV) $$(OPENROAD) flow/scripts/pdn.tcl)

build/$(1)/4_place.odb: build/$(1)/3_pdn.odb flow/scripts/place.tcl flow/scripts/spares.tcl flow/scripts/spare_plan.tcl flow/scripts/scan_stitch.tcl
	$$(call run,$(1),4_place,$$($(1)_ENV) $$(OPENROAD) flow/scripts/place.tcl)

build/$(1)/5_repair.odb: build/$(1)/4_place.odb flow/scripts/repair.tcl
	$$(call run,$(1),5_repair,$$($(1)_ENV) $$(OPENROAD) flow/scripts/repair.tcl)

build/$(1)/6_1_cts.odb: build/$(1)/5_repair.odb build/$(1)/backend.vars flow/scripts/cts.tcl flow/scripts/cts_repair.tcl \
  flow/scripts/scan_paths.tcl flow/scripts/port_clocks.tcl flow/scripts/clock_arrival.tcl flow/scripts/block_hold_derates.tcl \
  $$(wildcard flow/$(1)/clock_tree.tcl)
	$$(call run,$(1),6_1_tree,$$($(1)_ENV) $$($(1)_BACKEND_ENV) $$(OPENROAD) flow/scripts/cts.tcl)
	$$(call run,$(1),6_1_cts,$$($(1)_ENV) $$($(1)_BACKEND_ENV) $$(OPENROAD) flow/scripts/cts_repair.tcl)

build/$(1)/6_2_global_route.odb: build/$(1)/6_1_cts.odb flow/scripts/global_route.tcl flow/scripts/block_hold_derates.tcl \
  flow/scripts/port_clocks.tcl flow/scripts/clock_arrival.tcl
	$$(call run,$(1),6_2_global_route,$$($(1)_ENV) $$($(1)_BACKEND_ENV) $$(OPENROAD) flow/scripts/global_route.tcl)

build/$(1)/6_3_detail_route.odb: build/$(1)/6_2_global_route.odb flow/scripts/detail_route.tcl
	$$(call run,$(1),6_3_detail_route,$$($(1)_ENV) $$($(1)_BACKEND_ENV) $$(OPENROAD) flow/scripts/detail_route.tcl)

# The ECO stage extracts the routed layout and repairs what is short of the
# level's ECO margins on the extracted wires (flow/scripts/eco.tcl); where
# nothing is short, it writes the routed database unchanged.
build/$(1)/eco.vars: FORCE
	$$(call settings,$$@,ECO_SETUP_MARGIN=$$($(1)_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$$($(1)_ECO_HOLD_MARGIN) ECO_LATER_HOLD_MARGIN=$$($(1)_ECO_LATER_HOLD_MARGIN) ECO_ROUNDS=$$($(1)_ECO_ROUNDS))

build/$(1)/6_4_eco.odb: build/$(1)/6_3_detail_route.odb build/$(1)/eco.vars flow/scripts/eco.sh flow/scripts/eco.tcl \
  flow/scripts/pin_access_guard.tcl flow/scripts/eco_skew.tcl flow/scripts/scan_paths.tcl flow/scripts/block_hold_derates.tcl
	$$(call run,$(1),6_4_eco,$$($(1)_ENV) $$($(1)_BACKEND_ENV) ECO_SETUP_MARGIN=$$($(1)_ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$$($(1)_ECO_HOLD_MARGIN) ECO_LATER_HOLD_MARGIN=$$($(1)_ECO_LATER_HOLD_MARGIN) ECO_ROUNDS=$$($(1)_ECO_ROUNDS) \
	  flow/scripts/eco.sh $$(OPENROAD))

# The database and DEF are written before extraction, which drops the
# router's patches. The netlist and SPEF come from the same session.
$(1)_FINAL_INPUT = build/$(1)/$$(if $$(filter 1,$$($(1)_ECO)),6_4_eco.odb,6_3_detail_route.odb)

build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef &: $$($(1)_FINAL_INPUT) \
  flow/scripts/final.tcl flow/scripts/port_clocks.tcl flow/scripts/clock_arrival.tcl
	$$(call run,$(1),6_final,$$($(1)_ENV) $$($(1)_BACKEND_ENV) FINAL_INPUT=$$($(1)_FINAL_INPUT) $$(OPENROAD) flow/scripts/final.tcl)

# Hardened blocks come in from their own GDS. The SRAM has no layout in the
# kit, so its cell is allowed to stay empty, as the kit's own flow does.
build/$(1)/6_final.gds: build/$(1)/6_final.def flow/scripts/gds.py $$($(1)_MACRO_GDS)
	$$(call run,$(1),6_gds,ADDITIONAL_LEFS="$$(ADDITIONAL_LEFS) $$($(1)_MACRO_LEFS)" GDS_FILES="$$(GDS_FILES) $$($(1)_MACRO_GDS)" \
	  GDS_ALLOW_EMPTY="$$(or $$($(1)_GDS_ALLOW_EMPTY),^$$$$)" \
	  $$(KLAYOUT) -zz -rd design_name=$(1) -rd def_file=build/$(1)/6_final.def -rd gds_file=$$@ -r flow/scripts/gds.py)

# The layout picture of the README, routing and supply metal alone.
runs/$(1)_layout.png: build/$(1)/6_final.gds flow/scripts/layout_image.py
	$$(call run,$(1),picture,$$(KLAYOUT) -zz -rd gds_file=$$< -rd png_file=$$@ -r flow/scripts/layout_image.py)

# The views come from the latest legal database and the functional SDC
# without its driving cells and output loads, one corner a session: the
# writer counts an input's driving cell into every arc from it, and a set
# load at an output on top of the load that the view's table is read at
# (clock-to-output 12 to 14 ps long at FF, read by make view-hold-error on
# run 007's tile). Global placement is
# skipped, since its cells may still overhang the core. A hand-off or a
# sign-off run always takes the final database, even where an earlier one is
# all that exists yet.
$(1)_HANDOFF_GOAL = $$(filter all handoff handoff-$(1) signoff signoff-%,$$(or $$(MAKECMDGOALS),all))
$(1)_VIEW_DB ?= $$(if $$($(1)_HANDOFF_GOAL),build/$(1)/6_final.odb,$$(or $$(lastword $$(wildcard $$(addprefix build/$(1)/,$$(VIEW_STAGES)))),build/$(1)/5_repair.odb))

build/$(1)/views/$(1).sdc: constraints/$(1)_func.sdc
	@mkdir -p $$(@D)
	grep -v -e set_driving_cell -e set_load $$< > $$@

# The routed database is timed with its extracted parasitics.
$(1)_VIEW_SPEF = $$(if $$(filter %/6_final.odb,$$($(1)_VIEW_DB)),build/$(1)/6_final.spef)

build/$(1)/views/$(1).lef build/$(1)/views/$(1)_ss.lib build/$(1)/views/$(1)_ff.lib build/$(1)/views/$(1)_tt.lib &: \
  $$($(1)_VIEW_DB) $$($(1)_VIEW_SPEF) build/$(1)/views/$(1).sdc flow/scripts/views.tcl
	$$(call run,$(1),views_ss,$$($(1)_ENV) CORNERS=ss VIEW_DB=$$($(1)_VIEW_DB) VIEW_SPEF=$$($(1)_VIEW_SPEF) $$(OPENROAD) flow/scripts/views.tcl)
	$$(call run,$(1),views_ff,$$($(1)_ENV) CORNERS=ff VIEW_DB=$$($(1)_VIEW_DB) VIEW_SPEF=$$($(1)_VIEW_SPEF) $$(OPENROAD) flow/scripts/views.tcl)
	$$(call run,$(1),views_tt,$$($(1)_ENV) MACRO_LIBS_TT="$$($(1)_MACRO_LIBS_TT)" CORNERS=tt VIEW_DB=$$($(1)_VIEW_DB) VIEW_SPEF=$$($(1)_VIEW_SPEF) $$(OPENROAD) flow/scripts/views.tcl)

synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
pdn-$(1): build/$(1)/3_pdn.odb
place-$(1): build/$(1)/4_place.odb
repair-$(1): build/$(1)/5_repair.odb
cts-$(1): build/$(1)/6_1_cts.odb
global-route-$(1): build/$(1)/6_2_global_route.odb
detail-route-$(1): build/$(1)/6_3_detail_route.odb
eco-$(1): build/$(1)/6_4_eco.odb
final-$(1): build/$(1)/6_final.odb
gds-$(1): build/$(1)/6_final.gds
picture-$(1): runs/$(1)_layout.png
views-$(1): build/$(1)/views/$(1).lef build/$(1)/views/$(1)_ss.lib build/$(1)/views/$(1)_ff.lib build/$(1)/views/$(1)_tt.lib
handoff-$(1): gds-$(1) views-$(1) build/$(1)/views/$(1).sdc

# Flow checks through global placement, each read from the tool's own report.
ci-$(1): build/$(1)/4_place.odb
	@rm -rf build/$(1)/ci
	@mkdir -p build/$(1)/ci
	@for mode in $$($(1)_MODES); do \
	  echo "[$(1)] ci $$$$mode"; \
	  $$($(1)_ENV) MODE=$$$$mode $$(OPENROAD) flow/scripts/ci_constraints.tcl > build/$(1)/ci/$$$$mode.log 2>&1 || true; \
	done
	@echo "[$(1)] ci layout"
	@$$($(1)_ENV) $$(OPENROAD) flow/scripts/ci_layout.tcl > build/$(1)/ci/layout.log 2>&1 || true
	$$(PYTHON) flow/scripts/ci_verdict.py build/$(1)/ci $$($(1)_MODES)

# A script of one's own in the level's environment, e.g. make tcl-ulc_tile TCL=report.tcl
tcl-$(1):
	$$($(1)_ENV) $$(OPENROAD) $$(TCL)

clean-$(1):
	rm -rf build/$(1)

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) repair-$(1) cts-$(1) global-route-$(1) detail-route-$(1) \
  eco-$(1) final-$(1) gds-$(1) picture-$(1) views-$(1) handoff-$(1) ci-$(1) tcl-$(1) clean-$(1)
endef

# TILE
include flow/ulc_tile/config.mk
$(eval $(call level_rules,ulc_tile))

all: handoff-ulc_tile

# LANE COMPARISON
# The tile at three lanes, synthesized beside the main build for its size.
build/synth-ulc_tile-lanes3/1_synth.v: $(ulc_tile_RTL) flow/scripts/synth.tcl
	$(call run,synth-ulc_tile-lanes3,1_synth,LEVEL=ulc_tile LEVEL_BUILD=build/synth-ulc_tile-lanes3 LANES=3 \
	  SYNTH_RTL="$(ulc_tile_RTL)" SYNTH_BLACKBOXES= SYNTH_FLATTEN=1 CLOCK_PERIOD=$(ulc_tile_PERIOD) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DFF_LIB="$(SYNTH_DFF_LIB)" MACRO_LIBS= \
	  SYNTH_ABC_SCRIPT=$(SYNTH_ABC_SCRIPT) SYNTH_BOOTH=$(SYNTH_BOOTH) $(YOSYS) -c flow/scripts/synth.tcl)

synth-ulc_tile-lanes3: build/synth-ulc_tile-lanes3/1_synth.v

ci-flow: ci-ulc_tile

# SIGN-OFF
# Every level is built to GDS and its hand-off views, the tile first, and
# each level's whole sign-off run follows, then the metal-only ECO of the
# top (flow/ulc_top_eco.mk) with its own sign-off, then the project's own
# checks.
# The tile's sign-off runs beside the top's build, which needs only the
# tile's views; its output follows once the top is built. Every step runs,
# so that one failure does not hide the others.
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_STEPS = signoff-ulc_top signoff-ulc_top_eco eco-locked-bench-fails own-targets flat-timing flat-timing-bad flat-timing-shift flat-timing-shift-bad handoff-sdc-bad checks

signoff-%: handoff-%
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff:
	@failed=; \
	echo "[signoff] handoff-ulc_tile"; \
	$(MAKE) --no-print-directory handoff-ulc_tile || failed="$$failed handoff-ulc_tile"; \
	echo "[signoff] signoff-ulc_tile beside handoff-ulc_top, output in build/signoff-ulc_tile.log"; \
	$(MAKE) --no-print-directory signoff-ulc_tile > build/signoff-ulc_tile.log 2>&1 & tile=$$!; \
	$(MAKE) --no-print-directory handoff-ulc_top || failed="$$failed handoff-ulc_top"; \
	wait $$tile || failed="$$failed signoff-ulc_tile"; \
	echo "[signoff] signoff-ulc_tile"; \
	cat build/signoff-ulc_tile.log; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "[signoff] $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF STEPS FAILED:$$failed"; exit 1; fi; \
	echo "SIGN-OFF STEPS PASSED"

.PHONY: all ci-flow signoff synth-ulc_tile-lanes3 FORCE

# OTHER AREAS
-include flow/ulc_top.mk
-include flow/ulc_top_eco.mk
-include tb/sim.mk
-include flow/checks.mk
-include tests/ci.mk
-include tests/checks.mk
-include flow/flat.mk
-include flow/view_hold.mk
-include flow/own_checks.mk
-include flow/handoff.mk
-include eco/eco.mk

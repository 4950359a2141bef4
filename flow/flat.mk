# FLAT TIMING
# The top and every tile copy are timed as one gate-level design in sta, one
# corner a session. The inputs are tested inside the recipes, so that no
# target here ever rebuilds a flow stage.
FLAT_BUILD = build/flat
FLAT_THREADS ?= 2
FLAT_STA ?= sta -no_splash -threads $(FLAT_THREADS) -exit
FLAT_VTS = L R SL
FLAT_LIBS_ss = $(foreach vt,$(FLAT_VTS),$(subst PLACEHOLDER,$(vt),$(WC_NLDM_LIB_FILES_T)))
FLAT_LIBS_ff = $(foreach vt,$(FLAT_VTS),$(subst PLACEHOLDER,$(vt),$(BC_NLDM_LIB_FILES_T)))
FLAT_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/$(ULC_SRAM).lib
FLAT_SDC ?= constraints/ulc_top_func.sdc

# Netlist and SPEF of a level at a corner: sign-off's layout with its own
# extraction where sign-off ran, else the flow's final netlist and SPEF.
# FLAT_SOURCE=flow takes the flow's files even where sign-off ran.
FLAT_INPUTS = $(PYTHON) flow/scripts/flat_inputs.py

# One corner in a session of its own, with its verdict lines and time:
# $(call flat_session,CORNER,OUTPUT,TOP_INPUTS,TILE_INPUTS,SDC,RUN,LEAVE_OUT,MODE)
# where each INPUTS command prints a netlist and a SPEF, and MODE is func
# unless given.
flat_session = ( top=$$($(strip $(3))) || exit 1; tile=$$($(strip $(4))) || exit 1; set -- $$top $$tile; \
  mkdir -p $(strip $(2)); \
  start=$$(date +%s); status=0; \
  FLAT_CORNER=$(strip $(1)) FLAT_OUTPUT=$(strip $(2)) FLAT_RUN="$(strip $(6))" FLAT_LIBS="$(FLAT_LIBS_$(strip $(1)))" FLAT_SRAM_LIB=$(FLAT_SRAM_LIB) \
  FLAT_TOP_NETLIST=$$1 FLAT_TOP_SPEF=$$2 FLAT_TILE_NETLIST=$$3 FLAT_TILE_SPEF=$$4 FLAT_SDC=$(strip $(5)) \
  FLAT_LEAVE_OUT="$(strip $(7))" FLAT_MODE=$(or $(strip $(8)),func) $(FLAT_STA) flow/scripts/flat_timing.tcl > $(strip $(2))/flat.log 2>&1 || status=$$?; \
  grep -h '^FLAT' $(strip $(2))/flat.log || true; \
  test $$status -eq 0 || grep -q '^FLAT FAIL' $(strip $(2))/flat.log || \
  echo "FLAT FAIL $(strip $(1)) session stopped: $$(grep -m1 '^Error' $(strip $(2))/flat.log)"; \
  echo "FLAT $(strip $(1)) session $$(( $$(date +%s) - start )) s, log $(strip $(2))/flat.log"; \
  exit $$status )

# ROUTED RUN
flat-timing:
	@failed=0; \
	$(foreach corner,ss ff,$(call flat_session,$(corner),$(FLAT_BUILD)/$(corner),$(FLAT_INPUTS) ulc_top $(corner),\
	  $(FLAT_INPUTS) ulc_tile $(corner),$(FLAT_SDC),routed,) || failed=1;) \
	exit $$failed

# SHIFT MODE
# The routed run again on the shift constraints, where scan_en is free, so
# each session also gives scan_en's least setup and hold into the tiles.
FLAT_SHIFT_SDC ?= constraints/ulc_top_shift.sdc

flat-timing-shift:
	@failed=0; \
	$(foreach corner,ss ff,$(call flat_session,$(corner),$(FLAT_BUILD)/shift/$(corner),$(FLAT_INPUTS) ulc_top $(corner),\
	  $(FLAT_INPUTS) ulc_tile $(corner),$(FLAT_SHIFT_SDC),routed,,shift) || failed=1;) \
	exit $$failed

# DEVELOPMENT RUN
# The top's own netlist and estimated parasitics come from its newest
# database, written by flat_dev_netlist.tcl, with the tiles' routed inputs.
FLAT_DEV = $(FLAT_BUILD)/dev

flat-dev-netlist:
	@test -f build/ulc_top/6_2_global_route.odb || test -f build/ulc_top/6_1_cts.odb || test -f build/ulc_top/5_repair.odb || \
	  { echo "FLAT FAIL no top database in build/ulc_top"; exit 1; }
	@mkdir -p $(FLAT_DEV)
	$(ulc_top_ENV) $(ulc_top_BACKEND_ENV) FLAT_DEV_DIR=$(FLAT_DEV) \
	  openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/scripts/flat_dev_netlist.tcl \
	  > $(FLAT_DEV)/netlist.log 2>&1 || { tail -n 20 $(FLAT_DEV)/netlist.log; exit 1; }
	@cat $(FLAT_DEV)/ulc_top.source

flat-timing-dev:
	@test -f $(FLAT_DEV)/ulc_top.v || { echo "FLAT FAIL no development netlist, run make flat-dev-netlist"; exit 1; }
	@failed=0; \
	$(foreach corner,ss ff,$(call flat_session,$(corner),$(FLAT_DEV)/$(corner),\
	  echo $(FLAT_DEV)/ulc_top.v $(FLAT_DEV)/ulc_top_$(corner).spef,$(FLAT_INPUTS) ulc_tile $(corner),\
	  $(FLAT_SDC),development,) || failed=1;) \
	exit $$failed

# FAILURE TEST
# Two bad runs at SS must each fail for their own reason: one tile copy read
# without its SPEF, and the clock period cut to 600 ps. The tiles close alone
# at 943 ps, so the cut must also show inside them. The runs take the routed
# top where it exists, else the development netlist.
FLAT_CUT_PERIOD = 600
FLAT_BAD_ROUTED = $(wildcard build/ulc_top/6_final.v build/signoff/ulc_top/layout/final.v)
FLAT_BAD_TOP = $(if $(FLAT_BAD_ROUTED),$(FLAT_INPUTS) ulc_top ss,echo $(FLAT_DEV)/ulc_top.v $(FLAT_DEV)/ulc_top_ss.spef)
FLAT_BAD_RUN = $(if $(FLAT_BAD_ROUTED),routed,development)

flat-timing-bad:
	@mkdir -p $(FLAT_BUILD)/bad
	@sed -E 's/(create_clock .*-period )[0-9.]+/\1$(FLAT_CUT_PERIOD)/' $(FLAT_SDC) > $(FLAT_BUILD)/bad/cut_period.sdc
	@grep -q -- '-period $(FLAT_CUT_PERIOD) ' $(FLAT_BUILD)/bad/cut_period.sdc || \
	  { echo "FLAT FAIL no clock period to cut in $(FLAT_SDC)"; exit 1; }
	@! $(call flat_session,ss,$(FLAT_BUILD)/bad/spef,$(FLAT_BAD_TOP),$(FLAT_INPUTS) ulc_tile ss,\
	  $(FLAT_SDC),$(FLAT_BAD_RUN) without the SPEF of u_tile_p1_c7,u_tile_p1_c7)
	@grep -q '^FLAT FAIL ss annotation' $(FLAT_BUILD)/bad/spef/flat.log
	@! $(call flat_session,ss,$(FLAT_BUILD)/bad/period,$(FLAT_BAD_TOP),$(FLAT_INPUTS) ulc_tile ss,\
	  $(FLAT_BUILD)/bad/cut_period.sdc,$(FLAT_BAD_RUN) at $(FLAT_CUT_PERIOD) ps,)
	@grep -q '^FLAT FAIL ss setup' $(FLAT_BUILD)/bad/period/flat.log
	@grep -Eq '^FLAT ss setup inside a tile +-' $(FLAT_BUILD)/bad/period/flat.log
	@echo "FLAT bad inputs fail as they must"

# Two bad runs in mode shift at SS: scan_en held low by case analysis, which
# leaves no scan_en path into a tile, and the period cut to the shift input
# budget, which no input path can meet, scan_en's included.
FLAT_SHIFT_CUT_PERIOD = 3000
FLAT_SHIFT_BAD = $(FLAT_BUILD)/shift/bad

flat-timing-shift-bad:
	@mkdir -p $(FLAT_SHIFT_BAD)
	@{ cat $(FLAT_SHIFT_SDC); echo 'set_case_analysis 0 [get_ports scan_en]'; } > $(FLAT_SHIFT_BAD)/enable_held.sdc
	@sed -E 's/(create_clock .*-period )[0-9.]+/\1$(FLAT_SHIFT_CUT_PERIOD)/' $(FLAT_SHIFT_SDC) > $(FLAT_SHIFT_BAD)/cut_period.sdc
	@grep -q -- '-period $(FLAT_SHIFT_CUT_PERIOD) ' $(FLAT_SHIFT_BAD)/cut_period.sdc || \
	  { echo "FLAT FAIL no clock period to cut in $(FLAT_SHIFT_SDC)"; exit 1; }
	@! $(call flat_session,ss,$(FLAT_SHIFT_BAD)/enable,$(FLAT_BAD_TOP),$(FLAT_INPUTS) ulc_tile ss,\
	  $(FLAT_SHIFT_BAD)/enable_held.sdc,$(FLAT_BAD_RUN) with scan_en held low,,shift)
	@grep -q '^FLAT FAIL ss no setup path from scan_en into ' $(FLAT_SHIFT_BAD)/enable/flat.log
	@! $(call flat_session,ss,$(FLAT_SHIFT_BAD)/period,$(FLAT_BAD_TOP),$(FLAT_INPUTS) ulc_tile ss,\
	  $(FLAT_SHIFT_BAD)/cut_period.sdc,$(FLAT_BAD_RUN) at $(FLAT_SHIFT_CUT_PERIOD) ps,,shift)
	@grep -q '^FLAT FAIL ss setup' $(FLAT_SHIFT_BAD)/period/flat.log
	@grep -Eq '^FLAT ss setup scan_en into a tile +-' $(FLAT_SHIFT_BAD)/period/flat.log
	@echo "FLAT bad inputs in mode shift fail as they must"

.PHONY: flat-timing flat-timing-shift flat-dev-netlist flat-timing-dev flat-timing-bad flat-timing-shift-bad

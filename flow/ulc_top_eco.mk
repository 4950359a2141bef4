# METAL-ONLY ECO OF THE TOP
# The patch (eco/saturation.tcl) is mapped onto the free spares of the
# top's routed database (build/ulc_top/6_final.odb), which stays as it is.
# Only the changed nets are routed, with every other net held as a special
# net in a scratch session, their wiring is spliced into the patched DEF,
# and the router's checker looks at them once more. The database built
# from that DEF then passes through the top's final stage, so that the ECO
# has the same files as a level.
ECO_BUILD = build/ulc_top_eco
ECO_BASE = build/ulc_top/6_final.odb
ECO_SCRIPT = eco/saturation.tcl

# The changed nets are routed on M2 to M4, so that only the masks up to M4
# and its vias change.
ECO_TOP_LAYER = M4
ulc_top_eco_ENV = $(ulc_top_ENV) $(ulc_top_BACKEND_ENV) LEVEL=ulc_top_eco LEVEL_BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) \
  ECO_TOP_LAYER=$(ECO_TOP_LAYER) HANDOFF_TOP=ulc_top
ulc_top_eco_MACRO_LIBS_SS = $(ulc_top_MACRO_LIBS_SS)
ulc_top_eco_MACRO_LIBS_TT = $(ulc_top_MACRO_LIBS_TT)
ulc_top_eco_MACRO_LIBS_FF = $(ulc_top_MACRO_LIBS_FF)
ulc_top_eco_SDC_NAME = ulc_top

$(ECO_BUILD)/1_patch.odb $(ECO_BUILD)/1_patch.def $(ECO_BUILD)/eco_nets.txt &: $(ECO_BASE) build/ulc_top/6_final.spef \
  $(ECO_SCRIPT) flow/scripts/eco_spares.tcl
	$(call run,ulc_top_eco,1_patch,$(ulc_top_eco_ENV) ECO_BASE=$(ECO_BASE) ECO_BASE_SPEF=build/ulc_top/6_final.spef \
	  ECO_PATCH=$(ECO_SCRIPT) $(OPENROAD) flow/scripts/eco_spares.tcl)

# Route, splice, database and the router's checker, up to three tries
# (flow/scripts/eco_route.sh).
$(ECO_BUILD)/3_eco.odb: $(ECO_BUILD)/1_patch.def $(ECO_BUILD)/eco_nets.txt flow/scripts/eco_route.sh flow/scripts/eco_route.tcl \
  flow/scripts/eco_splice.py flow/scripts/eco_database.tcl flow/scripts/eco_drc.tcl flow/ulc_top_eco.mk
	$(call run,ulc_top_eco,2_route,$(ulc_top_eco_ENV) flow/scripts/eco_route.sh "$(OPENROAD)" $(PYTHON))

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef &: $(ECO_BUILD)/3_eco.odb \
  flow/scripts/final.tcl flow/scripts/port_clocks.tcl flow/scripts/clock_arrival.tcl
	$(call run,ulc_top_eco,6_final,$(ulc_top_eco_ENV) FINAL_INPUT=$(ECO_BUILD)/3_eco.odb $(OPENROAD) flow/scripts/final.tcl)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def flow/scripts/gds.py $(ulc_top_MACRO_GDS)
	$(call run,ulc_top_eco,6_gds,ADDITIONAL_LEFS="$(ADDITIONAL_LEFS) $(ulc_top_MACRO_LEFS)" GDS_FILES="$(GDS_FILES) $(ulc_top_MACRO_GDS)" \
	  GDS_ALLOW_EMPTY="$(ulc_top_GDS_ALLOW_EMPTY)" \
	  $(KLAYOUT) -zz -rd design_name=ulc_top -rd def_file=$(ECO_BUILD)/6_final.def -rd gds_file=$@ -r flow/scripts/gds.py)

# VIEWS
# Written as the top's are, into a folder of the ECO's own.
$(ECO_BUILD)/views/ulc_top_eco.sdc: constraints/ulc_top_func.sdc
	@mkdir -p $(@D)
	grep -v -e set_driving_cell -e set_load $< > $@

$(ECO_BUILD)/views/ulc_top_eco.lef $(ECO_BUILD)/views/ulc_top_eco_ss.lib $(ECO_BUILD)/views/ulc_top_eco_ff.lib \
  $(ECO_BUILD)/views/ulc_top_eco_tt.lib &: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef \
  $(ECO_BUILD)/views/ulc_top_eco.sdc flow/scripts/views.tcl
	$(call run,ulc_top_eco,views_ss,$(ulc_top_eco_ENV) CORNERS=ss VIEW_DB=$(ECO_BUILD)/6_final.odb VIEW_SPEF=$(ECO_BUILD)/6_final.spef $(OPENROAD) flow/scripts/views.tcl)
	$(call run,ulc_top_eco,views_ff,$(ulc_top_eco_ENV) CORNERS=ff VIEW_DB=$(ECO_BUILD)/6_final.odb VIEW_SPEF=$(ECO_BUILD)/6_final.spef $(OPENROAD) flow/scripts/views.tcl)
	$(call run,ulc_top_eco,views_tt,$(ulc_top_eco_ENV) MACRO_LIBS_TT="$(ulc_top_MACRO_LIBS_TT)" CORNERS=tt VIEW_DB=$(ECO_BUILD)/6_final.odb \
	  VIEW_SPEF=$(ECO_BUILD)/6_final.spef $(OPENROAD) flow/scripts/views.tcl)

patch-ulc_top_eco: $(ECO_BUILD)/1_patch.odb
route-ulc_top_eco: $(ECO_BUILD)/3_eco.odb
final-ulc_top_eco: $(ECO_BUILD)/6_final.odb
gds-ulc_top_eco: $(ECO_BUILD)/6_final.gds
views-ulc_top_eco: $(ECO_BUILD)/views/ulc_top_eco.lef $(ECO_BUILD)/views/ulc_top_eco_ss.lib $(ECO_BUILD)/views/ulc_top_eco_ff.lib \
  $(ECO_BUILD)/views/ulc_top_eco_tt.lib
handoff-ulc_top_eco: gds-ulc_top_eco views-ulc_top_eco $(ECO_BUILD)/views/ulc_top_eco.sdc

# The ECO's sign-off also reads the patched sources and their synthesis.
signoff-ulc_top_eco: eco-source eco-synth

.PHONY: patch-ulc_top_eco route-ulc_top_eco final-ulc_top_eco gds-ulc_top_eco views-ulc_top_eco handoff-ulc_top_eco

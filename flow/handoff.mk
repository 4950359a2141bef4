# HAND-OFF
# One folder a level under HANDOFF_ROOT. Files are copied from the level's
# build, and the SPEF is extracted again from the routed database, one
# corner a session.
HANDOFF_ROOT ?= build/handoff
HANDOFF_LEVELS ?= ulc_tile ulc_top ulc_top_eco
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD ?= openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA ?= sta -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_SDC_CHECK = $(HANDOFF_ROOT)/sdc_check

# EXTRACTION RULES
# The kit ships one OpenRCX rule file with a single model, so every corner is
# extracted with it and the three SPEF files carry the same values. A kit
# with rules for each corner is set here.
HANDOFF_RCX_RULES_ss = $(RCX_RULES)
HANDOFF_RCX_RULES_tt = $(RCX_RULES)
HANDOFF_RCX_RULES_ff = $(RCX_RULES)
HANDOFF_RCX_MODEL_ss = 0
HANDOFF_RCX_MODEL_tt = 0
HANDOFF_RCX_MODEL_ff = 0

# Files of one level's folder: $(call handoff_files,LEVEL)
handoff_files = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# MANIFEST CHECK
# A missing or empty file fails the check, which writes the checksums only
# when every file is there: $(call handoff_check,LEVEL)
handoff_check = missing=0; \
  for file in $(call handoff_files,$(1)); do \
    test -s $(HANDOFF_ROOT)/$(1)/$$file || { echo "HANDOFF $(1) missing or empty: $(HANDOFF_ROOT)/$(1)/$$file"; missing=1; }; \
  done; \
  test $$missing -eq 0 || { echo "HANDOFF $(1) FAIL"; exit 1; }; \
  ( cd $(HANDOFF_ROOT)/$(1) && sha256sum $(call handoff_files,$(1)) > manifest.sha256 ); \
  echo "HANDOFF $(1) PASS, $(words $(call handoff_files,$(1))) files in $(HANDOFF_ROOT)/$(1)"

# SDC CHECK
# The hand-off netlist of one mode is timed twice at every corner: in sta
# with the written SDC, and in OpenROAD with the project's own, as sign-off
# reads it. Every port's worst setup and hold slack must agree within
# 0.01 ps: $(call handoff_sdc_check,LEVEL,MODE,WRITTEN_SDC,OUTPUT)
handoff_sdc_check = ( mkdir -p $(4); \
  for role in hand-off project; do \
    if [ $$role = hand-off ]; then tool="$(HANDOFF_STA)"; sdc=$(3); against=; \
    else tool="$(HANDOFF_OPENROAD)"; sdc=constraints/$(or $($(1)_SDC_NAME),$(1))_$(2).sdc; against=$(4)/hand-off.slacks; fi; \
    status=0; \
    $($(1)_ENV) CORNERS="$(HANDOFF_CORNERS)" MACRO_LIBS_TT="$($(1)_MACRO_LIBS_TT)" ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
      HANDOFF_FOLDER=$(HANDOFF_ROOT)/$(1) HANDOFF_CHECK_MODE=$(2) HANDOFF_CHECK_ROLE=$$role HANDOFF_CHECK_SDC=$$sdc HANDOFF_CHECK_TABLE=$(4)/$$role.slacks \
      HANDOFF_CHECK_AGAINST=$$against $$tool flow/scripts/handoff_sdc_check.tcl > $(4)/$$role.log 2>&1 || status=$$?; \
    grep -h '^HANDOFF SDC' $(4)/$$role.log || true; \
    test $$status -eq 0 || grep -q '^HANDOFF SDC FAIL' $(4)/$$role.log || \
      echo "HANDOFF SDC FAIL $(1) $(2) ($$role SDC) session stopped: $$(grep -m1 '^Error' $(4)/$$role.log)"; \
    test $$status -eq 0 || exit $$status; \
  done )

# LEVEL FILES
define handoff_rules
$(HANDOFF_ROOT)/$(1)/$(1).gds: build/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_ROOT)/$(1)/$(1).lef: build/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_ROOT)/$(1)/$(1)_%.lib: build/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_ROOT)/$(1)/$(1).v: build/$(1)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# The project's SDC sources the sign-off tool's file for at_mean_arrival. The
# hand-off copy names the register that at_mean_arrival picks on the routed
# layout at the three corners, so that it reads without that file.
$(HANDOFF_ROOT)/$(1)/$(1)_%.sdc: constraints/$$(or $$($(1)_SDC_NAME),$(1))_%.sdc build/$(1)/6_final.odb \
  $$(foreach corner,$$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/$(1)/$(1)_$$(corner).spef) \
  $$(sort $$($(1)_MACRO_LIBS_SS) $$($(1)_MACRO_LIBS_TT) $$($(1)_MACRO_LIBS_FF)) flow/scripts/handoff_sdc.tcl
	@mkdir -p $$(@D) $(HANDOFF_ROOT)/logs
	@echo "[$(1)] SDC $$*"
	@$$($(1)_ENV) CORNERS="$$(HANDOFF_CORNERS)" MACRO_LIBS_TT="$$($(1)_MACRO_LIBS_TT)" HANDOFF_DB=build/$(1)/6_final.odb \
	  HANDOFF_FOLDER=$(HANDOFF_ROOT)/$(1) HANDOFF_SDC_IN=$$< HANDOFF_SDC_OUT=$$@ \
	  $$(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl > $(HANDOFF_ROOT)/logs/$(1)_$$*.sdc.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_ROOT)/logs/$(1)_$$*.sdc.log; exit 1; }
	@grep '^HANDOFF SDC' $(HANDOFF_ROOT)/logs/$(1)_$$*.sdc.log

# The database already carries the kit's via resistances, which extraction
# takes from it.
$(HANDOFF_ROOT)/$(1)/$(1)_%.spef: build/$(1)/6_final.odb $$(sort $$(foreach corner,$$(HANDOFF_CORNERS),$$(HANDOFF_RCX_RULES_$$(corner))))
	@mkdir -p $$(@D) $(HANDOFF_ROOT)/logs
	@printf '%s\n' 'read_db $$<' \
	  'define_process_corner -ext_model_index $$(HANDOFF_RCX_MODEL_$$*) $$*' \
	  'extract_parasitics -ext_model_file $$(HANDOFF_RCX_RULES_$$*)' \
	  'write_spef $$@' > $(HANDOFF_ROOT)/logs/$(1)_$$*.spef.tcl
	@echo "[$(1)] SPEF $$*"
	@$$(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/logs/$(1)_$$*.spef.tcl > $(HANDOFF_ROOT)/logs/$(1)_$$*.spef.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_ROOT)/logs/$(1)_$$*.spef.log; exit 1; }

handoff-sdc-check-$(1): $$(addprefix $(HANDOFF_ROOT)/$(1)/,$(1).v $$(foreach corner,$$(HANDOFF_CORNERS),$(1)_$$(corner).spef) \
  $$(foreach mode,$$(HANDOFF_MODES),$(1)_$$(mode).sdc))
	@failed=0; \
	$$(foreach mode,$$(HANDOFF_MODES),\
	  $$(call handoff_sdc_check,$(1),$$(mode),$(HANDOFF_ROOT)/$(1)/$(1)_$$(mode).sdc,$(HANDOFF_SDC_CHECK)/$(1)_$$(mode)) || failed=1;) \
	exit $$$$failed

handoff-folder-$(1): $$(addprefix $(HANDOFF_ROOT)/$(1)/,$$(call handoff_files,$(1))) handoff-sdc-check-$(1)
	@$$(call handoff_check,$(1))

# The folder as it stands, with nothing built.
handoff-check-$(1):
	@$$(call handoff_check,$(1))

.PHONY: handoff-folder-$(1) handoff-check-$(1) handoff-sdc-check-$(1)
endef

$(foreach level,ulc_tile ulc_top ulc_top_eco,$(eval $(call handoff_rules,$(level))))

handoff: $(addprefix handoff-folder-,$(HANDOFF_LEVELS))

# FAILURE TEST
# A copy of the written func SDC whose reference pin is moved to another
# scan flop's clock pin must fail the check on its port slacks.
HANDOFF_BAD_LEVEL ?= ulc_tile
HANDOFF_BAD = $(HANDOFF_SDC_CHECK)/$(HANDOFF_BAD_LEVEL)_bad

handoff-sdc-bad: $(addprefix $(HANDOFF_ROOT)/$(HANDOFF_BAD_LEVEL)/,$(HANDOFF_BAD_LEVEL).v $(HANDOFF_BAD_LEVEL)_func.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BAD_LEVEL)_$(corner).spef))
	@mkdir -p $(HANDOFF_BAD)
	@written=$(HANDOFF_ROOT)/$(HANDOFF_BAD_LEVEL)/$(HANDOFF_BAD_LEVEL)_func.sdc; \
	chosen=$$(sed -n 's/.*-reference_pin \[get_pins {\([^}]*\)}\].*/\1/p' $$written | head -n 1); \
	other=$$(awk -v chosen="$$chosen" '$$1 ~ /^SDFH/ { name = $$2; sub(/^\\/, "", name); \
	  if (name "/CLK" != chosen) { print name "/CLK"; exit } }' $(HANDOFF_ROOT)/$(HANDOFF_BAD_LEVEL)/$(HANDOFF_BAD_LEVEL).v); \
	test -n "$$chosen" -a -n "$$other" || { echo "HANDOFF SDC FAIL no reference pin in $$written or no other scan flop"; exit 1; }; \
	echo "HANDOFF SDC bad input: reference pin $$chosen moved to $$other"; \
	awk -v old="{$$chosen}" -v new="{$$other}" '{ at = index($$0, old); \
	  if (at) $$0 = substr($$0, 1, at - 1) new substr($$0, at + length(old)); print }' $$written > $(HANDOFF_BAD)/$(HANDOFF_BAD_LEVEL)_func.sdc
	@! cmp -s $(HANDOFF_BAD)/$(HANDOFF_BAD_LEVEL)_func.sdc $(HANDOFF_ROOT)/$(HANDOFF_BAD_LEVEL)/$(HANDOFF_BAD_LEVEL)_func.sdc
	@! $(call handoff_sdc_check,$(HANDOFF_BAD_LEVEL),func,$(HANDOFF_BAD)/$(HANDOFF_BAD_LEVEL)_func.sdc,$(HANDOFF_BAD))
	@grep -q '^HANDOFF SDC FAIL .* port slacks differ' $(HANDOFF_BAD)/project.log
	@echo "HANDOFF SDC bad input fails as it must"

.PHONY: handoff handoff-sdc-bad

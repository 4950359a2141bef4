# HAND-OFF
# One folder a level under HANDOFF_ROOT. Files are copied from the level's
# build, and the SPEF is extracted again from the routed database, one
# corner a session.
HANDOFF_ROOT ?= build/handoff
HANDOFF_LEVELS ?= ulc_tile ulc_top
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_THREADS ?= 4
HANDOFF_OPENROAD ?= openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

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

$(HANDOFF_ROOT)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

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

handoff-folder-$(1): $$(addprefix $(HANDOFF_ROOT)/$(1)/,$$(call handoff_files,$(1)))
	@$$(call handoff_check,$(1))

# The folder as it stands, with nothing built.
handoff-check-$(1):
	@$$(call handoff_check,$(1))

.PHONY: handoff-folder-$(1) handoff-check-$(1)
endef

$(foreach level,ulc_tile ulc_top,$(eval $(call handoff_rules,$(level))))

handoff: $(addprefix handoff-folder-,$(HANDOFF_LEVELS))

.PHONY: handoff

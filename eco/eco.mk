# ECO: SYMMETRIC BEAM SATURATION
# The frozen RTL, model, cases and testbench stay as they are. Each area is
# copied to build/eco/src and patched there with its own diff, so that a
# change to one area remakes only what reads it. The patches must apply
# without fuzz.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_PATCHES := eco/egress.patch
ECO_MODEL_PATCHES := eco/model.patch eco/cases.patch
ECO_BENCH_PATCHES := eco/bench.patch
ECO_PATCH = patch -p1 -N -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC)

# Copies one area and applies its patches: $(call eco_copy,FOLDERS,PATCHES)
define eco_copy
@mkdir -p $(ECO_SRC)/tests
@for folder in $(1); do rm -rf $(ECO_SRC)/$$folder; cp -r $$folder $(ECO_SRC)/$$folder; done
@for diff in $(2); do echo "patch $$diff"; $(ECO_PATCH) -i $(CURDIR)/$$diff || exit 1; done
endef

# SOURCES
$(ECO_DIR)/rtl.stamp: $(wildcard rtl/*) $(ECO_RTL_PATCHES)
	$(call eco_copy,rtl,$(ECO_RTL_PATCHES))
	@touch $@

# The patched generator writes the copy's cases from the patched model, and
# checks every directed beam on the model's tree sums as it goes.
$(ECO_DIR)/model.stamp: $(wildcard model/*.py tests/cases/*) $(ECO_MODEL_PATCHES)
	$(call eco_copy,model tests/cases,$(ECO_MODEL_PATCHES))
	$(PYTHON) $(ECO_SRC)/tests/cases/gen_cases.py > $(ECO_DIR)/cases.log 2>&1 || { tail -n 20 $(ECO_DIR)/cases.log; exit 1; }
	@grep -e '^arithmetic' $(ECO_DIR)/cases.log
	$(PYTHON) $(ECO_SRC)/model/test_model.py > $(ECO_DIR)/model_tests.log 2>&1 || { tail -n 20 $(ECO_DIR)/model_tests.log; exit 1; }
	@tail -n 1 $(ECO_DIR)/model_tests.log
	@touch $@

$(ECO_DIR)/bench.stamp: $(wildcard tb/*) $(ECO_BENCH_PATCHES)
	$(call eco_copy,tb,$(ECO_BENCH_PATCHES))
	@touch $@

ECO_STAMPS = $(ECO_DIR)/rtl.stamp $(ECO_DIR)/model.stamp $(ECO_DIR)/bench.stamp

eco-source: $(ECO_STAMPS)

# SYNTHESIS
# The patched top goes through the top's own synthesis with the same
# settings, and the tile stays a black box.
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(ulc_top_RTL))

build/ulc_top_eco/synth.vars: FORCE
	$(call settings,$@,LANES=$(LANES) BOOTH=$(SYNTH_BOOTH) ABC=$(SYNTH_ABC_SCRIPT) RTL=$(ECO_TOP_RTL) BLACKBOXES=$(ulc_top_BLACKBOXES) FLATTEN=$(ulc_top_FLATTEN) PERIOD=$(ulc_top_PERIOD))

build/ulc_top_eco/1_synth.v: $(ECO_DIR)/rtl.stamp $(ulc_top_MACRO_LIBS_SS) flow/scripts/synth.tcl build/ulc_top_eco/synth.vars
	$(call run,ulc_top_eco,1_synth,LEVEL=ulc_top LEVEL_BUILD=build/ulc_top_eco LANES=$(LANES) SYNTH_RTL="$(ECO_TOP_RTL)" \
	  SYNTH_BLACKBOXES="$(ulc_top_BLACKBOXES)" SYNTH_FLATTEN=$(ulc_top_FLATTEN) CLOCK_PERIOD=$(ulc_top_PERIOD) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DFF_LIB="$(SYNTH_DFF_LIB)" MACRO_LIBS="$(ulc_top_MACRO_LIBS_SS)" \
	  SYNTH_ABC_SCRIPT=$(SYNTH_ABC_SCRIPT) SYNTH_BOOTH=$(SYNTH_BOOTH) $(YOSYS) -c flow/scripts/synth.tcl)

eco-synth: build/ulc_top_eco/1_synth.v

# PATCHED BENCH ON THE PATCHED RTL
# Built and run as the frozen bench is (tb/sim.mk), every run of the design.
ECO_SIM_DIR := $(ECO_DIR)/sim
ECO_SIM_RUNS := $(SIM_RUNS) $(SIM_DIRECTED_RUNS)

$(ECO_SIM_DIR)/obj/Vulc_tb: $(SIM_MODELS) $(ECO_DIR)/rtl.stamp $(ECO_DIR)/bench.stamp
	@mkdir -p $(ECO_SIM_DIR)
	verilator $(SIM_FLAGS) --Mdir $(ECO_SIM_DIR)/obj -o Vulc_tb $(SIM_MODELS) $(addprefix $(ECO_SRC)/,$(SIM_RTL)) \
	  $(ECO_SRC)/tb/ulc_tb.sv > $(ECO_SIM_DIR)/build.log 2>&1 || { tail -n 40 $(ECO_SIM_DIR)/build.log; exit 1; }

eco-bench-run: $(ECO_SIM_DIR)/obj/Vulc_tb $(ECO_DIR)/model.stamp
	$(call sim_run,$(ECO_SIM_DIR),$(RUN))

eco-bench: $(ECO_SIM_DIR)/obj/Vulc_tb $(ECO_DIR)/model.stamp
	@failed=0; \
	for run in $(ECO_SIM_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-bench-run RUN=$$run || failed=1; \
	done; \
	exit $$failed

# FROZEN BENCH ON THE ECO
# The frozen bench and cases must fail on the ECO, and only on beam words
# whose halves go from 8000 to 8001 (eco/saturation_fails.py). The target is
# the final netlist by default, or the patched RTL with ECO_LOCKED_ON=rtl. A
# netlist is simulated with cell models written from the kit's Liberty, as
# the scan simulation does, and with the tile's final netlist.
ECO_LOCKED_ON ?= build/ulc_top_eco/6_final.v
ECO_LOCKED_TILE ?= build/ulc_tile/6_final.v
ECO_LOCKED_NAME = $(if $(filter rtl,$(ECO_LOCKED_ON)),rtl,$(subst /,_,$(basename $(ECO_LOCKED_ON))))
ECO_LOCKED_DIR = $(ECO_DIR)/locked/$(ECO_LOCKED_NAME)
ECO_LOCKED_TIMEOUT ?= 1200

# The whole top's netlist with 16 tiles' netlists compiled 7 of 305 files
# in 55 minutes with the bench's -O3 and two jobs, so the netlist is built
# as the scan simulation builds the top (Verilator's default optimization)
# with more jobs.
ECO_LOCKED_JOBS ?= 8

# The clock gate of a netlist takes its model from the Liberty with the
# other cells, so only the SRAM keeps the bench's own model there.
ifeq ($(ECO_LOCKED_ON),rtl)
ECO_LOCKED_INPUTS = $(ECO_DIR)/rtl.stamp
ECO_LOCKED_SOURCES = $(SIM_MODELS) $(addprefix $(ECO_SRC)/,$(SIM_RTL))
ECO_LOCKED_FLAGS = $(SIM_FLAGS)
else
ECO_LOCKED_INPUTS = $(ECO_LOCKED_ON) $(ECO_LOCKED_TILE) $(ECO_LOCKED_DIR)/cells.v
ECO_LOCKED_SOURCES = $(SIM_DIR)/models/fakeram7_2048x39.v $(ECO_LOCKED_DIR)/cells.v rtl/ulc_pkg.sv $(ECO_LOCKED_TILE) \
  $(ECO_LOCKED_ON)
ECO_LOCKED_FLAGS = --binary --timing -j $(ECO_LOCKED_JOBS) --top-module ulc_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
endif

$(ECO_LOCKED_DIR)/cells.v: $(ECO_LOCKED_ON) $(ECO_LOCKED_TILE) tests/scan/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/cell_models.py $(addprefix --verilog ,$(ECO_LOCKED_ON) $(ECO_LOCKED_TILE)) \
	  $(addprefix --liberty ,$(SCAN_LIBERTY)) --output $@

$(ECO_LOCKED_DIR)/obj/Vulc_tb: $(SIM_MODELS) $(ECO_LOCKED_INPUTS) $(SIM_BENCH)
	@mkdir -p $(ECO_LOCKED_DIR)
	verilator $(ECO_LOCKED_FLAGS) --Mdir $(ECO_LOCKED_DIR)/obj -o Vulc_tb $(ECO_LOCKED_SOURCES) $(SIM_BENCH) \
	  > $(ECO_LOCKED_DIR)/build.log 2>&1 || { tail -n 40 $(ECO_LOCKED_DIR)/build.log; exit 1; }

# Every run goes ahead, and the verdict reads all the logs together.
eco-locked-bench-fails: $(ECO_LOCKED_DIR)/obj/Vulc_tb
	@mkdir -p $(ECO_LOCKED_DIR)/logs
	@for run in $(ECO_SIM_RUNS); do \
	  timeout $(ECO_LOCKED_TIMEOUT) $(ECO_LOCKED_DIR)/obj/Vulc_tb +test=$$run +period_ns=$(SIM_PERIOD_NS) \
	    > $(ECO_LOCKED_DIR)/logs/$$run.log 2>&1; \
	  echo $$? > $(ECO_LOCKED_DIR)/logs/$$run.status; \
	done
	$(PYTHON) eco/saturation_fails.py $(addprefix $(ECO_LOCKED_DIR)/logs/,$(addsuffix .log,$(ECO_SIM_RUNS)))

.PHONY: eco-source eco-synth eco-bench eco-bench-run eco-locked-bench-fails

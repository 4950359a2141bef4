# TESTBENCH SIMULATION
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

SIM_DIR := build/sim
SIM_LANES3_DIR := build/sim-lanes3
SIM_RTL = $(shell cat tb/rtl_files.txt)
SIM_BENCH := tb/ulc_tb.sv
SIM_RUNS := workload backpressure resets markers configuration arithmetic
# The markers run places ant_sym at distances set for 8-cycle subcarriers.
SIM_LANES3_RUNS := workload backpressure resets configuration arithmetic
# Directed runs of requests that meet on one resource.
SIM_DIRECTED_RUNS := meetings reset_answers scan_traffic ready_disable
SIM_PERIOD_NS := 0.943
SIM_THREADS := 2
SIM_FLAGS := --binary --timing -j $(SIM_THREADS) --top-module ulc_tb --timescale 1ns/1ps -Wno-fatal -O3

# Kit models, copied at run time. The clock gate takes the RVT cell renamed to the LVT one that the RTL
# places, and the SRAM write is made plain because the kit model ORs each write into the old word.
SIM_KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_KIT_RAM := $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_2048x39.v
SIM_MODELS := $(SIM_DIR)/models/icg_asap7.v $(SIM_DIR)/models/fakeram7_2048x39.v

$(SIM_DIR)/models/icg_asap7.v: $(SIM_KIT_SEQ)
	@mkdir -p $(@D)
	awk '/^`ifdef _udp_def_altos_latch_$$/,/^`endif/ {print} /^module ICGx1_ASAP7_75t_R /,/^endmodule/ {print}' $< \
	  | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > $@.tmp
	grep -q '^module ICGx1_ASAP7_75t_L ' $@.tmp
	grep -q '^primitive altos_latch ' $@.tmp
	{ echo '`timescale 1ns/10ps'; cat $@.tmp; } > $@
	rm -f $@.tmp

$(SIM_DIR)/models/fakeram7_2048x39.v: $(SIM_KIT_RAM)
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# BUILDS
$(SIM_DIR)/obj/Vulc_tb: $(SIM_MODELS) $(SIM_BENCH) tb/rtl_files.txt $(SIM_RTL)
	@mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) --Mdir $(SIM_DIR)/obj -o Vulc_tb $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) \
	  > $(SIM_DIR)/build.log 2>&1 || { tail -n 40 $(SIM_DIR)/build.log; exit 1; }

$(SIM_LANES3_DIR)/obj/Vulc_tb: $(SIM_MODELS) $(SIM_BENCH) tb/rtl_files.txt $(SIM_RTL)
	@mkdir -p $(SIM_LANES3_DIR)
	verilator $(SIM_FLAGS) -DULC_LANES=3 --Mdir $(SIM_LANES3_DIR)/obj -o Vulc_tb $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) \
	  > $(SIM_LANES3_DIR)/build.log 2>&1 || { tail -n 40 $(SIM_LANES3_DIR)/build.log; exit 1; }

# A run passes when its last line apart from figures and Verilator's own is BENCH PASS: $(call sim_run,DIR,RUN)
define sim_run
@mkdir -p $(1)/logs
@start=$$(date +%s.%N); \
$(1)/obj/Vulc_tb +test=$(2) +period_ns=$(SIM_PERIOD_NS) > $(1)/logs/$(2).log 2>&1; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
grep '^FIGURE ' $(1)/logs/$(2).log || true; \
verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $(1)/logs/$(2).log | grep . | tail -n 1); \
printf '%-14s %-12s %6.2f s\n' $(2) "$$verdict" $$seconds; \
if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(1)/logs/$(2).log; then \
  grep 'BENCH FAIL' $(1)/logs/$(2).log | head -n 12; exit 1; fi
endef

.PHONY: sim-build sim sim-all sim-directed sim-lanes3 sim-lanes3-run cases

sim-build: $(SIM_DIR)/obj/Vulc_tb

sim: $(SIM_DIR)/obj/Vulc_tb
	$(call sim_run,$(SIM_DIR),$(RUN))

sim-all: $(SIM_DIR)/obj/Vulc_tb
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim RUN=$$run || failed=1; \
	done; \
	exit $$failed

sim-directed: $(SIM_DIR)/obj/Vulc_tb
	@failed=0; \
	for run in $(SIM_DIRECTED_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim RUN=$$run || failed=1; \
	done; \
	exit $$failed

sim-lanes3-run: $(SIM_LANES3_DIR)/obj/Vulc_tb
	$(call sim_run,$(SIM_LANES3_DIR),$(RUN))

sim-lanes3: $(SIM_LANES3_DIR)/obj/Vulc_tb
	@failed=0; \
	for run in $(SIM_LANES3_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-lanes3-run RUN=$$run || failed=1; \
	done; \
	exit $$failed

cases:
	$(PYTHON) tests/cases/gen_cases.py

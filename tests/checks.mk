# FOUR-STATE RESET SIMULATION
# Icarus runs the top's RTL with every data input unknown, and no control
# output may be unknown once the reset has acted. The tile is not run alone,
# since it has no control output (psum_data is data, and scan_out is tied low
# in the RTL).
FOURSTATE_DIR := build/fourstate
SCAN_DIR := build/scan_sim
FOURSTATE_RTL = $(shell cat tb/rtl_files.txt)
FOURSTATE_BENCH := tests/fourstate/ulc_fourstate_tb.sv
FOURSTATE_MODELS := $(FOURSTATE_DIR)/models/icg_asap7.v $(FOURSTATE_DIR)/models/fakeram7_2048x39.v
FOURSTATE_TIMEOUT := 300

# The clock gate is the kit's RVT model renamed to the LVT cell that the RTL
# places. The SRAM write is made plain, because the kit model ORs each write
# into the old word, and its specify block is dropped, because Icarus does
# not accept its $width checks.
$(FOURSTATE_DIR)/models/icg_asap7.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	@mkdir -p $(@D)
	awk '/^`ifdef _udp_def_altos_latch_$$/,/^`endif/ {print} /^module ICGx1_ASAP7_75t_R /,/^endmodule/ {print}' $< \
	  | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > $@.tmp
	grep -q '^module ICGx1_ASAP7_75t_L ' $@.tmp
	grep -q '^primitive altos_latch ' $@.tmp
	mv $@.tmp $@

$(FOURSTATE_DIR)/models/fakeram7_2048x39.v $(SCAN_DIR)/models/fakeram7_2048x39.v: \
  $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_2048x39.v
	@mkdir -p $(@D)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' $< > $@.tmp
	grep -q 'mem\[addr_in\] <= wd_in;' $@.tmp
	! grep -q 'specify' $@.tmp
	mv $@.tmp $@

# The bench comes first, so its time scale holds for the models and the RTL.
$(FOURSTATE_DIR)/ulc_fourstate.vvp: $(FOURSTATE_BENCH) $(FOURSTATE_MODELS) tb/rtl_files.txt $(FOURSTATE_RTL)
	@mkdir -p $(@D)
	iverilog -g2012 -s ulc_fourstate_tb -o $@ $(FOURSTATE_BENCH) $(FOURSTATE_MODELS) $(FOURSTATE_RTL) \
	  > $(FOURSTATE_DIR)/build.log 2>&1 || { tail -n 30 $(FOURSTATE_DIR)/build.log; exit 1; }

fourstate: $(FOURSTATE_DIR)/ulc_fourstate.vvp
	@start=$$(date +%s.%N); \
	timeout $(FOURSTATE_TIMEOUT) vvp -n $< > $(FOURSTATE_DIR)/reset.log 2>&1; \
	status=$$?; \
	grep -e 'cycles checked' -e '^FOURSTATE' $(FOURSTATE_DIR)/reset.log; \
	printf 'fourstate: exit %d, %.1f s\n' $$status $$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -ne 0 ] || ! grep -qx 'FOURSTATE PASS' $(FOURSTATE_DIR)/reset.log; then \
	  tail -n 20 $(FOURSTATE_DIR)/reset.log; exit 1; fi

# The same bench with rst_n held high from time zero must fail.
fourstate-no-reset: $(FOURSTATE_DIR)/ulc_fourstate.vvp
	@timeout $(FOURSTATE_TIMEOUT) vvp -n $< +no_reset > $(FOURSTATE_DIR)/no_reset.log 2>&1; \
	status=$$?; \
	grep -e 'cycles checked' -e 'FOURSTATE' $(FOURSTATE_DIR)/no_reset.log; \
	if [ $$status -eq 1 ] && grep -q 'FOURSTATE FAIL' $(FOURSTATE_DIR)/no_reset.log \
	  && ! grep -q 'FOURSTATE PASS' $(FOURSTATE_DIR)/no_reset.log; then \
	  echo "fourstate run without reset fails as it must"; \
	else \
	  echo "fourstate run without reset did not fail (exit $$status)"; exit 1; fi

.PHONY: fourstate fourstate-no-reset

# SCAN SHIFT SIMULATION
# Every chain of a level's final netlist is traced from scan_in to scan_out,
# and the netlist is then simulated with cell models written from the kit's
# Liberty while zeros, ones, 0011 and random bits are shifted through all
# chains. The netlist is taken as it stands and never rebuilt from here, and
# one that is older than its level's RTL fails.
SCAN_LIBERTY = $(subst PLACEHOLDER,L,$(TC_NLDM_LIB_FILES_T)) $(subst PLACEHOLDER,SL,$(TC_NLDM_LIB_FILES_T))
SCAN_BENCH := tests/scan/ulc_scan_tb.sv
SCAN_THREADS := 3
SCAN_TIMEOUT := 1200

# Icarus keeps four states, so a flop that the flush does not reach, or a
# chain that depends on the functional inputs (held unknown), shows up as an
# unknown scan output. Verilator draws unknown bits at random instead. It
# builds slowly but runs a large netlist far faster.
scan_build_icarus = iverilog -g2012 -s ulc_scan_tb -o $(1)/ulc_scan.vvp $(2) $(SCAN_BENCH)
scan_program_icarus = vvp -n $(1)/ulc_scan.vvp
scan_build_verilator = verilator --binary --timing -j $(SCAN_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module ulc_scan_tb --Mdir $(1)/obj -o Vulc_scan_tb $(2) $(SCAN_BENCH)
scan_program_verilator = $(1)/obj/Vulc_scan_tb +verilator+rand+reset+2 +verilator+seed+7

# A build and run of the bench on one netlist: $(call scan_simulate,DIR,VERILOG,PLUSARGS,SIMULATOR)
define scan_simulate
@mkdir -p $(1)
@start=$$(date +%s.%N); \
$(call scan_build_$(4),$(1),$(2)) > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }; \
printf 'build: %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc) > $(1)/times.txt
@start=$$(date +%s.%N); \
timeout $(SCAN_TIMEOUT) $(call scan_program_$(4),$(1)) $$(cat $(3)) > $(1)/run.log 2>&1; \
echo $$? > $(1)/status.txt; \
printf 'run: %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc) >> $(1)/times.txt
endef

# Scan rules of one level: $(eval $(call scan_rules,LEVEL,NETLIST,RTL,MODELS,BLOCK_TABLES,SIMULATOR))
# MODELS are Verilog modules that the netlist instantiates beside the kit's
# cells, BLOCK_TABLES name hardened blocks' chain tables (ulc_tile=FILE), and
# SIMULATOR is icarus or verilator.
define scan_rules
$(SCAN_DIR)/$(1)/netlist.v: FORCE
	@mkdir -p $$(@D)
	@test -f $(2) || { echo "SCAN FAIL $(2) is missing"; exit 1; }
	@for source in $(3); do \
	  if [ $$$$source -nt $(2) ]; then echo "SCAN FAIL $(2) is older than $$$$source"; exit 1; fi; \
	done
	@cmp -s $(2) $$@ || cp $(2) $$@

$(SCAN_DIR)/$(1)/chains.txt $(SCAN_DIR)/$(1)/chains.args $(SCAN_DIR)/$(1)/scan_dut.v &: \
  $(SCAN_DIR)/$(1)/netlist.v tests/scan/scan_chains.py $(foreach table,$(5),$(lastword $(subst =, ,$(table))))
	$(PYTHON) tests/scan/scan_chains.py $$< $(addprefix --block ,$(5)) --table $(SCAN_DIR)/$(1)/chains.txt \
	  --plusargs $(SCAN_DIR)/$(1)/chains.args --wrapper $(SCAN_DIR)/$(1)/scan_dut.v \
	  > $(SCAN_DIR)/$(1)/chains.log 2>&1 || { cat $(SCAN_DIR)/$(1)/chains.log; exit 1; }

$(SCAN_DIR)/$(1)/cells.v: $(SCAN_DIR)/$(1)/netlist.v $(4) tests/scan/cell_models.py
	$(PYTHON) tests/scan/cell_models.py $(addprefix --verilog ,$$< $(4)) $(addprefix --liberty ,$(SCAN_LIBERTY)) \
	  --output $$@

scan-$(1): $(SCAN_DIR)/$(1)/chains.txt $(SCAN_DIR)/$(1)/cells.v
	$$(call scan_simulate,$(SCAN_DIR)/$(1)/good,$(SCAN_DIR)/$(1)/cells.v $(4) $(SCAN_DIR)/$(1)/netlist.v \
	  $(SCAN_DIR)/$(1)/scan_dut.v,$(SCAN_DIR)/$(1)/chains.args,$(6))
	@grep -e '^chain' -e '^SCAN' $(SCAN_DIR)/$(1)/good/run.log; cat $(SCAN_DIR)/$(1)/good/times.txt
	@if [ $$$$(cat $(SCAN_DIR)/$(1)/good/status.txt) -ne 0 ] || ! grep -q '^SCAN PASS' $(SCAN_DIR)/$(1)/good/run.log; then \
	  tail -n 20 $(SCAN_DIR)/$(1)/good/run.log; exit 1; fi

# BROKEN CHAIN
# A copy of the netlist has its first scan input in file order tied low. The
# tracer must stop at that chain, and the bench, given the chain table of the
# intact netlist, must fail on exactly one chain.
$(SCAN_DIR)/$(1)/broken/netlist.v: $(SCAN_DIR)/$(1)/netlist.v
	@mkdir -p $$(@D)
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $$< > $$@
	! cmp -s $$< $$@

scan-broken-$(1): $(SCAN_DIR)/$(1)/broken/netlist.v $(SCAN_DIR)/$(1)/chains.txt $(SCAN_DIR)/$(1)/cells.v
	! $(PYTHON) tests/scan/scan_chains.py $$< $(addprefix --block ,$(5)) --table $(SCAN_DIR)/$(1)/broken/chains.txt \
	  --plusargs $(SCAN_DIR)/$(1)/broken/chains.args --wrapper $(SCAN_DIR)/$(1)/broken/scan_dut.v \
	  > $(SCAN_DIR)/$(1)/broken/chains.log 2>&1
	@grep 'SCAN CHAINS FAIL' $(SCAN_DIR)/$(1)/broken/chains.log
	$$(call scan_simulate,$(SCAN_DIR)/$(1)/broken,$(SCAN_DIR)/$(1)/cells.v $(4) $(SCAN_DIR)/$(1)/broken/netlist.v \
	  $(SCAN_DIR)/$(1)/scan_dut.v,$(SCAN_DIR)/$(1)/chains.args,$(6))
	@grep -e '^chain' -e 'SCAN' $(SCAN_DIR)/$(1)/broken/run.log; cat $(SCAN_DIR)/$(1)/broken/times.txt
	@if [ $$$$(cat $(SCAN_DIR)/$(1)/broken/status.txt) -ne 0 ] && grep -q 'SCAN FAIL 1 of ' $(SCAN_DIR)/$(1)/broken/run.log; then \
	  echo "$(1) netlist with a broken chain fails as it must"; \
	else \
	  echo "$(1) netlist with a broken chain did not fail on one chain"; exit 1; fi

.PHONY: scan-$(1) scan-broken-$(1)
endef

# TILE SCAN
ULC_TILE_NETLIST ?= build/ulc_tile/6_final.v
ULC_TILE_SCAN_SIMULATOR ?= icarus
$(eval $(call scan_rules,ulc_tile,$(ULC_TILE_NETLIST),$(ulc_tile_RTL),,,$(ULC_TILE_SCAN_SIMULATOR)))

# TOP SCAN
# The tiles are simulated from the checked copy of the tile netlist, which
# their chain table was traced from, so a stale tile netlist fails here too.
# Chains 0 to 15 take the length of each tile chain from that table. Icarus is
# far too slow at this size, so Verilator runs the top.
ULC_TOP_NETLIST ?= build/ulc_top/6_final.v
ULC_TOP_SCAN_SIMULATOR ?= verilator
ULC_TOP_SCAN_MODELS = $(SCAN_DIR)/ulc_tile/netlist.v $(SCAN_DIR)/models/fakeram7_2048x39.v
ULC_TOP_SCAN_BLOCKS = ulc_tile=$(SCAN_DIR)/ulc_tile/chains.txt
$(eval $(call scan_rules,ulc_top,$(ULC_TOP_NETLIST),$(ulc_top_RTL),$(ULC_TOP_SCAN_MODELS),$(ULC_TOP_SCAN_BLOCKS),$(ULC_TOP_SCAN_SIMULATOR)))

# ALL OWN CHECKS
checks: fourstate fourstate-no-reset scan-ulc_tile scan-broken-ulc_tile scan-ulc_top scan-broken-ulc_top

.PHONY: checks FORCE

# OWN TARGET CHECKS
# The SLVT share of each level and the IR drop summed over both levels are
# targets of the specification that the signoff command does not measure.
# Their inputs are read as they stand and never rebuilt from here, so a
# missing netlist or report fails the check. Each check also runs on a bad
# input, where it must fail.
OWN_CHECKS_DIR := build/own_checks

# SLVT SHARE
slvt-ulc_tile:
	$(PYTHON) tests/targets/check_vt.py build/ulc_tile/6_final.v --module ulc_tile

slvt-ulc_top:
	$(PYTHON) tests/targets/check_vt.py build/ulc_top/6_final.v --module ulc_top \
	  $(addprefix --block ,$(ulc_top_BLACKBOXES) $(ULC_SRAM))

# Every third logic cell of a copy of the tile's netlist is renamed to its
# SLVT twin, which must fail on the share. A copy with one master of no known
# flavour must fail as uncountable.
slvt-damaged:
	@test -f build/ulc_tile/6_final.v || { echo "TARGET FAIL slvt_share: build/ulc_tile/6_final.v is missing"; exit 1; }
	@mkdir -p $(OWN_CHECKS_DIR)/slvt
	awk '/^ [A-Za-z0-9]+_ASAP7_75t_L / && !/^ (FILLER|DECAP|TAPCELL)/ && ++count % 3 == 0 { sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") } { print }' \
	  build/ulc_tile/6_final.v > $(OWN_CHECKS_DIR)/slvt/ulc_tile_slvt.v
	! $(PYTHON) tests/targets/check_vt.py $(OWN_CHECKS_DIR)/slvt/ulc_tile_slvt.v --module ulc_tile > $(OWN_CHECKS_DIR)/slvt/slvt.log 2>&1
	grep -q 'TARGET FAIL slvt_share: [0-9,]* of [0-9,]* cells SLVT' $(OWN_CHECKS_DIR)/slvt/slvt.log
	sed '0,/^ INVx1_ASAP7_75t_L /s// INVx1_ASAP7_75t_Q /' build/ulc_tile/6_final.v > $(OWN_CHECKS_DIR)/slvt/ulc_tile_unknown.v
	! $(PYTHON) tests/targets/check_vt.py $(OWN_CHECKS_DIR)/slvt/ulc_tile_unknown.v --module ulc_tile > $(OWN_CHECKS_DIR)/slvt/unknown.log 2>&1
	grep -q "TARGET FAIL slvt_share: can't count every instance" $(OWN_CHECKS_DIR)/slvt/unknown.log
	@grep -h 'TARGET' $(OWN_CHECKS_DIR)/slvt/slvt.log $(OWN_CHECKS_DIR)/slvt/unknown.log
	@echo "damaged ulc_tile netlists fail as they must"

# SUMMED IR DROP
ir-sum:
	$(PYTHON) tests/targets/check_ir_sum.py

# A copy of the tile's report with its drop raised to 2.1%, over its own
# limit and over the sum whatever the top's figure, must fail on both. A copy
# without the ir check, as a run with --only leaves it, must fail as not run.
ir-sum-damaged:
	@test -f build/signoff/ulc_tile/report.json || { echo "TARGET FAIL ir_drop_ulc_tile: build/signoff/ulc_tile/report.json is missing"; exit 1; }
	$(PYTHON) tests/targets/doctor_report.py build/signoff/ulc_tile/report.json $(OWN_CHECKS_DIR)/ir/high/report.json --ir-drop 2.1
	! $(PYTHON) tests/targets/check_ir_sum.py --tile-report $(OWN_CHECKS_DIR)/ir/high/report.json > $(OWN_CHECKS_DIR)/ir/high.log 2>&1
	grep -q 'TARGET FAIL ir_drop_ulc_tile: 2.100%' $(OWN_CHECKS_DIR)/ir/high.log
	grep -q 'TARGET FAIL ir_drop_sum' $(OWN_CHECKS_DIR)/ir/high.log
	$(PYTHON) tests/targets/doctor_report.py build/signoff/ulc_tile/report.json $(OWN_CHECKS_DIR)/ir/not_run/report.json --ir-not-run
	! $(PYTHON) tests/targets/check_ir_sum.py --tile-report $(OWN_CHECKS_DIR)/ir/not_run/report.json > $(OWN_CHECKS_DIR)/ir/not_run.log 2>&1
	grep -q 'TARGET FAIL ir_drop_ulc_tile: the ir check did not run' $(OWN_CHECKS_DIR)/ir/not_run.log
	@grep -h 'TARGET' $(OWN_CHECKS_DIR)/ir/high.log $(OWN_CHECKS_DIR)/ir/not_run.log
	@echo "doctored ulc_tile reports fail as they must"

# CHANNELS ABOVE AND BELOW
# A tile moved north until the channel to the tile below is 12 um wide must
# fail on the channels, as the one moved sideways does in targets.
channels-damaged-ulc_top:
	@test -f build/ulc_top/2_floorplan.odb || { echo "TARGET FAIL channels: build/ulc_top/2_floorplan.odb is missing"; exit 1; }
	@mkdir -p build/ulc_top/targets
	$(call DAMAGE_LAYOUT,ulc_top,channel_north,2_floorplan.odb,damaged_channel_north.odb) \
	  > build/ulc_top/targets/damage_channel_north.log 2>&1
	! $(call CHECK_TARGETS,ulc_top,floorplan,targets/damaged_channel_north.odb) > build/ulc_top/targets/damaged_channel_north.log 2>&1
	@grep -h 'TARGET.* channels' build/ulc_top/targets/damaged_channel_north.log
	grep -q 'TARGET FAIL channels: .* 0 overlaps' build/ulc_top/targets/damaged_channel_north.log
	@echo "ulc_top floorplan with a wide channel above a tile fails as it must"

# SPARE CELLS ON THE ROUTED LAYOUT
# The target check on each level's routed database, pin access to the
# spares included, and on a copy with damaged spare clusters, which must fail
# on every spare item. The top's copy also loses the extra gates of one
# decode cluster, which must fail on the decode clusters.
SPARE_LEVELS = ulc_tile ulc_top
ulc_top_SPARE_DAMAGES = spare_decode
ulc_top_SPARE_ITEMS = spare_decode

$(addprefix targets-spares-,$(SPARE_LEVELS)): targets-spares-%:
	@test -f build/$*/6_final.odb || { echo "TARGET FAIL spare_pin_access: build/$*/6_final.odb is missing"; exit 1; }
	@mkdir -p build/$*/targets
	$(call CHECK_TARGETS,$*,route,6_final.odb) > build/$*/targets/route.log 2>&1 || { grep TARGET build/$*/targets/route.log; exit 1; }
	@grep -h '^TARGETS' build/$*/targets/route.log

$(addprefix targets-spares-damaged-,$(SPARE_LEVELS)): targets-spares-damaged-%:
	@test -f build/$*/6_final.odb || { echo "TARGET FAIL spare_pin_access: build/$*/6_final.odb is missing"; exit 1; }
	@mkdir -p build/$*/targets
	$(call DAMAGE_LAYOUT,$*,$(SPARE_DAMAGES) spare_access $($*_SPARE_DAMAGES),6_final.odb,damaged_route.odb) \
	  > build/$*/targets/damage_route.log 2>&1
	! $(call CHECK_TARGETS,$*,route,targets/damaged_route.odb) > build/$*/targets/damaged_route.log 2>&1
	$(call EXPECT_FAILS,build/$*/targets/damaged_route.log,$(SPARE_ITEMS) $($*_SPARE_ITEMS))
	grep -q 'TARGET FAIL spare_pin_access: .*, [1-9][0-9]* connected without .*, [1-9][0-9]* without an access point after' \
	  build/$*/targets/damaged_route.log
	@grep -h 'TARGET FAIL spare' build/$*/targets/damaged_route.log
	@echo "damaged routed $* spares fail as they must"

# ALL OWN TARGETS
# Every check runs, so that one failure does not hide the others.
OWN_TARGETS = targets slvt-ulc_tile slvt-ulc_top slvt-damaged ir-sum ir-sum-damaged bump-check-ulc_top \
  bump-check-damaged-ulc_top targets-spares-ulc_tile targets-spares-ulc_top targets-spares-damaged-ulc_tile \
  targets-spares-damaged-ulc_top

own-targets:
	@failed=; \
	for goal in $(OWN_TARGETS); do \
	  echo "[own-targets] $$goal"; \
	  $(MAKE) --no-print-directory $$goal || failed="$$failed $$goal"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN TARGETS FAIL:$$failed"; exit 1; fi; \
	echo "OWN TARGETS PASS"

.PHONY: slvt-ulc_tile slvt-ulc_top slvt-damaged ir-sum ir-sum-damaged channels-damaged-ulc_top own-targets \
  targets-spares-ulc_tile targets-spares-ulc_top targets-spares-damaged-ulc_tile targets-spares-damaged-ulc_top

# FLOORPLAN AND SCAN TARGETS
# Each level's placed design and flow settings are held to the floorplan and
# scan targets of the specification. The check is also run on a damaged copy
# of each layout, where it must fail.

# The check of one database, where SETTINGS replace the level's own: $(call CHECK_TARGETS,LEVEL,STAGE,DATABASE,SETTINGS)
CHECK_TARGETS = $($(1)_ENV) PIN_ORDER=flow/ulc_top/pin_order.txt SPARE_MAX_DISTANCE=$($(1)_SPARE_MAX_DISTANCE) \
  CHECK_STAGE=$(2) CHECK_DB=build/$(1)/$(3) $(4) $(OPENROAD) flow/scripts/check_targets.tcl

targets-ulc_tile: build/ulc_tile/2_floorplan.odb build/ulc_tile/4_place.odb
	@mkdir -p build/ulc_tile/targets
	$(call CHECK_TARGETS,ulc_tile,floorplan,2_floorplan.odb) > build/ulc_tile/targets/floorplan.log 2>&1 || { grep TARGET build/ulc_tile/targets/floorplan.log; exit 1; }
	$(call CHECK_TARGETS,ulc_tile,place,4_place.odb) > build/ulc_tile/targets/place.log 2>&1 || { grep TARGET build/ulc_tile/targets/place.log; exit 1; }
	@grep -h '^TARGETS' build/ulc_tile/targets/floorplan.log build/ulc_tile/targets/place.log

targets-ulc_top: build/ulc_top/2_floorplan.odb
	@mkdir -p build/ulc_top/targets
	$(call CHECK_TARGETS,ulc_top,floorplan,2_floorplan.odb) > build/ulc_top/targets/floorplan.log 2>&1 || { grep TARGET build/ulc_top/targets/floorplan.log; exit 1; }
	@grep -h '^TARGETS' build/ulc_top/targets/floorplan.log

# Damages of the spare clusters and the items that they fail
SPARE_DAMAGES = spare_gate spare_tie spare_dont_touch spare_flop spare_clock spare_scan spare_supply spare_far
SPARE_ITEMS = spare_kinds spare_ties spare_supply spare_dont_touch spare_flops spare_clock spare_scan spare_distance

# Every item must fail in the log: $(call EXPECT_FAILS,LOG,ITEMS)
EXPECT_FAILS = for item in $(2); do grep -q "TARGET FAIL $$item:" $(1) || { echo "$$item passed in $(1)"; exit 1; }; done

# A damaged copy in build/LEVEL/targets: $(call DAMAGE_LAYOUT,LEVEL,DAMAGES,DATABASE,COPY)
DAMAGE_LAYOUT = $($(1)_ENV) DAMAGE="$(2)" CHECK_DB=build/$(1)/$(3) DAMAGED_DB=build/$(1)/targets/$(4) \
  $(OPENROAD) flow/scripts/damage_layout.tcl

# The damaged copies must fail on the pin edge and a pin above the routing
# layers, the tile's on its first chain and the top's on a tile's orientation
# and the pin order. A tile floorplan with a smaller core must fail on the
# starting utilization, a top floorplan with one channel opened to 12 um on
# the channels, and each level run with signals routed one layer too high on
# the routing layer. The channel is damaged in a copy of its own, because the
# turned tile overlaps its neighbour and fails the channels as well.
# A placed tile with damaged spare clusters must fail on every spare item
# but the decode clusters, which the tile has none of, and the cluster
# count, which fails when the tile is held to clusters of 1,000 cells.
targets-damaged-ulc_tile: build/ulc_tile/2_floorplan.odb build/ulc_tile/4_place.odb
	@mkdir -p build/ulc_tile/targets
	$(call DAMAGE_LAYOUT,ulc_tile,pin_side scan_chain pin_layer,4_place.odb,damaged.odb) > build/ulc_tile/targets/damage.log 2>&1
	! $(call CHECK_TARGETS,ulc_tile,place,targets/damaged.odb) > build/ulc_tile/targets/damaged.log 2>&1
	grep -q 'TARGET FAIL pin_side' build/ulc_tile/targets/damaged.log
	grep -q 'TARGET FAIL scan_chain_0' build/ulc_tile/targets/damaged.log
	grep -q 'TARGET FAIL pin_layers' build/ulc_tile/targets/damaged.log
	$(call DAMAGE_LAYOUT,ulc_tile,core,2_floorplan.odb,damaged_floorplan.odb) > build/ulc_tile/targets/damage_floorplan.log 2>&1
	! $(call CHECK_TARGETS,ulc_tile,floorplan,targets/damaged_floorplan.odb) > build/ulc_tile/targets/damaged_floorplan.log 2>&1
	grep -q 'TARGET FAIL start_utilization' build/ulc_tile/targets/damaged_floorplan.log
	! $(call CHECK_TARGETS,ulc_tile,floorplan,2_floorplan.odb,MAX_ROUTING_LAYER=M6) > build/ulc_tile/targets/damaged_layers.log 2>&1
	grep -q 'TARGET FAIL routing_top_layer' build/ulc_tile/targets/damaged_layers.log
	$(call DAMAGE_LAYOUT,ulc_tile,$(SPARE_DAMAGES),4_place.odb,damaged_spares.odb) > build/ulc_tile/targets/damage_spares.log 2>&1
	! $(call CHECK_TARGETS,ulc_tile,place,targets/damaged_spares.odb) > build/ulc_tile/targets/damaged_spares.log 2>&1
	$(call EXPECT_FAILS,build/ulc_tile/targets/damaged_spares.log,$(SPARE_ITEMS))
	! $(call CHECK_TARGETS,ulc_tile,place,4_place.odb,SPARE_GROUP_CELLS=1000) > build/ulc_tile/targets/damaged_clusters.log 2>&1
	grep -q 'TARGET FAIL spare_cluster_count' build/ulc_tile/targets/damaged_clusters.log
	@grep -h 'TARGET FAIL' build/ulc_tile/targets/damaged.log build/ulc_tile/targets/damaged_floorplan.log \
	  build/ulc_tile/targets/damaged_layers.log build/ulc_tile/targets/damaged_spares.log \
	  build/ulc_tile/targets/damaged_clusters.log
	@echo "damaged ulc_tile layout fails as it must"

targets-damaged-ulc_top: build/ulc_top/2_floorplan.odb
	@mkdir -p build/ulc_top/targets
	$(call DAMAGE_LAYOUT,ulc_top,pin_side scan_chain tile_orientation pin_layer,2_floorplan.odb,damaged.odb) \
	  > build/ulc_top/targets/damage.log 2>&1
	! $(call CHECK_TARGETS,ulc_top,floorplan,targets/damaged.odb) > build/ulc_top/targets/damaged.log 2>&1
	grep -q 'TARGET FAIL pin_side' build/ulc_top/targets/damaged.log
	grep -q 'TARGET FAIL tile_orientation' build/ulc_top/targets/damaged.log
	grep -q 'TARGET FAIL pin_order' build/ulc_top/targets/damaged.log
	grep -q 'TARGET FAIL pin_layers' build/ulc_top/targets/damaged.log
	$(call DAMAGE_LAYOUT,ulc_top,channel_east,2_floorplan.odb,damaged_channel.odb) > build/ulc_top/targets/damage_channel.log 2>&1
	! $(call CHECK_TARGETS,ulc_top,floorplan,targets/damaged_channel.odb) > build/ulc_top/targets/damaged_channel.log 2>&1
	grep -q 'TARGET FAIL channels: .* 0 overlaps' build/ulc_top/targets/damaged_channel.log
	! $(call CHECK_TARGETS,ulc_top,floorplan,2_floorplan.odb,MAX_ROUTING_LAYER=M8) > build/ulc_top/targets/damaged_layers.log 2>&1
	grep -q 'TARGET FAIL routing_top_layer' build/ulc_top/targets/damaged_layers.log
	@grep -h 'TARGET FAIL' build/ulc_top/targets/damaged.log build/ulc_top/targets/damaged_channel.log \
	  build/ulc_top/targets/damaged_layers.log
	@echo "damaged ulc_top layout fails as it must"

targets: targets-ulc_tile targets-ulc_top targets-damaged-ulc_tile targets-damaged-ulc_top channels-damaged-ulc_top

.PHONY: targets targets-ulc_tile targets-ulc_top targets-damaged-ulc_tile targets-damaged-ulc_top

# SPARE CELLS' POWER
# The spare cells' power on the workload, by kind, from sign-off's power
# table of a level (flow/scripts/spare_power.py), with the spare flops'
# clock cost: make spare-power-ulc_top after the level's sign-off run.
SPARE_POWER_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
SPARE_POWER_VOLTAGE = 0.70
SPARE_POWER_GHZ = 1.0604

SPARE_POWER_LEVELS = spare-power-ulc_tile spare-power-ulc_top spare-power-ulc_top_eco

$(SPARE_POWER_LEVELS): spare-power-%: build/signoff/%/power/instances.tsv flow/scripts/spare_power.py
	$(PYTHON) flow/scripts/spare_power.py $< $(SPARE_POWER_LIBERTY) $(SPARE_POWER_VOLTAGE) $(SPARE_POWER_GHZ) > build/$*/spare_power.rpt
	@cat build/$*/spare_power.rpt

.PHONY: $(SPARE_POWER_LEVELS)

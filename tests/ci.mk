# CONTINUOUS INTEGRATION
# Function checks of both levels and of the top's ECO, the three-lane bench,
# the model's self-test, the tile's flow through global placement with its
# checks, the early timing checks of both levels and the floorplan and scan
# targets.
CI_DIR := build/ci
CI_SIGNOFF_CORES ?= 4

ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(CI_SIGNOFF_CORES) --out $(CI_DIR)/$*-function

ci-model:
	$(PYTHON) model/test_model.py

# The ECO's patched sources, their model tests and the patched bench on the
# patched RTL.
ci-function-ulc_top_eco: eco-source
	signoff run signoff/ulc_top_eco.toml --only design,bench -j $(CI_SIGNOFF_CORES) --out $(CI_DIR)/ulc_top_eco-function

ci-early-ulc_tile: build/ulc_tile/4_place.odb
	signoff run signoff/ulc_tile.toml --early build/ulc_tile/4_place.odb -j $(CI_SIGNOFF_CORES) --out $(CI_DIR)/ulc_tile-early

ci-early-ulc_top: build/ulc_top/2_floorplan.odb
	signoff run signoff/ulc_top.toml --early build/ulc_top/2_floorplan.odb -j $(CI_SIGNOFF_CORES) --out $(CI_DIR)/ulc_top-early

ci-parallel: ci-function-ulc_tile ci-function-ulc_top ci-function-ulc_top_eco sim-lanes3 ci-model ci-flow

# The top is synthesized once the tile's views exist, so that its early check
# times the paths through the tiles.
ci:
	$(MAKE) -j 5 THREADS=6 ci-parallel
	$(MAKE) views-ulc_tile
	$(MAKE) ci-early-ulc_tile ci-early-ulc_top targets
	@echo "CI PASS"

.PHONY: ci ci-parallel ci-model ci-function-ulc_top_eco ci-early-ulc_tile ci-early-ulc_top

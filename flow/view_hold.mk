# HOLD ERROR OF THE TILE'S VIEWS
# The routed tile alone against its Liberty views, one corner in two sta
# sessions: the tile's netlist first, then the view in a wrapper. Inputs are
# read as they stand and never rebuilt from here.
VIEW_HOLD_BUILD ?= build/view_hold
VIEW_HOLD_VIEWS ?= build/ulc_tile/views
VIEW_HOLD_CORNERS ?= ff ss
VIEW_HOLD_THREADS ?= 2
VIEW_HOLD_STA ?= sta -no_splash -threads $(VIEW_HOLD_THREADS) -exit
VIEW_HOLD_INPUTS ?= $(PYTHON) flow/scripts/flat_inputs.py ulc_tile

# The view's constraints, without driving cells.
$(VIEW_HOLD_BUILD)/ulc_tile.sdc: constraints/ulc_tile_func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# One corner, with its verdict lines: $(call view_hold_session,CORNER)
view_hold_session = ( tile=$$($(VIEW_HOLD_INPUTS) $(1)) || { echo "VIEWHOLD FAIL $(1) no tile netlist and SPEF"; exit 1; }; \
  set -- $$tile; \
  mkdir -p $(VIEW_HOLD_BUILD)/$(1); status=0; \
  for side in tile view; do \
    VIEW_HOLD_SIDE=$$side VIEW_HOLD_CORNER=$(1) VIEW_HOLD_OUTPUT=$(VIEW_HOLD_BUILD) VIEW_HOLD_LIBS="$(FLAT_LIBS_$(1))" \
    VIEW_HOLD_NETLIST=$$1 VIEW_HOLD_SPEF=$$2 VIEW_HOLD_SDC=$(VIEW_HOLD_BUILD)/ulc_tile.sdc \
    VIEW_HOLD_VIEW=$(VIEW_HOLD_VIEWS)/ulc_tile_$(1).lib \
    $(VIEW_HOLD_STA) flow/scripts/view_hold_error.tcl > $(VIEW_HOLD_BUILD)/$(1)/$$side.log 2>&1 || status=$$?; \
    grep -h '^VIEWHOLD' $(VIEW_HOLD_BUILD)/$(1)/$$side.log || true; \
    test $$status -eq 0 || grep -q '^VIEWHOLD FAIL' $(VIEW_HOLD_BUILD)/$(1)/$$side.log || \
      echo "VIEWHOLD FAIL $(1) $$side session stopped: $$(grep -m1 '^Error' $(VIEW_HOLD_BUILD)/$(1)/$$side.log)"; \
    test $$status -eq 0 || exit $$status; \
  done )

view-hold-error: $(VIEW_HOLD_BUILD)/ulc_tile.sdc
	@failed=0; \
	$(foreach corner,$(VIEW_HOLD_CORNERS),$(call view_hold_session,$(corner)) || failed=1;) \
	exit $$failed

.PHONY: view-hold-error

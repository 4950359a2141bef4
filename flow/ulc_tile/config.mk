# SYNTHESIS
ulc_tile_RTL = rtl/ulc_pkg.sv rtl/ulc_phasor_rom.sv rtl/ulc_phasor_mul.sv rtl/ulc_clock_gate.sv \
  rtl/ulc_complex_multiply.sv rtl/ulc_sample_regs.sv rtl/ulc_weight_stepper.sv rtl/ulc_weight_banks.sv \
  rtl/ulc_lanes.sv rtl/ulc_tile.sv
ulc_tile_BLACKBOXES =
ulc_tile_FLATTEN = 1
ulc_tile_PERIOD = 943

# MODES
ulc_tile_MODES = func shift

# ROUTING LAYERS
ulc_tile_MIN_LAYER = M2
ulc_tile_MAX_LAYER = M5
ulc_tile_MIN_CLOCK_LAYER = M4

# PLACEMENT
ulc_tile_PLACE_DENSITY = 0.65

# SPARE CELLS
# One cluster for each 2,000 cells, and for each group of cells that spans
# more than 60 um (half perimeter).
ulc_tile_SPARE_GROUP_CELLS = 2000
ulc_tile_SPARE_GROUP_SPAN = 60

# CLOCK TREE
# One buffer at the tree's roots takes the clock port's net, so that the top's
# wire to the tile's clock pin is common to every path inside the tile.
ulc_tile_BACKEND_EXTRA = CTS_PORT_BUFFER=1

# SCAN
ulc_tile_SCAN_FIRST = 0
ulc_tile_SCAN_CHAINS = 4

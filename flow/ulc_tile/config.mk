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
# One cluster for each 2,000 cells, and for each group of at least 500 that
# spans more than 60 um (half perimeter). A cell still farther than 20 um
# from every cluster gets one of its own. The target check holds every cell
# within 25 um (Manhattan) of a spare of each kind, which leaves 5 um for
# legalization.
ulc_tile_SPARE_GROUP_CELLS = 2000
ulc_tile_SPARE_GROUP_SPAN = 60
ulc_tile_SPARE_GROUP_FLOOR = 500
ulc_tile_SPARE_REACH = 20
ulc_tile_SPARE_MAX_DISTANCE = 25

# CLOCK TREE
# One buffer at the tree's roots takes the clock port's net, so that the top's
# wire to the tile's clock pin is common to every path inside the tile.
ulc_tile_BACKEND_EXTRA = CTS_PORT_BUFFER=1

# SCAN
ulc_tile_SCAN_FIRST = 0
ulc_tile_SCAN_CHAINS = 4

# ECO
# The routed tile is repaired to 10 ps of hold at FF on its extracted wires.
# The hold repair at global route ends on estimated wires, and the first
# routed tile with spare cells read +2.4 ps at FF on a scan input there,
# against the +5 ps that hold is to keep in every class. Setup is left as
# routed. Rounds after the first hold 8 ps, as at the top.
ulc_tile_ECO = 1
ulc_tile_ECO_SETUP_MARGIN = 0
ulc_tile_ECO_HOLD_MARGIN = 10
ulc_tile_ECO_LATER_HOLD_MARGIN = 8

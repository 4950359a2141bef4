include = ["signoff/ulc_top.limits.toml", "signoff/ulc_top.bumps.toml"]
design = "designs/ulc_top_eco.json"
patience = 4

[files]
synth = "build/ulc_top_eco/1_synth.v"
odb = "build/ulc_top_eco/6_final.odb"
gds = "build/ulc_top_eco/6_final.gds"

# The ECO's nets are routed on M2 to M4 alone, so that only the masks from
# M1 (via landings) to M4 change.
[frozen]
start = "build/ulc_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "symmetric beam saturation is a metal-only change on the routed top of release 1.2, whose ports, pins, outline, placement, clock tree and base layers stay as they are"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO's own nets: the 64 data nets that gain a load, the 32 new gate
# outputs and the ties of the 32 spares that it takes, which lose their
# wires. Any other rerouted net, a clock net among them, fails.
[[goal]]
figure = "nets_rerouted"
max = 128

[[mode]]
name = "func"
sdc = ["constraints/ulc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulc_top_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "ulc_tile"
lef = "build/ulc_tile/views/ulc_tile.lef"
gds = "build/ulc_tile/6_final.gds"
lib = { slow = "build/ulc_tile/views/ulc_tile_ss.lib", typical = "build/ulc_tile/views/ulc_tile_tt.lib", fast = "build/ulc_tile/views/ulc_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains 16 to 19 by the physical flow"

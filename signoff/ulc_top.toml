include = ["signoff/ulc_top.limits.toml", "signoff/ulc_top.bumps.toml"]
design = "designs/ulc_top.json"
patience = 4

[files]
synth = "build/ulc_top/1_synth.v"
odb = "build/ulc_top/6_final.odb"
gds = "build/ulc_top/6_final.gds"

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

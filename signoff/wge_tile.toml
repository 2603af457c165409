include = "signoff/wge_tile.limits.toml"
design = "designs/wge_tile.json"
patience = 3

[files]
synth = "build/wge_tile/results/asap7/wge_tile/base/1_2_yosys.v"
odb = "build/wge_tile/results/asap7/wge_tile/eco_hold/6_final.odb"
gds = "build/wge_tile/results/asap7/wge_tile/eco_hold/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wge_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wge_tile_shift.sdc"]

# the tile's port budgets are the project's own, derived from the boundary paths in the specification,
# and shift runs them at 5 ns, where setup is loose and hold checks the same paths as func
# the feed valid leaves its sender from a register and gates the receiver's feed register clock,
# so this pair splits the boundary evenly (port budgets document, Feed valid)
[[timing.port]]
name = "feed_in_valid"
modes = ["func", "shift"]
input_ns = [0.008, 0.578]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "feed_out_valid"
modes = ["func", "shift"]
output_ns = [-0.048, 0.56]
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.008, 0.828]
output_ns = [-0.048, 0.31]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_back_in*", "scan_back_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after floorplan"

# the tile alone at index 7, because the engine leaves u_tile7's east outputs open and never
# feeds a tile that is in reset
[[extra_bench]]
top = "wge_tile_tb"
files = ["tb/wge_tile_tb.sv"]
plusargs = ["+seed=1", "+gap_percent=40 +seed=2"]

include = "signoff/cpr_tile.limits.toml"
design = "designs/cpr_tile.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/cpr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tile_shift.sdc"]

# Each tile input is launched by a channel register of the top and each output is captured by a top register,
# so the outside takes half the period and the tile keeps the rest for its pin and output registers.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

# The flow's result folders are named by a hash of their inputs, so 'make tile-final-links' points these stable
# paths at the current run.
[files]
synth = "build/flow/cpr_tile/final/1_2_yosys.v"
odb = "build/flow/cpr_tile/final/6_final.odb"
gds = "build/flow/cpr_tile/final/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops and stitched into four chains ahead of the floorplan, after synthesis; scan_out is tied low in the RTL"

include = "signoff/cpr_top.limits.toml"
design = "designs/cpr_top.json"

[files]
synth = "build/flow/cpr_top/current/synth.v"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# the hardened tile, from the views that make top-links points at
[[macro]]
name = "cpr_tile"
lef = "build/views/cpr_tile/cpr_tile.lef"
lib = { slow = "build/views/cpr_tile/cpr_tile_slow.lib", typical = "build/views/cpr_tile/cpr_tile_typical.lib", fast = "build/views/cpr_tile/cpr_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cpr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_top_shift.sdc"]

# Ports that the specification gives no budget: clocks, resets and scan in the functional mode, and every port in
# shift. In shift only the chains carry data, and the tester gets half the shift period on each side of them.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 4

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req_toggle", "u_apb_core.ack_toggle", "u_apb_slave.p_alive", "u_apb_core.c_open"]
reason = "request and acknowledge toggles and the two status flags of the APB bridge, each through cpr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.hold_address", "u_apb_slave.hold_write", "u_apb_slave.hold_wdata", "u_apb_core.core_rdata", "u_apb_core.core_error"]
reason = "holding registers, stable from the toggle that announces them until the toggle that answers it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis; the scan ports stand in the RTL with outputs tied low"

include = "signoff/cpr_top.limits.toml"
design = "designs/cpr_top.json"
# eight tiles read flat take several times a tile's own run
patience = 4

# 'make top-final-links' points these stable paths at the current run's folders.
[files]
synth = "build/flow/cpr_top/current/synth.v"
odb = "build/flow/cpr_top/current/6_final.odb"
gds = "build/flow/cpr_top/current/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# The hardened tile, from the views that make top-links points at. Its layout and its own sign-off are those of the
# tile's final run.
[[macro]]
name = "cpr_tile"
lef = "build/views/cpr_tile/cpr_tile.lef"
lib = { slow = "build/views/cpr_tile/cpr_tile_slow.lib", typical = "build/views/cpr_tile/cpr_tile_typical.lib", fast = "build/views/cpr_tile/cpr_tile_fast.lib" }
gds = "build/flow/cpr_tile/final/6_final.gds"
report = "build/signoff/cpr_tile/report.json"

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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and word addressed, so the two low bits of the byte address are ignored (Interface, APB3 port table)"

[[inserted]]
hold = { scan_en = 0, "cpr_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and stitched through the tiles' own chains, and the scan ports stand in the RTL with their outputs tied low. A tile reads scan_in only while scan_en is high, so its scan inputs are held too."

# Supply bumps stand in three rows 50 um apart (y = 35.32, 85.32 and 135.32), VDD and VSS alternating every 25 um
# along each row, so each rail has a bump every 50 um. A bump is 16 um across, and feeds every M9 strap of its rail
# beneath it at its centre and 6 um to either side.
[power]
sources.VDD = [
    ["M9", 16.98, 29.32], ["M9", 16.98, 35.32], ["M9", 16.98, 41.32], ["M9", 27.78, 29.32], ["M9", 27.78, 35.32], ["M9", 27.78, 41.32],
    ["M9", 70.98, 29.32], ["M9", 70.98, 35.32], ["M9", 70.98, 41.32], ["M9", 114.18, 29.32], ["M9", 114.18, 35.32], ["M9", 114.18, 41.32],
    ["M9", 124.98, 29.32], ["M9", 124.98, 35.32], ["M9", 124.98, 41.32], ["M9", 168.18, 29.32], ["M9", 168.18, 35.32], ["M9", 168.18, 41.32],
    ["M9", 222.18, 29.32], ["M9", 222.18, 35.32], ["M9", 222.18, 41.32], ["M9", 265.38, 29.32], ["M9", 265.38, 35.32], ["M9", 265.38, 41.32],
    ["M9", 276.18, 29.32], ["M9", 276.18, 35.32], ["M9", 276.18, 41.32], ["M9", 319.38, 29.32], ["M9", 319.38, 35.32], ["M9", 319.38, 41.32],
    ["M9", 16.98, 79.32], ["M9", 16.98, 85.32], ["M9", 16.98, 91.32], ["M9", 27.78, 79.32], ["M9", 27.78, 85.32], ["M9", 27.78, 91.32],
    ["M9", 70.98, 79.32], ["M9", 70.98, 85.32], ["M9", 70.98, 91.32], ["M9", 114.18, 79.32], ["M9", 114.18, 85.32], ["M9", 114.18, 91.32],
    ["M9", 124.98, 79.32], ["M9", 124.98, 85.32], ["M9", 124.98, 91.32], ["M9", 168.18, 79.32], ["M9", 168.18, 85.32], ["M9", 168.18, 91.32],
    ["M9", 222.18, 79.32], ["M9", 222.18, 85.32], ["M9", 222.18, 91.32], ["M9", 265.38, 79.32], ["M9", 265.38, 85.32], ["M9", 265.38, 91.32],
    ["M9", 276.18, 79.32], ["M9", 276.18, 85.32], ["M9", 276.18, 91.32], ["M9", 319.38, 79.32], ["M9", 319.38, 85.32], ["M9", 319.38, 91.32],
    ["M9", 16.98, 129.32], ["M9", 16.98, 135.32], ["M9", 16.98, 141.32], ["M9", 27.78, 129.32], ["M9", 27.78, 135.32], ["M9", 27.78, 141.32],
    ["M9", 70.98, 129.32], ["M9", 70.98, 135.32], ["M9", 70.98, 141.32], ["M9", 114.18, 129.32], ["M9", 114.18, 135.32], ["M9", 114.18, 141.32],
    ["M9", 124.98, 129.32], ["M9", 124.98, 135.32], ["M9", 124.98, 141.32], ["M9", 168.18, 129.32], ["M9", 168.18, 135.32], ["M9", 168.18, 141.32],
    ["M9", 222.18, 129.32], ["M9", 222.18, 135.32], ["M9", 222.18, 141.32], ["M9", 265.38, 129.32], ["M9", 265.38, 135.32], ["M9", 265.38, 141.32],
    ["M9", 276.18, 129.32], ["M9", 276.18, 135.32], ["M9", 276.18, 141.32], ["M9", 319.38, 129.32], ["M9", 319.38, 135.32], ["M9", 319.38, 141.32],
]
sources.VSS = [
    ["M9", 46.98, 29.32], ["M9", 46.98, 35.32], ["M9", 46.98, 41.32], ["M9", 90.18, 29.32], ["M9", 90.18, 35.32], ["M9", 90.18, 41.32],
    ["M9", 100.98, 29.32], ["M9", 100.98, 35.32], ["M9", 100.98, 41.32], ["M9", 144.18, 29.32], ["M9", 144.18, 35.32], ["M9", 144.18, 41.32],
    ["M9", 198.18, 29.32], ["M9", 198.18, 35.32], ["M9", 198.18, 41.32], ["M9", 241.38, 29.32], ["M9", 241.38, 35.32], ["M9", 241.38, 41.32],
    ["M9", 252.18, 29.32], ["M9", 252.18, 35.32], ["M9", 252.18, 41.32], ["M9", 295.38, 29.32], ["M9", 295.38, 35.32], ["M9", 295.38, 41.32],
    ["M9", 46.98, 79.32], ["M9", 46.98, 85.32], ["M9", 46.98, 91.32], ["M9", 90.18, 79.32], ["M9", 90.18, 85.32], ["M9", 90.18, 91.32],
    ["M9", 100.98, 79.32], ["M9", 100.98, 85.32], ["M9", 100.98, 91.32], ["M9", 144.18, 79.32], ["M9", 144.18, 85.32], ["M9", 144.18, 91.32],
    ["M9", 198.18, 79.32], ["M9", 198.18, 85.32], ["M9", 198.18, 91.32], ["M9", 241.38, 79.32], ["M9", 241.38, 85.32], ["M9", 241.38, 91.32],
    ["M9", 252.18, 79.32], ["M9", 252.18, 85.32], ["M9", 252.18, 91.32], ["M9", 295.38, 79.32], ["M9", 295.38, 85.32], ["M9", 295.38, 91.32],
    ["M9", 46.98, 129.32], ["M9", 46.98, 135.32], ["M9", 46.98, 141.32], ["M9", 90.18, 129.32], ["M9", 90.18, 135.32], ["M9", 90.18, 141.32],
    ["M9", 100.98, 129.32], ["M9", 100.98, 135.32], ["M9", 100.98, 141.32], ["M9", 144.18, 129.32], ["M9", 144.18, 135.32], ["M9", 144.18, 141.32],
    ["M9", 198.18, 129.32], ["M9", 198.18, 135.32], ["M9", 198.18, 141.32], ["M9", 241.38, 129.32], ["M9", 241.38, 135.32], ["M9", 241.38, 141.32],
    ["M9", 252.18, 129.32], ["M9", 252.18, 135.32], ["M9", 252.18, 141.32], ["M9", 295.38, 129.32], ["M9", 295.38, 135.32], ["M9", 295.38, 141.32],
]

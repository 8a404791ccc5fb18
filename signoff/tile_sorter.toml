# Tile-bin sorter, top level: files, modes, blocks and crossings of the implementation
# The feed points under the bumps come from the floorplan (make tile_sorter-sources).
include = ["signoff/tile_sorter.limits.toml", "flow/tile_sorter/power_sources.toml"]
design = "designs/tile_sorter.json"
# The top reads eight slices' layouts beside its own, so every tool gets three
# times its time-out.
patience = 3

[files]
synth = "build/tile_sorter/synth.v"
def = "build/tile_sorter/final.def"
gds = "build/tile_sorter/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_sorter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_sorter.shift.sdc"]

# The hardened slice, by its abstract and timing views
[[macro]]
name = "bin_slice"
lef = "build/bin_slice/views/bin_slice.lef"
gds = "build/bin_slice/final.gds"
lib = { slow = "build/bin_slice/views/bin_slice_slow.lib", typical = "build/bin_slice/views/bin_slice_typical.lib", fast = "build/bin_slice/views/bin_slice_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Resets from outside, each into its own synchroniser
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted from outside at any time and synchronised in the clk domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset is asserted from outside at any time and synchronised in the pclk domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan shift holds both resets inactive, and the synchronisers shift as part of their chains"

# APB and core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_sorter_regs.acknowledge", "u_sorter_regs.clearing"]
reason = "request and acknowledge levels of the APB handshake and the core's clearing flag, each into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_addr", "u_apb_bridge.request_wdata", "u_sorter_regs.response_rdata", "u_sorter_regs.response_error"]
reason = "held while the request or acknowledge that qualifies them passes its synchroniser"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after the first placement"

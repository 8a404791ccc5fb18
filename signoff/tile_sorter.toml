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

# Resets from outside
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted from outside at any time; into registers it reaches only the clk-domain synchroniser of the core reset and the pclk-domain synchroniser of the APB bridge's copy; it also gates axi_awvalid, axi_wvalid and axi_arvalid, which fall with it asynchronously and never rise with it, because the synchronised reset clears the registers behind the gate by the fourth clk edge, before the least reset of four cycles ends"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset is asserted from outside at any time and synchronised in the pclk domain"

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
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after the first placement, through the slices' scan inputs, which the RTL ties low and which shift mode alone reads"

# AXI attributes that this master never varies
[[allow]]
what = "constant_output"
names = [
  "axi_awid[0]", "axi_awid[1]", "axi_awid[2]", "axi_awid[3]", "axi_awlen[0]", "axi_awlen[1]",
  "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]",
  "axi_awsize[0]", "axi_awsize[1]", "axi_awsize[2]", "axi_awburst[0]", "axi_awburst[1]", "axi_awlock",
  "axi_awcache[0]", "axi_awcache[1]", "axi_awcache[2]", "axi_awcache[3]", "axi_awprot[0]", "axi_awprot[1]",
  "axi_awprot[2]", "axi_awqos[0]", "axi_awqos[1]", "axi_awqos[2]", "axi_awqos[3]", "axi_wlast",
  "axi_arid[0]", "axi_arid[1]", "axi_arid[2]", "axi_arid[3]", "axi_arsize[0]", "axi_arsize[1]",
  "axi_arsize[2]", "axi_arburst[0]", "axi_arburst[1]", "axi_arlock", "axi_arcache[0]", "axi_arcache[1]",
  "axi_arcache[2]", "axi_arcache[3]", "axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]", "axi_arqos[0]",
  "axi_arqos[1]", "axi_arqos[2]", "axi_arqos[3]",
]
reason = "every access uses ID 0, 32-byte beats, INCR bursts, normal non-secure data access, bufferable and modifiable, no lock or QoS; writes are single beats, so AWLEN is 0 and WLAST is 1"

# Port bits that the sorter needs no value of
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32 bits wide and word aligned"

[[allow]]
what = "unread_input"
names = ["axi_bid[0]", "axi_bid[1]", "axi_bid[2]", "axi_bid[3]", "axi_rid[0]", "axi_rid[1]", "axi_rid[2]", "axi_rid[3]", "axi_rlast"]
reason = "every access uses ID 0 and the master counts the beats of each read burst itself"

[[allow]]
what = "unread_input"
names = [
  "tess0_data[0]", "tess0_data[1]", "tess0_data[2]", "tess0_data[3]", "tess0_data[4]", "tess0_data[5]",
  "tess0_data[6]", "tess0_data[7]", "tess0_data[8]", "tess0_data[18]", "tess0_data[19]", "tess0_data[20]",
  "tess0_data[21]", "tess0_data[22]", "tess0_data[23]", "tess0_data[24]", "tess0_data[25]", "tess0_data[26]",
  "tess0_data[36]", "tess0_data[37]", "tess0_data[38]", "tess0_data[39]", "tess0_data[40]", "tess0_data[41]",
  "tess0_data[42]", "tess0_data[43]", "tess0_data[44]", "tess0_data[54]", "tess0_data[55]", "tess0_data[56]",
  "tess0_data[57]", "tess0_data[58]", "tess0_data[59]", "tess0_data[60]", "tess0_data[61]", "tess0_data[62]",
  "tess0_data[72]", "tess0_data[73]", "tess0_data[74]", "tess0_data[75]", "tess0_data[76]", "tess0_data[77]",
  "tess0_data[78]", "tess0_data[79]", "tess0_data[80]", "tess0_data[90]", "tess0_data[91]", "tess0_data[92]",
  "tess0_data[93]", "tess0_data[94]", "tess0_data[95]", "tess0_data[96]", "tess0_data[97]", "tess0_data[98]",
  "tess1_data[0]", "tess1_data[1]", "tess1_data[2]", "tess1_data[3]", "tess1_data[4]", "tess1_data[5]",
  "tess1_data[6]", "tess1_data[7]", "tess1_data[8]", "tess1_data[18]", "tess1_data[19]", "tess1_data[20]",
  "tess1_data[21]", "tess1_data[22]", "tess1_data[23]", "tess1_data[24]", "tess1_data[25]", "tess1_data[26]",
  "tess1_data[36]", "tess1_data[37]", "tess1_data[38]", "tess1_data[39]", "tess1_data[40]", "tess1_data[41]",
  "tess1_data[42]", "tess1_data[43]", "tess1_data[44]", "tess1_data[54]", "tess1_data[55]", "tess1_data[56]",
  "tess1_data[57]", "tess1_data[58]", "tess1_data[59]", "tess1_data[60]", "tess1_data[61]", "tess1_data[62]",
  "tess1_data[72]", "tess1_data[73]", "tess1_data[74]", "tess1_data[75]", "tess1_data[76]", "tess1_data[77]",
  "tess1_data[78]", "tess1_data[79]", "tess1_data[80]", "tess1_data[90]", "tess1_data[91]", "tess1_data[92]",
  "tess1_data[93]", "tess1_data[94]", "tess1_data[95]", "tess1_data[96]", "tess1_data[97]", "tess1_data[98]",
  "tess2_data[0]", "tess2_data[1]", "tess2_data[2]", "tess2_data[3]", "tess2_data[4]", "tess2_data[5]",
  "tess2_data[6]", "tess2_data[7]", "tess2_data[8]", "tess2_data[18]", "tess2_data[19]", "tess2_data[20]",
  "tess2_data[21]", "tess2_data[22]", "tess2_data[23]", "tess2_data[24]", "tess2_data[25]", "tess2_data[26]",
  "tess2_data[36]", "tess2_data[37]", "tess2_data[38]", "tess2_data[39]", "tess2_data[40]", "tess2_data[41]",
  "tess2_data[42]", "tess2_data[43]", "tess2_data[44]", "tess2_data[54]", "tess2_data[55]", "tess2_data[56]",
  "tess2_data[57]", "tess2_data[58]", "tess2_data[59]", "tess2_data[60]", "tess2_data[61]", "tess2_data[62]",
  "tess2_data[72]", "tess2_data[73]", "tess2_data[74]", "tess2_data[75]", "tess2_data[76]", "tess2_data[77]",
  "tess2_data[78]", "tess2_data[79]", "tess2_data[80]", "tess2_data[90]", "tess2_data[91]", "tess2_data[92]",
  "tess2_data[93]", "tess2_data[94]", "tess2_data[95]", "tess2_data[96]", "tess2_data[97]", "tess2_data[98]",
  "tess3_data[0]", "tess3_data[1]", "tess3_data[2]", "tess3_data[3]", "tess3_data[4]", "tess3_data[5]",
  "tess3_data[6]", "tess3_data[7]", "tess3_data[8]", "tess3_data[18]", "tess3_data[19]", "tess3_data[20]",
  "tess3_data[21]", "tess3_data[22]", "tess3_data[23]", "tess3_data[24]", "tess3_data[25]", "tess3_data[26]",
  "tess3_data[36]", "tess3_data[37]", "tess3_data[38]", "tess3_data[39]", "tess3_data[40]", "tess3_data[41]",
  "tess3_data[42]", "tess3_data[43]", "tess3_data[44]", "tess3_data[54]", "tess3_data[55]", "tess3_data[56]",
  "tess3_data[57]", "tess3_data[58]", "tess3_data[59]", "tess3_data[60]", "tess3_data[61]", "tess3_data[62]",
  "tess3_data[72]", "tess3_data[73]", "tess3_data[74]", "tess3_data[75]", "tess3_data[76]", "tess3_data[77]",
  "tess3_data[78]", "tess3_data[79]", "tess3_data[80]", "tess3_data[90]", "tess3_data[91]", "tess3_data[92]",
  "tess3_data[93]", "tess3_data[94]", "tess3_data[95]", "tess3_data[96]", "tess3_data[97]", "tess3_data[98]",
]
reason = "each vertex coordinate is signed 14.4 fixed point and only bits 17:9 give its 32-pixel tile, so its fraction and the pixel bits below the tile are not read"

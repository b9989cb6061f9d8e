include = ["signoff/nzc_eco.limits.toml", "signoff/nzc_power.toml"]
design = "designs/nzc_eco.json"
related_clocks = [["clk", "axi_clk"]]
patience = 8

[files]
synth = "build/nzc_eco/results/asap7/nzc/base/1_2_yosys.v"
odb = "build/nzc_eco/results/asap7/nzc/fmt/6_final.odb"
gds = "build/nzc_eco/results/asap7/nzc/fmt/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nzc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nzc_shift.sdc"]

[[macro]]
name = "nzc_tile"
lef = "build/nzc/views/nzc_tile.lef"
gds = "build/nzc/views/nzc_tile.gds"
lib = { slow = "build/nzc/views/nzc_tile_slow.lib", typical = "build/nzc/views/nzc_tile_typ.lib", fast = "build/nzc/views/nzc_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]", "scan_in[37]",
         "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]", "scan_out[37]"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops after synthesis and stitched into chains 32 to 37 after placement; the ECO's new flops are scan flops that join chains on clk"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "address bits 1:0 are ignored, as every register is a 32-bit word"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no writable register has a bit above 15, so the upper half-word and its strobes are never stored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of a response is always 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n comes from outside the block with no timing to clk and drives only the first stage of its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "axi_rst_n comes from outside the block with no timing to axi_clk and drives only the first stage of its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan_in carries data only in shift, where it is timed at its budget; in the functional mode scan_en is held at 0, so the chain input that it reaches in each tile is never selected, and the functional SDC drops its setup check for that reason (make func-proof-top runs the workload with scan_in random every cycle)"

# The round adds the format logic on the sites of removed fill, reroutes only the nets
# that it touches, and keeps M8 and M9 (the power grid) as released.
[frozen]
start = "build/nzc/results/asap7/nzc/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "M9"]
# No except: sign-off's placement keep and its cells_removed figure leave fill cells out,
# and with the 61 fill cells that the round took out under its new cells listed here it
# failed the list as "names that match no change". scripts/eco_fill_check.py (make
# eco-fill-check) checks instead that every removed cell is fill under a new cell.

[[goal]]
figure = "cells_moved"
max = 0

# The change is eleven flops and their logic: decode, load and clear terms, eight XORs
# and three read-data gates, 48 cells with the taps. No start cell moves, and none but
# fill is removed: sign-off counts no fill in cells_removed, so the 61 fill cells taken
# out under the new cells are counted by make eco-fill-check.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
min = 1
max = 60

# nets rerouted: the 39 nets whose pins changed, the new cells' nets, and the neighbours
# that the router moved to make room in the rows and tracks of the new cells
[[goal]]
figure = "nets_rerouted"
max = 300

include = ["signoff/nzc.limits.toml", "signoff/nzc_power.toml"]
design = "designs/nzc.json"
related_clocks = [["clk", "axi_clk"]]
patience = 4

[files]
synth = "build/nzc/results/asap7/nzc/base/1_2_yosys.v"
odb = "build/nzc/results/asap7/nzc/base/6_final.odb"
gds = "build/nzc/results/asap7/nzc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nzc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nzc_shift.sdc"]

[[macro]]
name = "nzc_tile"
lef = "build/nzc/views/nzc_tile.lef"
lib = { slow = "build/nzc/views/nzc_tile_slow.lib", typical = "build/nzc/views/nzc_tile_typ.lib", fast = "build/nzc/views/nzc_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]", "scan_in[37]",
         "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]", "scan_out[37]"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops after synthesis and stitched into chains 32 to 37 after placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

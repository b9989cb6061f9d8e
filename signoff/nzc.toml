include = "signoff/nzc.limits.toml"
design = "designs/nzc.json"
related_clocks = [["clk", "axi_clk"]]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

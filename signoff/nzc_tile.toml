include = "signoff/nzc_tile.limits.toml"
design = "designs/nzc_tile.json"

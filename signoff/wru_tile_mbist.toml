include = "signoff/wru_tile.toml"

# static drop with the memory test's activity, every SRAM running
[power]
mode = "mbist"
workload = "test=mbist"

include = "signoff/wru_tile.limits.toml"
design = "designs/wru_tile.json"

# the func slow-corner timing audit of the routed tile (131,000 cells) ran past
# the default time-out in run 5: every tool gets three times its time-out
patience = 3

# the flow's build folder, which another flow run may take with -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/wru_tile/synth.v"
def = "$build/wru_tile/final.def"
gds = "$build/wru_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wru_tile.sdc", "constraints/wru_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wru_tile_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wru_tile.sdc", "constraints/wru_tile_mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[macro]]
name = "fakeram_256x128"
model = ["models/wru_sim_fault.sv", "models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/wru_sim_fault.sv", "models/fakeram7_256x32.sv"]

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.02, 0.4444]
output_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["spill_down_resp*"]
reason = "the spill port raises ERROR.spill_response on any response other than OKAY, so the tile takes the read-back data and leaves the response code that travels with it unread"

[[coverage.exclude]]
module = "wru_engine_spill"
text = ["spill_shift > SPILL_SHIFT_W'(SPILL_SHIFT_MAX)"]
reason = "the register block clamps the active shift to 12 to 30 before it reaches the tiles, so the engine's own upper clamp never acts"

[[coverage.exclude]]
module = "wru_ratio"
text = ["((group_rows == POS_W'(1)) ? 32'd1 : group_rows - 32'd1)"]
reason = "a one-row group always carries the single flag, written from the same row count, and skips the divider, so the one-row divisor is never loaded"

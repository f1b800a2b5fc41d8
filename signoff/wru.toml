include = ["signoff/wru.limits.toml", "signoff/wru_sources.toml"]
design = "designs/wru.json"

# the top is over 200,000 cells with six tile copies: every tool gets three
# times its time-out
patience = 3

# reg_clk is clk divided by two outside the unit, with rising edges aligned,
# and paths between the two are timed as synchronous paths
related_clocks = [["clk", "reg_clk"]]

# the flow's build folder, which another flow run may take with -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/wru/synth.v"
def = "$build/wru/final.def"
gds = "$build/wru/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wru.sdc", "constraints/wru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wru_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wru.sdc", "constraints/wru_mbist.sdc"]

# The functional SDC cuts scan_in, so its paths into the tiles' scan inputs
# read as asynchronous. Inside each tile they reach only scan multiplexers,
# which scan_en = 0 holds in these modes.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "mbist"]
reason = "scan data, read only by the tiles' scan multiplexers, which scan_en = 0 holds in the functional and memory test modes"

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

# each tile copy draws the tile's own sign-off power (run 7, 137.68 mW in
# func), which its timing views do not carry
[power]
macro_mw.wru_tile = 137.68

[[macro]]
name = "wru_tile"
lef = "$build/wru_tile/wru_tile.lef"
gds = "$build/wru_tile/final.gds"
lib = { slow = "$build/wru_tile/wru_tile_ss.lib", typical = "$build/wru_tile/wru_tile_tt.lib", fast = "$build/wru_tile/wru_tile_ff.lib" }

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.02, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.02, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[coverage.exclude]]
module = "wru_engine_spill"
text = ["spill_shift > SPILL_SHIFT_W'(SPILL_SHIFT_MAX)"]
reason = "the register block clamps the active shift to 12 to 30 before it reaches the tiles, so the engine's own upper clamp never acts"

[[coverage.exclude]]
module = "wru_ratio"
text = ["((group_rows == POS_W'(1)) ? 32'd1 : group_rows - 32'd1)"]
reason = "a one-row group always carries the single flag, written from the same row count, and skips the divider, so the one-row divisor is never loaded"

[[coverage.exclude]]
module = "wru_registers"
text = ["dropped_rows > 32'hFFFF_FFFF - 32'(drop_sum)"]
reason = "DROPPED_ROWS saturates only after 2^32 dropped rows, about 10^9 cycles of overflowing groups, and the counter has no write path to preload it"

[[allow]]
what = "constant_output"
names = ["spill_arburst*", "spill_arsize*", "spill_awburst*", "spill_awsize*"]
reason = "every spill burst is INCR of 32-byte beats, the full data width, so burst type and size are fixed by the interface specification"

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "every register is a 32-bit word at an aligned address, so the two low address bits select nothing"

# equivalence
EQUIV_DIR = build/equiv
EQUIV_THREADS = 4
EQUIV_WALL = 2400
EQUIV_CONSTANTS = scan_en test_mode

wru_tile_EQUIV_CLOCKS = clk
wru_EQUIV_CLOCKS = clk reg_clk test_clk

# Without the resets the search finds no relation between the registers of
# the top. They are held for the minimum length of the core reset.
wru_tile_EQUIV_RESETS =
wru_EQUIV_RESETS = rst_n reg_rst_n spill_aresetn
EQUIV_RESET_CYCLES = 16

# The synthesis stages of the top instantiate the tile, which only the boxes
# file defines, so eqcheck cannot read them as hints.
wru_tile_EQUIV_HINTS = $(BUILD)/wru_tile/stages
wru_EQUIV_HINTS =

equiv_cmd = LEVEL=$(1) STAGE_DB=$(2) EQUIV_DIR=$(EQUIV_DIR) RTL="$(RTL)" LIBS="$(SLOW_LIBS)" \
  BLACKBOX="$($(1)_BLACKBOX)" CLOCKS="$($(1)_EQUIV_CLOCKS)" CONSTANTS="$(EQUIV_CONSTANTS)" \
  RESETS="$($(1)_EQUIV_RESETS)" RESET_CYCLES=$(EQUIV_RESET_CYCLES) \
  SCAN_OUTPUTS=scan_out HINTS=$($(1)_EQUIV_HINTS) THREADS=$(EQUIV_THREADS) WALL=$(EQUIV_WALL) \
  tools/equiv.sh

# clock tree and repair (ps)
CTS_MAX_SKEW = 30
SETUP_MARGIN = 10
HOLD_MARGIN = 4

# layout streaming
CELL_GDS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_CELLS = fakeram_256x128 fakeram7_256x32
MACRO_CLOCK_ADVANCE = 90
MACRO_CLOCK_DELAY = BUFx2_ASAP7_75t_L
MACRO_CLOCK_ROOT = BUFx4f_ASAP7_75t_L
MACRO_CLOCK_WINDOW = 60

# supply bumps over the top, for its sign-off drop analysis (um); a pitch of
# 38.7 gives a grid of 25 x 17 for VDD, whose rows and those of VSS
# pass 8 to 12 um from the tile centres (run 10)
BUMP_PITCH = 38.7
# each bump's pad, square, and the spacing of the feed points along the straps under it (um)
BUMP_PAD = 16
BUMP_POINT_STEP = 4
CLOCK_BALANCE_DELAY = BUFx2_ASAP7_75t_L
# buffer at a clock port that meets logic before the tree
CLOCK_PORT_BUFFER = BUFx4f_ASAP7_75t_L

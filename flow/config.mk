PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# libraries
# LVT comes first because it sets the flops and clock buffers. RVT is read only
# for the clock gate cell that the RTL instantiates.
LIB_GROUPS = AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz
vt_libs = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
            $(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group))))
MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
SLOW_LIBS = $(call vt_libs,SS) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS)
FAST_LIBS = $(call vt_libs,FF) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib $(MACRO_LIBS)
TYPICAL_LIBS = $(call vt_libs,TT) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $(MACRO_LIBS)
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L SL R,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_256x32.lef

# cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and scan flops and gates are placed by the flow alone.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* *_ASAP7_75t_R

# synthesis
THREADS = 8
SYNTH_EFFORT = medium

# floorplan
TILE_UTILIZATION = 0.62
TILE_ASPECT = 1.40
TILE_CHANNEL = 18.0
TOP_CHANNEL = 10.0
TSV_WIDTH = 120.0
TSV_HEIGHT = 50.0
TSV_HALO = 5.0
TSV_CENTRE = 0.4

# routing layers and grid
TILE_LAYERS = M2-M6
TILE_CLOCK_LAYERS = M4-M6
TILE_SUPPLY_LAYER = M6
TOP_LAYERS = M2-M7
TOP_CLOCK_LAYERS = M4-M7
TOP_SUPPLY_LAYERS = M8 M9
TAP_DISTANCE = 25

# scan
TILE_SCAN_CHAINS = 8
TOP_SCAN_CHAINS = 16
SCAN_CHAIN_LIMIT = 1500

# placement
PLACE_DENSITY = 0.68
PYTHON ?= $(or $(PYTHON_EXE),python3)

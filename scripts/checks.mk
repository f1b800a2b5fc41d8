include tools/sim.mk

CHECK_DIR = $(BUILD)/checks
TILE_NETLIST ?= $(BUILD)/wru_tile/final.v
TOP_NETLIST ?= $(BUILD)/wru/final.v
TILE_CHAINS ?= $(BUILD)/wru_tile/3_place_global.chains
TOP_CHAINS ?= $(BUILD)/wru/3_place_global.chains

# tiles 0 to 5, which hold scan ports 8t to 8t+7
TILE_INSTANCES = u_tile_n0 u_tile_n1 u_tile_n2 u_tile_s0 u_tile_s1 u_tile_s2

.PHONY: check-scan check-scan-wru_tile check-scan-wru check-scan-bad
.PHONY: check-x check-x-rtl-wru_tile check-x-rtl-wru check-x-netlist-wru_tile check-x-netlist-wru check-x-bad

# netlist of a layout stage
$(BUILD)/%.v: $(BUILD)/%.odb flow/netlist.tcl
	STAGE_DB=$< NETLIST_OUT=$@ $(call pnr_cmd,flow/netlist.tcl) > $(basename $@).netlist.log 2>&1 \
	  || { tail -20 $(basename $@).netlist.log; exit 1; }

$(TILE_CHAINS): $(BUILD)/wru_tile/3_place_global.odb
$(TOP_CHAINS): $(BUILD)/wru/3_place_global.odb

# cell models
# The kit has behavioural models of the regular-Vt cells only. The other
# flavours share their function, so their models are the same files under
# the flavour's cell names.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)
CELL_FLAVOURS = L SL
FLAVOUR_MODELS = $(foreach flavour,$(CELL_FLAVOURS),$(addprefix $(CHECK_DIR)/cells/$(flavour)_,$(notdir $(CELL_MODELS))))

$(FLAVOUR_MODELS) &: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/cells
	for flavour in $(CELL_FLAVOURS); do for model in $(CELL_MODELS); do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(CHECK_DIR)/cells/$${flavour}_$$(basename $$model); \
	done; done

MEMORY_MODELS = models/wru_sim_fault.sv models/fakeram_256x128.sv models/fakeram7_256x32.sv
RTL_MODELS = $(MEMORY_MODELS) models/ICGx1_ASAP7_75t_R.sv
NETLIST_MODELS = rtl/wru_pkg.sv $(MEMORY_MODELS) $(CELL_MODELS) $(FLAVOUR_MODELS)

wru_tile_NETLISTS = $(TILE_NETLIST)
wru_NETLISTS = $(TOP_NETLIST) $(TILE_NETLIST)

# scan shift
# Every chain is traced in the netlist against the stitched order, then all
# chains of the level shift a walking one, a walking zero and random bits at
# once. The top runs with the tile netlists in it.
check-scan: check-scan-wru_tile check-scan-wru

wru_tile_CHAIN_ARGS = --chains $(TILE_CHAINS)
wru_CHAIN_ARGS = --chains $(TOP_CHAINS) --block-chains $(TILE_CHAINS) --block-instances "$(TILE_INSTANCES)"

check-scan-wru_tile: $(TILE_NETLIST) $(TILE_CHAINS) $(FLAVOUR_MODELS)
check-scan-wru: $(TOP_NETLIST) $(TILE_NETLIST) $(TOP_CHAINS) $(TILE_CHAINS) $(FLAVOUR_MODELS)

check-scan-wru_tile check-scan-wru: check-scan-%:
	@mkdir -p $(CHECK_DIR)/$*
	python3 scripts/scan_chains.py $(addprefix --netlist ,$($*_NETLISTS)) --top $* $($*_CHAIN_ARGS) \
	  --out $(CHECK_DIR)/$*/scan_chains.txt > $(CHECK_DIR)/$*/scan_trace.log 2>&1 \
	  || { cat $(CHECK_DIR)/$*/scan_trace.log; exit 1; }
	$(call sim_netlist_cmd,$*_scan_tb,$(NETLIST_MODELS) $($*_NETLISTS) tb/scan/scan_shifter.sv tb/scan/$*_scan_tb.sv \
	  +chains=$(CHECK_DIR)/$*/scan_chains.txt) > $(CHECK_DIR)/$*/scan.log 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/$*/scan_trace.log; grep -E "^chain|scan shift" $(CHECK_DIR)/$*/scan.log; \
	  grep -q "^scan shift: .* chains pass" $(CHECK_DIR)/$*/scan.log && test $$status -eq 0

# A tile netlist with one flop taken out of chain 3 must fail on that chain
# alone, with the trace, the length and the inversion all wrong.
BAD_SCAN_CHAIN = 3
BAD_SCAN_FLOP = 100

check-scan-bad: $(TILE_NETLIST) $(TILE_CHAINS) $(FLAVOUR_MODELS)
	@mkdir -p $(CHECK_DIR)/scan_bad
	python3 tests/cases/skip_scan_flop.py $(TILE_NETLIST) $(TILE_CHAINS) $(BAD_SCAN_CHAIN) $(BAD_SCAN_FLOP) \
	  $(CHECK_DIR)/scan_bad/wru_tile.v > $(CHECK_DIR)/scan_bad/expected.txt
	python3 scripts/scan_chains.py --netlist $(CHECK_DIR)/scan_bad/wru_tile.v --top wru_tile --chains $(TILE_CHAINS) \
	  --out $(CHECK_DIR)/scan_bad/scan_chains.txt > $(CHECK_DIR)/scan_bad/scan_trace.log 2>&1
	$(call sim_netlist_cmd,wru_tile_scan_tb,$(NETLIST_MODELS) $(CHECK_DIR)/scan_bad/wru_tile.v \
	  tb/scan/scan_shifter.sv tb/scan/wru_tile_scan_tb.sv +chains=$(CHECK_DIR)/scan_bad/scan_chains.txt) \
	  > $(CHECK_DIR)/scan_bad/scan.log 2>&1; \
	  status=$$?; grep -E "^chain|scan shift" $(CHECK_DIR)/scan_bad/scan.log; \
	  if [ $$status -eq 0 ] || [ "$$(grep -c 'FAIL$$' $(CHECK_DIR)/scan_bad/scan.log)" -ne 1 ] \
	    || ! grep -qE -f $(CHECK_DIR)/scan_bad/expected.txt $(CHECK_DIR)/scan_bad/scan.log; then \
	    echo "skipped scan flop not caught"; exit 1; fi

# unknown control outputs after reset
# From an all-X start, with the memories unknown, the resets are held for
# their minimum length and the inputs stay idle. Every control output must
# be 0 or 1 in each of the next 48 cycles.
check-x: check-x-rtl-wru_tile check-x-rtl-wru check-x-netlist-wru_tile check-x-netlist-wru

x_result = status=$$?; grep -E "(unknown|known in|X or Z|: FAIL|x check)" $(1); \
  grep -q "^x check: .* known after reset" $(1) && test $$status -eq 0

check-x-rtl-wru_tile check-x-rtl-wru: check-x-rtl-%:
	@mkdir -p $(CHECK_DIR)/$*
	$(call sim_cmd,$*_xcheck_tb,$(RTL_MODELS) $(RTL) tb/xcheck/$*_xcheck_tb.sv) > $(CHECK_DIR)/$*/x_rtl.log 2>&1; \
	  $(call x_result,$(CHECK_DIR)/$*/x_rtl.log)

check-x-netlist-wru_tile: $(TILE_NETLIST) $(FLAVOUR_MODELS)
check-x-netlist-wru: $(TOP_NETLIST) $(TILE_NETLIST) $(FLAVOUR_MODELS)

check-x-netlist-wru_tile check-x-netlist-wru: check-x-netlist-%:
	@mkdir -p $(CHECK_DIR)/$*
	$(call sim_netlist_cmd,$*_xcheck_tb,$(NETLIST_MODELS) $($*_NETLISTS) tb/xcheck/$*_xcheck_tb.sv) \
	  > $(CHECK_DIR)/$*/x_netlist.log 2>&1; \
	  $(call x_result,$(CHECK_DIR)/$*/x_netlist.log)

# A copy of the RTL whose memory test controller drops the reset of its
# result registers must leave the tile's bist_done unknown.
check-x-bad:
	@mkdir -p $(CHECK_DIR)/x_bad
	python3 tests/cases/drop_bist_reset.py rtl $(CHECK_DIR)/x_bad/rtl
	$(call sim_cmd,wru_tile_xcheck_tb,$(RTL_MODELS) $(addprefix $(CHECK_DIR)/x_bad/,$(RTL)) \
	  tb/xcheck/wru_tile_xcheck_tb.sv) > $(CHECK_DIR)/x_bad/x_rtl.log 2>&1; \
	  status=$$?; grep -E "(X or Z|x check)" $(CHECK_DIR)/x_bad/x_rtl.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^bist_done X or Z in .*: FAIL$$" $(CHECK_DIR)/x_bad/x_rtl.log; then \
	    echo "dropped reset not caught"; exit 1; fi

# static drop of the top grid
# The top's grid from its bump points to the tile pins and the top's cells,
# with each tile's current drawn in equal shares at every crossing of a top
# M7 strap over its pin straps. The same grid with each tile's current drawn
# at the middle of each pin strap is reported beside it and not judged.
IR_DIR = build/ir
IR_DEF ?= $(BUILD)/wru/final.def
IR_TILE_LEF ?= $(BUILD)/wru_tile/wru_tile.lef
IR_TILE_LIB ?= $(BUILD)/wru_tile/wru_tile_tt.lib
IR_SOURCES ?= signoff/wru_sources.toml
IR_THREADS = 2
IR_LIMIT_PCT = 1.5
IR_SUPPLY = 0.7
IR_RAILS = VDD VSS
IR_MODES = func mbist
IR_MODELS = spread centre
# side of the square that each bump point feeds on its M9 strap (um), the
# strap width
IR_SOURCE_SIZE = 1.6
# M8 and M9 (ohm a square), as flow/wru_grid.tcl takes for M9
IR_UPPER_SHEET_OHM = 0.4
# each tile copy draws the tile's sign-off power (mW): func as in
# signoff/wru.toml, mbist from the tile's memory test drop run (run 7)
IR_TILE_MW_func = $(shell sed -n 's/^macro_mw\.wru_tile *= *//p' signoff/wru.toml)
IR_TILE_MW_mbist = 136.54
# the top's own cells (mW): sign-off's power report of build/flow20 reads
# 0.952 W with six tiles at 137.68 mW. The top has no memory test power run,
# so mbist takes the functional figure.
IR_CELL_MW_func = 126.2
IR_CELL_MW_mbist = 126.2
# a table of the top's instance powers from a sign-off power run
# (power/instances.tsv), which takes the place of the totals above
IR_CELL_POWERS ?=

ir_env = IR_OUT=$(1) IR_DEF=$(IR_DEF) IR_SOURCES=$(2) IR_RAILS="$(3)" IR_MODES="$(4)" IR_MODELS="$(5)" \
  BLOCK_LEFS=$(IR_TILE_LEF) IR_UNITS_LIB=$(IR_TILE_LIB) IR_TILE_MASTER=wru_tile \
  IR_SUPPLY=$(IR_SUPPLY) IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_SOURCE_SIZE=$(IR_SOURCE_SIZE) \
  IR_UPPER_SHEET_OHM=$(IR_UPPER_SHEET_OHM) IR_CELL_POWERS="$(IR_CELL_POWERS)" \
  $(foreach mode,$(4),IR_TILE_MW_$(mode)=$(IR_TILE_MW_$(mode)) IR_CELL_MW_$(mode)=$(IR_CELL_MW_$(mode)))

ir_result = grep -E "^(ok|FAIL|check_ir|  )" $(1)

.PHONY: check-ir check-ir-bad
check-ir check-ir-bad: THREADS = $(IR_THREADS)

check-ir: $(IR_DEF) $(IR_TILE_LEF) $(IR_TILE_LIB) $(IR_SOURCES) scripts/check_ir.tcl
	@mkdir -p $(IR_DIR)
	$(call ir_env,$(IR_DIR),$(IR_SOURCES),$(IR_RAILS),$(IR_MODES),$(IR_MODELS)) \
	  $(call pnr_cmd,scripts/check_ir.tcl) > $(IR_DIR)/check_ir.log 2>&1; \
	  status=$$?; $(call ir_result,$(IR_DIR)/check_ir.log); test $$status -eq 0

# With the bumps over the tile rows taken off the sources, the tiles are
# fed from the spine's bumps alone, and VDD in func must fail the limit.
# The band lies between the two tile rows (um).
IR_SPINE_BAND = 170 490

check-ir-bad: $(IR_DEF) $(IR_TILE_LEF) $(IR_TILE_LIB) $(IR_SOURCES) scripts/check_ir.tcl tests/cases/spine_bumps.tcl
	@mkdir -p $(IR_DIR)/bad
	tclsh tests/cases/spine_bumps.tcl $(IR_SOURCES) $(IR_DIR)/bad/sources.toml $(IR_SPINE_BAND)
	$(call ir_env,$(IR_DIR)/bad,$(IR_DIR)/bad/sources.toml,VDD,func,spread) \
	  $(call pnr_cmd,scripts/check_ir.tcl) > $(IR_DIR)/bad/check_ir.log 2>&1; \
	  status=$$?; $(call ir_result,$(IR_DIR)/bad/check_ir.log); \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL VDD func spread: drop" $(IR_DIR)/bad/check_ir.log; then \
	    echo "bumps taken off the tiles not caught"; exit 1; fi

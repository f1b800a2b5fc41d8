include flow/config.mk
include flow/routing.mk
include tools/tools.mk

BUILD ?= build/flow
RTL = rtl/wru_pkg.sv $(sort $(filter-out rtl/wru_pkg.sv,$(wildcard rtl/*.sv)))
LEVELS = wru_tile wru
TOP_UNITS = wru wru_distributor wru_spine_stage wru_merger wru_spill_port wru_registers wru_clock_mux wru_reset_pipe
wru_RTL = $(RTL)
wru_tile_RTL = $(filter-out $(addprefix rtl/,$(addsuffix .sv,$(TOP_UNITS))),$(RTL))

export PLATFORM_DIR SLOW_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE THREADS
export TILE_UTILIZATION TILE_ASPECT TILE_CHANNEL TOP_CHANNEL
export TSV_WIDTH TSV_HEIGHT TSV_HALO TSV_CENTRE TAP_DISTANCE PLACE_DENSITY SCAN_CHAIN_LIMIT
export FLOW_DIR = flow

.PHONY: all flow flow-background tile top views synth pictures check-floorplan check-floorplan-bad clean-flow FORCE
all: flow

flow: tile top

tile: $(BUILD)/wru_tile/placed.def $(BUILD)/wru_tile/final.gds views
top: $(BUILD)/wru/placed.def $(BUILD)/wru/final.gds
views: $(BUILD)/wru_tile/wru_tile.lef $(BUILD)/wru_tile/wru_tile_ss.lib $(BUILD)/wru_tile/wru_tile_tt.lib $(BUILD)/wru_tile/wru_tile_ff.lib

synth: $(BUILD)/wru_tile/synth.v $(BUILD)/wru/synth.v

# the whole flow in the background, with its log in the build folder
flow-background:
	@mkdir -p $(BUILD)
	nohup $(MAKE) flow > $(BUILD)/flow.log 2>&1 &
	@echo "log: $(BUILD)/flow.log"

# content stamps
# A stage reruns when the sha256 of its inputs or settings changes. The stamp
# is rewritten only then, so make sees a new date only on a change of content.
# Each make process writes its own scratch file, because CI runs several
# checks that depend on the same stamps at once.
stamp = @mkdir -p $(@D); { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.$$$$.new; \
  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# threads by level
# A layout stage repeats exactly only at a fixed thread count, so each level
# keeps the count that its reference run used.
$(BUILD)/wru_tile/%: THREADS = 6
$(BUILD)/wru/%: THREADS = 6

# level settings
wru_tile_SCAN_CHAINS = $(TILE_SCAN_CHAINS)
wru_tile_SIGNAL_LAYERS = $(TILE_LAYERS)
wru_tile_SUPPLY_LAYER = $(TILE_SUPPLY_LAYER)
wru_tile_CLOCK_LAYERS = $(TILE_CLOCK_LAYERS)
wru_tile_SCAN_FIRST = 0
wru_tile_TAP_HALO = 2
wru_tile_ECO_ROUNDS = 4
wru_tile_ECO_INPUT = 7_routed
# setup slack that the ECO on the routed database aims for (ps)
ECO_SETUP_MARGIN = 12
wru_tile_BLACKBOX =
wru_tile_BLOCK_LEFS =
wru_tile_BLOCK_LIBS =
wru_tile_BLOCK_FAST_LIBS =
wru_tile_BLOCK_GDS =
wru_SCAN_CHAINS = $(TOP_SCAN_CHAINS)
wru_SIGNAL_LAYERS = $(TOP_LAYERS)
wru_SUPPLY_LAYER = $(lastword $(TOP_SUPPLY_LAYERS))
wru_CLOCK_LAYERS = $(TOP_CLOCK_LAYERS)
wru_SCAN_FIRST = 48
wru_TAP_HALO = 5
wru_ECO_ROUNDS = 4
# the top's ECO rounds start from the stage that takes spare hold buffers off
# (ps of fast-corner hold slack that every path through a removed buffer keeps)
wru_ECO_INPUT = 7_trim
HOLD_TRIM_FLOOR = 8
HOLD_TRIM_ROUNDS = 2
# the top's routed and ECO repairs mend hold misses only, with no padding of
# ends that meet the margin (run 10)
wru_HOLD_PADDING = 0
# hold margin of the top's ECO rounds (ps): the flow's extraction read a spine
# path's hold 7.8 ps better than sign-off did (run 10)
wru_ECO_HOLD_MARGIN = 10
# the top's clock tree in SLVT buffers and inverters
wru_CLOCK_TREE_CELLS = $(foreach size,BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13,$(size)_ASAP7_75t_SL)
# shift constraints and port hold margin of the top's ECO rounds
wru_SHIFT_SDC = constraints/wru_shift.sdc
wru_ECO_FILES = $(wru_SHIFT_SDC) flow/wru_port_hold.tcl
wru_BLACKBOX = wru_tile
wru_BLOCK_LEFS = $(BUILD)/wru_tile/wru_tile.lef
wru_BLOCK_LIBS = $(BUILD)/wru_tile/wru_tile_ss.lib
wru_BLOCK_FAST_LIBS = $(BUILD)/wru_tile/wru_tile_ff.lib
wru_BLOCK_GDS = $(BUILD)/wru_tile/final.gds

stage_env = LEVEL=$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC=constraints/$(1).sdc \
  STAGE_IN=$(BUILD)/$(1)/$(3) STAGE_OUT=$(BUILD)/$(1)/$(2) BUILD_DIR=$(BUILD)/$(1) TAP_HALO=$($(1)_TAP_HALO) \
  SIGNAL_LAYERS=$($(1)_SIGNAL_LAYERS) CLOCK_LAYERS=$($(1)_CLOCK_LAYERS) \
  SUPPLY_LAYER=$($(1)_SUPPLY_LAYER) SCAN_CHAINS=$($(1)_SCAN_CHAINS) SCAN_FIRST=$($(1)_SCAN_FIRST) \
  BLOCK_LEFS="$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$($(1)_BLOCK_LIBS)"

# stages from the clock tree on load the slow and the fast corner
routed_env = TWO_CORNERS=1 FAST_LIBS="$(FAST_LIBS)" BLOCK_FAST_LIBS="$($(1)_BLOCK_FAST_LIBS)" \
  CTS_MAX_SKEW=$(CTS_MAX_SKEW) MACRO_CLOCK_DELAY=$(MACRO_CLOCK_DELAY) MACRO_CLOCK_ADVANCE=$(MACRO_CLOCK_ADVANCE) MACRO_CLOCK_ROOT=$(MACRO_CLOCK_ROOT) MACRO_CLOCK_WINDOW=$(MACRO_CLOCK_WINDOW) CLOCK_BALANCE_DELAY=$(CLOCK_BALANCE_DELAY) CLOCK_PORT_BUFFER=$(CLOCK_PORT_BUFFER) SRAM_CELLS="$(SRAM_CELLS)" \
  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN)
# a level that sets no HOLD_PADDING keeps the tool's default
hold_padding = $(if $($(1)_HOLD_PADDING), HOLD_PADDING=$($(1)_HOLD_PADDING))
eco_hold = $(call hold_padding,$(1))$(if $($(1)_ECO_HOLD_MARGIN), HOLD_MARGIN=$($(1)_ECO_HOLD_MARGIN))
# a level that names its clock tree cells
tree_cells = $(if $($(1)_CLOCK_TREE_CELLS), CLOCK_TREE_CELLS="$($(1)_CLOCK_TREE_CELLS)")
# a level that names shift constraints has its ECO rounds repair hold in shift too
eco_modes = $(if $($(1)_SHIFT_SDC), SHIFT_SDC=$($(1)_SHIFT_SDC))
routed_inputs = flow/routing.mk constraints/$(1).sdc flow/load.tcl flow/timing.tcl flow/report_cells.tcl

run_stage = $(stage_env) $(call pnr_cmd,flow/$(4).tcl) > $(BUILD)/$(1)/$(2).log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }

define level_flow
$(BUILD)/$(1)/synth.hash: $($(1)_RTL) constraints/$(1).sdc tools/synth.tcl tools/tools.mk $($(1)_BLOCK_LIBS) FORCE
	$$(call stamp,$(SLOW_LIBS) $(DONT_USE) $(SYNTH_EFFORT) $($(1)_BLACKBOX))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	( $$(call synth_cmd,$(1),$(BUILD)/$(1),constraints/$(1).sdc,$($(1)_RTL),$($(1)_BLACKBOX),$($(1)_BLOCK_LIBS),$($(1)_BLOCK_LEFS)) ) \
	  > $(BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }

$(BUILD)/$(1)/2_floorplan.hash: $(BUILD)/$(1)/synth.v constraints/$(1).sdc flow/config.mk flow/load.tcl flow/timing.tcl \
    flow/floorplan.tcl flow/$(1)_floorplan.tcl flow/$(1)_pins.tcl flow/$(1)_grid.tcl flow/supply_pins.tcl flow/scan_swap.tcl $($(1)_BLOCK_LEFS) FORCE
	$$(call stamp,$(call stage_env,$(1)))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.hash
	$$(call run_stage,$(1),2_floorplan,,floorplan)

$(BUILD)/$(1)/3_place_global.hash: $(BUILD)/$(1)/2_floorplan.odb constraints/$(1).sdc flow/load.tcl flow/timing.tcl flow/place_global.tcl flow/scan_stitch.tcl FORCE
	$$(call stamp,$(call stage_env,$(1)))

$(BUILD)/$(1)/3_place_global.odb: $(BUILD)/$(1)/3_place_global.hash
	$$(call run_stage,$(1),3_place_global,2_floorplan,place_global)

$(BUILD)/$(1)/4_placed.hash: $(BUILD)/$(1)/3_place_global.odb constraints/$(1).sdc flow/load.tcl flow/timing.tcl flow/place_detail.tcl flow/report_cells.tcl FORCE
	$$(call stamp,$(call stage_env,$(1)))

$(BUILD)/$(1)/4_placed.odb: $(BUILD)/$(1)/4_placed.hash
	$$(call run_stage,$(1),4_placed,3_place_global,place_detail)

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/4_placed.odb
	cp $(BUILD)/$(1)/4_placed.def $$@

$(BUILD)/$(1)/5_cts.hash: $(BUILD)/$(1)/4_placed.odb $(routed_inputs) flow/cts.tcl flow/report_clock.tcl $($(1)_BLOCK_FAST_LIBS) FORCE
	$$(call stamp,$(call stage_env,$(1)) $(routed_env)$(call tree_cells,$(1)))

$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/5_cts.hash
	$(routed_env)$(call tree_cells,$(1)) $$(call run_stage,$(1),5_cts,4_placed,cts)

$(BUILD)/$(1)/6_global_route.hash: $(BUILD)/$(1)/5_cts.odb $(routed_inputs) flow/global_route.tcl FORCE
	$$(call stamp,$(call stage_env,$(1)) $(routed_env))

$(BUILD)/$(1)/6_global_route.odb: $(BUILD)/$(1)/6_global_route.hash
	$(routed_env) $$(call run_stage,$(1),6_global_route,5_cts,global_route)

$(BUILD)/$(1)/7_routed.hash: $(BUILD)/$(1)/6_global_route.odb $(routed_inputs) flow/detail_route.tcl FORCE
	$$(call stamp,$(call stage_env,$(1)) $(routed_env)$(call hold_padding,$(1)))

$(BUILD)/$(1)/7_routed.odb: $(BUILD)/$(1)/7_routed.hash
	$(routed_env)$(call hold_padding,$(1)) $$(call run_stage,$(1),7_routed,6_global_route,detail_route)

# the ECO stage repairs the last misses on the routed database; a level
# with no ECO rounds passes the routed database through unchanged
$(BUILD)/$(1)/7_eco.hash: $(BUILD)/$(1)/$($(1)_ECO_INPUT).odb $(routed_inputs) flow/eco.tcl $($(1)_ECO_FILES) FORCE
	$$(call stamp,$(call stage_env,$(1)) $(routed_env) $($(1)_ECO_ROUNDS) $(ECO_SETUP_MARGIN)$(call eco_hold,$(1))$(call eco_modes,$(1)))

$(BUILD)/$(1)/7_eco.odb: $(BUILD)/$(1)/7_eco.hash
	if [ "$($(1)_ECO_ROUNDS)" -gt 0 ]; then \
	  ECO_ROUNDS=$($(1)_ECO_ROUNDS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(routed_env)$(call eco_hold,$(1))$(call eco_modes,$(1)) $$(call run_stage,$(1),7_eco,$($(1)_ECO_INPUT),eco); \
	else \
	  cp $(BUILD)/$(1)/7_routed.odb $$@ && cp $(BUILD)/$(1)/7_routed.def $(BUILD)/$(1)/7_eco.def \
	    && cp $(BUILD)/$(1)/7_routed.drc.rpt $(BUILD)/$(1)/7_eco.drc.rpt \
	    && { echo "no ECO rounds at this level: 7_routed passed through, its log follows"; \
	         cat $(BUILD)/$(1)/7_routed.log; } > $(BUILD)/$(1)/7_eco.log; \
	fi

$(BUILD)/$(1)/8_final.hash: $(BUILD)/$(1)/7_eco.odb $(routed_inputs) flow/finish.tcl flow/report_clock.tcl flow/netlist.tcl FORCE
	$$(call stamp,$(call stage_env,$(1)) $(routed_env))

$(BUILD)/$(1)/8_final.odb: $(BUILD)/$(1)/8_final.hash
	$(routed_env) $$(call run_stage,$(1),8_final,7_eco,finish)
	STAGE_DB=$(BUILD)/$(1)/7_eco.odb NETLIST_OUT=$(BUILD)/$(1)/final.v $(call stage_env,$(1)) $(routed_env) \
	  $$(call pnr_cmd,flow/netlist.tcl) > $(BUILD)/$(1)/final_netlist.log 2>&1
	cp $(BUILD)/$(1)/7_eco.def $(BUILD)/$(1)/final.def

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/8_final.odb flow/gds.py $($(1)_BLOCK_GDS)
	GDS_DEF=$(BUILD)/$(1)/final.def GDS_OUT=$$@ GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $($(1)_BLOCK_LEFS)" \
	  GDS_FILES="$(CELL_GDS) $($(1)_BLOCK_GDS)" GDS_EMPTY_CELLS="$(SRAM_CELLS)" \
	  $(PYTHON) flow/gds.py > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call level_flow,$(level))))

# the top's spare hold buffers
# Hold buffers that the fast corner can spare come off the paths that miss
# setup, and the router reconnects their nets (flow/hold_trim.tcl).
$(BUILD)/wru/7_trim.hash: $(BUILD)/wru/7_routed.odb $(call routed_inputs,wru) flow/hold_trim.tcl FORCE
	$(call stamp,$(call stage_env,wru) $(call routed_env,wru) $(HOLD_TRIM_FLOOR) $(HOLD_TRIM_ROUNDS))

$(BUILD)/wru/7_trim.odb: $(BUILD)/wru/7_trim.hash
	HOLD_TRIM_FLOOR=$(HOLD_TRIM_FLOOR) HOLD_TRIM_ROUNDS=$(HOLD_TRIM_ROUNDS) $(call routed_env,wru) \
	  $(call run_stage,wru,7_trim,7_routed,hold_trim)

# tile views for the top
# Each corner's timing view is written in a session with only that corner
# loaded, from the routed tile and its extracted parasitics.
$(BUILD)/wru_tile/abstract.hash: $(BUILD)/wru_tile/8_final.odb constraints/wru_tile.sdc flow/load.tcl flow/timing.tcl flow/abstract.tcl FORCE
	$(call stamp,)

$(BUILD)/wru_tile/wru_tile.lef $(BUILD)/wru_tile/wru_tile_ss.lib &: $(BUILD)/wru_tile/abstract.hash
	VIEW_CORNER=ss $(call run_stage,wru_tile,abstract_ss,8_final,abstract)

$(BUILD)/wru_tile/wru_tile_tt.lib: $(BUILD)/wru_tile/abstract.hash
	VIEW_CORNER=tt CORNER_LIBS="$(TYPICAL_LIBS)" $(call run_stage,wru_tile,abstract_tt,8_final,abstract)

$(BUILD)/wru_tile/wru_tile_ff.lib: $(BUILD)/wru_tile/abstract.hash
	VIEW_CORNER=ff CORNER_LIBS="$(FAST_LIBS)" $(call run_stage,wru_tile,abstract_ff,8_final,abstract)

# supply sources of the top
# The sign-off configuration reads the bump feed points from a generated file,
# which is made again whenever the top's floorplan changes.
power-sources: $(BUILD)/wru/2_floorplan.odb scripts/power_sources.tcl
	SOURCES_DEF=$(BUILD)/wru/2_floorplan.def SOURCES_OUT=signoff/wru_sources.toml \
	  BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) BUMP_POINT_STEP=$(BUMP_POINT_STEP) BLOCK_LEFS="$(wru_BLOCK_LEFS)" \
	  $(call openroad_cmd,scripts/power_sources.tcl) > $(BUILD)/wru/power_sources.log 2>&1 \
	  || { tail -20 $(BUILD)/wru/power_sources.log; exit 1; }
.PHONY: power-sources

# checks on the placed levels
export TILE_SCAN_CHAINS TOP_SCAN_CHAINS TILE_LAYERS TOP_LAYERS

check_env = LEVEL=$(1) CHECK_DEF=$(2) BLOCK_LEFS="$($(1)_BLOCK_LEFS)"

check-floorplan: check-floorplan-wru_tile check-floorplan-wru

check-floorplan-%: $(BUILD)/%/placed.def
	$(call check_env,$*,$<) $(call openroad_cmd,scripts/check_floorplan.tcl) > $(BUILD)/$*/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(ok|FAULT|END| )" $(BUILD)/$*/check_floorplan.log; test $$status -eq 0

# pictures of the placed levels
picture_env = PICTURE_DEF=$(BUILD)/$(1)/placed.def PICTURE=$(BUILD)/$(1)/placed.png PICTURE_RESOLUTION=$(2) BLOCK_LEFS="$($(1)_BLOCK_LEFS)"

pictures: $(BUILD)/wru_tile/placed.png $(BUILD)/wru/placed.png $(BUILD)/wru_tile/routed.png $(BUILD)/wru/routed.png $(BUILD)/wru/grid.png

# the top's supply grid in a 36 x 23 um window of the spine's west end, as
# committed under doc/images
$(BUILD)/wru/grid.png: $(BUILD)/wru/final.gds flow/grid_picture.py
	PICTURE_GDS=$(BUILD)/wru/final.gds PICTURE_OUT=$@ PICTURE_WINDOW="150 300 186 323" \
	  $(PYTHON) flow/grid_picture.py > $(BUILD)/wru/grid_picture.log 2>&1 || { tail -5 $(BUILD)/wru/grid_picture.log; exit 1; }

# routed levels, as committed under doc/images
routed_picture_env = PICTURE_DEF=$(BUILD)/$(1)/final.def PICTURE=$(BUILD)/$(1)/routed.png PICTURE_RESOLUTION=$(2) BLOCK_LEFS="$($(1)_BLOCK_LEFS)"

$(BUILD)/wru_tile/routed.png: $(BUILD)/wru_tile/8_final.odb flow/picture.tcl
	$(call routed_picture_env,wru_tile,0.25) $(call openroad_cmd,flow/picture.tcl) > $(BUILD)/wru_tile/routed_picture.log 2>&1

$(BUILD)/wru/routed.png: $(BUILD)/wru/8_final.odb flow/picture.tcl
	$(call routed_picture_env,wru,0.25) $(call openroad_cmd,flow/picture.tcl) > $(BUILD)/wru/routed_picture.log 2>&1

$(BUILD)/wru_tile/placed.png: $(BUILD)/wru_tile/placed.def flow/picture.tcl
	$(call picture_env,wru_tile,0.25) $(call openroad_cmd,flow/picture.tcl) > $(BUILD)/wru_tile/picture.log 2>&1

$(BUILD)/wru/placed.png: $(BUILD)/wru/placed.def flow/picture.tcl
	$(call picture_env,wru,0.15) $(call openroad_cmd,flow/picture.tcl) > $(BUILD)/wru/picture.log 2>&1

clean-flow:
	rm -rf $(BUILD)

# test targets
# A case's check log is judged as CI judges a step, against the cases' own
# pending list, and printed indented so that CI reads none of its lines.
case_verdict = python3 scripts/step_verdict.py --pending tests/cases/pending
case_lines = grep -E "^(FAULT|END) " $(1) | sed 's/^/  /'

# With the chain limit at 100 flops the placed tile fails on chain length
# alone, a listed miss. The same tile with one SRAM turned to R180 must fail
# the floorplan check on that macro too, and fail CI.
BAD_CHAIN_LIMIT = 100

check-floorplan-bad: $(BUILD)/wru_tile/placed.def
	SCAN_CHAIN_LIMIT=$(BAD_CHAIN_LIMIT) $(call check_env,wru_tile,$<) $(call openroad_cmd,scripts/check_floorplan.tcl) \
	  > $(BUILD)/wru_tile/check_chains.log 2>&1; \
	  status=$$?; $(call case_lines,$(BUILD)/wru_tile/check_chains.log); \
	  verdict=$$($(case_verdict) $$status $(BUILD)/wru_tile/check_chains.log); echo "chains over $(BAD_CHAIN_LIMIT): $$verdict"; \
	  test "$$verdict" = "miss check-floorplan-wru_tile-chain-length" || { echo "listed chain length not taken as a miss"; exit 1; }
	tclsh tests/cases/turn_macro.tcl $< $(BUILD)/wru_tile/turned.def
	SCAN_CHAIN_LIMIT=$(BAD_CHAIN_LIMIT) $(call check_env,wru_tile,$(BUILD)/wru_tile/turned.def) $(call openroad_cmd,scripts/check_floorplan.tcl) \
	  > $(BUILD)/wru_tile/check_turned.log 2>&1; \
	  status=$$?; $(call case_lines,$(BUILD)/wru_tile/check_turned.log); \
	  verdict=$$($(case_verdict) $$status $(BUILD)/wru_tile/check_turned.log); echo "turned macro: $$verdict"; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAULT check-floorplan-wru_tile-macro-orientation: .* is turned R180" $(BUILD)/wru_tile/check_turned.log \
	    || ! grep -q "^FAULT check-floorplan-wru_tile-chain-length: " $(BUILD)/wru_tile/check_turned.log; then \
	    echo "turned macro not caught"; exit 1; fi; \
	  test "$${verdict%% *}" = FAIL || { echo "turned macro excused by the listed chain length"; exit 1; }

# Each level's netlist from its last layout stage must be proved equal to
# its RTL.
LAST_STAGE = 7_eco

equiv: $(addprefix equiv-,$(LEVELS))

$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/$(LAST_STAGE).odb
	$(call equiv_cmd,$*,$<)
.PHONY: equiv $(addprefix equiv-,$(LEVELS))

# sign-off
# Every level from its sources to GDS, then the sign-off command on each
# level (the tile first, since the top's run reads the tile's), the drop with
# the memory test's activity, and the project's own checks. Every step runs,
# and the target fails at the end if any step failed. The runs' figures go to
# runs/signoff.csv.
SIGNOFF_JOBS = 6
signoff: flow
	status=0; \
	signoff run signoff/wru_tile.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	signoff run signoff/wru_tile_mbist.toml --only power,ir -j $(SIGNOFF_JOBS) --out build/signoff/wru_tile_mbist || status=1; \
	signoff run signoff/wru.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	signoff run signoff/wru_mbist.toml --only power,ir -j $(SIGNOFF_JOBS) --out build/signoff/wru_mbist || status=1; \
	$(MAKE) -k check-routed check-floorplan check-scan check-x || status=1; \
	$(MAKE) -k -j3 check-levels || status=1; \
	exit $$status
.PHONY: signoff

# continuous integration: function checks, the flow at full size, checks of the placed levels
ci:
	scripts/ci.sh
.PHONY: ci

# routed levels: no router violation, no negative slack after extraction
check-routed: check-routed-wru_tile check-routed-wru

check-routed-%: $(BUILD)/%/8_final.odb
	tclsh scripts/check_routed.tcl $* $(BUILD)/$*/7_eco.log $(BUILD)/$*/8_final.timing.txt

# Negative setup alone at the top is a listed miss. Router violations and
# negative hold must fail the check and CI, beside the setup miss too, and a
# missing timing report fails with no key.
routed_case = tclsh scripts/check_routed.tcl wru tests/cases/routed_bad/$(1) tests/cases/routed_bad/$(2) \
  > $(BUILD)/routed_bad/$(3).log 2>&1; status=$$?; $(call case_lines,$(BUILD)/routed_bad/$(3).log); \
  verdict=$$($(case_verdict) $$status $(BUILD)/routed_bad/$(3).log); echo "$(3): $$verdict"

check-routed-bad:
	@mkdir -p $(BUILD)/routed_bad
	$(call routed_case,clean_route.log,setup.txt,setup) ; \
	  test "$$verdict" = "miss check-routed-wru-setup" || { echo "listed setup slack not taken as a miss"; exit 1; }
	$(call routed_case,route.log,setup.txt,violations_and_setup) ; \
	  if [ $$status -ne 1 ] || [ "$${verdict%% *}" != FAIL ] \
	    || ! grep -q "^FAULT check-routed-wru-violations: 3 router violations" $(BUILD)/routed_bad/violations_and_setup.log; then \
	    echo "router violations not caught beside the setup miss"; exit 1; fi
	$(call routed_case,route.log,timing.txt,violations_and_hold) ; \
	  if [ $$status -ne 1 ] || [ "$${verdict%% *}" != FAIL ] \
	    || ! grep -q "^FAULT check-routed-wru-hold: hold slack -2.5 ps" $(BUILD)/routed_bad/violations_and_hold.log; then \
	    echo "router violations and negative hold not caught"; exit 1; fi
	$(call routed_case,clean_route.log,missing.txt,no_report) ; \
	  if [ $$status -eq 0 ] || [ "$${verdict%% *}" != FAIL ]; then echo "missing timing report not failed"; exit 1; fi
.PHONY: check-routed check-routed-bad

# own checks: scan shift, four-state reset, and across the levels
include scripts/checks.mk
include scripts/levels.mk

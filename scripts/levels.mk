# checks across the tile and the top
# Each check prints one line, PASS or FAIL with its figures, and fails when a
# session writes no result. The timing sessions take one thread each, so
# make -j3 runs three at once.

LEVELS_DIR = build/levels
LEVELS_THREADS = 1

FLAT_TOP_NETLIST ?= $(BUILD)/wru/final.v
FLAT_TILE_NETLIST ?= $(BUILD)/wru_tile/final.v
FLAT_TOP_SPEF ?= $(BUILD)/wru/final.spef
FLAT_TILE_SPEF ?= $(BUILD)/wru_tile/final.spef
TILE_INSTANCES ?= u_tile_n0 u_tile_n1 u_tile_n2 u_tile_s0 u_tile_s1 u_tile_s2

# limits: the SLVT share from the Statement of work, Targets, and the clock
# limits from the plan, Clocks across the levels
SLVT_LIMIT_PCT = 25
CLOCK_MEAN_LIMIT = 30
CLOCK_SKEW_LIMIT = 60

.PHONY: check-levels check-flat check-vt-share check-clock-levels
.PHONY: check-levels-bad check-flat-bad check-vt-share-bad check-clock-levels-bad check-levels-step-bad

check-levels: check-flat check-vt-share check-clock-levels

# modes and corners
FLAT_MODES = func shift mbist
FLAT_CORNERS = ss ff
FLAT_LIBS_ss = $(SLOW_LIBS)
FLAT_LIBS_ff = $(FAST_LIBS)
FLAT_SDC_func = constraints/wru.sdc constraints/wru_func.sdc
FLAT_SDC_shift = constraints/wru_shift.sdc
FLAT_SDC_mbist = constraints/wru.sdc constraints/wru_mbist.sdc
COLLAR_SELECT_func = 0
COLLAR_SELECT_shift =
COLLAR_SELECT_mbist = 1
FLAT_PATH_COUNT = 10

# $(1) mode, $(2) corner, $(3) SDC files, $(4) report name without suffix
flat_env = SESSION="$(1) $(2)" MODE=$(1) CORNER=$(2) CORNER_LIBS="$(FLAT_LIBS_$(2))" MODE_SDC="$(3)" \
  COLLAR_SELECT=$(COLLAR_SELECT_$(1)) TILE_INSTANCES="$(TILE_INSTANCES)" \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TILE_SPEF=$(FLAT_TILE_SPEF) \
  SCRIPTS_DIR=scripts PATH_COUNT=$(FLAT_PATH_COUNT) REPORT=$(4)

# $(1) script, $(2) report name without suffix, $(3) settings
levels_session = @mkdir -p $(dir $(2)); rm -f $(2).summary; \
  $(3) $(call pnr_cmd,scripts/$(1)) > $(2).log 2>&1; \
  test -s $(2).summary || tail -5 $(2).log

mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

# flat timing
FLAT_RESULTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(LEVELS_DIR)/flat/$(mode)_$(corner).summary))

$(LEVELS_DIR)/%.summary: THREADS = $(LEVELS_THREADS)

flat_session = $(call flat_env,$(call mode_of,$(1)),$(call corner_of,$(1)),$(FLAT_SDC_$(call mode_of,$(1))),$(2))

$(LEVELS_DIR)/flat/%.summary: FORCE
	$(call levels_session,flat_timing.tcl,$(basename $@),$(call flat_session,$*,$(basename $@)))

check-flat: $(FLAT_RESULTS)
	@tclsh scripts/verdict.tcl "flat timing" $(FLAT_RESULTS)

# SLVT share
check-vt-share:
	@tclsh scripts/vt_share.tcl $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(SLVT_LIMIT_PCT)

# clock insertion and skew across the levels, in the functional mode
CLOCK_PATHS_PER_END = 4

clock_env = $(call flat_env,func,$(1),$(FLAT_SDC_func),$(2)) CLOCK=clk PATHS_PER_END=$(CLOCK_PATHS_PER_END) \
  MEAN_LIMIT=$(if $(filter ss,$(1)),$(CLOCK_MEAN_LIMIT)) SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)

CLOCK_RESULTS = $(foreach corner,$(FLAT_CORNERS),$(LEVELS_DIR)/clock/$(corner).summary)

$(LEVELS_DIR)/clock/%.summary: FORCE
	$(call levels_session,clock_levels.tcl,$(basename $@),$(call clock_env,$*,$(basename $@)))

check-clock-levels: $(CLOCK_RESULTS)
	@tclsh scripts/verdict.tcl "clock levels" $(CLOCK_RESULTS)

# test targets
# Each passes only when its check fails for the reason that the case sets up,
# and when CI would judge that failure as the case expects.
check-levels-bad: check-flat-bad check-vt-share-bad check-clock-levels-bad check-levels-step-bad

# A clock period of 400 ps must fail flat setup in the functional mode by
# 300 ps or more, since 340 ps are taken off the period. The cases' pending
# list holds that failure, so CI counts it a miss.
BAD_PERIOD = 400

$(LEVELS_DIR)/bad/tight_period.sdc: constraints/wru.sdc
	@mkdir -p $(@D)
	sed 's/^set period 740.7$$/set period $(BAD_PERIOD)/' $< > $@
	grep -q "^set period $(BAD_PERIOD)$$" $@

$(LEVELS_DIR)/bad/flat_func_ss.summary: $(LEVELS_DIR)/bad/tight_period.sdc FORCE
	$(call levels_session,flat_timing.tcl,$(basename $@),$(call flat_env,func,ss,$< constraints/wru_func.sdc,$(basename $@)))

check-flat-bad: $(LEVELS_DIR)/bad/flat_func_ss.summary
	@tclsh scripts/verdict.tcl "flat timing, period $(BAD_PERIOD) ps" $< > $(LEVELS_DIR)/bad/flat.log; \
	  status=$$?; sed 's/^/  /' $(LEVELS_DIR)/bad/flat.log; \
	  verdict=$$($(case_verdict) $$status $(LEVELS_DIR)/bad/flat.log); echo "tight period: $$verdict"; \
	  if [ $$status -eq 0 ] || ! grep -qE "^FAIL func ss: setup WNS -(3[0-9][0-9]|[4-9][0-9][0-9]|[0-9]{4,})" $<; then \
	    echo "tight period not caught"; exit 1; fi; \
	  test "$$verdict" = "miss check-levels-func-setup" || { echo "listed func setup not taken as a miss"; exit 1; }

# A tile netlist with its low-Vt cells turned to SLVT must fail the tile and
# the unit.
$(LEVELS_DIR)/bad/wru_tile_slvt.v: $(FLAT_TILE_NETLIST) tests/cases/raise_slvt.tcl
	@mkdir -p $(@D)
	tclsh tests/cases/raise_slvt.tcl $< $@

check-vt-share-bad: $(LEVELS_DIR)/bad/wru_tile_slvt.v
	@tclsh scripts/vt_share.tcl $(FLAT_TOP_NETLIST) $< $(SLVT_LIMIT_PCT) > $(LEVELS_DIR)/bad/vt_share.log; \
	  status=$$?; sed 's/^/  /' $(LEVELS_DIR)/bad/vt_share.log; \
	  verdict=$$($(case_verdict) $$status $(LEVELS_DIR)/bad/vt_share.log); echo "SLVT tile: $$verdict"; \
	  if [ $$status -eq 0 ] || ! grep -qE "^wru_tile .* over$$" $(LEVELS_DIR)/bad/vt_share.log \
	    || ! grep -qE "^unit .* over$$" $(LEVELS_DIR)/bad/vt_share.log \
	    || ! grep -q "^FAULT check-levels-slvt-share: unit " $(LEVELS_DIR)/bad/vt_share.log; then \
	    echo "SLVT share not caught"; exit 1; fi; \
	  test "$${verdict%% *}" = FAIL || { echo "SLVT share excused"; exit 1; }

# One tile copy read with a slow tile clock net must fail both the mean
# insertion delay and the skew across its ports.
SLOW_CLOCK_TILE = u_tile_s2
SLOW_CLOCK_RESISTANCE = 20000

$(LEVELS_DIR)/bad/wru_tile_slow_clock.spef: $(FLAT_TILE_SPEF) tests/cases/slow_tile_clock.tcl
	@mkdir -p $(@D)
	tclsh tests/cases/slow_tile_clock.tcl $< $@ clk $(SLOW_CLOCK_RESISTANCE)

$(LEVELS_DIR)/bad/clock_ss.summary: $(LEVELS_DIR)/bad/wru_tile_slow_clock.spef FORCE
	$(call levels_session,clock_levels.tcl,$(basename $@),$(call clock_env,ss,$(basename $@)) TILE_SPEF_$(SLOW_CLOCK_TILE)=$<)

check-clock-levels-bad: $(LEVELS_DIR)/bad/clock_ss.summary
	@tclsh scripts/verdict.tcl "clock levels, slow clock in $(SLOW_CLOCK_TILE)" $< > $(LEVELS_DIR)/bad/clock.log; \
	  status=$$?; sed 's/^/  /' $(LEVELS_DIR)/bad/clock.log; \
	  verdict=$$($(case_verdict) $$status $(LEVELS_DIR)/bad/clock.log); echo "slow tile clock: $$verdict"; \
	  if [ $$status -eq 0 ] || ! grep -qE "$(SLOW_CLOCK_TILE) mean [-+][0-9.]+ ps over" $< \
	    || ! grep -qE "$(SLOW_CLOCK_TILE) skew [-+][0-9.]+ ps over" $< \
	    || ! grep -q "^FAULT check-levels-clock-mean: " $< || ! grep -q "^FAULT check-levels-clock-skew: " $<; then \
	    echo "slow tile clock not caught"; exit 1; fi; \
	  test "$${verdict%% *}" = FAIL || { echo "slow tile clock excused"; exit 1; }

# The tight period's listed setup miss and the SLVT case's share in one step,
# as make -k -j3 check-levels would log them, must fail CI.
check-levels-step-bad: check-flat-bad check-vt-share-bad
	@cat $(LEVELS_DIR)/bad/flat.log $(LEVELS_DIR)/bad/vt_share.log > $(LEVELS_DIR)/bad/step.log; \
	  verdict=$$($(case_verdict) 1 $(LEVELS_DIR)/bad/step.log); echo "tight period and SLVT share: $$verdict"; \
	  test "$${verdict%% *}" = FAIL || { echo "SLVT share excused beside the listed func setup"; exit 1; }

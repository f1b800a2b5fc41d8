# equivalence
EQUIV_DIR = build/equiv
EQUIV_THREADS = 4
EQUIV_WALL = 2400
EQUIV_CONSTANTS = scan_en test_mode
EQUIV_SCAN_OUTPUTS = scan_out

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
  SCAN_OUTPUTS="$(EQUIV_SCAN_OUTPUTS)" HINTS=$($(1)_EQUIV_HINTS) THREADS=$(EQUIV_THREADS) WALL=$(EQUIV_WALL) \
  tools/equiv.sh

# equivalence verdicts
# A registered product is proved against its own netlist with a search
# budget of one step, which must end undecided and count as the listed miss
# of the cases' pending list, and against a copy with one output bit
# inverted, whose proved difference must fail CI.
EQUIV_CASES = tests/cases/equiv
EQUIV_CASE_DIR = $(EQUIV_DIR)/cases
product_EQUIV_CLOCKS = clk

.PHONY: equiv-bad
equiv-bad: EQUIV_THREADS = 1
equiv-bad: EQUIV_CONSTANTS =
equiv-bad: EQUIV_SCAN_OUTPUTS =
equiv-bad: EQUIV_WALL = 120
equiv-bad: RTL = $(EQUIV_CASES)/product.sv

equiv-bad: $(EQUIV_CASES)/product.sv $(EQUIV_CASES)/product_flipped.sv
	@mkdir -p $(EQUIV_CASE_DIR)
	for design in product product_flipped; do \
	  gatesyn --top product $(addprefix --lib ,$(SLOW_LIBS)) --same-polarity --threads 1 \
	    -o $(EQUIV_CASE_DIR)/$$design.v $(EQUIV_CASES)/$$design.sv > $(EQUIV_CASE_DIR)/$$design.synth.log 2>&1 \
	    || { tail -20 $(EQUIV_CASE_DIR)/$$design.synth.log; exit 1; }; \
	done
	NETLIST=$(EQUIV_CASE_DIR)/product.v STEPS=1 $(call equiv_cmd,product,) \
	  > $(EQUIV_CASE_DIR)/undecided.log 2>&1; \
	  status=$$?; sed 's/^/  /' $(EQUIV_CASE_DIR)/undecided.log; \
	  verdict=$$($(case_verdict) $$status $(EQUIV_CASE_DIR)/undecided.log); echo "undecided proof: $$verdict"; \
	  test "$$verdict" = "miss equiv-product-undecided" || { echo "undecided proof not taken as the listed miss"; exit 1; }
	NETLIST=$(EQUIV_CASE_DIR)/product_flipped.v $(call equiv_cmd,product,) \
	  > $(EQUIV_CASE_DIR)/different.log 2>&1; \
	  status=$$?; sed 's/^/  /' $(EQUIV_CASE_DIR)/different.log; \
	  verdict=$$($(case_verdict) $$status $(EQUIV_CASE_DIR)/different.log); echo "inverted bit: $$verdict"; \
	  if [ $$status -ne 1 ] || [ "$${verdict%% *}" != FAIL ]; then echo "proved difference not failed"; exit 1; fi

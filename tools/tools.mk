# synthesis
synth_cmd = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_RTL="$(4)" SYNTH_BLACKBOX="$(5)" \
  SYNTH_LIBS="$(SLOW_LIBS) $(6)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(7)" \
  DONT_USE="$(DONT_USE)" THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  gatesyn --run-record $(2)/synth_record.json tools/synth.tcl

# place and route
# PNR_HOOKS holds the tool's own steps that the layout scripts call by name
pnr_cmd = PNR_HOOKS=tools/pnr_hooks.tcl laypnr -exit -no_splash -threads $(THREADS) $(1)

# pictures and floorplan checks, which read the DEF in OpenROAD
openroad_cmd = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(1)

# tools the flow and the checks need on PATH
required_tools = signoff gatesyn laypnr poppy eqcheck openroad verilator
tools-check:
	@missing=0; for tool in $(required_tools); do command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; missing=1; }; done; exit $$missing
.PHONY: tools-check

# equivalence of the layout netlists
include tools/equiv.mk

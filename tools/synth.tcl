set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# libraries
read_liberty -dont_use $::env(DONT_USE) $::env(SYNTH_LIBS)
read_lef $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) { lappend blackboxes -blackbox $module }
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL)

# the merger lane buffers (six tiles of eight 192-bit slots) are flops by
# design and exceed the default limit on memories built from registers
set_memory_limit 16384

# registers keep their source names so that scan, case analysis and the
# register checks of sign-off find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
write_netlist -flat $out/synth.v

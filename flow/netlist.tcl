read_db $::env(STAGE_DB)

# physical cells
# Taps, fillers and decaps have only supply pins and no logic view, so they
# are left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {$signal_pins == 0} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# clock latency by corner
report_clock_latency -corner ss -digits 1 >> $reports.clock.txt
report_clock_latency -corner ff -digits 1 >> $reports.clock.txt

# SRAM clock advance
# The latest SRAM clock pin against the registers' mean latency, at each
# corner, since the SRAMs' hold is met by that advance.
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $::env(SRAM_CELLS)} {
    lappend sram_clocks [get_pins [$inst getName]/clk]
  }
}
if {[llength $sram_clocks]} {
  set advance_report [open $reports.sram_clock.txt w]
  foreach corner {ss ff} {
    set latest 0
    set earliest 1e9
    foreach pin $sram_clocks {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
      }
      set latest [expr {max($latest, $late)}]
      set earliest [expr {min($earliest, $early)}]
    }
    set registers [mean_clock_arrival clk $corner]
    puts $advance_report [format "%s: registers' mean latency %.1f ps, SRAM clock pins %.1f to %.1f ps, least advance %.1f ps" \
      $corner $registers $earliest $latest [expr {$registers - $latest}]]
  }
  close $advance_report
}

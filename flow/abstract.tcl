source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_IN).odb

# The views are timed without the port driver, which the model would
# otherwise count into every arc and so hide hold at the top.
set source [open $::env(SDC)]
set views [open $::env(BUILD_DIR)/views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} { puts $views $line }
}
close $source
close $views
set ::clock_tree_built 1
read_sdc $::env(BUILD_DIR)/views.sdc
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/final.spef

# one corner a session, since a model written with several corners loaded
# takes the slow clock-to-output into every view
set corner $::env(VIEW_CORNER)
if {$corner eq "ss"} {
  set lef $::env(BUILD_DIR)/wru_tile.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The bloated obstruction covers the whole outline on each layer it holds,
  # the pins' own layer too, and reaches past the pins' outer end. The top's
  # wires could then reach a pin only through the layer above, over the
  # tile's obstruction there (run 5: 35,429 router violations on M6 and V6
  # along the pin edges). On each signal pin layer the obstruction is cut
  # back to end 0.1 um short of the pin row, so that the top reaches every
  # pin in its own layer from outside the tile.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  array set pin_bottom {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set y [expr {double([$box yMin]) / $dbu}]
        if {![info exists pin_bottom($layer)] || $y < $pin_bottom($layer)} { set pin_bottom($layer) $y }
      }
    }
  }
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set obs_start [string first "\n  OBS\n" $text]
  set head [string range $text 0 $obs_start]
  set obs [string range $text [expr {$obs_start + 1}] end]
  set height [expr {double([[[ord::get_db_block] getDieArea] yMax]) / $dbu}]
  foreach layer [array names pin_bottom] {
    if {$pin_bottom($layer) < 0.9 * $height} {
      puts "abstract: pins on $layer lie away from the north edge, obstruction left whole"
      continue
    }
    set top [format %.3f [expr {$pin_bottom($layer) - 0.1}]]
    set pattern "(LAYER $layer ;\\s+RECT\\s+\\S+\\s+\\S+\\s+\\S+\\s+)(\\S+)( ;)"
    if {![regsub $pattern $obs "\\1$top\\3" obs]} {
      puts "abstract: no obstruction on $layer to cut back"
    } else {
      puts "abstract: obstruction on $layer ends at $top um, below the pin row at $pin_bottom($layer) um"
    }
  }
  set channel [open $lef w]
  puts -nonewline $channel "$head$obs"
  close $channel
}
write_timing_model -library_name wru_tile_$corner $::env(BUILD_DIR)/wru_tile_$corner.lib

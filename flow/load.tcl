read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}

# The slow corner alone, unless a stage names another. Stages from the clock
# tree on load the slow and the fast corner, so setup and hold are repaired
# where sign-off judges them.
if {[info exists ::env(TWO_CORNERS)] && $::env(TWO_CORNERS)} {
  define_corners ss ff
  foreach lib [concat $::env(SLOW_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(BLOCK_FAST_LIBS)] {
    read_liberty -corner ff $lib
  }
} else {
  set libs [expr {[info exists ::env(CORNER_LIBS)] ? $::env(CORNER_LIBS) : $::env(SLOW_LIBS)}]
  foreach lib [concat $libs $::env(BLOCK_LIBS)] {
    read_liberty $lib
  }
}

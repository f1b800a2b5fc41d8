set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY)
set limit $::env(IR_LIMIT_PCT)
set rails $::env(IR_RAILS)
set models $::env(IR_MODELS)
set modes $::env(IR_MODES)
set tile_master $::env(IR_TILE_MASTER)
set failures 0
file mkdir $out

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc pass {text} {
  puts "ok   $text"
}

proc note {text} {
  puts "     $text"
}

proc um {dbu} { ord::dbu_to_microns $dbu }

proc stamp {text} {
  puts "check_ir: [clock format [clock seconds] -format %H:%M:%S] $text"
}

# A Tcl error anywhere below ends the run with status 2, so that a check
# that could not run is never read as a pass or as a drop over the limit.
if {[catch {

# bump points
# Each rail's feed points are read from the sources file of the sign-off
# configuration. Every line must be understood.
set sources_file $::env(IR_SOURCES)
set source_size $::env(IR_SOURCE_SIZE)
set stream [open $sources_file r]
set rail ""
set number 0
foreach line [split [read $stream] \n] {
  incr number
  set text [string trim $line]
  if {$text eq "" || [string index $text 0] eq "#" || $text eq {[power]}} continue
  if {[regexp {^sources\.(\w+)\s*=\s*\[$} $text -> rail]} {
    set points($rail) {}
    continue
  }
  if {$text eq "\]"} {
    set rail ""
    continue
  }
  if {$rail ne "" && [regexp {^\[\s*"(\w+)"\s*,\s*([-0-9.eE]+)\s*,\s*([-0-9.eE]+)\s*\],?$} $text -> layer x y]} {
    lappend points($rail) [list $layer $x $y]
    continue
  }
  error "$sources_file line $number not understood: $text"
}
close $stream
foreach rail $rails {
  if {![info exists points($rail)] || ![llength $points($rail)]} {
    error "$sources_file has no points for $rail"
  }
}

# layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}

# Each share of a tile's current is drawn by a feed cell, a cell of one
# supply pin on the tile's pin layer that the drop analysis treats as any
# other instance. The cells are written here, before the layout is read,
# because a master made in the database after linking crashes the analysis.
set tech [ord::get_db_tech]
set tile_cell [[ord::get_db] findMaster $tile_master]
if {$tile_cell eq "NULL"} { error "no master $tile_master in BLOCK_LEFS" }
set feed_layer ""
set feed_size 0
foreach rail $rails {
  set mterm [$tile_cell findMTerm $rail]
  if {$mterm eq "NULL"} { error "$tile_master has no pin $rail" }
  set straps($rail) {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getDX] < [$tile_cell getWidth] / 2} continue
      lappend straps($rail) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set feed_layer [[$box getTechLayer] getName]
      set feed_size [$box getDY]
    }
  }
  if {![llength $straps($rail)]} { error "$tile_master has no $rail pin straps" }
}
set feed_lef $out/feed_cells.lef
set stream [open $feed_lef w]
puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach rail $rails {
  set use [expr {[[$tile_cell findMTerm $rail] getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
  set side [format %.3f [um $feed_size]]
  puts $stream "MACRO ir_feed_$rail\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
  puts $stream "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $feed_layer ;\n        RECT 0 0 $side $side ;\n    END\n  END $rail"
  puts $stream "END ir_feed_$rail"
}
puts $stream "END LIBRARY"
close $stream
read_lef $feed_lef

# The tile's timing view is read only for the command units that the
# platform's layer resistances are given in.
read_liberty $::env(IR_UNITS_LIB)
read_def $::env(IR_DEF)
set block [ord::get_db_block]
stamp "layout read"

# layer resistances
# M8 and M9 have none in the platform. Both get the sheet resistance that
# the top grid was planned with, as kilohm per micron at their minimum
# width, which is how the analysis reads a layer's value.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer_name {M8 M9} {
  set width [um [[$tech findLayer $layer_name] getWidth]]
  set_layer_rc -layer $layer_name -resistance [expr {$::env(IR_UPPER_SHEET_OHM) / $width / 1000.0}]
}

# tiles
# The tile's pin straps stand in the top as plain metal of each rail, and
# the tile instance leaves the supply nets. Left on them, the instance joins
# all its pin shapes at one terminal, which shorts the straps together, and
# the analysis alone would decide where its current enters.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} { lappend tiles $inst }
}
if {![llength $tiles]} { error "no $tile_master instance in $::env(IR_DEF)" }

proc place_box {inst box} {
  lassign $box x0 y0 x1 y1
  set bbox [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { }
    MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    R180 {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    default { error "[$inst getName] is turned [$inst getOrient]" }
  }
  list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]
}

proc add_feed {name rail x y} {
  global block feed_size
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster ir_feed_$rail] $name]
  $inst setLocation [expr {$x - $feed_size / 2}] [expr {$y - $feed_size / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm $rail] connect [$block findNet $rail]
  return $name
}

set layer [$tech findLayer $feed_layer]
foreach rail $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL"} { error "no net $rail in $::env(IR_DEF)" }

  # crossings of the rail's vias from the pin layer up
  set crossings {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      if {[[$via getBottomLayer] getName] ne $feed_layer} continue
      lappend crossings [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach tile $tiles {
    set name [$tile getName]
    set feeds($name,$rail,spread) {}
    set feeds($name,$rail,centre) {}
    set box [$tile getBBox]
    set inside {}
    foreach point $crossings {
      lassign $point x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { lappend inside $point }
    }
    set index 0
    foreach strap $straps($rail) {
      lassign [place_box $tile $strap] x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
      lappend feeds($name,$rail,centre) [add_feed ir_feed_${name}_${rail}_centre_$index $rail \
        [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      set met 0
      foreach point $inside {
        lassign $point x y
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        lappend feeds($name,$rail,spread) [add_feed ir_feed_${name}_${rail}_spread_[llength $feeds($name,$rail,spread)] $rail $x $y]
        incr met
      }
      if {!$met} { error "$name: a $rail pin strap at y [um [expr {($y0 + $y1) / 2}]] has no crossing" }
      incr index
    }
    [$tile findITerm $rail] disconnect
  }
  set first [lindex $tiles 0]
  note [format "%s: %d pin straps and %d crossings a tile (%s)" $rail \
    [llength $feeds([$first getName],$rail,centre)] [llength $feeds([$first getName],$rail,spread)] [$first getName]]
}
stamp "tile feeds placed"

# the top's own cells
# With a table of instance powers (sign-off's power report), each cell
# draws its own figure and the mode's total is left aside. Without one, the
# mode's total is shared by cell area over every logic cell, and fill, decap
# and tap cells draw none.
set cells {}
set cell_area 0.0
set cell_table $::env(IR_CELL_POWERS)
if {$cell_table ne ""} {
  set stream [open $cell_table r]
  set header [split [gets $stream] \t]
  set name_column [lsearch -exact $header instance]
  set power_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $power_column < 0} { error "$cell_table: no instance and total_w columns" }
  set total 0.0
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    set watts [lindex $fields $power_column]
    if {[llength $fields] != [llength $header] || ![string is double -strict $watts]} {
      error "$cell_table: line not understood: $line"
    }
    if {$watts <= 0} continue
    set name [lindex $fields $name_column]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]] }
    if {$inst eq "NULL"} { error "$cell_table: no instance $name in the layout" }
    if {[[$inst getMaster] getName] eq $tile_master} continue
    lappend cells [$inst getName] $watts
    set total [expr {$total + $watts}]
  }
  close $stream
  note [format "%d cells of the top draw %.2f mW from %s" [expr {[llength $cells] / 2}] [expr {1000 * $total}] $cell_table]
} else {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    lappend cells [$inst getName] $area
    set cell_area [expr {$cell_area + $area}]
  }
  note [format "%d logic cells of the top, %.0f um2" [expr {[llength $cells] / 2}] $cell_area]
}

proc set_power {name watts} {
  global power
  set_pdnsim_inst_power -inst $name -power $watts
  set power($name) $watts
}

# worst drop at the tile feeds and at the top's own cells
proc worst_drop {file rail} {
  global power supply
  set stream [open $file r]
  gets $stream header
  if {![string match "Instance,*Voltage" $header]} { error "$file: header not understood: $header" }
  set worst(tiles) {}
  set worst(cells) {}
  set seen 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 6} { error "$file: line not understood: $line" }
    set name [join [lrange $fields 0 end-5] ,]
    lassign [lrange $fields end-3 end] layer x y volts
    if {![string is double -strict $volts] || ![string is double -strict $x] || ![string is double -strict $y]} {
      error "$file: line not understood: $line"
    }
    if {![info exists power($name)] || $power($name) <= 0} continue
    incr seen
    set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
    set part [expr {[string match ir_feed_* $name] ? "tiles" : "cells"}]
    if {$worst($part) eq "" || $drop > [lindex $worst($part) 0]} { set worst($part) [list $drop $name $x $y] }
  }
  close $stream
  list $worst(tiles) $worst(cells) $seen
}

proc where {entry} {
  lassign $entry drop name x y
  if {[regexp {^ir_feed_(.+)_(VDD|VSS)_(spread|centre)_\d+$} $name -> tile]} {
    set name "$tile pin strap"
  }
  format "%s (%.3f, %.3f)" $name $x $y
}

# sources
# The analysis puts each source on the rail's top layer, so every point
# must lie on it.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach rail $rails {
  set top_level 0
  foreach swire [[$block findNet $rail] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set level [[$sbox getTechLayer] getRoutingLevel]
      if {$level > $top_level} { set top_level $level; set top_layer [[$sbox getTechLayer] getName] }
    }
  }
  set stream [open $out/$rail.vsrc w]
  set volts [expr {$rail eq "VDD" ? $supply : 0}]
  foreach point $points($rail) {
    lassign $point layer x y
    if {$layer ne $top_layer} { error "a $rail source lies on $layer, the rail's top layer is $top_layer" }
    puts $stream "$x, $y, $source_size, $volts"
  }
  close $stream
}

# analyses
set results [open $out/ir.txt w]
puts $results [format "%-5s %-6s %-7s %-6s %8s %8s  %-s" rail mode model part drop_pct drop_mv where]
foreach rail $rails {
  foreach model $models {
    foreach mode $modes {
      set tile_watts [expr {$::env(IR_TILE_MW_$mode) / 1000.0}]
      set cell_watts [expr {$::env(IR_CELL_MW_$mode) / 1000.0}]
      set drawing 0
      foreach tile $tiles {
        set name [$tile getName]
        foreach each_model {spread centre} {
          set list $feeds($name,$rail,$each_model)
          set share [expr {$each_model eq $model ? $tile_watts / [llength $list] : 0.0}]
          foreach feed $list { set_power $feed $share }
          if {$each_model eq $model} { incr drawing [llength $list] }
        }
      }
      if {$cell_table ne ""} {
        if {![info exists cell_set]} {
          foreach {name watts} $cells { set_power $name $watts }
          set cell_set $cell_table
        }
      } else {
        if {$cell_watts > 0 && !$cell_area} { error "no logic cells to draw $::env(IR_CELL_MW_$mode) mW" }
        if {![info exists cell_set] || $cell_set != $cell_watts} {
          foreach {name area} $cells { set_power $name [expr {$cell_watts * $area / $cell_area}] }
          set cell_set $cell_watts
        }
      }
      incr drawing [expr {[llength $cells] / 2}]
      stamp "$rail $mode $model: [llength $points($rail)] sources, $drawing drawing instances"
      set voltages $out/${rail}_${mode}_$model.voltage.csv
      file delete $voltages
      analyze_power_grid -net $rail -vsrc $out/$rail.vsrc -voltage_file $voltages
      stamp "$rail $mode $model solved"
      if {![file exists $voltages]} { error "no voltage file from the $rail analysis" }
      lassign [worst_drop $voltages $rail] worst(tiles) worst(cells) seen
      if {$seen != $drawing} { error "$voltages holds $seen of $drawing drawing instances" }

      set worst_part tiles
      foreach part {tiles cells} {
        if {![llength $worst($part)]} continue
        if {![llength $worst($worst_part)] || [lindex $worst($part) 0] > [lindex $worst($worst_part) 0]} { set worst_part $part }
        lassign $worst($part) drop
        puts $results [format "%-5s %-6s %-7s %-6s %8.3f %8.2f  %s" $rail $mode $model $part \
          [expr {100.0 * $drop / $supply}] [expr {1000 * $drop}] [where $worst($part)]]
      }
      flush $results
      lassign $worst($worst_part) drop
      set percent [expr {100.0 * $drop / $supply}]
      set text [format "%s %s %s: drop %.3f%% (%.2f mV) at %s, limit %s%%" $rail $mode $model $percent \
        [expr {1000 * $drop}] [where $worst($worst_part)] $limit]

      # only the spread model is judged: the centre model stands beside it
      # to show what drawing at the middle of each strap costs
      if {$model eq "spread"} {
        if {$percent > $limit} { fail $text } else { pass $text }
      } else {
        note $text
      }
      foreach part {tiles cells} {
        if {![llength $worst($part)]} continue
        note [format "%s %s %s: %s %.3f%% at %s" $rail $mode $model [expr {$part eq "tiles" ? "tile pins" : "top cells"}] \
          [expr {100.0 * [lindex $worst($part) 0] / $supply}] [where $worst($part)]]
      }
    }
  }
}
close $results

} message]} {
  puts "FAIL check_ir: $message"
  exit 2
}

if {$failures} {
  puts "check_ir: $failures failed"
  exit 1
}
puts "check_ir: passed"
exit 0

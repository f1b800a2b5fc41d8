# pdngen also makes pins where rails and lower straps meet the edge, and only
# the supply layer may carry the block's pins, so each supply pin is made
# again from its shapes on that layer
set layer [[ord::get_db_tech] findLayer $::env(SUPPLY_LAYER)]
foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin $layer {*}$shape
    }
    $bpin setPlacementStatus FIRM
  }
}

# Supply pin layer

# Rebuild each supply pin from its shapes on one layer. pdngen also makes pins where rails
# and bank straps reach the die edge, which the level above must not see.
proc keep_supply_pins {layer} {
  set block [ord::get_db_block]
  foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set shapes {}
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $layer} {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
          odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

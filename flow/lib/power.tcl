# Supply pins

# Make every strap of one layer a supply pin, and nothing else
# The grid generator makes pins only where straps meet the die edge, on rails and macro straps
# too. The level above lands its via stacks along the straps, so each strap of the pin layer
# becomes a pin over its whole length and the other pin shapes are removed.
proc pin_supply_straps {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    set bterm [lindex [$net getBTerms] 0]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set straps 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr straps
      }
    }
    puts "flow: $net_name has $straps $layer_name strap pins"
  }
}

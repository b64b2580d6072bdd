foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The supply mesh and its pins would hide the cells, so they are left out
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
save_image -resolution 0.25 $::env(PNG)

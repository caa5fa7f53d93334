# ----------------------------------------------------------------------
# picture.tcl    Layout picture from a stage DEF
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ======================================================================
# View
# ======================================================================

# The supply wires and pins are dropped from this copy, since the M8
# and M9 straps would cover the cells. Display settings need a window,
# which the offscreen viewer does not have.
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

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)

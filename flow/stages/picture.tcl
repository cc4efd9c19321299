# ============================================================================
# picture.tcl : PNG of a stage's layout from its DEF
# ============================================================================

source $::env(FLOW_DIR)/asap7.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the grid hides the cells at this scale, so its wires are dropped here;
# the picture is not written back
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# about a thousand pixels across, whatever the level
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 1000.0}]
save_image -resolution $resolution $::env(PICTURE_PNG)

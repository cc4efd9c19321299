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

# the grid and the fillers hide the cells at this scale, so they are
# dropped here; the picture is not written back
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
  }
}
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

set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / double($::env(PICTURE_WIDTH))}]
save_image -resolution $resolution $::env(PICTURE_PNG)

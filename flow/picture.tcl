# Layout picture

set FLOW_DIR [file dirname [file normalize [info script]]]
source $FLOW_DIR/settings/common.tcl

# read the layout
read_lef $TECH_LEF
foreach lef $CELL_LEFS {
  read_lef $lef
}
read_lef $MACRO_LEF
read_def $::env(PICTURE_DEF)

# Drop the supply wiring in this session only, since the top straps would
# hide the cells in a batch picture that cannot switch layers off.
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
save_image -resolution 0.15 $::env(PICTURE_PNG)

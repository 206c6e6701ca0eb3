# ============================================================================
# bad_floorplan.tcl  placed partition with band-edge pins on the wrong side
# ============================================================================

read_db $::env(ODB)

set block [ord::get_db_block]
set die   [$block getDieArea]

# Move every slot_valid pin to the south edge
foreach bterm [$block getBTerms] {
  if {![string match "slot_valid*" [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set height [$box getDY]
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$die yMin] [$box xMax] [expr {[$die yMin] + $height}]
      odb::dbBox_destroy $box
    }
  }
}

write_db $::env(OUT)

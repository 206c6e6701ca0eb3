# ============================================================================
# picture.tcl  layout pictures of a stage database
# ============================================================================

set build_dir $::env(BUILD_DIR)
set stage     $::env(STAGE)

read_db $build_dir/$stage.odb

# The viewer draws only once its window exists, so the pictures are taken
# from a script that the hidden window runs after it opens.
proc save_pictures {} {
  global build_dir stage
  set prefix $build_dir/reports/$stage

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true

  # Cells, with the port FIFO and the skid slots marked
  select -name "u_fifo*" -type Inst -highlight 1
  select -name "u_slots*" -type Inst -highlight 4
  select -name "slot_*" -type Inst -highlight 4
  save_image -width 1200 $prefix.png
  gui::clear_highlights -1
  gui::clear_selections

  # Placement density
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width 1200 ${prefix}_density.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  # Estimated routing congestion
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -width 1200 ${prefix}_rudy.png
}

gui::show save_pictures false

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

  # Wires of a routed database
  if {[grt::have_detailed_route [ord::get_db_block]]} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    save_image -width 1200 ${prefix}_routed.png
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$die xMin] + [$die xMax]) / 2000.0}]
    set y [expr {([$die yMin] + [$die yMax]) / 2000.0}]
    save_image -area [list [expr {$x - 20}] [expr {$y - 12}] [expr {$x + 20}] [expr {$y + 12}]] \
      -width 1200 ${prefix}_wires.png
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }

  # Estimated routing congestion
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -width 1200 ${prefix}_rudy.png
}

gui::show save_pictures false

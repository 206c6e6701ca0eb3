# ============================================================================
# floorplan.tcl  sam_top die, partitions, queue macros and pins
# ============================================================================

set block_db [ord::get_db_block]
set tech     [ord::get_db_tech]
set dbu      [$block_db getDbUnitsPerMicron]

proc snap {value grid {offset 0.0}} {
  return [expr {round(($value - $offset) / $grid) * $grid + $offset}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Instance names keep the netlist's escapes before brackets
proc instance_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# ----------------------------------------------------------------------------
# Die size
# ----------------------------------------------------------------------------

# Partition columns sit on a 0.432 um pitch, which holds the M3, M5 and site
# grids of both levels, so a channel rounds down from its nominal 12 um.
set port_master [[ord::get_db] findMaster sam_port]
set port_width  [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]

set column_x0    [snap_down $edge_strip 0.432]
set column_pitch [snap_down [expr {$port_width + $column_channel}] 0.432]
set die_width    [expr {2 * $column_x0 + 3 * $column_pitch + $port_width}]

# The die height is a whole number of rows, and the north row's mirrored M4
# pins land on the top's M4 tracks only when it is 1.08 um off a multiple
# of 2.16 um.
set south_y     $edge_strip
set die_height  [snap [expr {2 * ($south_y + $port_height) + $band_height - $south_y}] 2.16 1.08]
set north_y     [expr {$die_height - $port_height}]
set band_bottom [expr {$south_y + $port_height}]
set band_top    $north_y
set band_middle [expr {($band_bottom + $band_top) / 2}]

puts [format "partition: %.3f x %.3f um from its LEF" $port_width $port_height]
puts [format "die: %.3f x %.3f um, %.4f:1, band %.3f um, channels %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {$band_top - $band_bottom}] [expr {$column_pitch - $port_width}]]

# Rows start two rows up, so the first ground rail lies wholly in the die
initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0.54 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# South row u_port0, 2, 4, 6 in R0 and north row u_port1, 3, 5, 7 in MX,
# with their band edges facing each other across the band
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$column_x0 + $column * $column_pitch}]
  set column_x($column) $x
  place_macro -macro_name u_port[expr {2 * $column}] -location [list $x $south_y] \
    -orientation R0 -exact
  place_macro -macro_name u_port[expr {2 * $column + 1}] -location [list $x $north_y] \
    -orientation MX -exact
}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq "sam_port"} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Queue macros
# ----------------------------------------------------------------------------

# Four groups of two facing pairs at the band's centre. Group g holds queues
# 4g to 4g+3, the west column of a group in MY and the east one in R0, so the
# pins of each pair face each other across the pair channel.
set macro_master [[ord::get_db] findMaster fakeregfile_64x64]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set group_margin [expr {($group_pitch - 2 * $macro_width - $pair_channel) / 2}]
set cluster_x0   [expr {$die_width / 2 - 2 * $group_pitch}]
set cluster_y0   [snap [expr {$band_middle - $macro_height}] 0.048]

for {set group 0} {$group < 4} {incr group} {
  set group_x0 [expr {$cluster_x0 + $group * $group_pitch}]
  set west_x   [snap [expr {$group_x0 + $group_margin}] 0.054]
  set east_x   [snap [expr {$group_x0 + $group_margin + $macro_width + $pair_channel}] 0.054]
  for {set level 0} {$level < 2} {incr level} {
    set y [snap [expr {$cluster_y0 + $level * ($macro_height + 0.024)}] 0.048]
    set west_queue [expr {4 * $group + $level}]
    set east_queue [expr {4 * $group + 2 + $level}]
    place_macro -macro_name [instance_name "g_queue\[$west_queue\].u_queue.u_ram.u_macro"] \
      -location [list $west_x $y] -orientation MY -exact
    place_macro -macro_name [instance_name "g_queue\[$east_queue\].u_queue.u_ram.u_macro"] \
      -location [list $east_x $y] -orientation R0 -exact
  }
}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Crossbar tree
# ----------------------------------------------------------------------------

# The tree is left to timing-driven placement, which pulls each level
# between the slot pins, the arbiters and the macro pins that it joins.
# Placement regions for its levels made the global placer diverge
# (GPL-0304 and GPL-0305), because it keeps every other cell out of a region.

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc track_position {layer_name position} {
  global dbu tech block_db
  set layer [$tech findLayer $layer_name]
  set grid  [$block_db findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($position * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

proc place_edge_pins {names edge layers start step} {
  global tech dbu die_width
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set width    [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
    set position [track_position $layer_name [expr {$start + ($index + 0.5) * $step}]]
    switch $edge {
      south {
        place_pin -pin_name $name -layer $layer_name -location [list $position 0] \
          -pin_size [list $width 0.216] -force_to_die_boundary
      }
      west {
        place_pin -pin_name $name -layer $layer_name -location [list 0 $position] \
          -pin_size [list 0.216 $width] -force_to_die_boundary
      }
    }
    incr index
  }
}

proc ports_matching {pattern} {
  global block_db
  set names {}
  foreach bterm [$block_db getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# South edge: port i, then channels 2i and 2i+1, group i centred at
# (i + 0.5) W / 8
set group_width [expr {$die_width / 8}]
set group_span  [expr {0.94 * $group_width}]
for {set port 0} {$port < 8} {incr port} {
  set names [concat \
    [ports_matching "^p${port}_req_(addr|len)"] \
    p_clk$port p_rst_n$port \
    [ports_matching "^p${port}_req_(valid|ready|write|tag|parity)"]]
  foreach channel [list [expr {2 * $port}] [expr {2 * $port + 1}]] {
    lappend names ch${channel}_cmd_valid
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend names "ch${channel}_cmd_data\[$bit\]"
    }
    lappend names ch${channel}_credit
  }
  set start [expr {($port + 0.5) * $group_width - $group_span / 2}]
  place_edge_pins $names south $south_pin_layers $start [expr {$group_span / [llength $names]}]
}

# Clocks in the gap between groups 3 and 4, in the centre channel
place_edge_pins {core_clk mem_clk} south [lindex $south_pin_layers 0] \
  [expr {$die_width / 2 - 0.6}] 0.6

# West edge at band height: configuration, resets and test
set names [concat \
  [ports_matching {^cfg_}] core_rst_n mem_rst_n \
  scan_clk scan_mode scan_en [ports_matching {^scan_in}] [ports_matching {^scan_out}]]
set span [expr {$band_top - $band_bottom - 4.0}]
place_edge_pins $names west $west_pin_layers [expr {$band_bottom + 2.0}] \
  [expr {$span / [llength $names]}]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are cut 1 um around every macro, which is the macros' keep-out. The
# slivers left between neighbouring queue groups are dropped with them.
tapcell \
  -distance        25 \
  -tapcell_master  $tap_cell \
  -endcap_master   $tap_cell \
  -halo_width_x    $macro_halo \
  -halo_width_y    $macro_halo \
  -row_min_width   $row_min_width

# ============================================================================
# check_floorplan.tcl  floorplan and scan rules of a placed level
# ============================================================================
#
# openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
#   env BLOCK      sam_port or sam_top
#   env ODB        database to check (floorplan or later stage)
#   env CHAINS     scan chain report of the level, or "none" before stitching

set block  $::env(BLOCK)
set odb    $::env(ODB)
set chains [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "none"}]
set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-26s %s" $name $detail]
  } else {
    puts [format "FAIL  %-26s %s" $name $detail]
    incr failures
  }
}

read_db $odb
set chip   [[ord::get_db] getChip]
set dbblk  [$chip getBlock]
set tech   [[ord::get_db] getTech]
set dbu    [$dbblk getDbUnitsPerMicron]
set die    [$dbblk getDieArea]
set core   [$dbblk getCoreArea]
set die_w  [expr {double([$die dx]) / $dbu}]
set die_h  [expr {double([$die dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Limits of the specification
# ----------------------------------------------------------------------------
set channel_max_um    12.0
set start_util_pct    58.0
set start_util_tol    2.0
array set top_layer   {sam_port M5 sam_top M7}

# ----------------------------------------------------------------------------
# Pins: side and layer
# ----------------------------------------------------------------------------
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set d(west)  [expr {$cx - [$die xMin]}]
  set d(east)  [expr {[$die xMax] - $cx}]
  set d(south) [expr {$cy - [$die yMin]}]
  set d(north) [expr {[$die yMax] - $cy}]
  set side west
  foreach s {east south north} {
    if {$d($s) < $d($side)} {
      set side $s
    }
  }
  return $side
}

proc pin_layer {bterm} {
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
    }
  }
  return $layer
}

proc pin_center_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set unplaced {}
set wrong_side {}
set wrong_layer {}
set max_level [[$tech findLayer $top_layer($block)] getRoutingLevel]
foreach bterm [$dbblk getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set layer [pin_layer $bterm]
  if {$layer eq ""} {
    lappend unplaced $name
    continue
  }
  if {[[$tech findLayer $layer] getRoutingLevel] > $max_level} {
    lappend wrong_layer "$name:$layer"
  }
  set side [pin_side $bterm]
  set want ""
  if {$block eq "sam_port"} {
    if {[regexp {^(slot_|cfg_|stat_|core_clk|core_rst_n|scan_mode|scan_en)} $name]} {
      set want north
    } elseif {[regexp {^(req_|p_clk|p_rst_n)} $name]} {
      set want east
    } elseif {[regexp {^scan_(in|out)} $name]} {
      set want west
    }
  } else {
    if {[regexp {^(p[0-7]_req_|p_clk|p_rst_n|ch[0-9]+_|core_clk|mem_clk)} $name]} {
      set want south
    } elseif {[regexp {^(cfg_|core_rst_n|mem_rst_n|scan_)} $name]} {
      set want west
    }
  }
  if {$want ne "" && $side ne $want} {
    lappend wrong_side "$name:$side"
  }
}
result [expr {[llength $unplaced] == 0}] pins_placed "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
result [expr {[llength $wrong_side] == 0}] pin_sides "[llength $wrong_side] on the wrong edge [lrange $wrong_side 0 4]"
result [expr {[llength $wrong_layer] == 0}] pin_layers "[llength $wrong_layer] above $top_layer($block) [lrange $wrong_layer 0 4]"

# ----------------------------------------------------------------------------
# Supply grid: top layer
# ----------------------------------------------------------------------------
set grid_top 0
set grid_top_name none
foreach net [$dbblk getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
        continue
      }
      if {[$layer getRoutingLevel] > $grid_top} {
        set grid_top [$layer getRoutingLevel]
        set grid_top_name [$layer getName]
      }
    }
  }
}
result [expr {$grid_top == $max_level}] grid_top_layer "grid ends on $grid_top_name, limit $top_layer($block)"

# ----------------------------------------------------------------------------
# Level rules
# ----------------------------------------------------------------------------
if {$block eq "sam_port"} {

  # Starting utilization, read from the floorplan database
  if {[info exists ::env(START_ODB)]} {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $::env(START_ODB)
    set start_block [[$start_db getChip] getBlock]
    set cell_area 0.0
    foreach inst [$start_block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_WELLTAP"} {
        continue
      }
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set start_core [$start_block getCoreArea]
    set core_area [expr {double([$start_core dx]) * [$start_core dy] / $dbu / $dbu}]
    set util [expr {100.0 * $cell_area / $core_area}]
    result [expr {abs($util - $start_util_pct) <= $start_util_tol}] start_utilization [format "%.1f%% of %.0f um2 at the floorplan, plan %.0f%%" $util $core_area $start_util_pct]
  } else {
    result 0 start_utilization "no floorplan database given"
  }

  # Band-facing slots in channel order
  set order_ok 1
  set last -1
  for {set q 0} {$q < 16} {incr q} {
    set bterm [$dbblk findBTerm "slot_valid\[$q\]"]
    if {$bterm eq "NULL"} {
      set order_ok 0
      break
    }
    set x [pin_center_x $bterm]
    if {$x <= $last} {
      set order_ok 0
    }
    set last $x
  }
  result $order_ok slot_pin_order "slot_valid\[0..15\] west to east"

} else {

  # Outline
  set ratio [expr {$die_w / $die_h}]
  result [expr {abs($ratio - 2.0) <= 0.02}] outline_ratio [format "%.1f x %.1f um, %.3f:1, long edge south" $die_w $die_h $ratio]

  # Partitions: rows, orientation, channels
  set parts {}
  set macros {}
  foreach inst [$dbblk getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sam_port"} {
      lappend parts $inst
    } elseif {$master eq "fakeregfile_64x64"} {
      lappend macros $inst
    }
  }
  result [expr {[llength $parts] == 8}] partitions "[llength $parts] sam_port instances"
  set orient_ok 1
  set rows(south) {}
  set rows(north) {}
  foreach inst $parts {
    regexp {u_port([0-7])} [$inst getName] -> index
    set want [expr {$index % 2 == 0 ? "R0" : "MX"}]
    set row  [expr {$index % 2 == 0 ? "south" : "north"}]
    if {[$inst getOrient] ne $want} {
      set orient_ok 0
    }
    set box [$inst getBBox]
    lappend rows($row) [list [$box xMin] [$box xMax] $index]
  }
  result $orient_ok partition_orient "south row R0, north row MX"
  set widest 0.0
  set column_ok 1
  foreach row {south north} {
    set sorted [lsort -integer -index 0 $rows($row)]
    set expect_index [expr {$row eq "south" ? 0 : 1}]
    set previous ""
    foreach entry $sorted {
      if {[lindex $entry 2] != $expect_index} {
        set column_ok 0
      }
      incr expect_index 2
      if {$previous ne ""} {
        set gap [expr {double([lindex $entry 0] - [lindex $previous 1]) / $dbu}]
        if {$gap > $widest} {
          set widest $gap
        }
      }
      set previous $entry
    }
    set first [lindex $sorted 0]
    set last  [lindex $sorted end]
    foreach gap [list [expr {double([lindex $first 0] - [$die xMin]) / $dbu}] [expr {double([$die xMax] - [lindex $last 1]) / $dbu}]] {
      if {$gap > $widest} {
        set widest $gap
      }
    }
  }
  result $column_ok partition_columns "ports 0,2,4,6 south and 1,3,5,7 north, west to east"
  result [expr {$widest <= $channel_max_um + 0.001}] channel_width [format "widest channel %.2f um, limit %.0f um" $widest $channel_max_um]

  # Queue macros: upright, in facing pairs
  set macro_ok 1
  set pair_ok 1
  foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      set macro_ok 0
      continue
    }
    if {$orient eq "MY"} {
      set box [$inst getBBox]
      set partner 0
      foreach other $macros {
        set obox [$other getBBox]
        if {[$other getOrient] eq "R0" && [$obox yMin] == [$box yMin] && [$obox xMin] > [$box xMax] && ([$obox xMin] - [$box xMax]) < 20 * $dbu} {
          set partner 1
        }
      }
      if {!$partner} {
        set pair_ok 0
      }
    }
  }
  result [expr {[llength $macros] == 16 && $macro_ok}] macro_orient "[llength $macros] queue macros, all R0 or MY"
  result $pair_ok macro_pairs "each MY macro faces an R0 macro across its pin channel"

  # Keep-outs: no standard cell within a macro's halo
  set intruders 0
  set halo [expr {int(1.0 * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell [$dbblk getInsts] {
      if {[[$cell getMaster] getType] ne "CORE"} {
        continue
      }
      set cbox [$cell getBBox]
      if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
        incr intruders
      }
    }
  }
  result [expr {$intruders == 0}] macro_keepout "$intruders cells within 1 um of a queue macro"

  # South edge order: port 0, channels 0 and 1, port 1, ...
  set order_ok 1
  set last -1
  for {set i 0} {$i < 8} {incr i} {
    foreach group [list "p${i}_req_valid" "ch[expr {2 * $i}]_cmd_valid" "ch[expr {2 * $i + 1}]_cmd_valid"] {
      set bterm [$dbblk findBTerm $group]
      if {$bterm eq "NULL"} {
        set order_ok 0
        continue
      }
      set x [pin_center_x $bterm]
      if {$x <= $last} {
        set order_ok 0
      }
      set last $x
    }
  }
  result $order_ok south_pin_order "port 0, channels 0 and 1, port 1, ... west to east"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
if {$chains eq "none"} {
  result 0 scan_chains "no chain report given"
} elseif {![file exists $chains]} {
  result 0 scan_chains "missing $chains"
} else {
  set handle [open $chains]
  set text [read $handle]
  close $handle
  # Each chain's section starts "chain N DOMAIN LENGTH" and lists its
  # registers in shift order, a synchronizer's first stage marked.
  set count 0
  set bad {}
  set domains {}
  set current ""
  foreach line [split $text "\n"] {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$} $line -> id domain size]} {
      if {$current ne "" && $last_mark} {
        lappend bad "$current:ends_on_first_stage"
      }
      incr count
      set current $id
      set listed($id) 0
      set chain_length($id) $size
      dict lappend domains $domain $id
      set last_mark 0
    } elseif {$current ne "" && [regexp {^\s+(\S+)(\s+first_stage)?\s*$} $line -> name mark]} {
      incr listed($current)
      set last_mark [expr {$mark ne ""}]
    }
  }
  if {$current ne "" && $last_mark} {
    lappend bad "$current:ends_on_first_stage"
  }
  foreach id [array names chain_length] {
    if {$chain_length($id) == 0 || $listed($id) != $chain_length($id)} {
      lappend bad "$id:length"
    }
  }
  set lengths {}
  foreach domain [dict keys $domains] {
    set sizes {}
    foreach id [dict get $domains $domain] {
      lappend sizes $chain_length($id)
    }
    if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
      lappend bad "$domain:unbalanced"
    }
    lappend lengths "$domain [join $sizes /]"
  }
  set expect 4
  result [expr {$count == $expect && [llength $bad] == 0}] scan_chains "$count chains ([join $lengths {, }]), $expect expected, faults: [llength $bad] [lrange $bad 0 3]"
}

puts [format "%s: %d failures" $block $failures]
if {$failures > 0} {
  exit 1
}

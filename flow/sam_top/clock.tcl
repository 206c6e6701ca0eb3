# ============================================================================
# clock.tcl  sam_top clock trunks, taps and macro clock pins
# ============================================================================

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set clock_root_buffer      BUFx16f_ASAP7_75t_SL
set clock_buffers          {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_gate_flavour     SL
set clock_cluster_size     20
set clock_cluster_diameter 20

# Trunk buffers stand at most this far apart. Every buffer on a host
# clock's trunk comes off its port budget, because the budget counts from
# the partition's pin, so those stand further apart.
set trunk_step             70.0
set host_trunk_step        140.0

# Clock muxes drive a trunk, and the divider's inverter its mux, so both
# get stronger cells
set clock_mux_cell         AO21x2_ASAP7_75t_SL
set divider_inverter_cell  INVx4_ASAP7_75t_SL

# Delay pads and the macros' own leaf buffers
set pad_buffer             BUFx2_ASAP7_75t_L
set macro_leaf_buffer      BUFx8_ASAP7_75t_SL

# Arrival targets below the mean partition leaf, in ps. A pad buffer adds
# about 19 ps at the slow corner. The queue groups were once clocked 30 ps
# late for the arbitration loop, but on extracted wires their branches
# then spread 139 ps from the partitions' (run T10), over the 100 ps skew
# limit.
set branch_offsets         {registers 0 group 0 divider 0}
set pad_estimate_ps        19.0

# The spine runs along the band below the queue cluster, because the
# cluster leaves no rows at the band's centre.
set spine_offset           7.0

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Later repair and legalization take a few ps off the fast corner's hold at
# the macro and partition pins, so repair aims 2 ps above the 10 ps goal.
set hold_margin_ps         12

# The specification counts a port's budget from the mean clock arrival at
# the block's registers, the partitions' included, and sign-off's mean at
# the top counts the top's own registers only. In shift, scan_clk reaches
# the partitions' registers later than the top's: on T19 flat timing put
# the reference of scan_out[34]'s output hold 33.8 ps after sign-off's at
# the fast corner, and missed it by 30.9 ps where sign-off met it by 2.9.
# The ECO's shift sessions pad the scan outputs to the hold margin plus
# this offset.
set scan_output_hold_offset_ps 40

# ----------------------------------------------------------------------------
# Trunk procedures
# ----------------------------------------------------------------------------

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock: [$net getName] has no driving cell"
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc move_cell {inst x y} {
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# The clock mux of a port is the cell that its pin drives.
proc port_mux {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock: port $port drives no cell"
}

# Places a clock buffer driven by net from and returns its output net
proc add_clock_buffer {name from x y {master_name ""}} {
  global clock_root_buffer
  if {$master_name eq ""} {
    set master_name $clock_root_buffer
  }
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  move_cell $inst $x $y
  [$inst findITerm A] connect $from

  # A net named like an instance loses its SPEF nodes, which the reader
  # takes for that instance's pins.
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Moves the given sink pins from their net to net
proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc sink_pins {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Buffers the start of a run of straight pieces and every trunk_step along
# it, and returns the last net
proc clock_run {prefix from points {step_length ""}} {
  global trunk_step
  if {$step_length eq ""} {
    set step_length $trunk_step
  }
  lassign [lindex $points 0] x0 y0
  set net   [add_clock_buffer ${prefix}_0 $from $x0 $y0]
  set index 1
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps  [expr {max(1, int(ceil($length / $step_length)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set fraction [expr {double($step) / $steps}]
      set x [expr {$x0 + $fraction * ($x1 - $x0)}]
      set y [expr {$y0 + $fraction * ($y1 - $y0)}]
      set net [add_clock_buffer ${prefix}_$index $net $x $y]
      incr index
    }
    set x0 $x1
    set y0 $y1
  }
  return $net
}

# Shifts a point sideways out of any queue macro and its keep-out
proc clear_of_macros {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[dbu_to_um [$box xMin]] - 2.0}]
    set x1 [expr {[dbu_to_um [$box xMax]] + 2.0}]
    set y0 [expr {[dbu_to_um [$box yMin]] - 2.0}]
    set y1 [expr {[dbu_to_um [$box yMax]] + 2.0}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
    }
  }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Queue macro clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well before
# the registers beside them. Their clock pins are taken off before the tree
# is built and put on the register tree's nearest leaf afterwards.
set macro_clock_pins {}

proc detach_macro_clocks {} {
  global macro_clock_pins
  set macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
      continue
    }
    foreach pin {wclk rclk} {
      set iterm [$inst findITerm $pin]
      set net   [$iterm getNet]
      set neighbours {}
      foreach sink [sink_pins $net] {
        if {[[[$sink getInst] getMaster] getName] ne "fakeregfile_64x64"} {
          lappend neighbours [[$sink getInst] getName]
        }
      }
      lappend macro_clock_pins [list [$inst getName] $pin $neighbours]
      $iterm disconnect
    }
  }
}

# Each macro gets a buffer of its own beside its pin, fed from the net that
# feeds the nearest leaf buffer, so it sits at leaf depth without loading
# that leaf with its 25 fF clock pin.
proc attach_macro_clocks {} {
  global macro_clock_pins macro_leaf_buffer
  set block [ord::get_db_block]
  set macro_buffers [dict create]
  foreach item $macro_clock_pins {
    lassign $item name pin neighbours
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [pin_location $iterm] x y
    set best ""
    set best_distance 1e9
    foreach neighbour $neighbours {
      set leaf [clock_driver [[[$block findInst $neighbour] findITerm CLK] getNet]]
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs([dbu_to_um $leaf_x] - $x) + abs([dbu_to_um $leaf_y] - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set parent [[$best getFirstOutput] getNet]
    if {[$best findITerm A] ne "NULL"} {
      set parent [[$best findITerm A] getNet]
    }
    set side [expr {[[$block findInst $name] getOrient] eq "MY" ? 2.0 : -2.0}]
    set net [add_clock_buffer [string map {\\ "" [ _ ] _ . _} $name]_$pin $parent \
      [expr {$x + $side}] $y $macro_leaf_buffer]
    $iterm connect $net
    dict lappend macro_buffers [$parent getName] [$block findInst [string map {\\ "" [ _ ] _ . _} $name]_$pin]
  }
  puts [format "clock: %d macro clock pins at leaf depth" [llength $macro_clock_pins]]
  split_crowded_branches $macro_buffers
}

# The macros' buffers join the nets that feed the tree builder's leaf
# buffers, which can take such a net past the builder's cluster size. On
# T16 one mem_clk branch net drove 14 leaf buffers, 8 macro buffers and a
# register over 60 by 50 um, and its far leaf buffer saw 245.6 ps of slew
# at its input, which gave its registers up to 193.2 ps of clock-pin slew.
# The macros' buffers on a net over the cluster size move to a sibling of
# the net's driver, of the same cell, fed from the driver's input at the
# buffers' centre, so that they keep their depth in the tree.
proc split_crowded_branches {macro_buffers} {
  global clock_cluster_size
  set block [ord::get_db_block]
  set split 0
  dict for {net_name buffers} $macro_buffers {
    set net [$block findNet $net_name]
    set loads [llength [sink_pins $net]]
    if {$loads <= $clock_cluster_size || [llength $buffers] < 2} continue
    set driver [clock_driver $net]
    if {[$driver findITerm A] eq "NULL"} continue
    set sum_x 0.0
    set sum_y 0.0
    set inputs {}
    foreach buffer $buffers {
      lassign [$buffer getLocation] x y
      set sum_x [expr {$sum_x + [dbu_to_um $x]}]
      set sum_y [expr {$sum_y + [dbu_to_um $y]}]
      lappend inputs [$buffer findITerm A]
    }
    set sibling [add_clock_buffer [$driver getName]_macros [[$driver findITerm A] getNet] \
      [expr {$sum_x / [llength $buffers]}] [expr {$sum_y / [llength $buffers]}] \
      [[$driver getMaster] getName]]
    move_sinks $inputs $sibling
    puts [format "clock: %s drove %d loads, %d macro buffers moved to a sibling" \
      $net_name $loads [llength $buffers]]
    incr split
  }
  puts "clock: $split crowded branch nets split"
}

# A register that the tree builder hangs on a leaf buffer far away gets a
# long leaf wire. On T12 g_group[1]'s grant_enable sat 65 um from its
# buffer and saw 149 ps of clock slew at the typical corner, 33 ps after
# its neighbours. Such a register gets a buffer of its own beside it, fed
# like the macros' from the net above its leaf buffer.
set far_sink_reach         40.0
set far_sink_buffer        BUFx4f_ASAP7_75t_SL

proc attach_far_sinks {} {
  global far_sink_reach far_sink_buffer
  set block [ord::get_db_block]
  set moved 0
  set stray 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
    set parent [[$driver findITerm A] getNet]
    lassign [$driver getLocation] driver_x driver_y
    set branch 0
    foreach iterm [sink_pins $net] {
      # The builder's dummy loads (clkload*) are buffers that drive nothing.
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]
          && [$load getFirstOutput] ne "NULL" && [[$load getFirstOutput] getNet] ne "NULL"} {
        set branch 1
      }
    }
    foreach iterm [sink_pins $net] {
      set inst [$iterm getInst]
      if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
      if {$branch} {
        # A register that the builder hung on a branch net, beside the
        # buffers that it drives, arrives a buffer early and takes the
        # branch net's slew (T16: g_queue[5].u_queue.read_pointer[0],
        # 187.2 ps of clock-pin slew at the typical corner, and the port
        # register ch6_cmd_data[0] 52.7 ps before the mean arrival). It
        # moves to the nearest leaf net below that branch, or gets a
        # buffer of its own there if none is within reach.
        lassign [pin_location $iterm] x y
        set best ""
        set best_distance $far_sink_reach
        foreach other [sink_pins $net] {
          set load [$other getInst]
          if {![string match BUF* [[$load getMaster] getName]]} continue
          set output [$load getFirstOutput]
          if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
          set leaf_net [$output getNet]
          set registers 0
          foreach sink [sink_pins $leaf_net] {
            if {[regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]]} {
              incr registers
            }
          }
          if {$registers == 0} continue
          lassign [$load getLocation] leaf_x leaf_y
          set distance [expr {abs([dbu_to_um $leaf_x] - $x) + abs([dbu_to_um $leaf_y] - $y)}]
          if {$distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
          }
        }
        if {$best eq ""} {
          set name [string map {\\ "" [ _ ] _ . _ $ _} [$inst getName]]_clock
          set best [add_clock_buffer $name $net $x [expr {$y + 0.27}] $far_sink_buffer]
        }
        move_sinks [list $iterm] $best
        puts [format "clock: %s on branch net %s, moved to %s" [$inst getName] [$net getName] [$best getName]]
        incr stray
        continue
      }
      lassign [pin_location $iterm] x y
      set distance [expr {abs($x - [dbu_to_um $driver_x]) + abs($y - [dbu_to_um $driver_y])}]
      if {$distance <= $far_sink_reach} continue
      set name [string map {\\ "" [ _ ] _ . _ $ _} [$inst getName]]_clock
      set leaf [add_clock_buffer $name $parent $x [expr {$y + 0.27}] $far_sink_buffer]
      move_sinks [list $iterm] $leaf
      puts [format "clock: %s %.1f um from %s, given its own buffer" [$inst getName] $distance [$driver getName]]
      incr moved
    }
  }
  puts "clock: $moved far registers given their own leaf buffer"
  puts "clock: $stray registers on branch nets moved to leaf depth"
}

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

# Gives a clock mux the stronger cell and puts it at (x, y)
proc place_clock_mux {mux x y} {
  global clock_mux_cell
  $mux swapMaster [[ord::get_db] findMaster $clock_mux_cell]
  move_cell $mux $x $y
}

# Builds the planned trunks and returns the nets that the tree builder
# finishes: the registers below each column tap, the group gates' outputs,
# the mem_clk cluster root, cfg_clk and the host clocks.
proc build_clock_trunks {} {
  global spine_offset
  set block [ord::get_db_block]

  # Partition columns and band
  foreach column {0 1 2 3} {
    set south [$block findInst u_port[expr {2 * $column}]]
    set north [$block findInst u_port[expr {2 * $column + 1}]]
    set box   [$south getBBox]
    set column_centre($column) [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set column_east($column)   [dbu_to_um [$box xMax]]
    set band_bottom [dbu_to_um [$box yMax]]
    set band_top    [dbu_to_um [[$north getBBox] yMin]]
  }
  set band_middle [expr {($band_bottom + $band_top) / 2}]
  set spine_y     [expr {$band_bottom + $spine_offset}]

  detach_macro_clocks

  # core_clk: pin up the centre channel, spine to the branch points, taps
  lassign [port_location core_clk] pin_x pin_y
  set mux [port_mux core_clk]
  place_clock_mux $mux $pin_x 1.5
  set root  [[$mux findITerm Y] getNet]
  set sinks [sink_pins $root]
  set centre [clock_run core_clk_trunk $root [list [list $pin_x 3.0] [list $pin_x $spine_y]]]
  foreach side {west east} columns {{0 1} {2 3}} {
    set branch_x [expr {($column_centre([lindex $columns 0]) + $column_centre([lindex $columns 1])) / 2}]
    set branch [add_clock_buffer core_clk_branch_$side $centre $branch_x $spine_y]
    foreach column $columns {
      lassign [clear_of_macros $column_centre($column) $band_middle] tap_x tap_y
      set tap($column) [add_clock_buffer core_clk_tap$column $branch $tap_x $tap_y]
      set registers($column) [add_clock_buffer core_clk_registers$column $tap($column) $tap_x $tap_y]
    }
  }

  # A tap drives its two partitions and its group's gate directly, because
  # each has a delay of its own below the tap. The top's other registers go
  # to the nearest tap's register branch.
  set divider [lindex [get_cells -filter "ref_name =~ DFF*" {*cfg_clk_divided*}] 0]
  set divider [$block findInst [get_full_name $divider]]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set name [string map {\\ ""} [$inst getName]]
    lassign [$inst getLocation] x y
    set x [dbu_to_um $x]
    set column 0
    foreach other {1 2 3} {
      if {abs($x - $column_centre($other)) < abs($x - $column_centre($column))} {
        set column $other
      }
    }
    if {[regexp {^u_port([0-7])$} $name -> port]} {
      move_sinks [list $iterm] $tap([expr {$port / 2}])
    } elseif {[string match ICG* [[$inst getMaster] getName]]
              && [regexp {^g_group\[([0-3])\]} $name -> group]} {
      move_sinks [list $iterm] $tap($group)
    } elseif {$inst eq $divider} {
      # Hung on the tap's wire, its clock pin had 66.7 ps of slew at the
      # typical corner (run T10, limit 60), so it gets a buffer of its own.
      set divider_clock [add_clock_buffer core_clk_divider $tap($column) $x [dbu_to_um $y] $::macro_leaf_buffer]
      move_sinks [list $iterm] $divider_clock
    } else {
      move_sinks [list $iterm] $registers($column)
    }
  }
  set tree_nets {}
  foreach column {0 1 2 3} {
    lappend tree_nets [$registers($column) getName]
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match g_group* [$inst getName]]} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }

  # cfg_clk: the divider's inverter and scan mux stand beside it, and the
  # tree starts at the mux, which also feeds the output buffer of cfg_clk_out
  lassign [$divider getLocation] x y
  set x [dbu_to_um $x]
  set y [dbu_to_um $y]
  set output_buffer [clock_driver [[$block findBTerm cfg_clk_out] getNet]]
  set cfg_root [[$output_buffer findITerm A] getNet]
  set cfg_mux  [clock_driver $cfg_root]
  place_clock_mux $cfg_mux [expr {$x + 3.0}] $y
  foreach iterm [sink_pins [[$divider findITerm QN] getNet]] {
    set cell [$iterm getInst]
    if {$cell ne $divider && $cell ne $cfg_mux} {
      if {[string match INV* [[$cell getMaster] getName]]} {
        $cell swapMaster [[ord::get_db] findMaster $::divider_inverter_cell]
      }
      move_cell $cell [expr {$x + 1.5}] $y
    }
  }
  set ::cfg_clock_root [$cfg_root getName]
  lappend tree_nets [$cfg_root getName]

  # mem_clk: pin up the centre channel to the cluster's foot
  lassign [port_location mem_clk] pin_x pin_y
  set mux [port_mux mem_clk]
  place_clock_mux $mux $pin_x 1.5
  set root  [[$mux findITerm Y] getNet]
  set sinks [sink_pins $root]
  set cluster [clock_run mem_clk_trunk $root [list [list $pin_x 3.0] [list $pin_x $spine_y]]]
  move_sinks $sinks $cluster
  lappend tree_nets [$cluster getName]

  # Host clocks: along the south strip to the channel east of the column,
  # then up to the partition's pin
  for {set port 0} {$port < 8} {incr port} {
    lassign [port_location p_clk$port] pin_x pin_y
    set mux [port_mux p_clk$port]
    place_clock_mux $mux $pin_x 1.5
    set root  [[$mux findITerm Y] getNet]
    set sinks [sink_pins $root]
    set partition_pin [[$block findInst u_port$port] findITerm p_clk]
    lassign [pin_location $partition_pin] end_x end_y
    set channel_x [expr {$column_east([expr {$port / 2}]) + 4.0}]
    set last [clock_run p_clk${port}_trunk $root \
      [list [list $pin_x 3.0] [list $channel_x 3.0] [list $channel_x $end_y]] $::host_trunk_step]
    move_sinks $sinks $last
  }

  return $tree_nets
}

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# Clock pins of registers, macros and partitions below a net, through
# buffers, inverters, gates and muxes
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  array set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[info exists seen([$net getId])]} {
      continue
    }
    set seen([$net getId]) 1
    foreach iterm [sink_pins $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]} {
        if {[$master isBlock] || $pin eq "CLK"} {
          lappend leaves "[$inst getName]/$pin"
        }
      } elseif {[regexp {^(BUF|INV|ICG|AO21|HB)} [$master getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $leaves
}

# Partition leaves lie the view's clock insertion below the pin.
proc partition_insertion {} {
  global partition_views
  set channel [open $partition_views/sam_port_slow.lib]
  set text [read $channel]
  close $channel
  set start [string first {pin("core_clk")} $text]
  set text [string range $text $start end]
  set start [string first max_clock_tree_path $text]
  regexp {values\("([0-9.]+)"\)} [string range $text $start end] -> value
  return $value
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Puts count pad buffers in front of an input pin
proc pad_clock_pin {iterm count} {
  global pad_buffer
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  set base [string map {\\ "" [ _ ] _ . _} [$inst getName]]_pad
  set index 0
  while {[[ord::get_db_block] findInst ${base}_$index] ne "NULL"} {
    incr index
  }
  for {set step 0} {$step < $count} {incr step} {
    set net [add_clock_buffer ${base}_[expr {$index + $step}] $net \
      [dbu_to_um $x] [dbu_to_um $y] $pad_buffer]
  }
  $iterm connect $net
}

# Takes count pads off the front of an input pin
proc unpad_clock_pin {iterm count} {
  for {set step 0} {$step < $count} {incr step} {
    set pad [clock_driver [$iterm getNet]]
    if {![string match *_pad_* [$pad getName]]} {
      return
    }
    set output [$iterm getNet]
    set input  [[$pad findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    $iterm connect $input
  }
}

# Pads each register branch, group gate and the divider so that their
# leaves arrive with the partitions' leaves, two rounds of measurement.
proc balance_clock_branches {} {
  global branch_offsets pad_estimate_ps
  set block [ord::get_db_block]
  set insertion [partition_insertion]

  set partition_pins {}
  for {set port 0} {$port < 8} {incr port} {
    lappend partition_pins u_port$port/core_clk
  }
  set branches {}
  for {set column 0} {$column < 4} {incr column} {
    set buffer [$block findInst core_clk_registers$column]
    lappend branches registers [$buffer findITerm A] [[$buffer getFirstOutput] getNet]
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match g_group* [$inst getName]]} {
      lappend branches group [$inst findITerm CLK] [[$inst findITerm GCLK] getNet]
    }
  }
  set divider [$block findInst [get_full_name \
    [lindex [get_cells -filter "ref_name =~ DFF*" {*cfg_clk_divided*}] 0]]]
  lappend branches divider [$divider findITerm CLK] [$block findNet $::cfg_clock_root]

  # The first round stops one pad short, because the first pad of a chain
  # also takes the wire that its pin had. The second round measures each
  # branch's own pad delay and adds or takes off pads.
  array set first_mean {}
  array set first_count {}
  foreach {round margin} {0 10.0 1 0.0} {
    estimate_parasitics -placement
    set target [expr {[mean_arrival $partition_pins] + $insertion}]
    puts [format "clock: round %d, partition leaves at %.1f ps" $round $target]
    foreach {kind input output} $branches {
      set leaves [clock_leaves $output]
      if {[llength $leaves] == 0} {
        continue
      }
      set key  [$input getId]
      set mean [mean_arrival $leaves]
      set step $pad_estimate_ps
      if {$round > 0 && $first_count($key) > 0} {
        set step [expr {max(5.0, ($mean - $first_mean($key)) / $first_count($key))}]
      }
      set late  [expr {$target + [dict get $branch_offsets $kind] - $mean - $margin}]
      set count [expr {int(round($late / $step))}]
      if {$round == 0} {
        set count [expr {max(0, $count)}]
        set first_mean($key)  $mean
        set first_count($key) $count
      }
      puts [format "clock: %-40s %4d leaves at %6.1f ps, %3d pads of %.1f ps" \
        [[$input getInst] getName] [llength $leaves] $mean $count $step]
      if {$count > 0} {
        pad_clock_pin $input $count
      } elseif {$count < 0} {
        unpad_clock_pin $input [expr {-$count}]
      }
    }
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Tree buffers beside the straps, spread apart
# ----------------------------------------------------------------------------

# The tree's buffers switch every cycle and draw the most current of any
# cell, and the tree builder sets a branch's buffers close together. On
# T22 eight BUFx12f of queue group 0's gated clock stood within 2 by 3 um
# at x 179 to 181 um, in the west pin channel of the queue cluster, where
# only the core grid's M5 pairs (5.4 um pitch) reach the rails; their
# 125 uW set VDD's worst drop in sign-off there, 15.6 mV (2.23% against
# 2.1%), and four BUFx16f of group 2's clock at queue 9's write clock the
# next (15.4 mV). T19's same buffers stood at x 162 to 167 um and read
# 11 mV. As in the partition (flow/sam_port/clock.tcl), each tree buffer
# moves sideways to the nearest M5 strap pair, at most strap_buffer_reach
# um; buffers that then stand on one pair closer than
# clock_buffer_spacing um are set that far apart along it, about their
# mean, before the tree is legalized.
set strap_buffer_reach   5.5
set clock_buffer_spacing 2.7

proc place_clock_buffers {} {
  global strap_buffer_reach clock_buffer_spacing
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Strap pair centres from the VDD straps on M5
  set centres {}
  foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box getDY] < [$box getDX]} continue
      lappend centres [expr {[$box xMax] + round(0.036 * $dbu)}]
    }
  }
  set centres [lsort -integer -unique $centres]
  if {[llength $centres] == 0} {
    error "place_clock_buffers: no M5 strap of VDD found"
  }

  set moved 0
  set total 0.0
  set on_strap {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set box    [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set best ""
    foreach strap $centres {
      if {$best eq "" || abs($strap - $centre) < abs($best - $centre)} {
        set best $strap
      }
    }
    set shift [expr {$best - $centre}]
    if {abs($shift) > $strap_buffer_reach * $dbu} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    incr moved
    set total [expr {$total + abs($shift) / double($dbu)}]
    dict lappend on_strap $best [list $inst $y]
  }
  puts [format "cts: %d clock buffers moved to their strap pairs, %.2f um on average" \
    $moved [expr {$moved > 0 ? $total / $moved : 0.0}]]

  # Runs of buffers on one pair closer than the spacing, set apart
  set spacing [expr {round($clock_buffer_spacing * $dbu)}]
  set spread 0
  dict for {strap members} $on_strap {
    set members [lsort -integer -index 1 $members]
    set run {}
    foreach member [concat $members [list {}]] {
      if {$member ne "" && ([llength $run] == 0 ||
                            [lindex $member 1] - [lindex $run end 1] < $spacing)} {
        lappend run $member
        continue
      }
      if {[llength $run] > 1} {
        set sum 0
        foreach item $run {
          incr sum [lindex $item 1]
        }
        set mean [expr {$sum / double([llength $run])}]
        set index 0
        foreach item $run {
          lassign [[lindex $item 0] getLocation] x y
          set target [expr {round($mean + ($index - ([llength $run] - 1) / 2.0) * $spacing)}]
          [lindex $item 0] setLocation $x $target
          incr index
          incr spread
        }
      }
      set run [expr {$member eq "" ? {} : [list $member]}]
    }
  }
  puts "cts: $spread clock buffers set $clock_buffer_spacing um apart along their strap pairs"
}

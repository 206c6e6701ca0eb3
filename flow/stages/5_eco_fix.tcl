# ============================================================================
# 5_eco_fix.tcl  route repair around the violations that the ECO route kept
# ============================================================================

# The top's ECO route (5_eco_route.tcl) keeps what violations it cannot
# clear in its passes. On T18 it stood at 2 from its 13th pass to its 30th,
# a short on M6 and a spacing to a macro pin on M4, both at the write-data
# pins of queue 12's macro, where the merge stage's OR gates below the
# macro reach up the pin channel. The router had kept every neighbouring
# wire in place for seventeen passes. This stage destroys the wires of
# every net with a pin or a violation inside a window around each
# violation left in 5_eco_drc.rpt, so that the router lays that corner of
# the channel again as a whole, and routes once more. With no violation
# left by the ECO route it copies the database.
#
# A net on a path with little setup slack keeps its wires. On T20 the
# repair laid the 29 nets around two violations over queue 0's macro
# again, and a crossbar net among them (net11019, from u_port6's slot
# valid to queue 1's arbiter) came back 52.8 ps slower: the path into
# queue 1's write data went from +11.2 ps on the ECO route's extraction
# to -41.5 ps on the finish stage's. The slack of each net is read on that
# extraction (5_eco.spef) at the slow corner. A net named in a violation
# is laid again even so when every signal net of the violation is that
# critical, since the router cannot clear it otherwise.
#
# Before that, a slew step repairs on the ECO route's extraction what its
# detailed route broke after the ECO's own repairs had judged the nets. On
# T22 the ECO route laid net11762 again while clearing its neighbours
# (16.3 fF of wire before, 24.7 fF after), and u_port3/req_addr[30] read
# 197.7 ps against the partition view's 150 ps; net14797 reached 329.5 ps
# at two inputs against the kit's 320 ps. Partition input pins over the
# view's limit less pin_margin_pct get a buffer one micron outside the
# partition's nearest edge, as the ECO's pin step (5_eco.tcl) places them,
# and repair_design, with slew_margin_pct, mends what else is over its
# limit. Every net whose pins or cells changed loses its wires and is
# routed with the windows below.
#
# It reads the database from disk and writes it ahead of extraction, which
# drops the router's patches (as 5_eco_route.tcl).

set block     $::env(BLOCK)
set build_dir $::env(BUILD_DIR)

source flow/$block/setup.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl

proc step_done {name start} {
  puts [format "fix: %-20s %7.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Half-width of the window around each violation's box, in um: at the
# macro's pin edge (pins on a 0.096 um pitch) it takes in some forty pins'
# nets and the standard cells beside the halo.
set window_um 2.0

# A net whose worst setup slack is under this keeps its wires: T20's
# re-laid net lost 52.8 ps.
set keep_slack_ps 60.0

# Margins of the slew step, on the route's own extraction: sign-off's
# extraction read T20's u_port5/req_addr[34] at 151.3 ps where the ECO
# route's had it within 150.
set pin_margin_pct 10.0
set slew_margin_pct 5.0

# ----------------------------------------------------------------------------
# Violations left by the ECO route
# ----------------------------------------------------------------------------

# A router report read as its count, the boxes and the nets of each
# violation
proc read_violations {report} {
  if {![file exists $report]} {
    error "5_eco_fix: $report is missing; the router writes it on every run"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set boxes {}
  set violation_nets {}
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^violation type:} $line]} {
      incr count
      lappend violation_nets {}
    } elseif {[regexp {^\s*srcs:} $line]} {
      if {$count == 0} {
        error "5_eco_fix: srcs before the first violation in $report: $line"
      }
      set names [lindex $violation_nets end]
      foreach name [regexp -all -inline {net:\S+} $line] {
        lappend names [string range $name 4 end]
      }
      lset violation_nets end $names
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      lappend boxes [list $x0 $y0 $x1 $y1 $layer]
    } elseif {[regexp {^\s*(comment|type|\[)} $line] || [string trim $line] eq ""} {
      continue
    } elseif {![regexp {^\s*(srcs|bbox)} $line]} {
      error "5_eco_fix: unparsed line in $report: $line"
    }
  }
  if {[llength $boxes] != $count} {
    error "5_eco_fix: $count violations in $report but [llength $boxes] boxes read"
  }
  return [list $count $boxes $violation_nets]
}

lassign [read_violations $build_dir/reports/5_eco_drc.rpt] count boxes violation_nets
puts "fix: $count violations left by the ECO route"

# ----------------------------------------------------------------------------
# Nets in the windows
# ----------------------------------------------------------------------------

read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
proc make_windows {boxes window_um} {
  global dbu
  set windows {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 layer
    lappend windows [list \
      [expr {round(($x0 - $window_um) * $dbu)}] [expr {round(($y0 - $window_um) * $dbu)}] \
      [expr {round(($x1 + $window_um) * $dbu)}] [expr {round(($y1 + $window_um) * $dbu)}]]
  }
  return $windows
}
set windows [make_windows $boxes $window_um]

proc overlaps {rect windows} {
  lassign $rect ax0 ay0 ax1 ay1
  foreach window $windows {
    lassign $window bx0 by0 bx1 by1
    if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
      return 1
    }
  }
  return 0
}

# Setup slack of each net on the ECO route's extraction
set spef $build_dir/5_eco.spef
if {![file exists $spef]} {
  error "5_eco_fix: $spef is missing; the ECO route writes it"
}
read_spef -corner [lindex $corners 0] $spef

# ----------------------------------------------------------------------------
# Slew step
# ----------------------------------------------------------------------------

set_dont_use $dont_use_cells
apply_placement_padding
set corner [lindex $corners 0]

proc net_signature {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

# The smallest max_transition of the partition's Liberty view at a corner
proc partition_pin_limit {partition corner} {
  global partition_views
  set file $partition_views/${partition}_$corner.lib
  if {![file exists $file]} {
    error "5_eco_fix: $file is missing"
  }
  set stream [open $file]
  set limit ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)\s*;} $line -> value]} {
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  close $stream
  return $limit
}

proc pin_slew {pin} {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      error "5_eco_fix: no $property at [get_full_name $pin]"
    }
    set slew [expr {max($slew, $value)}]
  }
  return $slew
}

proc buffer_partition_pins {buffer_cell corner margin_pct} {
  global partitions
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set seen 0
  foreach partition $partitions {
    set limit [partition_pin_limit $partition $corner]
    if {$limit eq ""} {
      puts "fix: $partition's $corner view gives its pins no slew limit, no pin buffers"
      continue
    }
    set bound [expr {$limit * (100.0 - $margin_pct) / 100.0}]
    foreach cell [get_cells -quiet -filter "ref_name == $partition" *] {
      set inst [$block findInst [get_full_name $cell]]
      set box [$inst getBBox]
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        incr seen
        set slew [pin_slew $pin]
        if {$slew <= $bound} {
          continue
        }
        set pin_box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
        set edge [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
        switch $edge {
          west  { set x [expr {[$box xMin] - $dbu}] }
          east  { set x [expr {[$box xMax] + $dbu}] }
          south { set y [expr {[$box yMin] - $dbu}] }
          north { set y [expr {[$box yMax] + $dbu}] }
        }
        set base [string map {[ _ ] _ . _ / _ $ _} [get_full_name $pin]]_fix
        puts [format "fix: %s at %.1f ps against %.1f, buffered at its %s edge" \
                [get_full_name $pin] $slew $limit $edge]
        if {[info exists ::env(FIX_SELECT_ONLY)] && $::env(FIX_SELECT_ONLY)} {
          continue
        }
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name $base -net_name ${base}_net
        incr added
      }
    }
  }
  puts "fix: $added buffers in front of $seen partition input pins"
}

set start [clock milliseconds]
array set cell_before {}
foreach inst [$block_db getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
array set net_before {}
foreach net [$block_db getNets] {
  if {![$net isSpecial]} {
    set net_before([$net getName]) [net_signature $net]
  }
}
set slew_before [sta::max_slew_violation_count]
puts "fix: $slew_before slew violations at the $corner corner on the ECO route's extraction"
report_check_types -max_slew -violators -digits 1
buffer_partition_pins BUFx4f_ASAP7_75t_R $corner $pin_margin_pct
if {![info exists ::env(FIX_SELECT_ONLY)] || !$::env(FIX_SELECT_ONLY)} {
  repair_design -slew_margin $slew_margin_pct
}

set added 0
set resized 0
set locked {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)]} {
    incr added
    continue
  }
  if {[lindex $cell_before($name) 0] ne [[$inst getMaster] getName]} {
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "fix: slew step, $added cells added, $resized resized"
if {$added + $resized > 0} {
  detailed_placement
  check_placement -verbose -report_file_name $build_dir/reports/5_fix_check.rpt
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# A net loses its wires when its pins changed or one of its cells was
# resized or moved (as 5_eco.tcl).
set slew_nets {}
foreach net [$block_db getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists net_before($name)] || $net_before($name) ne [net_signature $net]} {
    dict set slew_nets $name $net
  }
}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] && $cell_before($name) eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set slew_nets [$net getName] $net
    }
  }
}
set slew_destroyed 0
foreach net [dict values $slew_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr slew_destroyed
  }
}
puts "fix: slew step, [dict size $slew_nets] nets to route again ($slew_destroyed had wires)"
step_done "slew step" $start
proc net_slack_ps {net} {
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    error "5_eco_fix: [$net getName] is not in the timing network"
  }
  set worst ""
  foreach pin [get_pins -quiet -of_objects $sta_net] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
proc is_signal {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}
proc is_critical {net} {
  set slack [net_slack_ps $net]
  return [expr {$slack ne "" && $slack < $::keep_slack_ps}]
}

# Nets to lay again: the signal nets of each violation and every net with a
# pin in a window, less those under keep_slack_ps (unless every signal net
# of a violation is that critical)
proc select_victims {violation_nets windows} {
  global block_db victims kept
  set victims {}
  set kept {}
  set index 0
  foreach names $violation_nets {
    incr index
    set signal {}
    foreach name [lsort -unique $names] {
      set net [$block_db findNet $name]
      if {$net eq "NULL"} {
        error "5_eco_fix: $name of the router's report is not in the database"
      }
      if {[is_signal $net]} {
        lappend signal $net
      }
    }
    set loose {}
    foreach net $signal {
      if {[is_critical $net]} {
        dict set kept [$net getName] $net
      } else {
        lappend loose $net
      }
    }
    if {[llength $loose] == 0} {
      # every signal net of the violation is critical: all are laid again
      set loose $signal
      foreach net $signal {
        dict unset kept [$net getName]
        puts [format "fix: violation %d: every net critical, %s laid again at %.1f ps" \
                $index [$net getName] [net_slack_ps $net]]
      }
    }
    foreach net $loose {
      dict set victims [$net getName] $net
    }
  }
  foreach inst [$block_db getInsts] {
    set box [$inst getBBox]
    if {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $windows]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![is_signal $net] || [dict exists $victims [$net getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      if {[overlaps [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] $windows]} {
        if {[is_critical $net]} {
          dict set kept [$net getName] $net
        } else {
          dict set victims [$net getName] $net
        }
      }
    }
  }
}
select_victims $violation_nets $windows

foreach name [lsort [dict keys $kept]] {
  puts [format "fix: %s keeps its wires at %.1f ps" $name [net_slack_ps [dict get $kept $name]]]
}
puts "fix: [dict size $kept] nets under $keep_slack_ps ps keep their wires"
if {[info exists ::env(FIX_SELECT_ONLY)] && $::env(FIX_SELECT_ONLY)} {
  foreach name [lsort [dict keys $victims]] {
    puts [format "fix: %s to be laid again at %s ps" $name [net_slack_ps [dict get $victims $name]]]
  }
  exit 0
}

proc destroy_victims {} {
  global victims
  set destroyed 0
  foreach name [lsort [dict keys $victims]] {
    set net [dict get $victims $name]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}
set destroyed [destroy_victims]
puts "fix: wires of $destroyed nets destroyed in [llength $windows] windows of +-$window_um um"
if {$count > 0 && $destroyed == 0} {
  error "5_eco_fix: no wire lay in the windows of the ECO route's report"
}
if {$count == 0 && [dict size $slew_nets] == 0} {
  # The copy keeps its source's date, which is older than the stage's
  # hash file, so it takes the time of the copy; otherwise make runs the
  # stage again at every call.
  file copy -force $build_dir/5_eco.odb $build_dir/5_fix.odb
  file mtime $build_dir/5_fix.odb [clock seconds]
  puts "fix: nothing to repair, 5_eco.odb copied"
  exit 0
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# A second round lays the nets around what the first left again, in
# windows twice as wide, with fix_round_passes passes. T22's repair left 2
# violations after its 30 passes (4, 4, 4, 4, 4, 4, 3, 3, 2 in the last
# nine), an M6 spacing between net10625 and a VDD strap and a V5 cut
# spacing on net10737, each beside wires that the router had kept in
# place for many passes.
set fix_rounds 2
set fix_round_passes 10

set critical_args {}
if {[info exists route_critical_nets]} {
  set critical_args [list -critical_nets_percentage $route_critical_nets -resistance_aware]
}
proc route_round {round pass_args} {
  global build_dir critical_args
  set start [clock milliseconds]
  global_route \
    -congestion_report_file $build_dir/reports/5_fix_congestion_round$round.rpt \
    -allow_congestion \
    -verbose \
    {*}$critical_args
  step_done "global route $round" $start
  set start [clock milliseconds]
  set log $build_dir/logs/5_fix_route[expr {$round == 1 ? "" : "_round$round"}].log
  tee -file $log [list detailed_route \
    -output_drc $build_dir/reports/5_fix_drc_round$round.rpt -verbose 1 {*}$pass_args]
  step_done "detailed route $round" $start
  set violations [drt::detailed_route_num_drvs]
  puts "fix: round $round, detailed route left $violations violations"
  return $violations
}

set pass_args {}
if {[info exists ::env(ROUTE_PASSES)] && $::env(ROUTE_PASSES) ne ""} {
  set pass_args [list -droute_end_iter [expr {$::env(ROUTE_PASSES) - 1}]]
}
# Each round's database is written before the next round starts. A later
# round that stops with an error leaves the last round's database and
# report in place, says so in the log and ends the stage without the
# timing below.
set all_victims $victims
set all_kept $kept
set violations [route_round 1 $pass_args]
set round 1
proc keep_round {round violations} {
  global build_dir
  if {![design_is_routed]} {
    error "unrouted nets remain after round $round of the route repair"
  }
  file copy -force $build_dir/reports/5_fix_drc_round$round.rpt $build_dir/reports/5_fix_drc.rpt
  write_db $build_dir/5_fix.odb
  puts "fix: detailed route left $violations violations after $round rounds"
}
keep_round $round $violations
while {$violations > 0 && $round < $fix_rounds} {
  set failed [catch {
    lassign [read_violations $build_dir/reports/5_fix_drc_round$round.rpt] count boxes violation_nets
    set next [expr {$round + 1}]
    set round_window_um [expr {$window_um * 2}]
    set windows [make_windows $boxes $round_window_um]
    select_victims $violation_nets $windows
    set destroyed [destroy_victims]
    puts "fix: round $next, wires of $destroyed nets destroyed in [llength $windows] windows of +-$round_window_um um, [dict size $kept] kept"
    if {$destroyed == 0} {
      error "no wire lay in the windows of round $round's report"
    }
    set next_violations [route_round $next [list -droute_end_iter [expr {$fix_round_passes - 1}]]]
  } message]
  if {$failed} {
    puts "fix: round [expr {$round + 1}] stopped: $message; round $round's database and report stand, without the timing below"
    exit 0
  }
  set round $next
  set violations $next_violations
  set all_victims [dict merge $all_victims $victims]
  set all_kept [dict merge $all_kept $kept]
  keep_round $round $violations
}
set victims $all_victims
set kept $all_kept

# Timing on the repaired wires, for the log: written after the database,
# since extraction drops the router's patches
set start [clock milliseconds]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_fix.spef
read_spef $build_dir/5_fix.spef
step_done "extraction" $start
# the outputs whose setup sign-off and flat timing judge, as in 5_eco_swap.tcl
skip_repair_outputs
set scene [sta::find_scene [lindex $corners 0]]
puts [format "fix: routed, %s setup %.1f ps, hold %.1f ps, %d slew violations" [lindex $corners 0] \
  [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
  [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
  [sta::max_slew_violation_count]]
foreach name [lsort [dict keys $kept]] {
  set slack [net_slack_ps [dict get $kept $name]]
  if {$slack ne "" && $slack < 0} {
    puts [format "fix: kept net %s at %.1f ps" $name $slack]
  }
}
foreach name [lsort [dict keys $victims]] {
  set net [$block_db findNet $name]
  if {$net ne "NULL"} {
    set slack [net_slack_ps $net]
    if {$slack ne "" && $slack < 0} {
      puts [format "fix: laid again, %s at %.1f ps" $name $slack]
    }
  }
}
if {$violations > 0} {
  if {![info exists ::env(ROUTE_KEEP_VIOLATIONS)] || !$::env(ROUTE_KEEP_VIOLATIONS)} {
    error "the route repair left $violations violations"
  }
}

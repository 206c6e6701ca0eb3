# ============================================================================
# 5_eco.tcl  timing repair on the routed database
# ============================================================================

set block     $::env(BLOCK)
set build_dir $::env(BUILD_DIR)

source flow/$block/setup.tcl
source flow/$block/clock.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl

# One corner a session, as sign-off times it: with several corners loaded a
# divided clock mixes their latencies, and hold repair mends misses that
# are not there. Each session starts from the last one's database. A hold
# session may load the slow corner second, so that hold buffers are kept
# off paths that would then miss setup there (fast+slow in ECO_CORNERS).
if {[llength $corners] > 2 || ([llength $corners] == 2 && [lindex $corners 1] ne "slow")} {
  error "5_eco: $corners loaded, where the ECO runs with one corner and at most the slow one beside it"
}
set corner [lindex $corners 0]

proc step_done {name start} {
  puts [format "eco: %-20s %7.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

set start [clock milliseconds]
if {[info exists ::env(ECO_FIRST)] && $::env(ECO_FIRST)} {
  read_db $build_dir/5_route.odb
} else {
  read_db $build_dir/5_eco.odb
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
skip_repair_outputs
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl

# A partition's timing view gives each output one clock-to-output arc, and
# that arc carries a later path than the partition's earliest: at the fast
# corner, over R12's 805 core_clk outputs, 5.5 to 20.9 ps above it
# (median 18.9 ps) on arcs of about 217 ps, without derates
# (scripts/view_arcs.tcl). The top's hold sessions judge a path that a
# partition launches through that arc, derated by the constraints' 0.95,
# where the partition's own cells run from its earliest path under the
# same derate. T20's and T22's tops met hold there on the views and missed
# it in flat timing at the queue macros' write data: -1.8 ps at queue 15
# on T20, where sign-off read +12.9 ps, and -5.5 ps at queue 3 on T22's
# ECO route, from u_port5's and u_port3's slot commands, whose macro
# write clocks run on the later branch. The fast sessions therefore derate
# the partitions' arcs early by 0.95 x (217 - 20.9) / 217 = 0.859,
# rounded down to partition_hold_derate, so that the hold repair's margin
# holds against the earliest path. The constraints, and so sign-off, keep
# 0.95; flat timing judges the result.
set partition_hold_derate 0.85
if {$corner eq "fast"} {
  foreach partition $partitions {
    set cells [get_cells -quiet -filter "ref_name == $partition" *]
    if {[llength $cells] == 0} {
      error "5_eco: no instance of $partition to derate"
    }
    set_timing_derate -early $partition_hold_derate -cell_delay $cells
    puts "eco: [llength $cells] instances of $partition derated early by $partition_hold_derate"
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
apply_placement_padding

# The test controls stay free, as in the earlier repairs, so that shift
# paths keep their hold repair. A shift session (SIGNOFF_MODE=shift) reads
# them as the shift constraints set them.
set shift_session [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"}]
if {!$shift_session} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
} else {
  release_gate_test_enables
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# Parasitics from 5_extract.tcl's session: extraction here would change
# the wires that the router then starts from.
set spef_in $build_dir/5_eco_${corner}_in.spef
if {![file exists $spef_in]} {
  error "5_eco: $spef_in is missing; 5_extract.tcl writes it"
}
# One set of extraction rules serves every corner.
foreach scene $corners {
  read_spef -corner $scene $spef_in
}
write_stage_reports 5_eco_[expr {$shift_session ? "shift_" : ""}]${corner}_before
step_done "read" $start

proc timing_summary {} {
  set scene [sta::find_scene [lindex $::corners 0]]
  return [format "setup %.1f ps, hold %.1f ps, %d slew, %d capacitance violations" \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

puts "eco: before, [timing_summary]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block_db [ord::get_db_block]

# Hold repair buffers a scan input's whole net, where a chain hop between
# clock branches misses only at one register's SI pin (T15: scan_in[33]
# into queue 0's arbiter chain, -130 ps in shift). Buffers go in front of
# each such pin alone. The pins are collected before the first insertion,
# which renames the nets around them.
#
# The queue macros' write enables are padded the same way in shift. Their
# functional paths from a queue group's grant enable are left alone by the
# shift sessions, and in shift, where scan_clk reaches the macros' write
# clocks through the groups' gates, they missed hold: -0.9 ps at queue 5's
# wen_in in T20's sign-off at the fast corner (the session's estimate
# -6.0 ps), -10.1 ps on T22's estimate. In func every write enable had at
# least 336 ps of setup slack at the slow corner in T20's sign-off, so a
# buffer in front of the pin costs the crossbar's loop nothing.
proc pad_hold_pins {lib_pins label buffer_cell margin_ps} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin_ps \
                  -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![catch {get_property $pin lib_pin_name} lib_pin] && $lib_pin in $lib_pins} {
      lappend pins [get_full_name $pin]
    }
  }
  set pins [lsort -unique $pins]
  set added 0
  foreach pin_name $pins {
    set base [string map {[ _ ] _ . _ / _ $ _} $pin_name]_pad
    for {set step 0} {$step < 12} {incr step} {
      set path [find_timing_paths -to [get_pins $pin_name] -path_delay min]
      if {[llength $path] == 0 || [get_property $path slack] >= $margin_ps} break
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin_name] \
        -buffer_name ${base}_$step -net_name ${base}_${step}_net
      incr added
    }
  }
  puts "eco: $added buffers in front of [llength $pins] $label pins"
}

# The partitions' timing views hold their input pins to a slew limit
# (VIEW_MAX_TRANSITION), since their arcs assume a sharp edge at the pin.
# On T20 a BUFx24 at the die edge drove 108 um of M3 up the east channel
# to u_port7/req_addr[5], 176.6 ps at the pin against 150 on the extracted
# route, where the global-route estimate had met the limit with the route
# stage's 20% margin; repair_design here left such nets alone, since its
# wire model finds a BUFx24 strong enough. A buffer beside the pin, just
# outside the partition, takes the long wire's slew within its own
# 320 ps limit and gives the pin a sharp edge. The limit is read from the
# partition's view of this corner; a view without one leaves its pins.
# The step runs before repair_design and with its 20% margin: on T20's
# second ECO it ran after it, and three nets that repair_design had split
# with a BUFx2 repeater (wire15165, wire15166, wire15168) had no wires
# yet, so the step judged them without wire and passed them; routed, the
# repeaters drove 104 to 107 um to the pin, 164.4 ps at worst.
# With the fast sessions' derate of the partitions' arcs, the paths from
# the partitions' slot commands into the queue macros' write data miss
# their hold margin (T22's ECO route: flat timing -5.5 ps at queue 3).
# repair_timing puts its buffers at the capture end, in front of the
# macro's write data pin, which the crossbar's loop (slot valid, arbiter,
# grant, write data mux) reaches too; a buffer on the slot command's own
# net, between the partition's output pin and the column's AND-OR gate,
# delays only the data. The slot commands had at least 404 ps of setup
# slack at the slow corner on T22's ECO route, against about 10 ps for a
# buffer. Each output named in hold_pad_outputs that misses the margin
# gets buffers in front of all its loads, one at a time, until it meets
# the margin or has twelve.
set hold_pad_outputs {slot_cmd*}
proc pad_partition_outputs {patterns buffer_cell margin_ps} {
  global partitions
  set block [ord::get_db_block]
  set added 0
  set padded 0
  set seen 0
  foreach partition $partitions {
    foreach cell [get_cells -quiet -filter "ref_name == $partition" *] {
      foreach pattern $patterns {
        foreach pin [get_pins -quiet [get_full_name $cell]/$pattern -filter "direction == output"] {
          incr seen
          set slack [get_property $pin slack_min]
          if {![string is double -strict $slack] || $slack >= $margin_ps} {
            continue
          }
          set pin_name [get_full_name $pin]
          set base [string map {[ _ ] _ . _ / _ $ _} $pin_name]_hpad
          set before $slack
          for {set step 0} {$step < 12} {incr step} {
            set pin [get_pins $pin_name]
            set slack [get_property $pin slack_min]
            if {![string is double -strict $slack] || $slack >= $margin_ps} break
            set net [get_nets -of_objects $pin]
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $loads] == 0} {
              error "5_eco: $pin_name misses hold and drives no input pin"
            }
            insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
              -buffer_name ${base}_$step -net_name ${base}_${step}_net
            incr added
          }
          incr padded
          puts [format "eco: %s hold %.1f ps, %.1f ps after its pads" $pin_name $before \
                  [get_property [get_pins $pin_name] slack_min]]
        }
      }
    }
  }
  puts "eco: $added buffers after $padded of $seen partition outputs ($patterns)"
}

proc partition_pin_limit {partition corner} {
  global partition_views
  set file $partition_views/${partition}_$corner.lib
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

proc buffer_partition_pins {buffer_cell corner margin_pct} {
  global partitions
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set seen 0
  foreach partition $partitions {
    set limit [partition_pin_limit $partition $corner]
    if {$limit eq ""} {
      puts "eco: $partition's $corner view gives its pins no slew limit, no pin buffers"
      continue
    }
    set bound [expr {$limit * (100.0 - $margin_pct) / 100.0}]
    foreach cell [get_cells -quiet -filter "ref_name == $partition" *] {
      set inst [$block findInst [get_full_name $cell]]
      set box [$inst getBBox]
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        incr seen
        set slew 0.0
        foreach property {slew_max_rise slew_max_fall} {
          set value [get_property $pin $property]
          if {![string is double -strict $value]} {
            error "5_eco: no $property at [get_full_name $pin]"
          }
          set slew [expr {max($slew, $value)}]
        }
        if {$slew <= $bound} {
          continue
        }
        set pin_box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        # one micron outside the partition's nearest edge
        set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
        set edge [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
        switch $edge {
          west  { set x [expr {[$box xMin] - $dbu}] }
          east  { set x [expr {[$box xMax] + $dbu}] }
          south { set y [expr {[$box yMin] - $dbu}] }
          north { set y [expr {[$box yMax] + $dbu}] }
        }
        set base [string map {[ _ ] _ . _ / _ $ _} [get_full_name $pin]]_slew
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name $base -net_name ${base}_net
        puts [format "eco: %s at %.1f ps against %.1f, buffered at its %s edge" \
                [get_full_name $pin] $slew $limit $edge]
        incr added
      }
    }
  }
  puts "eco: $added buffers in front of $seen partition input pins"
}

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

set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {!$repair} {
  puts "eco: repair turned off (ECO_REPAIR=0)"
}

# ----------------------------------------------------------------------------
# Inputs whose hold the partitions meet
# ----------------------------------------------------------------------------

# The top's timer counts the request inputs' hold from the p_clk pin, where
# the specification counts from the port registers inside the partitions,
# whose own hold buffers meet it (flat timing, func fast). A block names
# these inputs in hold_skip_inputs (its setup.tcl), and the hold sessions
# after the tree (4_hold.tcl) leave them out already, so that the route
# lays and repeats their wires without hold buffers. The ECO's functional
# sessions leave them out too, and take off any hold repair buffer that is
# still on their nets, keeping the port buffers and the repeaters. On T15,
# built before the hold sessions left them out, the ECO removed 2,650 such
# buffers and left merged wires that its sessions had timed on the old
# parasitics (T16: a 372 ps wire behind one repeater).
proc request_hold_buffers {ports} {
  set buffers {}
  foreach port $ports {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    while {$net ne "NULL"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      if {[string match hold* [$inst getName]]} {
        lappend buffers [$inst getName]
      }
      set net [[$inst findITerm Y] getNet]
    }
  }
  return $buffers
}

if {$repair && !$shift_session} {
  set skip_ports [skip_hold_inputs]
  set names [request_hold_buffers $skip_ports]
  if {[llength $skip_ports] > 0} {
    puts "eco: [llength $skip_ports] inputs left out of hold repair, [llength $names] of their hold buffers removed"
  }
  # remove_buffers with no name that it matches strips every buffer, the
  # clock tree too, so the count is checked.
  if {[llength $names] > 0} {
    set count [llength [$block_db getInsts]]
    remove_buffers {*}$names
    if {[llength [$block_db getInsts]] != $count - [llength $names]} {
      error "5_eco: remove_buffers took [expr {$count - [llength [$block_db getInsts]]}] cells, where [llength $names] were named"
    }
  }
}

# R7's req_valid path read +0.6 ps here and -1.6 ps in sign-off's own
# extraction, so setup is sized with a margin for that difference.
set eco_setup_margin_ps 10

# Setup is mostly left to the repair at global route, because every cell
# changed here costs its nets a new route. ECO_SETUP=1 lets the slow
# corner's session mend what is left, by sizing gates only, so that no
# new net has to be routed. Without a slew margin, repair_design passed
# over long wires whose far loads alone were over the limit.
set start [clock milliseconds]
if {$repair && $shift_session} {

  # Shift sessions buffer the scan ports' own nets and nothing else, as in
  # 4_hold.tcl, so no functional path takes their delay.
  set scan_nets [scan_port_nets]
  set_dont_touch [get_nets *]
  unset_dont_touch $scan_nets
  puts "eco: shift session on [llength $scan_nets] scan port nets"
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 15
  unset_dont_touch [get_nets *]
  set output_margin_ps $hold_margin_ps
  if {[info exists scan_output_hold_offset_ps]} {
    set output_margin_ps [expr {$hold_margin_ps + $scan_output_hold_offset_ps}]
  }
  pad_scan_outputs BUFx2_ASAP7_75t_R $output_margin_ps
  pad_hold_pins {SI} "scan data" BUFx2_ASAP7_75t_R $hold_margin_ps
  pad_hold_pins {wen_in} "queue macro write enable" BUFx2_ASAP7_75t_R $hold_margin_ps
  # In shift every clock is scan_clk, and the macros' write data meet a
  # slot command on other branches than in func: T24's fast shift session
  # read -6.3 ps at queue 7's write data, derated, after the func
  # session's pads.
  if {$corner eq "fast"} {
    pad_partition_outputs $hold_pad_outputs BUFx2_ASAP7_75t_R $hold_margin_ps
  }
} elseif {!$repair && [info exists ::env(ECO_INPUT_PADS)] && $::env(ECO_INPUT_PADS) ne "" && $corner eq "fast"} {

  # A block whose ECO repairs nothing still pads the registers behind its
  # inputs that miss hold on the routed wires, in front of the register's
  # pin alone, so that only the failing path takes the delay and a few
  # short nets are routed again.
  set input_hold_pad_margin_ps $::env(ECO_INPUT_PADS)
  set inputs [all_inputs -no_clocks]
  set input_pins {}
  foreach path [find_timing_paths -from $inputs -path_delay min \
                  -slack_max $input_hold_pad_margin_ps -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![catch {get_property $pin lib_pin_name}]} {
      lappend input_pins [get_full_name $pin]
    }
  }
  set added 0
  foreach pin_name [lsort -unique $input_pins] {
    set base [string map {[ _ ] _ . _ / _ $ _} $pin_name]_pad
    for {set step 0} {$step < 4} {incr step} {
      set path [find_timing_paths -from $inputs -to [get_pins $pin_name] -path_delay min]
      if {[llength $path] == 0 || [get_property $path slack] >= $input_hold_pad_margin_ps} break
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] \
        -buffer_name ${base}_$step -net_name ${base}_${step}_net
      incr added
    }
  }
  puts "eco: $added buffers in front of [llength [lsort -unique $input_pins]] input register pins"
} elseif {$repair} {
  buffer_partition_pins BUFx4f_ASAP7_75t_R $corner 20
  repair_design -slew_margin 20
  if {$corner eq "fast"} {
    pad_partition_outputs $hold_pad_outputs BUFx2_ASAP7_75t_R $hold_margin_ps
  }
  repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $eco_setup_margin_ps -max_buffer_percent 15
  if {$corners eq "slow" && [info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
    if {![info exists eco_setup_moves]} {
      set eco_setup_moves "sizeup,swap,vt_swap"
    }
    repair_timing -setup -setup_margin $eco_setup_margin_ps -sequence $eco_setup_moves \
      -skip_buffer_removal
  }
}
step_done "repair" $start

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

# A cell swapped for its twin of another threshold voltage keeps its
# outline and pins, so it stays in place with its wires.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
  return $base
}

set start [clock milliseconds]
set added 0
set resized 0
set swapped 0
set locked {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![info exists cell_before($name)]} {
    incr added
    continue
  }
  set before [lindex $cell_before($name) 0]
  if {$before ne $master_name && [footprint $before] ne [footprint $master_name]} {
    incr resized
    continue
  }
  if {$before ne $master_name} {
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $added cells added, $resized resized, $swapped swapped for a threshold twin"

if {$added + $resized > 0} {
  detailed_placement
  check_placement -verbose -report_file_name $build_dir/reports/5_eco_${corner}_check.rpt
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
step_done "legalize" $start

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# A net loses its wires when its pins changed or one of its cells was
# resized or moved. 5_eco_route.tcl routes every net without wires once the
# last corner is repaired. Until then the timer has no wires for these nets.
set changed {}
foreach net [$block_db getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists net_before($name)] || $net_before($name) ne [net_signature $net]} {
    dict set changed $name $net
  }
}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)]
      && [footprint [lindex $cell_before($name) 0]] eq [footprint [[$inst getMaster] getName]]
      && [lindex $cell_before($name) 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets to route again"

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

write_db $build_dir/5_eco.odb
puts "eco: after repair, [timing_summary]"
if {!$shift_session} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
write_stage_reports 5_eco_[expr {$shift_session ? "shift_" : ""}]$corner

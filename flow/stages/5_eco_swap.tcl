# ============================================================================
# 5_eco_swap.tcl  setup repair on the ECO's routed wires by threshold swaps
# ============================================================================

# The ECO's sessions time the nets that they change on estimates, and the
# route of those nets moves their neighbours too. On T17 the crossbar's
# path into queue 9's macro read +13.1 ps on the routed database, and
# -31.1 ps once the ECO's nets were routed, where the slow session had left
# the block at +10.0 ps. A cell swapped for its twin of another threshold
# voltage keeps its outline and pins, so this session mends the slow
# corner's setup on the extracted wires (5_eco.spef from 5_eco_route.tcl)
# by such swaps alone, and no wire changes. A fresh session that read the
# swapped database and the same SPEF timed T17's routed top exactly as the
# session that swapped it did (+10.0 ps). Any change other than a swap
# stops the stage.
#
# The session reads the database from disk and writes it without
# extracting, because extraction in a session drops the router's patches.

set block     $::env(BLOCK)
set build_dir $::env(BUILD_DIR)

source flow/$block/setup.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl

if {$corners ne "slow"} {
  error "5_eco_swap: $corners loaded, where the swaps are judged at the slow corner alone"
}

proc step_done {name start} {
  puts [format "eco: %-20s %7.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc summary {label} {
  set scene [sta::find_scene slow]
  puts [format "eco: %s, slow setup %.1f ps, hold %.1f ps, %d slew violations" $label \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
    [sta::max_slew_violation_count]]
}

set start [clock milliseconds]
read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
read_spef -corner slow $build_dir/5_eco.spef
skip_repair_outputs
step_done "read" $start
summary "routed"

set start [clock milliseconds]
set block_db [ord::get_db_block]
unset_case_analysis [get_ports {scan_en scan_mode}]

set before {}
foreach inst [$block_db getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The margin of the ECO's slow session (5_eco.tcl)
set margin_ps 10

# On a database whose every net is routed, repair_timing sets its
# parasitics source to the detailed routing, and a swap then stops the
# session (SIGSEGV in the global router's addDirtyNet), or inside an
# incremental global route destroys the wires of the swapped cells' nets
# (435 nets on T17's routed top). The ECO's slow session never met this,
# because its new cells' nets are unrouted when it swaps. Here the check
# reads 0 for the length of the repair, so that the timer keeps the
# extracted parasitics of every net and no wire is touched; the count of
# nets without wires is compared before and after.
proc unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
      incr count
    }
  }
  return $count
}
set unwired_before [unwired_nets]
rename design_is_routed routed_check
proc design_is_routed {args} {
  return 0
}
set status [catch {
  repair_timing -setup -setup_margin $margin_ps -sequence vt_swap -skip_buffer_removal
} message]
rename design_is_routed {}
rename routed_check design_is_routed
if {$status} {
  error "5_eco_swap: repair_timing stopped: $message"
}
if {[unwired_nets] != $unwired_before} {
  error "5_eco_swap: [expr {[unwired_nets] - $unwired_before}] nets lost their wires in the repair"
}

set swapped 0
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "5_eco_swap: threshold repair added $name"
  }
  set was [dict get $before $name]
  set now [[$inst getMaster] getName]
  if {$was ne $now} {
    regsub {_ASAP7_75t_(L|R|SL)$} $was {} was_base
    regsub {_ASAP7_75t_(L|R|SL)$} $now {} now_base
    if {$was_base ne $now_base} {
      error "5_eco_swap: threshold repair resized $name from $was to $now"
    }
    incr swapped
  }
}
if {[dict size $before] != [llength [$block_db getInsts]]} {
  error "5_eco_swap: threshold repair removed cells"
}
if {![design_is_routed]} {
  error "5_eco_swap: the database is no longer routed"
}
puts "eco: $swapped cells swapped for a threshold twin on the routed wires"
step_done "threshold swaps" $start
summary "after threshold swaps"

# The outputs' setup check comes back for the reports.
if {[info exists repair_skip_outputs] && [llength $repair_skip_outputs] > 0} {
  unset_path_exceptions -setup -to [get_ports $repair_skip_outputs]
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]
if {$swapped > 0} {
  write_db $build_dir/5_eco.odb
}
write_stage_reports 5_eco_swap

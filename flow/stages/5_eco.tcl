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
# are not there. Each session starts from the last one's database.
if {[llength $corners] != 1} {
  error "5_eco: $corners loaded, where the ECO runs with one corner"
}
if {[info exists ::env(ECO_FIRST)] && $::env(ECO_FIRST)} {
  read_db $build_dir/5_route.odb
} else {
  read_db $build_dir/5_eco.odb
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
apply_placement_padding

# The test controls stay free, as in the earlier repairs, so that shift
# paths keep their hold repair.
unset_case_analysis [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# Parasitics from 5_extract.tcl's session: extraction here would change
# the wires that the router then starts from.
set spef_in $build_dir/5_eco_[lindex $corners 0]_in.spef
if {![file exists $spef_in]} {
  error "5_eco: $spef_in is missing; 5_extract.tcl writes it"
}
read_spef $spef_in
write_stage_reports 5_eco_[lindex $corners 0]_before

proc worst_slacks {} {
  global corners
  set setup 1.0
  set hold 1.0
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [expr {min($setup, [sta::worst_slack_scene $scene max])}]
    set hold [expr {min($hold, [sta::worst_slack_scene $scene min])}]
  }
  return [list $setup $hold]
}

lassign [worst_slacks] setup_before hold_before
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [expr {$setup_before * 1e12}] \
  [expr {$hold_before * 1e12}]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: before, $electrical slew and capacitance violations"

set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {!$repair} {
  puts "eco: repair turned off (ECO_REPAIR=0)"
}
if {$repair && ($setup_before < 0 || $hold_before < 0 || $electrical > 0)} {
  set block_db [ord::get_db_block]
  array set before {}
  foreach inst [$block_db getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # The shares held back in global routing, as in 5_route.tcl
  if {[info exists route_adjustments]} {
    set shares $route_adjustments
  } else {
    set share [expr {[info exists route_adjustment] ? $route_adjustment : 0.10}]
    set shares [list $signal_layers $share [lindex [split $signal_layers -] 0] 0.25]
  }
  foreach {layer share} $shares {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route -start_incremental -allow_congestion
  repair_design
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 15

  # Only new and resized cells move: the rest are locked while the
  # legalizer runs.
  set locked {}
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net on a new, resized or moved cell is routed again.
  set touched {}
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {[info exists before($name)]
        && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental -allow_congestion

  # A layout routed with ROUTE_KEEP_VIOLATIONS=1 keeps them here too, and
  # ROUTE_PASSES bounds the router as in 5_route.tcl.
  set pass_args {}
  if {[info exists ::env(ROUTE_PASSES)] && $::env(ROUTE_PASSES) ne ""} {
    set pass_args [list -droute_end_iter [expr {$::env(ROUTE_PASSES) - 1}]]
  }
  detailed_route \
    -output_drc $build_dir/reports/5_eco_[lindex $corners 0]_drc.rpt \
    -verbose    1 \
    {*}$pass_args
  set violations [drt::detailed_route_num_drvs]
  puts "eco: detailed route left $violations violations"
  if {$violations > 0} {
    write_db $build_dir/5_eco_failed.odb
    if {![info exists ::env(ROUTE_KEEP_VIOLATIONS)] || !$::env(ROUTE_KEEP_VIOLATIONS)} {
      error "detailed route after the ECO left $violations violations"
    }
  }
  global_connect

  # Written ahead of extraction, which drops the router's patches
  write_db $build_dir/5_eco.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_eco_[lindex $corners 0]_out.spef
  read_spef $build_dir/5_eco_[lindex $corners 0]_out.spef
} elseif {[info exists ::env(ECO_FIRST)] && $::env(ECO_FIRST)} {
  file copy -force $build_dir/5_route.odb $build_dir/5_eco.odb
}

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports {scan_en scan_mode}]
lassign [worst_slacks] setup_after hold_after
puts [format "eco: after, setup %.1f ps, hold %.1f ps" [expr {$setup_after * 1e12}] \
  [expr {$hold_after * 1e12}]]
write_stage_reports 5_eco_[lindex $corners 0]

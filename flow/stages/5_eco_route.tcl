# ============================================================================
# 5_eco_route.tcl  routing of the nets that the ECO changed
# ============================================================================

set block     $::env(BLOCK)
set build_dir $::env(BUILD_DIR)

source flow/$block/setup.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl

if {[llength $corners] != 1} {
  error "5_eco_route: $corners loaded, where the ECO reports one corner"
}
set corner [lindex $corners 0]

proc step_done {name start} {
  puts [format "eco: %-20s %7.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Every net that kept its wires is a blockage to the global router, which
# routes only the nets without wires and leaves the others' guides alone.
# An incremental global route (-start_incremental) is not used, because on
# a database read from disk it rebuilds its grid from the wires anyway.
set block_db [ord::get_db_block]

# A route stage that kept violations (ROUTE_KEEP_VIOLATIONS) names their
# nets in its last report. Their wires are destroyed too, so that this
# route lays them again beside the ECO's nets. The clean run's top (T14)
# stood at 2 violations from its 39th pass to its 43rd, a macro pin's
# spacing on M4 and a short on M6 beside a merge stage.
set route_report $build_dir/reports/5_route_drc.rpt
if {[file exists $route_report]} {
  set channel [open $route_report]
  set text [read $channel]
  close $channel
  set names [lsort -unique [regexp -all -inline {net:\S+} $text]]
  foreach name $names {
    set name [string range $name 4 end]
    set net [$block_db findNet $name]
    if {$net eq "NULL"} {
      # A buffer that the ECO removed takes its output net with it, and the
      # net that remains has lost its wires already.
      puts "eco: $name of the route's violation report is gone, merged by a removed buffer"
      continue
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      puts "eco: wires of $name destroyed, a route violation lies on it"
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set unrouted 0
foreach net [$block_db getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets without wires"

# The route stage's layer assignment, which lays the critical nets on the
# upper layers by resistance. T15's ECO routed without it, and the crossbar
# went from +10.0 ps on its session's estimate to -37.0 ps routed.
set critical_args {}
if {[info exists route_critical_nets]} {
  set critical_args [list -critical_nets_percentage $route_critical_nets -resistance_aware]
}

set start [clock milliseconds]
if {$unrouted > 0} {
  global_route \
    -congestion_report_file $build_dir/reports/5_eco_congestion.rpt \
    -allow_congestion \
    -verbose \
    {*}$critical_args
}
step_done "global route" $start

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router keeps the other nets' wires. It can stop with DRT-1231 (a pin
# without access point) on a net that was not changed: its first pass rips
# up a routed net beside a violation, whose pins got no access points,
# since the router computes them for the nets it routes. On T20 the route
# was then started again in the same session, with the first attempt's
# wires and the router's own state kept, and stood at 1,168 violations
# after 13 passes, where T19's route, which never stopped, had 11 after
# 12. So the session destroys every wire that the attempt laid and those
# of the stopping pin's net, writes the database and ends with status 3,
# and make starts the route again in a new session (ECO_ROUTE_ATTEMPT).
set start [clock milliseconds]
set pass_args {}
if {[info exists ::env(ROUTE_PASSES)] && $::env(ROUTE_PASSES) ne ""} {
  set pass_args [list -droute_end_iter [expr {$::env(ROUTE_PASSES) - 1}]]
}
set route_command [list detailed_route \
  -output_drc $build_dir/reports/5_eco_drc.rpt \
  -verbose    1 \
  {*}$pass_args]
set attempt 1
if {[info exists ::env(ECO_ROUTE_ATTEMPT)] && $::env(ECO_ROUTE_ATTEMPT) ne ""} {
  set attempt $::env(ECO_ROUTE_ATTEMPT)
}
set attempts_allowed 5
if {$unrouted > 0} {
  set route_log $build_dir/logs/5_eco_route_$attempt.log
  set bare {}
  foreach net [$block_db getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
      lappend bare $net
    }
  }
  if {[catch {tee -file $route_log $route_command} message]} {
    set channel [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$pins eq {} || $attempt >= $attempts_allowed} {
      error "detailed route after the ECO stopped: $message"
    }
    set laid 0
    foreach net $bare {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr laid
      }
    }
    puts "eco: attempt $attempt stopped, the wires it laid on $laid nets destroyed"
    foreach {line pin} $pins {
      set iterm [$block_db findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "detailed route after the ECO stopped at $pin, which the database does not hold"
      }
      if {[[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
      puts "eco: $pin has no access point, wires of [[$iterm getNet] getName] destroyed"
    }
    write_db $build_dir/5_eco.odb
    puts "eco: database written for attempt [expr {$attempt + 1}]"
    exit 3
  }
}
step_done "detailed route" $start

if {$unrouted > 0} {
  set violations [drt::detailed_route_num_drvs]
  puts "eco: detailed route left $violations violations"
  if {$violations > 0} {
    write_db $build_dir/5_eco_failed.odb
    if {![info exists ::env(ROUTE_KEEP_VIOLATIONS)] || !$::env(ROUTE_KEEP_VIOLATIONS)} {
      error "detailed route after the ECO left $violations violations"
    }
  }
}
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
set start [clock milliseconds]
write_db $build_dir/5_eco.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
read_spef $build_dir/5_eco.spef
step_done "extraction" $start

set scene [sta::find_scene $corner]
puts [format "eco: routed, %s setup %.1f ps, hold %.1f ps, %d slew violations" $corner \
  [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
  [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
  [sta::max_slew_violation_count]]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
write_stage_reports 5_eco_route

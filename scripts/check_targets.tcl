# ============================================================================
# check_targets.tcl  SLVT share, starting utilization and idle power
# ============================================================================

set block    $::env(BLOCK)
set odb      $::env(ODB)
set failures 0

# Targets of the specification
set max_slvt_pct       28.0
set start_util_pct     58.0
set start_util_tol     2.0
set max_idle_ratio_pct 15.0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-18s %s" $name $detail]
  } else {
    puts [format "FAIL  %-18s %s" $name $detail]
    incr failures
  }
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Standard cells by threshold flavour, leaving out taps, fill and decaps,
# and block masters (macros and partitions) by name
proc count_cells {block_db} {
  set counts {LVT 0 RVT 0 SLVT 0}
  set blocks {}
  foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr blocks $name
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
      dict incr counts [dict get {L LVT R RVT SL SLVT} $tag]
    }
  }
  return [list $counts $blocks]
}

proc cell_total {counts} {
  return [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
}

source flow/$block/setup.tcl
set ::env(CORNERS) typical
source flow/common/platform.tcl
read_db $odb
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

lassign [count_cells $block_db] counts blocks
set total [cell_total $counts]
set slvt  [dict get $counts SLVT]
puts [format "cells of %s: LVT %d, RVT %d, SLVT %d" $block \
  [dict get $counts LVT] [dict get $counts RVT] $slvt]

# The top adds the partitions' own cells, read from the partition database.
foreach partition $partitions {
  set copies [expr {[dict exists $blocks $partition] ? [dict get $blocks $partition] : 0}]
  set partition_odb [env_or PARTITION_ODB ""]
  if {$partition_odb eq "" || ![file exists $partition_odb]} {
    result 0 slvt_share "no database of $partition given (PARTITION_ODB), so the block's share is unknown"
    set total 0
    break
  }
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $partition_odb
  lassign [count_cells [[$partition_db getChip] getBlock]] partition_counts
  puts [format "cells of %s, %d copies from %s: LVT %d, RVT %d, SLVT %d" $partition $copies \
    $partition_odb [dict get $partition_counts LVT] [dict get $partition_counts RVT] \
    [dict get $partition_counts SLVT]]
  incr total [expr {$copies * [cell_total $partition_counts]}]
  incr slvt  [expr {$copies * [dict get $partition_counts SLVT]}]
}
if {$total > 0} {
  set share [expr {100.0 * $slvt / $total}]
  result [expr {$share <= $max_slvt_pct}] slvt_share \
    [format "%.1f%% SLVT, %d of %d placed cells, limit %.0f%%" $share $slvt $total $max_slvt_pct]
}

# ----------------------------------------------------------------------------
# Starting utilization of the partition
# ----------------------------------------------------------------------------

if {$block eq "sam_port"} {
  set start_odb [env_or START_ODB ""]
  if {$start_odb eq "" || ![file exists $start_odb]} {
    result 0 start_utilization "no floorplan database given (START_ODB)"
  } else {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start_odb
    set start_block [[$start_db getChip] getBlock]
    set cell_area 0.0
    foreach inst [$start_block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_WELLTAP"} {
        continue
      }
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core [$start_block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set util [expr {100.0 * $cell_area / $core_area}]
    result [expr {abs($util - $start_util_pct) <= $start_util_tol}] start_utilization \
      [format "%.1f%% (%.0f of %.0f um2) in %s, target %.0f%% within %.0f" \
        $util $cell_area $core_area $start_odb $start_util_pct $start_util_tol]
  }
} else {
  puts "INFO  start_utilization  judged on sam_port, whose outline is derived from it"
}

# ----------------------------------------------------------------------------
# Idle power against full load
# ----------------------------------------------------------------------------

# Full load is the workload run's throughput window and idle is the quiet
# window after its drain, with every port enabled, every queue empty and
# every credit returned. scripts/activity writes one SAIF for each window and
# scope, and scripts/idle_power.tcl annotates them on one netlist in a
# session of its own. The block's figure is the top's own cells plus all
# eight partitions, each with its own activity on the partition's netlist.
set activity_dir  [env_or ACTIVITY_DIR build/activity]
set bench_files   [glob -nocomplain tb/*.sv]
set port_scopes   {dut.u_port0 dut.u_port1 dut.u_port2 dut.u_port3 dut.u_port4 dut.u_port5 dut.u_port6 dut.u_port7}

set bench_idle 0
foreach file $bench_files {
  set channel [open $file]
  if {[string first "FIGURE idle_start_ns" [read $channel]] >= 0} {
    set bench_idle 1
  }
  close $channel
}

# Power of one level's standard cells, summed over its scopes, by window
proc level_power {level level_odb sdc scopes log} {
  global activity_dir
  set ::env(BLOCK)           $level
  set ::env(ODB)             $level_odb
  set ::env(SDC_FILE)        $sdc
  set ::env(ACTIVITY_DIR)    $activity_dir
  set ::env(ACTIVITY_SCOPES) $scopes
  file delete $log
  if {[catch {exec openroad -exit -no_init -no_splash -threads 1 scripts/idle_power.tcl > $log 2>@1} message] &&
      ![file exists $log]} {
    set text $message
  } else {
    set channel [open $log]
    set text [read $channel]
    close $channel
  }

  set power {load 0.0 idle 0.0}
  set missing {}
  foreach window {load idle} {
    foreach scope $scopes {
      if {[regexp "\nPOWER $window $scope (\\S+)" $text -> value]} {
        dict set power $window [expr {[dict get $power $window] + $value}]
      } else {
        lappend missing ${window}_$scope
      }
    }
  }
  set annotated ""
  regexp {\nANNOTATED load \S+ (\d+) (\d+)} $text -> nets total
  if {[info exists total]} {
    set annotated [format "%d of %d nets (%.1f%%)" $nets $total [expr {100.0 * $nets / $total}]]
  }
  set propagated [regexp -all -inline {PROPAGATED \S+ \d+} $text]
  return [list $power $missing $annotated $propagated]
}

proc milliwatts {watts} {
  return [format "%.2f mW" [expr {1e3 * $watts}]]
}

if {!$bench_idle} {
  result 0 idle_power_ratio [subst [join {
    "the bench has no idle window. The workload run must add, after its drain,"
    "at least 1000 core_clk cycles with every port enabled, no request valid,"
    "every queue empty and every credit returned, and print FIGURE idle_start_ns"
    "and FIGURE idle_end_ns, with FIGURE load_start_ns and FIGURE load_end_ns"
    "around its throughput window. scripts/activity then writes the windows'"
    "activity to $activity_dir."
  } " "]]
} else {
  # Levels measured here, with the netlist each one is annotated on
  if {$block eq "sam_top"} {
    set partition_odb [env_or PARTITION_ODB ""]
    set levels [list [list sam_top $odb $::env(SDC_FILE) dut] \
                     [list sam_port $partition_odb [env_or PARTITION_SDC constraints/sam_port.sdc] $port_scopes]]
  } else {
    set levels [list [list sam_port $odb $::env(SDC_FILE) $port_scopes]]
  }

  set totals {load 0.0 idle 0.0}
  set complete 1
  foreach level $levels {
    lassign $level level_name level_odb level_sdc scopes
    if {$level_odb eq "" || ![file exists $level_odb]} {
      result 0 idle_power_ratio "no database of $level_name ($level_odb)"
      set complete 0
      continue
    }
    set log $activity_dir/idle_power_${level_name}_[file rootname [file tail $level_odb]].log
    lassign [level_power $level_name $level_odb $level_sdc $scopes $log] power missing annotated propagated
    if {[llength $missing] > 0} {
      result 0 idle_power_ratio "no power of $level_name for [join $missing {, }] from $activity_dir, see $log"
      set complete 0
      continue
    }
    set load [dict get $power load]
    set idle [dict get $power idle]
    set share [expr {$load > 0.0 ? 100.0 * $idle / $load : 0.0}]
    puts [format "INFO  %-18s %s, %d scopes: load %s, idle %s (%.1f%%)" idle_power $level_name \
      [llength $scopes] [milliwatts $load] [milliwatts $idle] $share]
    puts [format "INFO  %-18s %s: %s set from the activity, the rest propagated" activity_annotation \
      $level_name $annotated]
    foreach line $propagated {
      lassign $line -> class count
      puts [format "INFO  %-18s %s: %d nets by %s" propagated_nets $level_name $count $class]
    }
    dict set totals load [expr {[dict get $totals load] + $load}]
    dict set totals idle [expr {[dict get $totals idle] + $idle}]
  }

  # The limit is the whole block's, so the partition level only reports.
  set load [dict get $totals load]
  set idle [dict get $totals idle]
  if {$complete && $load <= 0.0} {
    result 0 idle_power_ratio "no full-load power from $activity_dir"
  } elseif {$complete && $block eq "sam_top"} {
    set ratio [expr {100.0 * $idle / $load}]
    result [expr {$ratio <= $max_idle_ratio_pct}] idle_power_ratio \
      [format "idle %.1f%% of full load (%s of %s, standard cells, typical corner), limit %.0f%%" \
        $ratio [milliwatts $idle] [milliwatts $load] $max_idle_ratio_pct]
  } elseif {$complete} {
    puts [format "INFO  %-18s judged on sam_top, where the top's own cells join the partitions" idle_power_ratio]
  }
}

puts "$block: $failures failures"
if {$failures > 0} {
  exit 1
}

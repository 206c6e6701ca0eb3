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

# Full load is the workload run's measured window and idle is a window of
# the same run with every port enabled but quiet and every queue empty.
# Each window comes as its own VCD or SAIF of the level's netlist.
set activity_dir  [env_or ACTIVITY_DIR [file dirname $odb]/activity]
set scope         [env_or ACTIVITY_SCOPE ""]
set bench_files   [glob -nocomplain tb/*.sv]

proc find_activity {directory window} {
  foreach extension {saif vcd} {
    set file $directory/$window.$extension
    if {[file exists $file]} {
      return $file
    }
  }
  return ""
}

set load_file [env_or LOAD_ACTIVITY [find_activity $activity_dir load]]
set idle_file [env_or IDLE_ACTIVITY [find_activity $activity_dir idle]]

set bench_idle 0
foreach file $bench_files {
  set channel [open $file]
  if {[string first "FIGURE idle_start_ns" [read $channel]] >= 0} {
    set bench_idle 1
  }
  close $channel
}

if {!$bench_idle} {
  result 0 idle_power_ratio [subst [join {
    "the bench has no idle window. The workload run must add, after its drain,"
    "at least 1000 core_clk cycles with every port enabled, no request valid,"
    "every queue empty and every credit returned, and print FIGURE idle_start_ns"
    "and FIGURE idle_end_ns, with FIGURE load_start_ns and FIGURE load_end_ns"
    "around its throughput window. The run on the level's netlist must then"
    "give one VCD or SAIF for each window as load and idle in $activity_dir."
  } " "]]
} elseif {$load_file eq "" || $idle_file eq ""} {
  result 0 idle_power_ratio "activity missing in $activity_dir (load: [expr {$load_file eq {} ? {none} : $load_file}], idle: [expr {$idle_file eq {} ? {none} : $idle_file}])"
} elseif {$scope eq ""} {
  result 0 idle_power_ratio "no ACTIVITY_SCOPE given for the level's instance in the bench"
} else {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source flow/common/parasitics.tcl
  set spef [file rootname $odb].spef
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }

  # Standard-cell power is the sum of the sequential, combinational and
  # clock groups, without macros and pads.
  set power {}
  foreach window {load idle} file [list $load_file $idle_file] {
    if {[file extension $file] eq ".saif"} {
      read_saif -scope $scope $file
    } else {
      read_vcd -scope $scope $file
    }
    set report $activity_dir/power_$window.rpt
    report_power > $report
    set channel [open $report]
    set cells 0.0
    foreach line [split [read $channel] \n] {
      if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group value]} {
        set cells [expr {$cells + $value}]
      }
    }
    close $channel
    dict set power $window $cells
    puts [format "standard-cell power, %s: %.3e W from %s" $window $cells $file]
  }
  set load [dict get $power load]
  if {$load <= 0.0} {
    result 0 idle_power_ratio "no full-load power from $load_file"
  } else {
    set ratio [expr {100.0 * [dict get $power idle] / $load}]
    result [expr {$ratio <= $max_idle_ratio_pct}] idle_power_ratio \
      [format "idle %.1f%% of full load, limit %.0f%%" $ratio $max_idle_ratio_pct]
  }
}

puts "$block: $failures failures"
if {$failures > 0} {
  exit 1
}

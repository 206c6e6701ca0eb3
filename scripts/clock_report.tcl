# ============================================================================
# clock_report.tcl  clock branch latency, skew and gate enable slack
# ============================================================================

set block      $::env(BLOCK)
set odb        $::env(ODB)
set sdc_file   $::env(SDC_FILE)
set corner     $::env(CORNER)
set mode       $::env(MODE)
set report_dir $::env(REPORT_DIR)
set failures   0

# Clock targets of the specification in ps (insertion, skew)
set targets {
  core_clk {590 100}
  cfg_clk  {700 {}}
  p_clk*   {590 100}
  mem_clk  {350 80}
}

# A clock counts as built only when no net of its network drives more loads
# than this and every sink sits behind at least one buffer or inverter.
set max_tree_fanout 64

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-12s %s" $name $detail]
  } else {
    puts [format "FAIL  %-12s %s" $name $detail]
    incr failures
  }
}

proc ps {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format "%.1f" $value]
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

source flow/$block/setup.tcl
set ::env(CORNERS) $corner
source flow/common/platform.tcl

read_db $odb
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl

set spef [file rootname $odb].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

puts "design      $block, $odb"
puts "constraints $sdc_file, mode $mode"
puts "corner      $corner, parasitics $parasitics"
puts ""

# The constraints as the timer holds them give the clock-path slew limits
# and the port that each generated clock counts from.
set sdc_copy $report_dir/clock_${mode}_${corner}.sdc
write_sdc $sdc_copy
set channel [open $sdc_copy]
set sdc_text [read $channel]
close $channel

set slew_limit {}
set master_port {}
foreach line [split $sdc_text \n] {
  if {[regexp {^set_max_transition .*-clock_path} $line]
      && [regexp {\s([0-9.]+)\s+\[get_clocks \{?([^\]\}]*)\}?\]} $line -> value names]} {
    foreach name $names {
      if {![dict exists $slew_limit $name] || $value < [dict get $slew_limit $name]} {
        dict set slew_limit $name $value
      }
    }
  }
  if {[regexp {^create_generated_clock .*-name \{?([^\s\}]+)\}?} $line -> name]
      && [regexp {\-source \[get_ports \{?([^\]\}]+)\}?\]} $line -> port]} {
    dict set master_port $name [string trim $port]
  }
}

# ----------------------------------------------------------------------------
# Clock network tracing
# ----------------------------------------------------------------------------

proc cell_kind {cell} {
  set reference [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $reference]} {
    return sink
  } elseif {[regexp {^ICG} $reference]} {
    return gate
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $reference]} {
    return sink
  } elseif {[regexp {^(BUF|INV|CKINV|HB[0-9])} $reference]} {
    return buffer
  }
  return logic
}

# The timer finds no net of a port, so a port's net is taken by name.
proc driven_net {driver} {
  set port [get_ports -quiet [get_full_name $driver]]
  if {$port ne ""} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      return ""
    }
    return [get_nets -quiet [[$bterm getNet] getName]]
  }
  return [get_nets -quiet -of_objects $driver]
}

proc output_pins {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

# A register that makes a generated clock (the cfg_clk divider) is a node of
# that clock's tree rather than a sink of its master. It launches only its
# own feedback, so it shares no timing path with the master's registers, and
# report_clock_skew, which pairs the registers that share paths, pairs it
# only with itself. Its arrival counts in the master's insertion and in the
# generated clock's, but not in the master's skew.
proc clock_dividers {} {
  set dividers {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} {
        continue
      }
      set pin $source
      for {set depth 0} {$depth < 4} {incr depth} {
        set cell [get_cells -of_objects $pin]
        if {[cell_kind $cell] eq "sink" && [string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
          dict set dividers [get_full_name $cell] [get_name $clock]
          break
        }
        if {[cell_kind $cell] ne "buffer"} {
          break
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set net [get_nets -quiet -of_objects $input]
        if {[llength $input] != 1 || $net eq ""} {
          break
        }
        set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $pin] != 1} {
          break
        }
      }
    }
  }
  return $dividers
}

# Walks forward from a clock's sources through buffers, gates and other
# logic (the scan clock muxes) to the clock pins of registers, macros and
# partitions. Each sink keeps the gates above it, nearest last, and the
# number of buffers on its path.
proc trace_clock {clock} {
  set sinks {}
  set gates {}
  set pins {}
  set fanout 0
  set seen {}
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [list $source {} 0]
    lappend pins $source
  }

  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] driver chain buffers
    set queue [lrange $queue 1 end]
    set net [driven_net $driver]
    if {$net eq "" || $net eq "NULL" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1

    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    set fanout [expr {max($fanout, [llength $loads] + [llength $ports])}]
    foreach port $ports {
      lappend pins $port
      lappend sinks [list $port port $chain $buffers]
    }

    foreach load $loads {
      lappend pins $load
      set cell [get_cells -of_objects $load]
      switch [cell_kind $cell] {
        sink {
          if {[get_property $load is_clock]} {
            lappend sinks [list $load [get_property $cell ref_name] $chain $buffers]
          }
        }
        gate {
          if {[get_property $load is_clock]} {
            lappend gates [list $cell $chain]
            foreach output [output_pins $cell] {
              lappend pins $output
              lappend queue [list $output [concat $chain [list [get_full_name $cell]]] $buffers]
            }
          }
        }
        buffer {
          foreach output [output_pins $cell] {
            lappend pins $output
            lappend queue [list $output $chain [expr {$buffers + 1}]]
          }
        }
        logic {
          foreach output [output_pins $cell] {
            lappend pins $output
            lappend queue [list $output $chain $buffers]
          }
        }
      }
    }
  }
  return [list $sinks $gates $pins $fanout]
}

proc arrival {pin check} {
  set value [get_property $pin arrival_${check}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# The constraints' driving cell puts its delay on the port's net, so
# latency counts from the cells that the port drives.
proc port_arrival {port check} {
  set net [driven_net $port]
  if {$net eq "" || $net eq "NULL"} {
    return ""
  }
  set values {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set value [arrival $load $check]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

proc enable_slack {gate} {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "ENA"} {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        return $slack
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Partition insertion from the partitions' own reports
# ----------------------------------------------------------------------------

# A partition pin is a branch end here. The registers behind it are taken
# from the partition's own report of the same mode and corner.
set inner {}
if {[llength $partitions] > 0 && $mode eq "func"} {
  set inner_dir [file dirname $partition_views]/reports
  if {[info exists ::env(PARTITION_REPORTS)]} {
    set inner_dir $::env(PARTITION_REPORTS)
  }
  foreach partition $partitions {
    set file $inner_dir/clock_insertion_${mode}_${corner}.txt
    if {![file exists $file]} {
      result 0 $partition "no clock insertion report at $file"
      continue
    }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[regexp {^clock\s+(\S+)\s+sinks\s+(\d+)\s+early_min\s+(\S+)\s+late_min\s+(\S+)\s+late_max\s+(\S+)\s+built\s+(\S+)} \
             $line -> name count early_min late_min late_max built]} {
        dict set inner $partition $name [list $count $early_min $late_min $late_max $built]
      }
    }
    close $channel
    puts "partition   $partition, insertion from $file"
  }
  puts ""
}

# ----------------------------------------------------------------------------
# Branches by clock
# ----------------------------------------------------------------------------

set insertion_lines {}
set header [format "%-40s %6s %7s %7s %7s %7s %8s" branch sinks trunk ins_min ins_max skew enable]

set dividers [clock_dividers]
set clock_names {}
foreach clock_object [all_clocks] {
  lappend clock_names [get_name $clock_object]
}

foreach clock [lsort -dictionary $clock_names] {
  set clock_object [get_clocks $clock]
  lassign [trace_clock $clock_object] sinks gates pins fanout

  # Forwarded clocks on output ports have no sinks of their own.
  set sources [get_property $clock_object sources]
  set port_sources {}
  set output_sources 0
  foreach source $sources {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port ne ""} {
      lappend port_sources $source
      if {[get_property $port direction] eq "output"} {
        incr output_sources
      }
    }
  }
  if {$output_sources == [llength $sources]} {
    puts "clock $clock: forwarded on a port, no sinks"
    puts ""
    continue
  }

  # Latency counts from the arrival at the block's clock port.
  set reference_port ""
  if {[dict exists $master_port $clock]} {
    set reference_port [get_ports [dict get $master_port $clock]]
  } elseif {[llength $port_sources] > 0} {
    set reference_port [lindex $port_sources 0]
  }
  if {$reference_port eq ""} {
    result 0 $clock "no clock port to count latency from"
    continue
  }
  set reference_late  [port_arrival $reference_port max]
  set reference_early [port_arrival $reference_port min]
  if {$reference_late eq "" || $reference_early eq ""} {
    result 0 $clock "no arrival at the cells after [get_full_name $reference_port]"
    continue
  }

  # Sinks, with partition pins expanded by the partition's own figures
  set branch_sinks {}
  set all_early {}
  set all_late {}
  set skew_late {}
  set unbuffered 0
  set missing {}
  set trunk {}
  set sink_count 0
  foreach sink $sinks {
    lassign $sink pin kind chain buffers
    if {$kind eq "port"} {
      continue
    }
    if {$buffers == 0} {
      incr unbuffered
    }
    set late  [arrival $pin max]
    set early [arrival $pin min]
    if {$late eq "" || $early eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    set late  [expr {$late - $reference_late}]
    set early [expr {$early - $reference_early}]

    if {$kind in $partitions} {
      set instance  [get_full_name [get_cells -of_objects $pin]]
      set port_name [get_property $pin lib_pin_name]
      set branches  [concat $chain [list $instance/$port_name]]
      dict set trunk $instance/$port_name $late
      if {![dict exists $inner $kind $port_name]} {
        lappend missing "$instance/$port_name (no partition figures)"
        continue
      }
      lassign [dict get $inner $kind $port_name] count inner_early_min inner_late_min inner_late_max built
      if {$built ne "yes"} {
        lappend missing "$instance/$port_name (partition tree not built)"
      }
      set low_early  [expr {$early + $inner_early_min}]
      set low_late   [expr {$late + $inner_late_min}]
      set high_late  [expr {$late + $inner_late_max}]
      incr sink_count $count
    } else {
      set branches  $chain
      set low_early $early
      set low_late  $late
      set high_late $late
      set count     1
      incr sink_count
    }
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set divider [dict exists $dividers $cell_name]
    if {$divider} {
      set branches [list "(divider for [dict get $dividers $cell_name])"]
    } elseif {[llength $branches] == 0} {
      set branches {(ungated)}
    }
    foreach branch $branches {
      dict lappend branch_sinks $branch [list $count $low_early $low_late $high_late]
    }
    lappend all_early $low_early
    lappend all_late $low_late $high_late
    if {!$divider} {
      lappend skew_late $low_late $high_late
    }
  }

  # Trunk latency to each gate
  set gate_cells {}
  foreach gate $gates {
    lassign $gate cell chain
    dict set gate_cells [get_full_name $cell] $cell
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        set late [arrival $pin max]
        if {$late ne ""} {
          dict set trunk [get_full_name $cell] [expr {$late - $reference_late}]
        }
      }
    }
  }

  # Branch table
  puts "clock $clock"
  puts $header
  set worst_enable ""
  set worst_gate ""
  foreach branch [lsort -dictionary [dict keys $branch_sinks]] {
    set count 0
    set early {}
    set late {}
    foreach item [dict get $branch_sinks $branch] {
      lassign $item number low_early low_late high_late
      incr count $number
      lappend early $low_early
      lappend late $low_late $high_late
    }
    set minimum [tcl::mathfunc::min {*}$early]
    set maximum [tcl::mathfunc::max {*}$late]
    set skew    [expr {$maximum - [tcl::mathfunc::min {*}$late]}]
    set enable  ""
    if {[dict exists $gate_cells $branch]} {
      set enable [enable_slack [dict get $gate_cells $branch]]
      if {$enable eq ""} {
        lappend missing "$branch (enable not timed)"
      } elseif {$worst_enable eq "" || $enable < $worst_enable} {
        set worst_enable $enable
        set worst_gate $branch
      }
    }
    set trunk_latency ""
    if {[dict exists $trunk $branch]} {
      set trunk_latency [dict get $trunk $branch]
    }
    puts [format "%-40s %6d %7s %7s %7s %7s %8s" $branch $count [ps $trunk_latency] \
      [ps $minimum] [ps $maximum] [ps $skew] [ps $enable]]
  }

  # Clock totals
  set built [expr {$fanout <= $max_tree_fanout && $unbuffered == 0}]
  if {[llength $all_late] > 0} {
    set insertion_min [tcl::mathfunc::min {*}$all_early]
    set insertion_max [tcl::mathfunc::max {*}$all_late]
    set low_late      [tcl::mathfunc::min {*}$all_late]
    set skew          0.0
    if {[llength $skew_late] > 0} {
      set skew [expr {[tcl::mathfunc::max {*}$skew_late] - [tcl::mathfunc::min {*}$skew_late]}]
    }
  } else {
    set insertion_min ""
    set insertion_max ""
    set low_late      ""
    set skew          ""
  }
  puts [format "%-40s %6d %7s %7s %7s %7s %8s" total $sink_count "" [ps $insertion_min] \
    [ps $insertion_max] [ps $skew] [ps $worst_enable]]
  puts [format "largest fanout %d, %d sinks without a buffer above them" $fanout $unbuffered]
  puts ""

  lappend insertion_lines [format "clock %s sinks %d early_min %s late_min %s late_max %s built %s" \
    $clock $sink_count [ps $insertion_min] [ps $low_late] [ps $insertion_max] [expr {$built ? "yes" : "no"}]]

  # Judgement against the specification
  set target {}
  foreach {pattern limits} $targets {
    if {[string match $pattern $clock]} {
      set target $limits
      break
    }
  }
  set problems {}
  if {!$built} {
    lappend problems [format "no clock tree (largest fanout %d, %d unbuffered sinks)" $fanout $unbuffered]
  }
  if {$sink_count == 0} {
    lappend problems "no sinks"
  }
  if {[llength $missing] > 0} {
    lappend problems "[llength $missing] ends without a clock arrival or figures, first [lindex $missing 0]"
  }
  if {$mode eq "func" && $target ne {} && $insertion_max ne ""} {
    lassign $target insertion_limit skew_limit
    if {$insertion_max > $insertion_limit} {
      lappend problems [format "insertion %.1f over %s ps" $insertion_max $insertion_limit]
    }
    if {$skew_limit ne "" && $skew > $skew_limit} {
      lappend problems [format "skew %.1f over %s ps" $skew $skew_limit]
    }
  }
  if {$worst_enable ne "" && $worst_enable < 0} {
    lappend problems [format "gate enable slack %.1f ps at %s" $worst_enable $worst_gate]
  }

  # Clock-path slew at every pin of the tree, where the constraints limit it
  set slew_note "no clock-path slew limit"
  if {[dict exists $slew_limit $clock]} {
    set limit [dict get $slew_limit $clock]
    set worst_slew 0.0
    set worst_pin ""
    set over 0
    foreach pin [lsort -unique $pins] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        continue
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        incr over
      }
    }
    set slew_note [format "slew %.1f ps at %s, limit %s" $worst_slew $worst_pin $limit]
    if {$over > 0} {
      lappend problems [format "%d clock pins over the %s ps slew limit" $over $limit]
    }
  }

  if {$target eq {} || $mode ne "func"} {
    set summary "no target of the specification in this mode"
  } else {
    set summary [format "insertion %s to %s ps (limit %s), skew %s ps (limit %s), enable slack %s ps" \
      [ps $insertion_min] [ps $insertion_max] [lindex $target 0] [ps $skew] \
      [expr {[lindex $target 1] eq "" ? "none" : [lindex $target 1]}] [ps $worst_enable]]
  }
  if {[llength $problems] > 0} {
    result 0 $clock "$mode $corner: [join $problems {, }]"
  } else {
    result 1 $clock "$mode $corner: $summary, $slew_note"
  }
  puts ""
}

# ----------------------------------------------------------------------------
# Insertion figures for the level above
# ----------------------------------------------------------------------------

set channel [open $report_dir/clock_insertion_${mode}_${corner}.txt w]
puts $channel "# clock_insertion_${mode}_${corner}.txt written by scripts/clock_report.tcl"
puts $channel "# $block, $odb, ps from the clock port"
foreach line $insertion_lines {
  puts $channel $line
}
close $channel

puts "$block $mode $corner: $failures failures"
if {$failures > 0} {
  exit 1
}

# ============================================================================
# idle_power.tcl  standard-cell power of one level per activity window
# ============================================================================

set block        $::env(BLOCK)
set odb          $::env(ODB)
set activity_dir $::env(ACTIVITY_DIR)
set scopes       $::env(ACTIVITY_SCOPES)
set windows      {load idle}
set stage        [file rootname [file tail $odb]]

source flow/$block/setup.tcl
set ::env(CORNERS) typical
source flow/common/platform.tcl
read_db $odb
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl
set spef [file rootname $odb].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set block_db [ord::get_db_block]

# ----------------------------------------------------------------------------
# Activity files
# ----------------------------------------------------------------------------

# Every net of the scope as name, transition density (1/s) and duty, with
# the instance path that read_saif takes as its scope
proc read_activity {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {\(TIMESCALE (\d+) ps\)} $text -> scale_ps] ||
      ![regexp {\(DURATION (\d+)\)} $text -> duration] || $duration <= 0} {
    error "$file has no TIMESCALE in ps or no DURATION"
  }
  set seconds [expr {$duration * $scale_ps * 1e-12}]
  set path {}
  set nets [dict create]
  set in_nets 0
  foreach line [split $text \n] {
    if {!$in_nets} {
      if {[regexp {^\s*\(INSTANCE (\S+)} $line -> instance]} {
        lappend path [string map {\\ {}} $instance]
      } elseif {[regexp {^\s*\(NET} $line]} {
        set in_nets 1
      }
    } elseif {[regexp {^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)} $line -> name high toggles]} {
      dict set nets [string map {\\ {}} $name] [list [expr {$toggles / $seconds}] [expr {double($high) / $duration}]]
    }
  }
  return [list [join $path /] $nets]
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# read_saif annotates the level's ports only, because the RTL's nets are
# flattened into the netlist under dotted names. Named nets are therefore
# set on their drivers, and every flip-flop's output takes the activity of
# the register bit that synthesis named it after (inverted for QN). The
# targets are found once, since every file of a level names the same nets.
proc find_targets {nets} {
  global block_db
  set targets {}
  set annotated [dict create]

  foreach net [$block_db getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $nets $name]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL" && $pin ne ""} {
          lappend targets [list $name $pin 0]
          dict set annotated [$net getName] 1
        }
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      dict set annotated [$net getName] 1
    }
  }

  foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] ||
        ![regexp {^(.*)\$_[A-Z][A-Z0-9_]*_$} [string map {\\ {}} [$inst getName]] -> register]} {
      continue
    }
    if {![dict exists $nets $register]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set output [[$iterm getMTerm] getName]
      if {[dict exists $annotated [[$iterm getNet] getName]]} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/$output"]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      lappend targets [list $register $pin [string match QN* $output]]
      dict set annotated [[$iterm getNet] getName] 1
    }
  }
  return [list $targets $annotated]
}

proc annotate {nets targets} {
  foreach target $targets {
    lassign $target name pin invert
    lassign [dict get $nets $name] density duty
    if {$invert} {
      set duty [expr {1.0 - $duty}]
    }
    sta::set_power_pin_activity $pin $density $duty
  }
}

# ----------------------------------------------------------------------------
# Power by window and scope
# ----------------------------------------------------------------------------

# Standard-cell power is the sum of the sequential, combinational and clock
# groups. Partitions and queue macros fall in the macro group.
proc cell_power {report} {
  report_power > $report
  set channel [open $report]
  set cells 0.0
  set groups 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group value]} {
      set cells [expr {$cells + $value}]
      incr groups
    }
  }
  close $channel
  if {$groups != 3} {
    error "no power groups in $report"
  }
  return $cells
}

set signal_nets 0
foreach net [$block_db getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr signal_nets
  }
}

foreach scope $scopes {
  foreach window $windows {
    set file $activity_dir/${window}_$scope.saif
    if {![file exists $file]} {
      puts "MISSING $window $scope $file"
      continue
    }
    lassign [read_activity $file] saif_scope nets
    read_saif -scope $saif_scope $file
    if {![info exists targets]} {
      lassign [find_targets $nets] targets annotated
    }
    annotate $nets $targets
    set report $activity_dir/power_${block}_${stage}_${window}_$scope.rpt
    set power [cell_power $report]
    puts [format "POWER %s %s %.6e" $window $scope $power]
    puts [format "ANNOTATED %s %s %d %d" $window $scope [dict size $annotated] $signal_nets]
  }
}

# ----------------------------------------------------------------------------
# Nets left to propagation
# ----------------------------------------------------------------------------

# Classified once, from the last annotation, by what drives them
set classes [dict create]
set examples [dict create]
foreach net [$block_db getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $annotated [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set name [$net getName]
  if {$driver eq ""} {
    set class undriven
  } elseif {[string match TIE* [[$driver getMaster] getName]]} {
    set class tie_cell
  } elseif {[[$driver getMaster] isSequential]} {
    set class register_unmatched
  } elseif {[string match ICG* [[$driver getMaster] getName]]} {
    set class clock_gate
  } elseif {[regexp {(^|\.)(_[0-9]+_|n[0-9]+)$} $name]} {
    set class synthesis_logic
  } elseif {[regexp {^(net|split|place|wire|rebuffer|clone|max_length|load_slew|repair)} $name]} {
    set class placement_repair
  } else {
    set class other_named
  }
  dict incr classes $class
  if {![dict exists $examples $class] || [llength [dict get $examples $class]] < 3} {
    dict lappend examples $class $name
  }
}
dict for {class count} $classes {
  puts [format "PROPAGATED %s %d %s" $class $count [join [dict get $examples $class] ", "]]
}
report_activity_annotation

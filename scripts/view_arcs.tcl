# ============================================================================
# view_arcs.tcl  a partition view's clock-to-output arcs against its own paths
# ============================================================================
#
# The partition's timing view (flow/stages/abstract.tcl, write_timing_model)
# gives each output one arc from core_clk, which the top times for setup
# and for hold. This script times the partition in a session of its own,
# as the view's session does (TIMING_VIEW=1, no derates), and compares
# each arc at the SDC's output load with the latest and the earliest
# arrival at that output. It prints the differences' median and extremes
# and the five outputs with the largest difference to the earliest path.
#
#   BLOCK=sam_port CORNERS=fast TIMING_VIEW=1 SIGNOFF_MODE=func \
#   ODB=build/sam_port/6_final.odb VIEW=build/sam_port/views_6_final \
#   openroad -exit -no_init -no_splash -threads 1 scripts/view_arcs.tcl

foreach name {ODB VIEW CORNERS} {
  if {![info exists ::env($name)]} {
    error "view_arcs: $name is not set"
  }
}
set block sam_port
source flow/$block/setup.tcl
source flow/common/platform.tcl
read_db $::env(ODB)
set corner [lindex $corners 0]
read_spef $::env(VIEW)/${block}_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$block.sdc
set_propagated_clock [all_clocks]
foreach kind {-early -late} {
  foreach what {-cell_delay -net_delay} {
    set_timing_derate $kind 1.0 $what
  }
}
set load_ff 10.0

# Arcs from the view: output pin -> list of cell_rise and cell_fall at the load
proc interpolate {index values x} {
  for {set i 0} {$i < [llength $index] - 1} {incr i} {
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    if {$x >= $x0 && $x <= $x1} {
      set y0 [lindex $values $i]
      set y1 [lindex $values [expr {$i + 1}]]
      return [expr {$y0 + ($x - $x0) / ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  error "view_arcs: load $x outside the index $index"
}
set stream [open $::env(VIEW)/${block}_$corner.lib]
set text [read $stream]
close $stream
set arcs {}
set position 0
while {[regexp -start $position -indices {pin\("([^"]+)"\) \{\n\s*direction : output;} $text match name]} {
  set pin [string range $text {*}$name]
  set start [lindex $match 1]
  set end [string first "\n    \}\n" $text $start]
  set body [string range $text $start $end]
  set position $end
  foreach group [regexp -all -inline {timing\(\) \{.*?\n      \}} $body] {
    if {![string match {*related_pin : "core_clk"*} $group] || ![string match {*rising_edge*} $group]} {
      continue
    }
    set values {}
    foreach kind {cell_rise cell_fall} {
      set pattern [string map [list KIND $kind] {KIND\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)}]
      if {[regexp $pattern $group -> index table]} {
        lappend values [interpolate [split [string map {" " ""} $index] ,] [split [string map {" " ""} $table] ,] $load_ff]
      }
    }
    if {[llength $values] == 0} {
      error "view_arcs: unparsed arc of $pin"
    }
    dict set arcs $pin $values
  }
}
if {[dict size $arcs] == 0} {
  error "view_arcs: no core_clk arc in $::env(VIEW)/${block}_$corner.lib"
}

set late {}
set early {}
set rows {}
dict for {pin values} $arcs {
  set port [get_ports $pin]
  set arrivals {}
  foreach kind {min max} {
    set path [find_timing_paths -to $port -path_delay $kind]
    if {[llength $path] == 0} {
      error "view_arcs: no $kind path to $pin"
    }
    lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
  }
  lassign $arrivals earliest latest
  set to_early [expr {[tcl::mathfunc::min {*}$values] - $earliest}]
  set to_late  [expr {[tcl::mathfunc::max {*}$values] - $latest}]
  lappend early $to_early
  lappend late $to_late
  lappend rows [list $to_early $to_late $pin]
}
proc summary {label list} {
  set sorted [lsort -real $list]
  set n [llength $sorted]
  puts [format "view_arcs: %s: median %.1f ps, from %.1f to %.1f ps over %d outputs" $label \
          [lindex $sorted [expr {$n / 2}]] [lindex $sorted 0] [lindex $sorted end] $n]
}
puts "view_arcs: $corner corner, load $load_ff fF, no derates"
summary "arc above the earliest path" $early
summary "arc above the latest path" $late
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 4] {
  lassign $row to_early to_late pin
  puts [format "view_arcs: %-20s %.1f ps above the earliest, %.1f ps above the latest" $pin $to_early $to_late]
}

# ============================================================================
# abstract.tcl  partition LEF and timing view at one corner
# ============================================================================

set block     $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set stage     $::env(ABSTRACT_STAGE)

source flow/$block/setup.tcl
source flow/common/platform.tcl

read_db $build_dir/$stage.odb
source flow/common/parasitics.tcl

# Routed views take extracted wires, earlier ones the placement estimate.
# Extraction fills the database only, so the timer reads it back as SPEF.
if {[grt::have_detailed_route [ord::get_db_block]]} {
  set spef $::env(VIEWS_DIR)/${block}_[lindex $corners 0].spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# A view from a built tree has propagated clocks and budgets from its mean
# arrival.
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

set corner [lindex $corners 0]
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
write_timing_model -scene $corner -library_name ${block}_$corner -cell_name $block \
  $views_dir/${block}_$corner.lib

# write_timing_model turns the recovery checks behind a raw reset pin into
# setup checks, and the level above then reports the pin as unconstrained,
# because its bound is a set_max_delay and not a clocked arrival. The arcs
# of the pins in ASYNCHRONOUS_INPUTS are given back their own kind.
set asynchronous_inputs [expr {[info exists ::env(ASYNCHRONOUS_INPUTS)] ? $::env(ASYNCHRONOUS_INPUTS) : ""}]
if {[llength $asynchronous_inputs] > 0} {
  set file $views_dir/${block}_$corner.lib
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach pin $asynchronous_inputs {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
      error "abstract: no pin $pin in $file"
    }
    set end [string first "\n    \}" $text $start]
    set group [string map {setup_rising recovery_rising hold_rising removal_rising} \
      [string range $text $start $end]]
    set text [string replace $text $start $end $group]
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# The view's setup and hold arcs on an input are scalars, taken with the
# SDC's driving cell at the pin (about 13 ps of slew at the slow corner),
# so the level above sees nothing of what a slow edge costs the first cell
# inside. On T19 the top left 111 of the partitions' input pins above the
# kit's 320 ps limit (713 ps at u_port5/req_addr[18], behind 236 ps of
# unrepeated wire), and flat timing missed setup by 57.0 ps there, while
# the top's own timing met it. Every input pin of the view gets
# VIEW_MAX_TRANSITION (ps) as its limit, so that the level above repairs
# its wires to it and sign-off checks it. The partition's first cells
# take about 0.14 ps of delay per ps of input slew at the slow corner, so
# 150 ps keeps the arcs within about 20 ps of what the cells see.
set max_transition [expr {[info exists ::env(VIEW_MAX_TRANSITION)] ? $::env(VIEW_MAX_TRANSITION) : ""}]
if {$max_transition ne ""} {
  set file $views_dir/${block}_$corner.lib
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count 0
  set result ""
  set position 0
  set pattern {\n(\s*)pin\("[^"]+"\) \{\n\s*direction : input;\n}
  while {[regexp -start $position -indices $pattern $text match indent]} {
    lassign $match start end
    append result [string range $text $position $end]
    append result "[string range $text {*}$indent]  max_transition : $max_transition;\n"
    set position [expr {$end + 1}]
    incr count
  }
  append result [string range $text $position end]
  if {$count == 0} {
    error "abstract: no input pin in $file for VIEW_MAX_TRANSITION"
  }
  set channel [open $file w]
  puts -nonewline $channel $result
  close $channel
  puts "abstract: max_transition $max_transition ps on $count input pins of $file"
}

# A layer's obstruction covers only the area that the database occupies,
# and a clock-tree database leaves the strip below the first row empty. The
# top routed through that strip (run T9) and shorted to the routed
# partition's wires there, so every obstruction covers the whole outline.
if {$corner eq "slow"} {
  set lef_file $views_dir/$block.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    error "abstract: no obstructions in $lef_file"
  }
  set end [string first "\n  END\n" $text $start]
  set obstructions [string range $text $start $end]
  regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $obstructions $outline obstructions
  set text [string replace $text $start $end $obstructions]
  set channel [open $lef_file w]
  puts -nonewline $channel $text
  close $channel
}

# ============================================================================
# flat_timing.tcl  sam_top timed flat with its eight partitions
# ============================================================================

set mode       $::env(MODE)
set corner     $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set failures   0
file mkdir $report_dir

set partition_module sam_port
set instances        {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-20s %s" $name $detail]
  } else {
    puts [format "FAIL  %-20s %s" $name $detail]
    incr failures
  }
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ps {value} {
  if {$value eq "" || $value eq "-"} {
    return "-"
  }
  return [format "%.1f" $value]
}

proc seconds_since {start} {
  return [expr {[clock seconds] - $start}]
}

# The summary row is written however the session ends, so that a mode and
# corner that stopped early still shows in the table as a failure.
set figures [dict create setup_wns - setup_tns - hold_wns - hold_tns - \
  boundary_setup - boundary_hold - parasitics -]

proc finish {} {
  global mode corner report_dir failures figures
  set row [list $mode $corner]
  foreach key {setup_wns setup_tns hold_wns hold_tns boundary_setup boundary_hold} {
    lappend row [ps [dict get $figures $key]]
  }
  lappend row [dict get $figures parasitics] [expr {$failures == 0 ? "PASS" : "FAIL"}]
  set channel [open $report_dir/summary_${mode}_${corner}.csv w]
  puts $channel "mode,corner,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,boundary_setup_ps,boundary_hold_ps,parasitics,result"
  puts $channel [join $row ,]
  close $channel

  if {$failures == 0} {
    puts "PASS  flat timing $mode $corner"
    exit 0
  }
  puts "FAIL  flat timing $mode $corner: $failures failures"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set top_netlist       [env_or TOP_NETLIST       build/sam_top/6_final.v]
set top_spef          [env_or TOP_SPEF          build/sam_top/6_final.spef]
set partition_netlist [env_or PARTITION_NETLIST build/sam_port/6_final.v]
set partition_spef    [env_or PARTITION_SPEF    build/sam_port/6_final.spef]
set sdc_file          [env_or SDC_FILE          constraints/sam_top.sdc]
set partition_sdc     [env_or PARTITION_SDC     constraints/sam_port.sdc]

# TOP_PARASITICS=none times the top's nets on pin loads alone. It serves
# development before the top is routed, and such a run always fails.
set top_parasitics [env_or TOP_PARASITICS spef]
if {$top_parasitics ni {spef none}} {
  result 0 inputs "TOP_PARASITICS is $top_parasitics, expected spef or none"
  finish
}

# Input files
set inputs [list "top netlist" $top_netlist "partition netlist" $partition_netlist \
  "partition SPEF" $partition_spef constraints $sdc_file "partition constraints" $partition_sdc]
if {$top_parasitics eq "spef"} {
  lappend inputs "top SPEF" $top_spef
}
set missing 0
foreach {role file} $inputs {
  if {![file readable $file]} {
    result 0 inputs "no $role at $file"
    incr missing
  }
}
if {$missing > 0} {
  finish
}

puts "top         $top_netlist"
puts "partition   $partition_netlist"
puts "parasitics  [expr {$top_parasitics eq "spef" ? $top_spef : "none for the top"}], $partition_spef"
puts "constraints $sdc_file and $partition_sdc, mode $mode, corner $corner"
puts ""

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

source flow/common/libraries.tcl
source flow/sam_top/setup.tcl

# One corner a session, because with several corners loaded a generated
# clock's latency mixes them.
suppress_msg 1212
define_corners $corner
foreach file [liberty_files $corner] {
  read_liberty -corner $corner $file
}
foreach macro $macros {
  read_liberty -corner $corner $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Partition module first, then the top that instantiates it
set start [clock seconds]
read_verilog $partition_netlist
read_verilog $top_netlist
link_design sam_top

# Partition instances
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    result 0 link "no instance $instance in the top netlist"
  } elseif {[get_property $cell ref_name] ne $partition_module || ![get_property $cell is_hierarchical]} {
    result 0 link "$instance is [get_property $cell ref_name], not a linked $partition_module"
  }
}

# Unresolved cells, linked as empty boxes
set leaf_count 0
set unresolved {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaf_count
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unresolved "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unresolved] > 0} {
  result 0 link "[llength $unresolved] instances unresolved, first [lindex $unresolved 0]"
} else {
  result 1 link "$leaf_count leaf instances, every one with a Liberty cell"
}
puts "netlists linked in [seconds_since $start] s"
puts ""
if {$failures > 0} {
  finish
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# A SPEF read at the top replaces the network of every net it names, and a
# partition's SPEF adds its part to the network of a net that leaves the
# partition. The top goes first, so that boundary nets are joined.
proc read_parasitics {} {
  global top_parasitics top_spef partition_spef instances
  if {$top_parasitics eq "spef"} {
    read_spef $top_spef
  }
  foreach instance $instances {
    read_spef -path $instance $partition_spef
  }
}

# The constraints measure the mean clock arrival for the port budgets, so
# the parasitics come first. The set_load that follows needs them read
# again, or the output ports keep their old load.
set start [clock seconds]
read_parasitics
puts "parasitics read in [seconds_since $start] s"

set start [clock seconds]
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "constraints read in [seconds_since $start] s"

# ----------------------------------------------------------------------------
# Partition exceptions
# ----------------------------------------------------------------------------

# The top's constraints see each partition through its timing view, so the
# partition's own exceptions (its crossings, raw resets and the hold
# exceptions of shift) are missing from the flat design. The partition's
# SDC is read in an interpreter of its own in which every query returns its
# patterns, every exception is kept and every other command does nothing.
# Each exception is then applied once for each instance. Pins and cells
# take the instance path, the partition's ports become the instance's pins
# and its clocks the top's clocks that drive those pins. A -from or -to on a
# port becomes a -through, because a boundary pin is no startpoint in the
# flat design. Case analysis, clocks, port delays and derates come from the
# top's constraints.
proc partition_query {kind args} {
  set patterns {}
  foreach argument $args {
    if {$argument in {-quiet -nocase}} {
      continue
    }
    if {[string match -* $argument]} {
      error "get_$kind $argument is not translated"
    }
    lappend patterns {*}$argument
  }
  return [list [list $kind $patterns]]
}

proc partition_keep {command args} {
  global partition_exceptions
  lappend partition_exceptions [concat [list $command] $args]
  return ""
}

proc partition_skip {command args} {
  global partition_skipped
  dict incr partition_skipped $command
  return [list [list skipped $command]]
}

proc partition_source {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "source $file is not translated"
  }
  return ""
}

# p_clk of u_port<i> is the top's p_clk<i>, the others keep their names.
proc top_clock {clock instance} {
  if {$clock eq "p_clk" && [regexp {(\d+)$} $instance -> index]} {
    return p_clk$index
  }
  return $clock
}

proc partition_objects {instance tokens} {
  set found {}
  set ports {}
  foreach token $tokens {
    lassign $token kind patterns
    foreach pattern $patterns {
      switch $kind {
        ports   { set objects [get_pins -quiet $instance/$pattern] }
        pins    { set objects [get_pins -quiet $instance/$pattern] }
        cells   { set objects [get_cells -quiet $instance/$pattern] }
        clocks  { set objects [get_clocks -quiet [top_clock $pattern $instance]] }
        default { error "$kind $pattern is not translated" }
      }
      if {[llength $objects] == 0} {
        error "$kind $pattern matches nothing at $instance"
      }
      if {$kind eq "ports"} {
        lappend ports {*}$objects
      } else {
        lappend found {*}$objects
      }
    }
  }
  return [list $found $ports]
}

proc apply_partition_exception {exception instance} {
  set options {}
  set from {}
  set to {}
  set throughs {}
  set first {}
  set last {}
  set arguments [lrange $exception 1 end]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$argument ni {-from -to -through}} {
      lappend options $argument
      continue
    }
    incr index
    lassign [partition_objects $instance [lindex $arguments $index]] objects ports
    switch -- $argument {
      -from {
        if {[llength $objects] > 0 && [llength $ports] > 0} {
          error "-from mixes ports with other objects"
        }
        set from $objects
        set first $ports
      }
      -to {
        if {[llength $objects] > 0 && [llength $ports] > 0} {
          error "-to mixes ports with other objects"
        }
        set to $objects
        set last $ports
      }
      -through {
        lappend throughs [concat $objects $ports]
      }
    }
  }
  set command [concat [list [lindex $exception 0]] $options]
  if {[llength $from] > 0} {
    lappend command -from $from
  }
  if {[llength $first] > 0} {
    set throughs [linsert $throughs 0 $first]
  }
  if {[llength $last] > 0} {
    lappend throughs $last
  }
  foreach through $throughs {
    lappend command -through $through
  }
  if {[llength $to] > 0} {
    lappend command -to $to
  }

  # OpenSTA reads the calling frames' text as lists, which {*} breaks.
  eval $command
}

set partition_exceptions {}
set partition_skipped {}
set reader [interp create]
$reader eval [list set ::SIGNOFF_MODE $mode]
foreach kind {ports pins cells clocks} {
  $reader alias get_$kind partition_query $kind
}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing} {
  $reader alias $command partition_keep $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                 set_case_analysis set_driving_cell set_load set_timing_derate set_input_delay
                 set_output_delay set_max_transition set_max_fanout set_max_capacitance
                 all_inputs all_outputs all_clocks get_lib_cells at_mean_arrival} {
  $reader alias $command partition_skip $command
}
$reader alias source partition_source

set channel [open $partition_sdc]
set partition_text [read $channel]
close $channel
if {[catch {$reader eval $partition_text} message]} {
  result 0 partition_sdc "$partition_sdc not read: $message"
  interp delete $reader
  finish
}
interp delete $reader

set applied 0
set before $failures
foreach instance $instances {
  foreach exception $partition_exceptions {
    if {[catch {apply_partition_exception $exception $instance} message]} {
      result 0 partition_sdc "[lindex $exception 0] of $partition_sdc at $instance: $message"
    } else {
      incr applied
    }
  }
}
set skipped {}
dict for {command count} $partition_skipped {
  lappend skipped "$command $count"
}
result [expr {$failures == $before}] partition_sdc \
  "[llength $partition_exceptions] exceptions of $partition_sdc in $mode applied at [llength $instances] instances ($applied in all), skipped: [join $skipped {, }]"
puts ""

# ----------------------------------------------------------------------------
# Clock gates held open
# ----------------------------------------------------------------------------

# In shift the SDC holds scan_en, and with it every gate's test enable (SE),
# at 1. OpenSTA then disables the ICG's unconditional CLK to GCLK arc, since
# its conditional arc for an open gate holds, and that arc carries only the
# falling edge, so every register behind a gate would go untimed. The case
# analysis on such a port therefore moves from the port to the pins that it
# reaches through buffers, every one but the gates' SE, which stay free.
# The scan muxes then select exactly as in the mode. A gate's enable (ENA)
# gets no check, because the test enable keeps the gate open whatever ENA
# does.
proc held_loads {port value} {
  set held {}
  set gates {}
  set queue [list [list [sta::get_port_pin $port] $value]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] driver level
    set queue [lrange $queue 1 end]
    set iterator [$driver connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![$pin is_load] || [$pin is_hierarchical]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set reference [get_property $cell ref_name]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[regexp {^(BUF|HB[0-9])} $reference]} {
        lappend queue [list $output $level]
      } elseif {[regexp {^INV} $reference]} {
        lappend queue [list $output [expr {1 - $level}]]
      } elseif {[regexp {^ICG} $reference] && [get_property $pin lib_pin_name] eq "SE"} {
        lappend gates $pin
      } else {
        dict lappend held $level $pin
      }
    }
    $iterator finish
  }
  return [list $held $gates]
}

set held_gates {}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  set test_enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  if {[sta::pin_sim_logic_value $test_enable] eq "1"} {
    dict set held_gates [get_full_name $test_enable] 1
  }
}

if {[dict size $held_gates] > 0} {
  set released {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value ni {0 1}} {
      continue
    }
    lassign [held_loads $port $value] held gates
    if {[llength $gates] == 0} {
      continue
    }
    unset_case_analysis $port
    dict for {level pins} $held {
      set_case_analysis $level $pins
    }
    foreach pin $gates {
      dict unset held_gates [get_full_name $pin]
      set_false_path -to [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == ENA"]
      lappend released $pin
    }
    puts "moved       case analysis $value from [get_full_name $port] to its loads, [llength $gates] gate enables left free"
  }
  if {[dict size $held_gates] > 0} {
    result 0 gates "[dict size $held_gates] gate test enables held at 1 by no port's case analysis, first [lindex [dict keys $held_gates] 0]"
  } else {
    result 1 gates "[llength $released] clock gates held open by their test enable, timed with it free and no check at ENA"
  }
  puts ""
}

set start [clock seconds]
read_parasitics
puts "parasitics read again in [seconds_since $start] s"
puts ""

if {$top_parasitics eq "none"} {
  dict set figures parasitics partition_only
  result 0 parasitics "no top SPEF read (TOP_PARASITICS=none), so these figures are no sign-off result"
} else {
  dict set figures parasitics top_and_partition
}

# ----------------------------------------------------------------------------
# Annotation by scope
# ----------------------------------------------------------------------------

proc scope_of {pin_name} {
  global instances
  set first [lindex [split $pin_name /] 0]
  if {$first in $instances} {
    return $first
  }
  return top
}

# A name that cannot be found again counts as loaded, so that the check
# fails on it rather than passes.
proc has_loads {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    if {[get_ports -quiet $pin_name] eq ""} {
      return 1
    }
    set net [get_nets -quiet $pin_name]
    return [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0}]
  }
  set iterator [$pin connected_pin_iterator]
  set loads 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr loads
    }
  }
  $iterator finish
  return [expr {$loads > 0}]
}

# Annotation report
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set channel [open $report_dir/annotation_${mode}_${corner}.rpt w]
puts $channel $annotation
close $channel

# Unannotated drivers and the loads their networks miss
set unannotated {}
set partial {}
set section ""
set driver ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S.*)$} $line -> pin]} {
    if {[has_loads $pin]} {
      dict lappend unannotated [scope_of $pin] $pin
    }
  } elseif {$section eq "partial" && [regexp {^ (\S.*)$} $line -> pin]} {
    set driver $pin
    dict set partial $driver {}
  } elseif {$section eq "partial" && [regexp {^  (\S.*)$} $line -> pin]} {
    dict lappend partial $driver [scope_of $pin]
  }
}

# A driver whose network misses loads counts against its own scope, and
# also against the scopes of those loads when every one of them lies
# beyond the boundary, because a boundary net takes wire from both SPEFs.
set partial_by_scope {}
dict for {pin load_scopes} $partial {
  set scopes [list [scope_of $pin]]
  if {[scope_of $pin] ni $load_scopes} {
    set scopes [lsort -unique [concat $scopes $load_scopes]]
  }
  if {$top_parasitics eq "none" && "top" in [concat $scopes $load_scopes]} {
    continue
  }
  foreach scope $scopes {
    dict lappend partial_by_scope $scope $pin
  }
}

# Judgement by scope
foreach scope [concat top $instances] {
  if {$scope eq "top" && $top_parasitics eq "none"} {
    continue
  }
  set file [expr {$scope eq "top" ? $top_spef : "$partition_spef at $scope"}]
  set without {}
  set short {}
  if {[dict exists $unannotated $scope]} {
    set without [dict get $unannotated $scope]
  }
  if {[dict exists $partial_by_scope $scope]} {
    set short [dict get $partial_by_scope $scope]
  }
  if {[llength $without] == 0 && [llength $short] == 0} {
    result 1 "annotation $scope" "every loaded net annotated from $file"
  } else {
    result 0 "annotation $scope" [format "%d loaded drivers without parasitics, %d with loads outside their network, from %s (first %s)" \
      [llength $without] [llength $short] $file [join [lrange [concat $without $short] 0 2] {, }]]
  }
}
puts ""

# ----------------------------------------------------------------------------
# Slack and worst paths
# ----------------------------------------------------------------------------

# Unconstrained checks read about 1e30
proc slack_or_none {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return -
  }
  return $value
}

# Setup and hold
set start [clock seconds]
dict set figures setup_wns [slack_or_none [worst_slack -max]]
dict set figures setup_tns [total_negative_slack -max]
dict set figures hold_wns  [slack_or_none [worst_slack -min]]
dict set figures hold_tns  [total_negative_slack -min]
puts "timing updated in [seconds_since $start] s"

# Worst paths
set report_options {-sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1}
set prefix $report_dir/flat_${mode}_${corner}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 {*}$report_options > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 {*}$report_options > ${prefix}_hold.rpt

# ----------------------------------------------------------------------------
# Paths across the partition boundary
# ----------------------------------------------------------------------------

# Boundary pins, clock pins aside
set boundary_out {}
set boundary_in {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend boundary_out $pin
    } elseif {[get_property $pin lib_pin_name] ni {core_clk p_clk}} {
      lappend boundary_in $pin
    }
  }
}

proc worst_through {delay through} {
  set worst -
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$through] {
    set slack [slack_or_none [get_property $path slack]]
    if {$slack ne "-" && ($worst eq "-" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Crossing groups
set groups [list \
  "partition to top"       [list -through $boundary_out] \
  "top to partition"       [list -through $boundary_in] \
  "partition to partition" [list -through $boundary_out -through $boundary_in]]

# Worst slack and paths of each group
set channel [open ${prefix}_boundary.rpt w]
puts $channel "Paths across a partition boundary, $mode $corner"
close $channel
foreach {group through} $groups {
  foreach {delay check key} {max setup boundary_setup min hold boundary_hold} {
    set worst [worst_through $delay $through]
    set current [dict get $figures $key]
    if {$worst ne "-" && ($current eq "-" || $worst < $current)} {
      dict set figures $key $worst
    }
    puts [format "%-24s %-5s worst slack %s ps" $group $check [ps $worst]]

    set channel [open ${prefix}_boundary.rpt a]
    puts $channel "\n==== $group, $check"
    close $channel
    report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
      {*}$through {*}$report_options >> ${prefix}_boundary.rpt
  }
}
puts ""

# ----------------------------------------------------------------------------
# Slew at every pin
# ----------------------------------------------------------------------------

# Each level sees the other through a view: the top sees a partition's
# input pins as Liberty pins, and the partition sees its inputs driven by
# a BUFx2. Only the flat design shows the slew that a partition's first
# cells get from the top's wires (T19: 713 ps at u_port5/req_addr[18],
# against the kit's 320 ps), so every pin is held to its Liberty limit here.
set slew_violations [sta::max_slew_violation_count]
report_check_types -max_slew -violators -digits 1 > ${prefix}_slew.rpt
result [expr {$slew_violations == 0}] slew \
  "$mode $corner: $slew_violations pins over their Liberty slew limit (${prefix}_slew.rpt)"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# Pass or fail for this mode and corner
foreach {check wns tns} {setup setup_wns setup_tns hold hold_wns hold_tns} {
  set worst [dict get $figures $wns]
  if {$worst eq "-"} {
    result 0 $check "$mode $corner: no constrained path"
  } else {
    result [expr {$worst >= 0}] $check \
      [format "%s %s: WNS %s ps, TNS %s ps" $mode $corner [ps $worst] [ps [dict get $figures $tns]]]
  }
}
foreach {check key} {"boundary setup" boundary_setup "boundary hold" boundary_hold} {
  set worst [dict get $figures $key]
  if {$worst ne "-"} {
    result [expr {$worst >= 0}] $check [format "%s %s: worst slack %s ps" $mode $corner [ps $worst]]
  }
}

finish

# ============================================================================
# procs.tcl  stage reports shared by every block
# ============================================================================

proc report_timing_summary {file} {
  global corners
  set channel [open $file a]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach check {max min} {
      set wns [expr {min(0.0, [sta::worst_slack_scene $scene $check]) * 1e12}]
      set tns [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]
      puts $channel [format "%-8s %-4s wns %9.1f ps  tns %11.1f ps" $corner $check $wns $tns]
    }
  }
  close $channel
}

proc write_stage_reports {stage} {
  global build_dir corners
  set file $build_dir/reports/$stage.rpt
  set slow [lindex $corners 0]
  set fast [lindex $corners end]
  file delete $file

  tee -file $file -append -quiet {report_design_area}
  report_timing_summary $file
  tee -file $file -append -quiet \
    "report_checks -path_delay max -scenes $slow -group_path_count 10 -format end"
  tee -file $file -append -quiet \
    "report_checks -path_delay max -scenes $slow -group_path_count 3 -fields {capacitance slew fanout} -digits 1"
  tee -file $file -append -quiet \
    "report_checks -path_delay min -scenes $fast -group_path_count 3 -digits 1"
  tee -file $file -append -quiet \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $file -append -quiet {report_cell_usage}
}

proc count_vt_cells {} {
  set counts {LVT 0 RVT 0 SLVT 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
      dict incr counts [dict get {L LVT R RVT SL SLVT} $tag]
    }
  }
  return $counts
}

# ----------------------------------------------------------------------------
# Placement padding
# ----------------------------------------------------------------------------

# The detailed placer's padding is not saved with the database, so each
# stage that legalizes sets it again from the block's place_padding.
proc apply_placement_padding {} {
  if {[info exists ::place_padding] && $::place_padding > 0} {
    set_placement_padding -global -right $::place_padding
  }
}

# ----------------------------------------------------------------------------
# Endpoints left out of setup repair
# ----------------------------------------------------------------------------

# A block may name outputs whose budget the timer counts from a point that
# the specification does not (repair_skip_outputs in its setup.tcl). Setup
# repair would otherwise spend its passes on a miss that no cell change can
# mend, so those outputs lose their setup check in the flow's own sessions.
# The committed constraints keep it, and sign-off and flat timing judge it.
proc skip_repair_outputs {} {
  if {[info exists ::repair_skip_outputs] && [llength $::repair_skip_outputs] > 0} {
    set ports [get_ports $::repair_skip_outputs]
    set_false_path -setup -to $ports
    puts "repair: setup of [llength $ports] outputs left to sign-off and flat timing"
  }
}

# ----------------------------------------------------------------------------
# Inputs left out of hold repair
# ----------------------------------------------------------------------------

# A block may name inputs whose hold the timer counts from a point that the
# specification does not (hold_skip_inputs in its setup.tcl): the top's
# request inputs count from the port registers inside the partitions, whose
# own hold buffers meet it, where the top's timer counts from the p_clk pin.
# Hold buffers for that count lengthen the inputs' long wires (T15: 3,353
# buffers, flat setup -185.8 ps at the slow corner), so these inputs lose
# their hold check in the flow's functional hold sessions. The committed
# constraints keep it, and sign-off and flat timing judge it.
proc skip_hold_inputs {} {
  if {[info exists ::hold_skip_inputs] && [llength $::hold_skip_inputs] > 0} {
    set ports [get_ports $::hold_skip_inputs]
    set_false_path -hold -from $ports
    puts "repair: hold of [llength $ports] inputs left to sign-off and flat timing"
    return $ports
  }
  return {}
}

# ----------------------------------------------------------------------------
# Clock gates' test enables in shift
# ----------------------------------------------------------------------------

# In shift the constraints hold scan_en at 1, and with it every clock gate's
# test enable. OpenSTA then disables the gate's unconditional CLK to GCLK
# arc, since the conditional arc of an open gate holds, and that arc carries
# only the falling edge, so no rising edge reaches the registers behind the
# gate and shift sessions never time them (T16: sign-off found scan_in[33]
# into a queue group's gated registers 133.8 ps short of hold). A shift
# session moves the case analysis from the port to every other pin that the
# port's net reaches through its buffers and inverters (the scan flops' SE
# pins and the partitions' scan_en pins), so that the scan muxes still
# select SI and only the gates' test enables are free. The project's clock
# report releases the same pins.
proc release_gate_test_enables {{port_name scan_en}} {
  set port  [get_ports $port_name]
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value ni {0 1}} {
    error "release_gate_test_enables: $port_name has no case analysis to move"
  }
  unset_case_analysis $port
  set held(0) {}
  set held(1) {}
  set gates 0
  set queue [list [list [get_nets [get_full_name $port]] $value]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net net_value
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $ref]} {
        incr gates
      } elseif {[regexp {^(BUF|HB[0-9])} $ref]} {
        set out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        lappend queue [list [get_nets -of_objects $out] $net_value]
      } elseif {[string match INV* $ref]} {
        set out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        lappend queue [list [get_nets -of_objects $out] [expr {1 - $net_value}]]
      } else {
        lappend held($net_value) $pin
      }
    }
  }
  foreach v {0 1} {
    if {[llength $held($v)] > 0} {
      set_case_analysis $v $held($v)
    }
  }
  puts "shift: $port_name released at $gates clock gates, held at [expr {[llength $held(0)] + [llength $held(1)]}] other pins"
  return $gates
}

# ----------------------------------------------------------------------------
# Scan port nets
# ----------------------------------------------------------------------------

# Nets from each scan port through its port buffers, up to the first
# register or partition pin. Shift-mode hold sessions buffer only these,
# and the nets of the ports that a block names in shift_hold_inputs.
proc scan_port_nets {} {
  set patterns {scan_in* scan_out*}
  if {[info exists ::shift_hold_inputs]} {
    lappend patterns {*}$::shift_hold_inputs
  }
  set scan_nets {}
  foreach port [get_ports $patterns] {
    set net [get_nets -quiet [get_full_name $port]]
    while {$net ne ""} {
      lappend scan_nets $net
      if {[get_property $port direction] eq "input"} {
        set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
      } else {
        set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
      }
      set net ""
      if {[llength $pins] == 1} {
        set cell [get_cells -of_objects $pins]
        if {[string match BUF* [get_property $cell ref_name]]} {
          set direction [expr {[get_property $port direction] eq "input" ? "output" : "input"}]
          set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == $direction"]]
        }
      }
    }
  }
  return $scan_nets
}

# Hold repair does not buffer in front of a port. The chain ending on the
# top's scan_out[34] sits on the cfg_clk branch, which in shift arrives
# about 180 ps before the mean scan_clk arrival that its budget counts
# from, and the partition's req_ready left its register 75 ps before that
# mean arrival in shift (R8: -6.6 ps at the fast corner, routed). Buffers
# go in front of the port buffer's input, so that the port buffer still
# drives the port and nothing else on the net sees them. A port whose
# driver is not a buffer is left alone and named.
proc pad_output_ports {ports buffer_cell margin_ps} {
  set added 0
  foreach port $ports {
    set port_name [get_full_name $port]
    set driver ""
    foreach iterm [[[[ord::get_db_block] findBTerm $port_name] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set path [find_timing_paths -to $port -path_delay min]
    if {[llength $path] == 0 || [get_property $path slack] >= $margin_ps} continue
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "pad: $port_name misses its hold margin and has no port buffer to pad"
      continue
    }
    set load [get_pins [$driver getName]/A]
    set base [string map {[ _ ] ""} $port_name]_hold
    for {set step 0} {$step < 24} {incr step} {
      set path [find_timing_paths -to $port -path_delay min]
      if {[llength $path] == 0 || [get_property $path slack] >= $margin_ps} break
      insert_buffer -buffer_cell $buffer_cell -load_pins $load \
        -buffer_name ${base}_$step -net_name ${base}_${step}_net
      incr added
    }
    puts [format "pad: %s hold slack %.1f ps" $port_name [get_property [find_timing_paths -to $port -path_delay min] slack]]
  }
  puts "pad: $added buffers in front of output port buffers"
}

proc pad_scan_outputs {buffer_cell margin_ps} {
  pad_output_ports [get_ports -quiet scan_out*] $buffer_cell $margin_ps
}

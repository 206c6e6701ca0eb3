# ============================================================================
# ir_grid_estimate.tcl  static IR drop of a top power-grid script on a placement
# ============================================================================
#
# A quick estimate for judging a change to flow/sam_top/pdn.tcl before the
# top is built again: the grid of a placed top is removed, the grid script
# draws it again with its bump pins, and OpenROAD's static solver reports
# the worst drop of each supply, fed over the bump pins. Cells draw the
# power that the timer gives them at the slow corner with its default
# activity, each queue macro 7.0 mW, its Liberty's 5.5 mW and the
# 1.5 mW that the specification's sign-off adds, and each clock tree
# buffer CLOCK_BUFFER_UW (below). The figure is an estimate: sign-off's
# own analysis decides.
#
#   ODB=build/sam_top/3_place.odb PDN=flow/sam_top/pdn.tcl OUT=build/ir/grid \
#   CORNERS=slow PARTITION_VIEWS=build/sam_port/views_6_final \
#   openroad -exit -no_init -no_splash -threads 1 scripts/ir_grid_estimate.tcl
#
# Writes OUT_VDD.csv and OUT_VSS.csv (voltage at every node) and prints
# "ir_estimate: NET drop P %" for each supply.

foreach name {ODB PDN OUT} {
  if {![info exists ::env($name)]} {
    error "ir_grid_estimate: $name is not set"
  }
}
set block sam_top
source flow/sam_top/setup.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
read_db $::env(ODB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/sam_top.sdc

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}
set die_width  [expr {[[$block_db getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block_db getDieArea] yMax] / double($dbu)}]

# The placed grid and its bump pins go; the script draws them again.
foreach name {VDD VSS} {
  set net [$block_db findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  set bterm [$block_db findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
source $::env(PDN)

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set macros 0
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    psm::set_inst_power $inst [sta::cmd_scene] 0.007
    incr macros
  }
}
if {$macros != 16} {
  error "ir_grid_estimate: $macros queue macros found, 16 expected"
}

# The timer's default activity gives the clock trees' buffers far less
# power than sign-off, which gave T22's BUFx12f tree buffers of queue group
# 0's gated clock 14 to 17 uW each; with the default, the estimate read
# 8.4 mV at those buffers on T22's finished top, where sign-off read its
# worst node, 15.6 mV. Every tree buffer (clkbuf_*) therefore draws
# CLOCK_BUFFER_UW, 16 uW unless set: on T22's tree database the estimate
# then puts its worst VDD node on the same buffer as sign-off.
set clock_buffer_uw 16.0
if {[info exists ::env(CLOCK_BUFFER_UW)] && $::env(CLOCK_BUFFER_UW) ne ""} {
  set clock_buffer_uw $::env(CLOCK_BUFFER_UW)
}
set tree_buffers 0
foreach inst [$block_db getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$clock_buffer_uw * 1e-6}]
    incr tree_buffers
  }
}
puts "ir_estimate: $tree_buffers tree buffers at $clock_buffer_uw uW"
foreach net {VDD VSS} {
  set file $::env(OUT)_$net.csv
  analyze_power_grid -net $net -voltage_file $file
  set stream [open $file]
  gets $stream header
  set low 1e9
  set high -1e9
  set nodes 0
  while {[gets $stream line] >= 0} {
    set volts [lindex [split $line ,] end]
    if {![string is double -strict $volts]} {
      error "ir_grid_estimate: unparsed line in $file: $line"
    }
    set low  [expr {min($low, $volts)}]
    set high [expr {max($high, $volts)}]
    incr nodes
  }
  close $stream
  if {$nodes == 0} {
    error "ir_grid_estimate: no node in $file"
  }
  set drop [expr {$net eq "VDD" ? 0.7 - $low : $high}]
  puts [format "ir_estimate: %s drop %.2f %% (%.1f mV) over %d nodes" $net \
          [expr {100.0 * $drop / 0.7}] [expr {1000.0 * $drop}] $nodes]
}

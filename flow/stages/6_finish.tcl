# ============================================================================
# 6_finish.tcl  fill, final checks, hand-off files and GDS
# ============================================================================

set block     $::env(BLOCK)
set build_dir $::env(BUILD_DIR)

source flow/$block/setup.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl

# The route repair (5_eco_fix.tcl) writes the closing database.
read_db $build_dir/5_fix.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, because the kit's decaps can break spacing to the
# routed M1 beside them. Each gap takes the flavour of its neighbours'
# implant, so all three are offered.
set fillers {}
foreach tag {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------

check_placement -verbose -report_file_name $build_dir/reports/6_final_check.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are on no net"
}

# ----------------------------------------------------------------------------
# Database and hand-off files
# ----------------------------------------------------------------------------

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v
write_sdc     $build_dir/6_final.sdc

# Extraction fills the database only, so the timer reads it back as SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

write_stage_reports 6_final
file delete $build_dir/reports/6_final_clock.rpt
foreach corner $corners {
  tee -file $build_dir/reports/6_final_clock.rpt -append -quiet "report_clock_latency -scenes $corner -digits 1"
}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout reads LEF paths in the technology file from the DEF's folder and
# drops every via it cannot resolve, with a warning only. The copy written
# here names each LEF by its absolute path.
set lef_files [list [file normalize $platform_dir/lef/asap7_tech_1x_201209.lef]]
foreach tag {L R SL} {
  lappend lef_files [file normalize $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
}

# Without its LEF, KLayout places a mirrored partition by its origin and
# not by its outline.
foreach partition $partitions {
  lappend lef_files [file normalize $partition_views/$partition.lef]
}
set channel [open $platform_dir/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lef_lines {}
foreach file $lef_files {
  append lef_lines "<lef-files>$file</lef-files>\n"
}
regsub {<lef-files>[^<]*</lef-files>\n} $technology $lef_lines technology
set channel [open $build_dir/6_final.lyt w]
puts -nonewline $channel $technology
close $channel

set gds_files {}
foreach tag {L R SL} {
  lappend gds_files [file normalize $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds]
}

# Hardened partitions come from their own final layout in the same build.
foreach partition $partitions {
  set partition_gds [file dirname $build_dir]/$partition/6_final.gds
  if {![file exists $partition_gds]} {
    error "no layout of $partition at $partition_gds"
  }
  lappend gds_files [file normalize $partition_gds]
}

# The kit's register-file macros have an abstract and no layout.
if {[llength $macros] > 0} {
  set ::env(GDS_ALLOW_EMPTY) [join $macros |]
}
exec klayout -zz \
  -rd design_name=$block \
  -rd in_def=$build_dir/6_final.def \
  -rd in_files=$gds_files \
  -rd seal_file= \
  -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$build_dir/6_final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ============================================================================
# libraries.tcl  ASAP7 library files by corner and threshold voltage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# Threshold flavours
set vt_flavours {LVT RVT SLVT}
set vt_tags     {LVT L RVT R SLVT SL}

# Corner to process
set corner_process {slow SS fast FF typical TT}

# Cells kept out of every mapping and repair
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4_*
  DFFLQx4_*
}

proc liberty_files {corner {flavours {}}} {
  global lib_dir vt_flavours corner_process
  if {$flavours eq {}} {
    set flavours $vt_flavours
  }
  set process [dict get $corner_process $corner]
  set files {}
  foreach vt $flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  return $files
}

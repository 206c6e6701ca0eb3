# ============================================================================
# platform.tcl  ASAP7 views, corners and wire parasitics
# ============================================================================

source flow/common/libraries.tcl

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}

# Hardened partitions of a top level
if {![info exists partitions]} {
  set partitions {}
}
foreach partition $partitions {
  read_lef $partition_views/$partition.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl

set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach partition $partitions {
    read_liberty -corner $corner $partition_views/${partition}_$corner.lib
  }
}

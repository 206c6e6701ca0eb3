# ============================================================================
# pdn.tcl  sam_top power grid on M6 and M7 with bump feeds
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid, band, channels and strip
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default M6 to M7 cuts stand 34 nm apart, below the 45 nm spacing
# of the rule deck, so the cut pitch is set here and in every grid below.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions' supply pins are their M5 straps. The core grid's M6 and
# M7 run on over them, and this grid only drops M6 onto every pin it crosses.
define_pdn_grid -name partitions -macro -cells sam_port -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M6}

# ----------------------------------------------------------------------------
# Queue macros
# ----------------------------------------------------------------------------

# The cluster draws 24 mW in 120 by 56 um, so its grid is the densest. M5
# straps every 1.8 um cross the macros' M4 pins and meet the core grid's M6
# above them. Straps of the macro grid on M6 would cut the core grid's M6
# and M7 there and leave each macro an island.
define_pdn_grid -name queue_macros -macro -cells fakeregfile_64x64 -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid queue_macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_connect -grid queue_macros -layers {M4 M5}
add_pdn_connect -grid queue_macros -layers {M5 M6}

# ----------------------------------------------------------------------------
# Queue cluster mesh
# ----------------------------------------------------------------------------

# With the core grid alone the queue cluster dropped 48 mV, two thirds of it
# in the M7 straps around the few bumps above it. Extra straps are laid
# between the core grid's own over the cluster: M7 over its columns for the
# full height, to reach the bumps above the partitions, and M6 over the
# cluster only, so the crossbar keeps the core grid's M6 share elsewhere.
# They are drawn before pdngen, which then connects them like its own.
# M7 takes five extra pairs a pitch (1.8 um): with three (T12) VDD dropped
# 2.20% against the 2.1% share, and with four the flow's estimate read
# 2.09%. M7 straps cannot be wider than 0.544 um (the layer's width table).
set cluster_x {}
set cluster_y {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    lappend cluster_x [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    lappend cluster_y [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  }
}
set cluster_margin 12.5
set cluster_x0 [expr {[tcl::mathfunc::min {*}$cluster_x] - $cluster_margin}]
set cluster_x1 [expr {[tcl::mathfunc::max {*}$cluster_x] + $cluster_margin}]
set cluster_y0 [expr {[tcl::mathfunc::min {*}$cluster_y] - $cluster_margin}]
set cluster_y1 [expr {[tcl::mathfunc::max {*}$cluster_y] + $cluster_margin}]

set core_x0 [expr {[[$block_db getCoreArea] xMin] / double($dbu)}]
set core_y0 [expr {[[$block_db getCoreArea] yMin] / double($dbu)}]
set core_y1 [expr {[[$block_db getCoreArea] yMax] / double($dbu)}]

# Pairs start with VSS at the offset, as pdngen places the core straps. Each
# core pitch gets its splits - 1 further pairs, where their centres lie
# between low and high, and every strap runs from start to end.
# Gaps, {start end nets} along the straps, are left out of the straps of
# the nets named.
proc add_cluster_pairs {layer_name direction width spacing pitch origin splits low high start end {gaps {}}} {
  global block_db
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set step  [expr {$pitch / $splits}]
  foreach {net_name shift} [list VSS 0.0 VDD [expr {$width + $spacing}]] {
    set pieces {}
    set from $start
    foreach gap [lsort -real -index 0 $gaps] {
      lassign $gap gap_start gap_end gap_nets
      if {$net_name ni $gap_nets} {
        continue
      }
      if {$gap_start > $from} {
        lappend pieces [list $from $gap_start]
      }
      set from [expr {max($from, $gap_end)}]
    }
    if {$from < $end} {
      lappend pieces [list $from $end]
    }
    set swire [odb::dbSWire_create [$block_db findNet $net_name] ROUTED]
    for {set centre [expr {$origin + $shift}]} {$centre < $high} {set centre [expr {$centre + $step}]} {
      set index [expr {round(($centre - $origin - $shift) / $step)}]
      if {$centre < $low || $index % $splits == 0} {
        continue
      }
      set lower [to_dbu [expr {$centre - $width / 2}]]
      set upper [to_dbu [expr {$centre + $width / 2}]]
      foreach piece $pieces {
        lassign $piece piece_start piece_end
        if {$direction eq "vertical"} {
          odb::dbSBox_create $swire $layer $lower [to_dbu $piece_start] $upper [to_dbu $piece_end] STRIPE
        } else {
          odb::dbSBox_create $swire $layer [to_dbu $piece_start] $lower [to_dbu $piece_end] $upper STRIPE
        }
      }
    }
  }
}

# M7 runs between the lowest and highest M6 pairs of the core grid
set m7_origin [expr {$core_x0 + 2.0}]
set m6_origin [expr {$core_y0 + 1.2}]
set m6_low    [expr {$m6_origin - 0.144}]
set m6_high   [expr {$m6_origin + floor(($core_y1 - $m6_origin - 0.528) / 5.4) * 5.4 + 0.528}]
add_cluster_pairs M7 vertical 0.544 0.096 10.8 $m7_origin 6 \
  $cluster_x0 $cluster_x1 $m6_low $m6_high

# M6 ends on the outer edges of the core M7 pairs around the cluster. One
# extra pair per pitch, at 2.7 um, routed with no overflow where three
# extra pairs, which drop 5 mV less, did not.
#
# The extra pairs leave one strap out of the two outer pin channels, from
# 2 um over the macros on either side. Every route since T14 left its last
# violations at the pin edges of those channels (x = 177.8 um at queues 0
# to 3 on T17, 267.8 um at queue 12 on T17 to T19): there every M6 track
# between the core pair and the extra pair carried a crossbar wire across
# the pin edge to the channel's far column, and the merge stage's wires
# had no track left to reach their pins. The M7 straps over the cluster,
# five extra pairs a pitch, still cross the channels.
#
# T20 left both straps out, and its route left no violation at those pin
# edges, but static IR drop rose from T19's 1.90% (VDD) and 1.92% (VSS)
# to 2.23% and 2.25%, over the top's 2.1% share, worst at queue 2's macro
# for VDD and queue 12's for VSS: each lies beside a gap, and its nearest
# bump of that net lies across it. The west channel therefore keeps the
# VDD strap across and leaves the VSS strap out, the east channel the
# reverse. On T20's placement the project's grid estimate
# (scripts/ir_grid_estimate.tcl) read 2.29% and 2.33% with both straps
# out, 1.93% and 1.99% with both in, and 2.06% and 1.99% with one strap
# out per channel.
set m6_start [expr {$m7_origin + floor(($cluster_x0 - $m7_origin) / 10.8) * 10.8 - 0.272}]
set m6_end   [expr {$m7_origin + ceil(($cluster_x1 - $m7_origin) / 10.8) * 10.8 + 0.912}]
set pin_channels {}
foreach west [$block_db getInsts] {
  if {[[$west getMaster] getName] ne "fakeregfile_64x64" || [$west getOrient] ne "MY"} {
    continue
  }
  set west_edge [expr {[[$west getBBox] xMax] / double($dbu)}]
  set east_edge {}
  foreach east [$block_db getInsts] {
    if {[[$east getMaster] getName] ne "fakeregfile_64x64" || [$east getOrient] ne "R0"} {
      continue
    }
    set edge [expr {[[$east getBBox] xMin] / double($dbu)}]
    if {$edge > $west_edge && ($east_edge eq "" || $edge < $east_edge)} {
      set east_edge $edge
    }
  }
  if {$east_edge eq ""} {
    error "pdn: no macro faces [$west getName] across its pin channel"
  }
  lappend pin_channels [list $west_edge $east_edge]
}
set pin_channels [lsort -unique -real -index 0 $pin_channels]
if {[llength $pin_channels] != 4} {
  error "pdn: [llength $pin_channels] pin channels found in the cluster, 4 expected"
}
set channel_margin 2.0
set m6_gaps {}
foreach channel [list [lindex $pin_channels 0] [lindex $pin_channels end]] {
  lassign $channel x0 x1
  set gap_net [expr {[llength $m6_gaps] == 0 ? "VSS" : "VDD"}]
  lappend m6_gaps [list [expr {$x0 - $channel_margin}] [expr {$x1 + $channel_margin}] $gap_net]
  puts [format "pdn: no extra M6 %s straps over x %.3f to %.3f um" $gap_net \
          [expr {$x0 - $channel_margin}] [expr {$x1 + $channel_margin}]]
}
add_cluster_pairs M6 horizontal 0.288 0.096 5.4 $m6_origin 2 \
  $cluster_y0 $cluster_y1 $m6_start $m6_end $m6_gaps

pdngen

# ----------------------------------------------------------------------------
# Bump feeds
# ----------------------------------------------------------------------------

# Each rail is fed from bumps on a 50 um square grid, VSS offset by half a
# pitch both ways. A bump lands on the M7 straps of its net under a 16 um
# pad, and those strap pieces are the block's supply pins.
set bump_pitch 50.0
set pad_size   16.0
set m7         [[ord::get_db_tech] findLayer M7]

proc strap_boxes {net_name layer} {
  set boxes {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] eq $layer && ![$sbox isVia]} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

foreach {net_name signal_type offset} {VDD POWER 0.5 VSS GROUND 1.0} {
  set net   [$block_db findNet $net_name]
  set bterm [$block_db findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType $signal_type
  $bterm setIoType INOUT
  $net setSpecial

  set straps [strap_boxes $net_name $m7]
  set bumps 0
  for {set x [expr {$offset * $bump_pitch / 2 + $bump_pitch / 4}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$offset * $bump_pitch / 2 + $bump_pitch / 4}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      set pad_x0 [to_dbu [expr {$x - $pad_size / 2}]]
      set pad_x1 [to_dbu [expr {$x + $pad_size / 2}]]
      set pad_y0 [to_dbu [expr {max(0.0, $y - $pad_size / 2)}]]
      set pad_y1 [to_dbu [expr {min($die_height, $y + $pad_size / 2)}]]
      set landed 0
      foreach box $straps {
        lassign $box x0 y0 x1 y1
        if {$x1 <= $pad_x0 || $x0 >= $pad_x1 || $y1 <= $pad_y0 || $y0 >= $pad_y1} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m7 $x0 [expr {max($y0, $pad_y0)}] $x1 [expr {min($y1, $pad_y1)}]
        $bpin setPlacementStatus FIRM
        set landed 1
      }
      incr bumps $landed
    }
  }
  puts "bumps: $bumps on $net_name"
}

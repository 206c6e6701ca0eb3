# ============================================================================
# bad_clock_tap.tcl  top tree with a core_clk register on a column tap
# ============================================================================

set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/common/platform.tcl
read_db $::env(ODB)

# The first register below column 0's register branch moves onto the tap
# beside the cfg_clk divider, about 230 ps before the other registers.
set block_db [ord::get_db_block]
set queue [list [$block_db findNet core_clk_registers0_out]]
set moved ""
while {$moved eq "" && [llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set moved $inst
      break
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend queue [[$inst getFirstOutput] getNet]
    }
  }
}
if {$moved eq ""} {
  error "bad_clock_tap: no register below core_clk_registers0"
}
puts "moved [$moved getName] onto core_clk_tap0"
set clock_pin [$moved findITerm CLK]
$clock_pin disconnect
$clock_pin connect [$block_db findNet core_clk_tap0_out]

write_db $::env(OUT)

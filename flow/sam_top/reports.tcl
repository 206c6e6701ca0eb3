# ============================================================================
# reports.tcl  sam_top arbitration loop report
# ============================================================================

# Slot 15 of u_port0 to the arbiter of queue 15, the grant back to column
# 0's first level, and the command into macro 15
set loop_file    $build_dir/reports/${stage}_loop.rpt
set valid_pin    [get_pins {u_port0/slot_valid[15]}]
set arbiter_pins [get_pins -of_objects [get_cells {g_queue?15?.u_arbiter.*}] -filter "direction == output"]
set column_pins  [get_pins -of_objects [get_cells {g_column?0?.u_column.*}] -filter "direction == output"]
set macro_pins   [get_pins {g_queue?15?.u_queue.u_ram.u_macro/wdata_in*}]

# tee runs its command as a list, so the pin sets are put in by value.
tee -file $loop_file -quiet [list \
  report_checks -path_delay max -through $valid_pin -through $arbiter_pins \
    -through $column_pins -to $macro_pins -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1]
tee -file $loop_file -append -quiet [list \
  report_checks -path_delay max -through $valid_pin -through $arbiter_pins \
    -group_path_count 5 -endpoint_path_count 1 -format end]

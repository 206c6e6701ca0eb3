# ============================================================================
# reports.tcl  sam_top arbitration loop report
# ============================================================================

# Slot 15 of u_port0 to the arbiter of queue 15, the grant back to column
# 0's first level, and the command into macro 15
set loop_file $build_dir/reports/${stage}_loop.rpt
set valid_pin [get_pins {u_port0/slot_valid[15]}]
set arbiter   [get_cells -hierarchical {g_queue\[15\].u_arbiter.*}]
set column    [get_cells -hierarchical {g_column\[0\].u_column.*}]
set macro_in  [get_pins {g_queue\[15\].u_queue.u_ram.u_macro/wdata_in*}]

tee -file $loop_file -quiet {
  report_checks -path_delay max -through $valid_pin -through $arbiter \
    -through $column -to $macro_in -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1
}
tee -file $loop_file -append -quiet {
  report_checks -path_delay max -through $valid_pin -through $arbiter \
    -group_path_count 5 -endpoint_path_count 1 -format end
}

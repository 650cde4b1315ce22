# txenc scan shift mode

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_up
create_clock -name clk_up -period 10000 [get_ports clk_up]
set_clock_uncertainty -setup 30 [get_clocks clk_up]
set_clock_uncertainty -hold 8 [get_clocks clk_up]

# The chains are kept apart by clock domain, so no path joins clk_core and
# clk_up registers and the clocks need no clock groups.

# scan on
# Shift mode selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the clock gates open through their test enables.
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The queue macros have only a typical view, so they get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# drivers and loads
# Timing views are written with TXENC_VIEW set, which leaves the driver out,
# because write_timing_model would count it into every arc.
if {![info exists ::env(TXENC_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# rst_core_n
# The reset is asserted asynchronously and its release is retimed by the
# synchronizer, so only the wire to the synchronizer's clear pins is bounded
# and it has no hold check.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# clk_core ports
# Chains 0 to 9 shift on clk_core, chains 10 and 11 on clk_up. scan_en
# reaches the flops of both clocks, so it is timed against both.
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {dtu_valid dtu_data[*] dtu_line[*] dtu_last
    rtx_valid rtx_data[*] rtx_line[*] rtx_last
    cfg_valid cfg_data[*] cfg_last
    sym_strobe sym_count[*] pre_ready
    scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_outputs [get_ports {dtu_ready dtu_room[*] rtx_ready rtx_room[*]
    cfg_ready cfg_status[*] pre_valid pre_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# clk_up ports
set up_clock [at_mean_arrival clk_up]
set up_inputs [get_ports {up_in[*] scan_in[10] scan_in[11]}]
set up_outputs [get_ports {up_out[*] scan_out[10] scan_out[11]}]
set_input_delay {*}$up_clock -max 3000 $up_inputs
set_input_delay {*}$up_clock -min 0 $up_inputs
set_output_delay {*}$up_clock -max 3000 $up_outputs
set_output_delay {*}$up_clock -min 0 $up_outputs
set_input_delay {*}$up_clock -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$up_clock -min 0 -add_delay [get_ports scan_en]

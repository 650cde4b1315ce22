# txenc functional mode

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_up
create_clock -name clk_up -period 1250 [get_ports clk_up]
set_clock_uncertainty -setup 30 [get_clocks clk_up]
set_clock_uncertainty -hold 8 [get_clocks clk_up]

# clk_up is asynchronous to clk_core, but no path joins the two pass-through
# stages to clk_core logic, so the two clocks need no clock groups. Sign-off
# rejects an exception that matches no path.

# scan off
# Functional mode keeps the clock gates' test enables low.
set_case_analysis 0 [get_ports test_mode]
# The flow sets TXENC_SCAN_FREE and leaves scan_en free, so that shift paths
# get hold repair as well.
if {![info exists ::env(TXENC_SCAN_FREE)]} {
    # Functional mode never shifts.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # With scan_en free, its clk_core budget also reaches the clk_up scan
    # flops, which are timed against its clk_up budget. Cut the clk_core
    # paths into them, which the flow alone sees.
    set_clock_groups -asynchronous -group [get_clocks clk_core] -group [get_clocks clk_up]
    # Time scan_en for hold alone in the flow. Its setup belongs to the shift
    # mode at 10 ns, and at 1 ns its wires to the far scan flops would draw
    # repair on 3,600 endpoints.
    set_false_path -setup -from [get_ports scan_en]
}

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
# synchronizer, so only the wire to the synchronizer's clear pins is bounded,
# to half a cycle, and it has no hold check.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# DTU ingress
set core_clock [at_mean_arrival clk_core]
set dtu_inputs [get_ports {dtu_valid dtu_data[*] dtu_line[*] dtu_last}]
set dtu_outputs [get_ports {dtu_ready dtu_room[*]}]
set_input_delay {*}$core_clock -max 500 $dtu_inputs
set_input_delay {*}$core_clock -min 0 $dtu_inputs
set_output_delay {*}$core_clock -max 500 $dtu_outputs
set_output_delay {*}$core_clock -min 0 $dtu_outputs

# retransmission ingress
set rtx_inputs [get_ports {rtx_valid rtx_data[*] rtx_line[*] rtx_last}]
set rtx_outputs [get_ports {rtx_ready rtx_room[*]}]
set_input_delay {*}$core_clock -max 450 $rtx_inputs
set_input_delay {*}$core_clock -min 0 $rtx_inputs
set_output_delay {*}$core_clock -max 450 $rtx_outputs
set_output_delay {*}$core_clock -min 0 $rtx_outputs

# configuration
set cfg_inputs [get_ports {cfg_valid cfg_data[*] cfg_last}]
set cfg_outputs [get_ports {cfg_ready cfg_status[*]}]
set_input_delay {*}$core_clock -max 450 $cfg_inputs
set_input_delay {*}$core_clock -min 0 $cfg_inputs
set_output_delay {*}$core_clock -max 450 $cfg_outputs
set_output_delay {*}$core_clock -min 0 $cfg_outputs

# symbol timing
set sym_inputs [get_ports {sym_strobe sym_count[*]}]
set_input_delay {*}$core_clock -max 400 $sym_inputs
set_input_delay {*}$core_clock -min 0 $sym_inputs

# precoder
set pre_inputs [get_ports pre_ready]
set pre_outputs [get_ports {pre_valid pre_data[*]}]
set_input_delay {*}$core_clock -max 450 $pre_inputs
set_input_delay {*}$core_clock -min 0 $pre_inputs
set_output_delay {*}$core_clock -max 450 $pre_outputs
set_output_delay {*}$core_clock -min 0 $pre_outputs

# scan ports
# Chains 0 to 9 shift on clk_core, chains 10 and 11 on clk_up. scan_en
# reaches the flops of both clocks, so it is timed against both.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_clock -max 500 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 500 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# upstream pass-through
set up_clock [at_mean_arrival clk_up]
set_input_delay {*}$up_clock -max 550 [get_ports {up_in[*]}]
set_input_delay {*}$up_clock -min 0 [get_ports {up_in[*]}]
set_output_delay {*}$up_clock -max 600 [get_ports {up_out[*]}]
set_output_delay {*}$up_clock -min 0 [get_ports {up_out[*]}]

# clk_up scan ports
set up_scan_inputs [get_ports {scan_in[10] scan_in[11]}]
set up_scan_outputs [get_ports {scan_out[10] scan_out[11]}]
set_input_delay {*}$up_clock -max 500 $up_scan_inputs
set_input_delay {*}$up_clock -min 0 $up_scan_inputs
set_output_delay {*}$up_clock -max 500 $up_scan_outputs
set_output_delay {*}$up_clock -min 0 $up_scan_outputs
set_input_delay {*}$up_clock -max 500 -add_delay [get_ports scan_en]
set_input_delay {*}$up_clock -min 0 -add_delay [get_ports scan_en]

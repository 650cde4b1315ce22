# line_pair scan shift mode

# Units are the ASAP7 libraries' own, ps and fF.

# clk_core at the 100 MHz shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan_en high selects the scan input of every scan flop, so the chains shift
set_case_analysis 1 [get_ports scan_en]
# test_mode high forces every clock gate open during the shift
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the table macros by 10%, since fakeram_256x64 has only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
# Timing views are written with LINE_PAIR_VIEW set, which leaves the driver out,
# because write_timing_model would count it into every arc.
if {![info exists ::env(LINE_PAIR_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budget ports from the mean clock arrival at the registers. As at the top's
# own ports in shift, 3 ns of the 10 ns cycle lie outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set outside_max 3000

# reset and symbol pulses
set_input_delay {*}$outside -max $outside_max [get_ports {rst_n sym_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n sym_*}]

# table writes
set_input_delay {*}$outside -max $outside_max [get_ports tbl_*]
set_input_delay {*}$outside -min 0 [get_ports tbl_*]

# queue words and FIFO credits
set_input_delay {*}$outside -max $outside_max [get_ports {dtu_valid dtu_line dtu_data*}]
set_input_delay {*}$outside -min 0 [get_ports {dtu_valid dtu_line dtu_data*}]
set_output_delay {*}$outside -max $outside_max [get_ports dtu_credit*]
set_output_delay {*}$outside -min 0 [get_ports dtu_credit*]

# output entries and merger credits
set_output_delay {*}$outside -max $outside_max [get_ports {out_valid out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data*}]
set_input_delay {*}$outside -max $outside_max [get_ports out_credit]
set_input_delay {*}$outside -min 0 [get_ports out_credit]

# status pulses
set_output_delay {*}$outside -max $outside_max [get_ports sts_*]
set_output_delay {*}$outside -min 0 [get_ports sts_*]

# scan
set_input_delay {*}$outside -max $outside_max [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $outside_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

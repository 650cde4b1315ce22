# line_pair functional mode

# Units are the ASAP7 libraries' own, ps and fF.

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Hold the test controls low in the functional mode. The flow's own sessions
# set LINE_PAIR_TEST_FREE and leave them free, so that repair there also
# sees the shift paths at the clk_core period.
if {![info exists ::env(LINE_PAIR_TEST_FREE)]} {
  # scan_en low selects the functional data input of every scan flop
  set_case_analysis 0 [get_ports scan_en]
  # test_mode low leaves the clock gates to their own enables
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Time the free test controls for hold alone in the flow. Their setup
  # belongs to the shift mode at 10 ns, and at 1 ns their paths to the clock
  # gates' SE pins, which the tree clocks early, would only draw repair.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the table macros by 10%, since fakeram_256x64 has only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drive every input, the clock too, from a BUFx4. Timing views for the top are
# written with LINE_PAIR_VIEW set, which leaves the driver out, because
# write_timing_model would count it into every arc.
if {![info exists ::env(LINE_PAIR_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
} else {
  # Write the setup checks at the slowest edge that the top may deliver to
  # a data pin, and the hold checks at a sharp one. A view holds one figure
  # for each check, and the delay from the pin to its register grows with
  # the edge (an HB4xp67 behind dtu_data[23] took 107 ps at a sharp edge
  # and 158 ps at the top's 190 ps). The view states the edge as each data
  # pin's max_transition (flow/common/view_edges.tcl).
  set ::line_pair_view_edge 80
  set_input_transition -max $::line_pair_view_edge [all_inputs -no_clocks]
  set_input_transition -min 0 [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

# Budget ports from the mean clock arrival at the registers. The top side of
# every crossing, from its launching flop to this pin or from this pin to its
# capturing flop, takes 650 ps of the cycle, and this partition keeps 350 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set outside_max 650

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

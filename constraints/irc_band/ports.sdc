# DRIVERS AND LOADS
# The top drives every port from a register or a buffer of its own. The load
# stands for one such cell and about 100 um of top-level wire to it.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
# Both sides of the boundary are registered, so the partition keeps 40% of
# the period for each port path and the top the rest.
set outside [at_mean_arrival clk]
set external [expr {0.6 * [get_property [get_clocks clk] period]}]
set stream_in [get_ports {in_valid in_data[*]}]
set stream_out [get_ports {out_valid out_data[*] ref_valid ref_data[*]}]
set error_in [get_ports {err_valid err_data[*] err_phase[*]}]
set segment_in [get_ports {seg_index[*] seg_start seg_run}]
set config_in [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set config_out [get_ports {cfg_rdata[*] cfg_ack}]
set reset_in [get_ports rst_n]
set test_in [get_ports {scan_en scan_in[*]}]
set test_out [get_ports {scan_out[*]}]

# stream
set_input_delay {*}$outside -max $external $stream_in
set_input_delay {*}$outside -min 0.0 $stream_in
set_output_delay {*}$outside -max $external $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out

# error
set_input_delay {*}$outside -max $external $error_in
set_input_delay {*}$outside -min 0.0 $error_in

# segment
set_input_delay {*}$outside -max $external $segment_in
set_input_delay {*}$outside -min 0.0 $segment_in

# config bus
set_input_delay {*}$outside -max $external $config_in
set_input_delay {*}$outside -min 0.0 $config_in
set_output_delay {*}$outside -max $external $config_out
set_output_delay {*}$outside -min 0.0 $config_out

# reset
# The top releases rst_n from a clk register, so it is timed like any other
# input here, and as recovery and removal where it reaches a reset pin.
set_input_delay {*}$outside -max $external $reset_in
set_input_delay {*}$outside -min 0.0 $reset_in

# test
# The scan ports only carry data in shift mode, at 40 ns. With the flow's
# 10 ns clock they get the whole period inside, which is still stricter.
set test_external $external
if {$mode eq "flow"} {
  set test_external 0.0
}
set_input_delay {*}$outside -max $test_external $test_in
set_input_delay {*}$outside -min 0.0 $test_in
set_output_delay {*}$outside -max $test_external $test_out
set_output_delay {*}$outside -min 0.0 $test_out

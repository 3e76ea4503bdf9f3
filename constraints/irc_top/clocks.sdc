source /opt/signoff/sdc.tcl

# MODE
# The flow leaves scan_en and scan_mode free (mode flow), so that one run
# repairs both the functional and the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLK
set period 10.0
if {$mode eq "shift"} {
  set period 40.0
}
create_clock -name clk -period $period [get_ports clk]

# REG_CLK
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_max_fanout 8 [current_design]

# TEST MODE
if {$mode eq "func"} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  # The reset synchronizers are in use in functional operation.
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # Every flop shifts and every clock gate is open in shift mode.
  set_case_analysis 1 [get_ports scan_en]
  # Each reset pin drives its domain past the synchronizer in shift mode.
  set_case_analysis 1 [get_ports scan_mode]
}

# Constraints that name a missing port and leave most endpoints unconstrained, a known bad input for
# flow/check_constraints.tcl
create_clock -name clk_core -period 8.33 [get_ports clk_core]
set_input_delay -clock clk_core 3.3 [get_ports s_axis_data*]

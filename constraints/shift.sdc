# kestrel_dbf scan shift at 25 MHz

# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode opens every clock gate and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses both reset synchronizers, so the reset ports reach every flop directly.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# every port at 40% of the shift period
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn scan_in[7]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]
set core_inputs [get_ports {s_axis_* frame_sync core_rst_n bist_en bist_sel* bist_a_men bist_a_wen bist_a_ren
    bist_a_addr* bist_a_din* bist_b_men bist_b_ren bist_b_addr* scan_en test_mode scan_in[0] scan_in[1]
    scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {m_axis_* bist_a_dout* bist_b_dout* scan_out[0] scan_out[1] scan_out[2]
    scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$apb_outside -max 16.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 16.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# resets
# The resets are held inactive while a chain shifts and change only between shift bursts, so their
# paths are bounded to one shift period instead of timed against an edge.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
# No hold relation exists for an asynchronous reset.
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# clock domain crossings
# Each chain stays within one clock, and the remaining pclk to clk_core paths end at synchronizers or
# held data, so they are bounded to one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# Hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# The clk_core to pclk paths end at synchronizers or held read data, so they are bounded to one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

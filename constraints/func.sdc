# kestrel_dbf functional mode

# clocks
create_clock -name clk_core -period 8.33 [get_ports clk_core]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is off in functional mode, so every flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use outside test mode.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {s_axis_* m_axis_*}]
set_load 0.015 [get_ports {clk_core core_rst_n pclk presetn frame_sync apb_* bist_* scan_* test_mode}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# west edge, subband input
set_input_delay {*}$core_outside -max 3.3 [get_ports s_axis_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports s_axis_*]

# east edge, aligned output
set_output_delay {*}$core_outside -max 3.75 [get_ports m_axis_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports m_axis_*]

# APB on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# frame sync
set_input_delay {*}$core_outside -max 4.2 [get_ports frame_sync]
set_input_delay {*}$core_outside -min 0.0 [get_ports frame_sync]

# BIST bus and test controls on clk_core
set core_inputs [get_ports {bist_en bist_sel* bist_a_men bist_a_wen bist_a_ren bist_a_addr* bist_a_din*
    bist_b_men bist_b_ren bist_b_addr* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {bist_a_dout* bist_b_dout* scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4.15 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 4.15 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# scan chain 7 holds the pclk registers
set_input_delay {*}$apb_outside -max 4.15 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 4.15 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]

# resets
set_input_delay {*}$core_outside -max 4.15 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside -max 4.15 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0.0 [get_ports presetn]
# Both resets assert asynchronously and are released through a two-flop synchronizer in each domain
# that reads them, so their paths are bounded to one clk_core period instead of timed against an edge.
set_max_delay 8.33 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
# No hold relation exists for an asynchronous reset, the synchronizers resolve it.
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# clock domain crossings
# Every pclk to clk_core path ends at a synchronizer or at held data under the synchronized handshake,
# so it is bounded to one clk_core period.
set_max_delay 8.33 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# Hold between unrelated clocks has no meaning, the handshake keeps held data stable.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# Every clk_core to pclk path ends at a synchronizer or at held read data, so it is bounded to one pclk period.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Hold between unrelated clocks has no meaning, the handshake keeps held data stable.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

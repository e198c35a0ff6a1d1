# CLOCKS
# The tester runs both clock ports at 25 MHz while the chains shift.
create_clock -name core_clk -period 40 [get_ports core_clk]
create_clock -name ref_clk -period 40 [get_ports ref_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# Shift mode: every register takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the port resets drive the registers directly.
set_case_analysis 1 [get_ports test_mode]

source constraints/ces_common.sdc
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ref_outside [at_mean_arrival ref_clk]

# TESTER BUDGETS
# Every data port gets 10 ns of the 40 ns shift period on the tester side,
# against the clock of the chain or register behind it.
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready
  fr_rx_valid fr_rx_path* fr_rx_data* fr_tx_req fr_tx_path*}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid
  fr_tx_valid fr_tx_data* fr_rclk_en*}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$ref_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ref_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ref_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ref_outside -min 0.0 [get_ports {scan_out[7]}]

source constraints/ces_common.sdc
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ref_outside [at_mean_arrival ref_clk]

# SWITCH CORE
set switch_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready}]
set switch_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_outside -max 3.4 $switch_inputs
set_input_delay {*}$core_outside -min 0.0 $switch_inputs
set_output_delay {*}$core_outside -max 3.4 $switch_outputs
set_output_delay {*}$core_outside -min 0.0 $switch_outputs

# FRAMER
set framer_inputs [get_ports {fr_rx_valid fr_rx_path* fr_rx_data* fr_tx_req fr_tx_path*}]
set framer_outputs [get_ports {fr_tx_valid fr_tx_data* fr_rclk_en*}]
set_input_delay {*}$core_outside -max 5.5 $framer_inputs
set_input_delay {*}$core_outside -min 0.0 $framer_inputs
set_output_delay {*}$core_outside -max 5.5 $framer_outputs
set_output_delay {*}$core_outside -min 0.0 $framer_outputs

# SCAN PORTS
# Scan data is only live in shift. In functional timing the ports get the
# switch budget against their chain's clock, which also brings their paths
# under hold repair in the flow. Chain 7 is the ref_clk chain.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3.4 $core_scan
set_input_delay {*}$core_outside -min 0.0 $core_scan
set_output_delay {*}$core_outside -max 3.4 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$ref_outside -max 3.4 [get_ports {scan_in[7]}]
set_input_delay {*}$ref_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ref_outside -max 3.4 [get_ports {scan_out[7]}]
set_output_delay {*}$ref_outside -min 0.0 [get_ports {scan_out[7]}]

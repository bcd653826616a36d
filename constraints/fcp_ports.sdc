# Satinwood-FCP port budgets

# Drive and load every port (loads in fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports xbar_*]

source /opt/signoff/sdc.tcl

# Budget each interface against its clock, which the mode file names for the link
if {$::fcp_mode ni {shift capture}} {

  # Link interface, 40% of the link period
  set link_period [get_property [get_clocks $::fcp_link_clock] period]
  set link_budget [expr {0.4 * $link_period}]
  set link_inputs [get_ports {lnk_rx_valid lnk_rx_data[*] lnk_rx_ctrl[*] lnk_rx_sync lnk_rdy_ack lnk_reset_done lnk_tx_start lnk_tx_lane[*]}]
  set link_outputs [get_ports {lnk_rdy_req lnk_rdy_kind lnk_rdy_lane[*] lnk_reset_req lnk_tx_credit[*]}]
  set outside [at_mean_arrival $::fcp_link_clock]
  set_input_delay {*}$outside -max $link_budget $link_inputs
  set_input_delay {*}$outside -min 0 $link_inputs
  set_output_delay {*}$outside -max $link_budget $link_outputs
  set_output_delay {*}$outside -min 0 $link_outputs

  # Crossbar interface, 470 ps
  set xbar_inputs [get_ports {xbar_ready xbar_lane_ready[*]}]
  set xbar_outputs [get_ports {xbar_valid xbar_data[*] xbar_sof xbar_eof xbar_lane[*] xbar_delim[*] xbar_words[*]}]
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max 470 $xbar_inputs
  set_input_delay {*}$outside -min 0 $xbar_inputs
  set_output_delay {*}$outside -max 470 $xbar_outputs
  set_output_delay {*}$outside -min 0 $xbar_outputs

  # Register port, 3.6 ns
  set reg_inputs [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
  set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
  set outside [at_mean_arrival mgmt_clk]
  set_input_delay {*}$outside -max 3600 $reg_inputs
  set_input_delay {*}$outside -min 0 $reg_inputs
  set_output_delay {*}$outside -max 3600 $reg_outputs
  set_output_delay {*}$outside -min 0 $reg_outputs

} else {

  # Every timed port in shift and capture, 40% of the scan period: the tester drives and strobes every pin on
  # scan_clk in both
  set test_inputs [get_ports {lnk_rx_valid lnk_rx_data[*] lnk_rx_ctrl[*] lnk_rx_sync lnk_rdy_ack lnk_reset_done
                               lnk_tx_start lnk_tx_lane[*] xbar_ready xbar_lane_ready[*] reg_req reg_wr reg_addr[*]
                               reg_wdata[*] scan_in[*]}]
  set test_outputs [get_ports {lnk_rdy_req lnk_rdy_kind lnk_rdy_lane[*] lnk_reset_req lnk_tx_credit[*] xbar_valid
                                xbar_data[*] xbar_sof xbar_eof xbar_lane[*] xbar_delim[*] xbar_words[*] reg_ack
                                reg_rdata[*] scan_out[*]}]
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max 4000 $test_inputs
  set_input_delay {*}$outside -min 0 $test_inputs
  set_output_delay {*}$outside -max 4000 $test_outputs
  set_output_delay {*}$outside -min 0 $test_outputs
}

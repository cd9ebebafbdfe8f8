set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board side of the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# receiver samples, burst and trigger on clk
set receiver_inputs [get_ports {rx_valid rx_sample* rx_burst* trig_pulse trig_prf}]
set_input_delay {*}$clk_outside -max 3.2 $receiver_inputs
set_input_delay {*}$clk_outside -min 0.0 $receiver_inputs

# afc word on clk
set afc_outputs [get_ports {afc_word* afc_update}]
set_output_delay {*}$clk_outside -max 3.2 $afc_outputs
set_output_delay {*}$clk_outside -min 0.0 $afc_outputs

# moment stream on aclk
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$aclk_outside -max 4.0 $stream_inputs
set_input_delay {*}$aclk_outside -min 0.0 $stream_inputs
set_output_delay {*}$aclk_outside -max 4.0 $stream_outputs
set_output_delay {*}$aclk_outside -min 0.0 $stream_outputs

# register port on aclk
set register_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$aclk_outside -max 7.2 $register_inputs
set_input_delay {*}$aclk_outside -min 0.0 $register_inputs
set_output_delay {*}$aclk_outside -max 7.2 $register_outputs
set_output_delay {*}$aclk_outside -min 0.0 $register_outputs

# scan chains, timed against clk
set_input_delay {*}$clk_outside -max 4.0 [get_ports scan_in*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports scan_out*]

# resets
# rst_n keeps a bound of one clk period and no hold check, because it asserts asynchronously and is released through the clk synchronizers.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# no hold check on rst_n, for the same reason
set_false_path -hold -from [get_ports rst_n]
# aresetn keeps a bound of one aclk period and no hold check, because it asserts asynchronously and is released through the aclk synchronizers.
set_max_delay -ignore_clock_latency $aclk_period -from [get_ports aresetn]
# no hold check on aresetn, for the same reason
set_false_path -hold -from [get_ports aresetn]

rtl/rcp_reset_sync.sv
rtl/rcp_clock_gate.sv
rtl/rcp_sram_1p_512x64.sv
rtl/rcp_sram_2p_256x32.sv
rtl/rcp_sincos.sv
rtl/rcp_cordic_iter.sv
rtl/rcp_cordic_pipe.sv
rtl/rcp_log2.sv
rtl/rcp_skid.sv
rtl/rcp_burst_fitter.sv
rtl/rcp_lane_ctrl.sv
rtl/rcp_trip_lane.sv
rtl/rcp_correlator.sv
rtl/rcp_moments.sv
rtl/rcp_unfolder.sv
rtl/rcp_stream_out.sv
rtl/rcp_regs.sv
rtl/sagato_rcp.sv
rtl/sagato_rcp_t1.sv

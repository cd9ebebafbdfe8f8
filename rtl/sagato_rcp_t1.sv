// sagato_rcp_t1: the TRIPS = 1 derivative of sagato_rcp. It keeps first-trip processing only, with the same
// ports, input rate, skid buffer, burst fitter, lane control and release bound (doc/specification.rst,
// "Derivative sagato_rcp_t1"). Every instance name below it starts with u_rcp.
module sagato_rcp_t1 (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  input  logic        rx_valid,
  input  logic [55:0] rx_sample,
  input  logic [27:0] rx_burst,
  input  logic        trig_pulse,
  input  logic        trig_prf,
  output logic [23:0] afc_word,
  output logic        afc_update,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  sagato_rcp #(
    .TRIPS(1)
  ) u_rcp (.*);

endmodule

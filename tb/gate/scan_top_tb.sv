// Scan shift of the top netlist with its slices: the 16 clk chains and the
// clk_cfg chain at once, both clocks at the shift period
module scan_top_tb;
  localparam int CHAINS = 17;
  localparam int HALF_PERIOD = 5000;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // functional inputs held at 0, since shift mode never reads them
  ppc_top dut (
    .clk, .clk_cfg(clk), .rst_n(1'b0), .rst_cfg_n(1'b0),
    .trk_req_valid('0), .trk_req_ready(), .trk_req_track('0), .trk_req_image('0),
    .trk_req_level('0), .trk_req_x('0), .trk_req_y('0),
    .trk_rsp_valid(), .trk_rsp_ready('0), .trk_rsp_track(), .trk_rsp_sample(), .trk_rsp_outside(),
    .axi_arvalid(), .axi_arready(1'b0), .axi_araddr(), .axi_arlen(), .axi_arsize(),
    .axi_arburst(), .axi_arcache(), .axi_arprot(),
    .axi_rvalid(1'b0), .axi_rready(), .axi_rdata('0), .axi_rresp('0), .axi_rlast(1'b0),
    .cfg_req(1'b0), .cfg_ack(), .cfg_write(1'b0), .cfg_addr('0), .cfg_wdata('0), .cfg_rdata(),
    .scan_en(1'b1), .scan_in(scan_in[15:0]), .scan_out(scan_out[15:0]),
    .scan_cfg_in(scan_in[16]), .scan_cfg_out(scan_out[16])
  );

  // The clocks leave X at time 1, after every cell has started to watch them,
  // so that the first rising edge is seen as a clean one.
  initial begin
    #1 clk = 1'b0;
    forever #HALF_PERIOD clk = ~clk;
  end

  gate_scan_recorder #(.CHAINS(CHAINS)) recorder (.clk, .scan_in, .scan_out);
endmodule

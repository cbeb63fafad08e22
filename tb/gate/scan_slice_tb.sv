// Scan shift of the slice netlist: every chain at once, one line a cycle
module scan_slice_tb;
  localparam int CHAINS = 8;
  localparam int HALF_PERIOD = 5000;

  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // functional inputs held at 0, since shift mode never reads them
  ppc_slice dut (
    .clk, .rst_n(1'b0),
    .req_valid(1'b0), .req_credit(), .req_track('0), .req_image('0), .req_level('0),
    .req_x('0), .req_y('0),
    .rsp_valid(), .rsp_credit(1'b0), .rsp_track(), .rsp_sample(), .rsp_outside(),
    .miss_valid(), .miss_credit(1'b0), .miss_line(), .miss_mshr(),
    .fill_valid(1'b0), .fill_mshr('0), .fill_data('0),
    .ctl_wr_valid(1'b0), .ctl_wr_index('0), .ctl_wr_width('0), .ctl_wr_height('0),
    .ctl_invalidate(1'b0), .sts_idle(),
    .scan_en(1'b1), .scan_in, .scan_out
  );

  // The clock leaves X at time 1, after every cell has started to watch it,
  // so that the first rising edge is seen as a clean one.
  initial begin
    #1 clk = 1'b0;
    forever #HALF_PERIOD clk = ~clk;
  end

  gate_scan_recorder #(.CHAINS(CHAINS)) recorder (.clk, .scan_in, .scan_out);
endmodule

// Slice netlist from an unknown start: reset, then idle inputs, with every
// control output checked for unknown values
module xcheck_slice_tb;
  localparam int CLK_LOW = 417;
  localparam int CLK_HIGH = 416;
  localparam int RST_N_CYCLES = 8;
  localparam int FIRST_CHECKED_EDGE = 6;

  logic clk;
  logic rst_n = 1'b0;
  int idle_cycles = 200;

  wire req_credit, rsp_valid, miss_valid, sts_idle;
  wire [7:0] rsp_track;
  wire [15:0] rsp_sample;
  wire rsp_outside;
  wire [22:0] miss_line;
  wire [2:0] miss_mshr;
  wire [7:0] scan_out;

  // Data inputs stay unknown, so that no control output may depend on them
  // while their valid is low.
  ppc_slice dut (
    .clk, .rst_n,
    .req_valid(1'b0), .req_credit, .req_track('x), .req_image('x), .req_level('x),
    .req_x('x), .req_y('x),
    .rsp_valid, .rsp_credit(1'b0), .rsp_track, .rsp_sample, .rsp_outside,
    .miss_valid, .miss_credit(1'b0), .miss_line, .miss_mshr,
    .fill_valid(1'b0), .fill_mshr('x), .fill_data('x),
    .ctl_wr_valid(1'b0), .ctl_wr_index('x), .ctl_wr_width('x), .ctl_wr_height('x),
    .ctl_invalidate(1'b0), .sts_idle,
    .scan_en(1'b0), .scan_in('x), .scan_out
  );

  // The clock leaves X at time 1, after every cell has started to watch it,
  // so that the first rising edge is seen as a clean one.
  initial begin
    #1 clk = 1'b0;
    forever begin
      #CLK_LOW clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  // checked at each falling edge, which is what the next rising edge sees
  int edge_count = 0;
  int faults = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      faults++;
      if (faults <= 20) $display("xcheck: %s = %0h unknown before clk edge %0d (rst_n %b)",
                                 name, value, edge_count + 1, rst_n);
    end
  endtask

  // An unknown start is the premise of the check, so a known one voids it.
  initial begin
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    #2;
    if (!$isunknown({req_credit, rsp_valid, miss_valid, sts_idle})) begin
      $display("xcheck: FAIL, control outputs known before any clock edge, so the start was not unknown");
      $finish;
    end
    repeat (RST_N_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (idle_cycles) @(posedge clk);
    @(negedge clk);
    if ($isunknown({rsp_track, rsp_sample, rsp_outside, miss_line, miss_mshr}))
      $display("xcheck note: data outputs hold unknown bits (rsp_track %h, rsp_sample %h, miss_line %h)",
               rsp_track, rsp_sample, miss_line);
    $display("xcheck note: after reset req_credit %b, rsp_valid %b, miss_valid %b, sts_idle %b",
             req_credit, rsp_valid, miss_valid, sts_idle);
    if (faults == 0) $display("xcheck: pass, control outputs known from clk edge %0d through edge %0d",
                              FIRST_CHECKED_EDGE, edge_count);
    else $display("xcheck: FAIL, %0d unknown control output samples", faults);
    $finish;
  end

  always @(negedge clk) begin
    if (edge_count + 1 >= FIRST_CHECKED_EDGE) begin
      expect_known("req_credit", req_credit);
      expect_known("rsp_valid", rsp_valid);
      expect_known("miss_valid", miss_valid);
      expect_known("sts_idle", sts_idle);
    end
  end
endmodule

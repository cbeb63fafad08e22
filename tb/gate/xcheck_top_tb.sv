// Top netlist with its slices from an unknown start: both resets at once,
// then idle inputs, with every control output checked for unknown values
module xcheck_top_tb;
  localparam int CLK_LOW = 417;
  localparam int CLK_HIGH = 416;
  localparam int CFG_HALF_PERIOD = 5000;
  localparam int CFG_OFFSET = 1234;
  localparam int RST_N_CYCLES = 8;
  localparam int RST_CFG_N_CYCLES = 3;
  localparam int FIRST_CHECKED_EDGE = 6;
  localparam int LAST_CFG_ACK_EDGE = 2;

  logic clk;
  logic clk_cfg;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  int idle_cycles = 200;

  wire [5:0] trk_req_ready, trk_rsp_valid, trk_rsp_outside;
  wire [47:0] trk_rsp_track;
  wire [95:0] trk_rsp_sample;
  wire axi_arvalid, axi_rready, cfg_ack;
  wire [39:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize, axi_arprot;
  wire [1:0] axi_arburst;
  wire [3:0] axi_arcache;
  wire [31:0] cfg_rdata;
  wire [15:0] scan_out;
  wire scan_cfg_out;

  // Data inputs stay unknown, so that no control output may depend on them
  // while their valid is low. The tracker and the memory are ready.
  ppc_top dut (
    .clk, .clk_cfg, .rst_n, .rst_cfg_n,
    .trk_req_valid('0), .trk_req_ready, .trk_req_track('x), .trk_req_image('x),
    .trk_req_level('x), .trk_req_x('x), .trk_req_y('x),
    .trk_rsp_valid, .trk_rsp_ready('1), .trk_rsp_track, .trk_rsp_sample, .trk_rsp_outside,
    .axi_arvalid, .axi_arready(1'b1), .axi_araddr, .axi_arlen, .axi_arsize,
    .axi_arburst, .axi_arcache, .axi_arprot,
    .axi_rvalid(1'b0), .axi_rready, .axi_rdata('x), .axi_rresp('x), .axi_rlast('x),
    .cfg_req(1'b0), .cfg_ack, .cfg_write('x), .cfg_addr('x), .cfg_wdata('x), .cfg_rdata,
    .scan_en(1'b0), .scan_in('x), .scan_out, .scan_cfg_in(1'bx), .scan_cfg_out
  );

  // The clocks leave X at time 1, after every cell has started to watch them,
  // so that the first rising edge is seen as a clean one.
  initial begin
    #1 clk = 1'b0;
    forever begin
      #CLK_LOW clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  initial begin
    #1 clk_cfg = 1'b0;
    #CFG_OFFSET;
    forever #CFG_HALF_PERIOD clk_cfg = ~clk_cfg;
  end

  int edge_count = 0;
  int cfg_edge_count = 0;
  int faults = 0;
  always @(posedge clk) edge_count <= edge_count + 1;
  always @(posedge clk_cfg) cfg_edge_count <= cfg_edge_count + 1;

  task automatic report(string text);
    faults++;
    if (faults <= 20) $display("xcheck: %s", text);
  endtask

  task automatic expect_known(string name, logic [63:0] value, string where);
    if ($isunknown(value)) report($sformatf("%s = %0h unknown before %s", name, value, where));
  endtask

  // An unknown start is the premise of the check, so a known one voids it.
  initial begin
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    #2;
    if (!$isunknown({trk_req_ready, trk_rsp_valid, axi_arvalid, axi_rready, cfg_ack})) begin
      $display("xcheck: FAIL, control outputs known before any clock edge, so the start was not unknown");
      $finish;
    end
  end

  initial begin
    repeat (RST_N_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    repeat (RST_CFG_N_CYCLES) @(posedge clk_cfg);
    #CFG_HALF_PERIOD rst_cfg_n = 1'b1;
  end

  // clk side, sampled at each falling edge for the next rising edge. While
  // rst_n is low from the sixth edge on, the tracker and AXI handshakes are low.
  always @(negedge clk) begin
    if (edge_count + 1 >= FIRST_CHECKED_EDGE) begin
      automatic string where = $sformatf("clk edge %0d (rst_n %b, rst_cfg_n %b)", edge_count + 1, rst_n, rst_cfg_n);
      expect_known("trk_req_ready", trk_req_ready, where);
      expect_known("trk_rsp_valid", trk_rsp_valid, where);
      expect_known("axi_arvalid", axi_arvalid, where);
      expect_known("axi_rready", axi_rready, where);
      expect_known("axi_ar constants", {axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot}, where);
      if (!rst_n && {trk_req_ready, trk_rsp_valid, axi_arvalid, axi_rready} !== '0)
        report($sformatf("handshake high in reset before %s", where));
    end
  end

  // clk_cfg side: an acknowledge may still rise at the first two edges of
  // its reset, and is low from the third on.
  always @(negedge clk_cfg) begin
    if (cfg_edge_count >= LAST_CFG_ACK_EDGE + 1) begin
      automatic string where = $sformatf("clk_cfg edge %0d (rst_n %b, rst_cfg_n %b)", cfg_edge_count + 1, rst_n, rst_cfg_n);
      expect_known("cfg_ack", cfg_ack, where);
      if (!rst_cfg_n && cfg_ack !== 1'b0) report($sformatf("cfg_ack high in reset before %s", where));
    end
  end

  // idle after both resets
  initial begin
    wait (rst_n && rst_cfg_n);
    repeat (idle_cycles) @(posedge clk);
    @(negedge clk);
    if ($isunknown({trk_rsp_track, trk_rsp_sample, trk_rsp_outside, axi_araddr, cfg_rdata}))
      $display("xcheck note: data outputs hold unknown bits (trk_rsp_sample %h, axi_araddr %h, cfg_rdata %h)",
               trk_rsp_sample, axi_araddr, cfg_rdata);
    $display("xcheck note: after reset trk_req_ready %b, trk_rsp_valid %b, axi_arvalid %b, axi_rready %b, cfg_ack %b",
             trk_req_ready, trk_rsp_valid, axi_arvalid, axi_rready, cfg_ack);
    if (faults == 0) $display("xcheck: pass, control outputs known from clk edge %0d through edge %0d",
                              FIRST_CHECKED_EDGE, edge_count);
    else $display("xcheck: FAIL, %0d unknown or active control output samples", faults);
    $finish;
  end
endmodule

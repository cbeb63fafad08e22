// Register port bridge between clk_cfg and clk.
//
// The clk_cfg side takes the host's access into hold registers and raises an
// internal request, which crosses to clk through a two-flop synchronizer. The
// clk side copies the held access, performs it in the register file and
// raises its acknowledge, which crosses back the same way and loads cfg_rdata
// from the register file's read data. Address, data and read data cross as
// qualified data that stay stable while the synchronized control is high.

module ppc_cfg_bridge (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data,

  input  logic        scan_en
);

  // clk_cfg side
  logic        cfg_reset_n;
  logic        bridge_req;
  logic        ack_sync;
  logic        host_start;
  logic        host_done;
  logic        host_write;
  logic [11:2] host_addr;
  logic [31:0] host_wdata;
  logic        host_clk;
  logic        rdata_clk;
  logic        bridge_ack;

  ppc_sync #(.WIDTH(1)) u_cfg_reset_sync (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (rst_cfg_n),
    .q     (cfg_reset_n)
  );

  ppc_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk_cfg),
    .rst_n (cfg_reset_n),
    .d     (bridge_ack),
    .q     (ack_sync)
  );

  // A new access waits until the clk side has dropped the previous acknowledge
  assign host_start = cfg_req && !bridge_req && !cfg_ack && !ack_sync;
  assign host_done  = bridge_req && ack_sync;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      bridge_req <= 1'b0;
      cfg_ack    <= 1'b0;
    end else begin
      if (host_start)
        bridge_req <= 1'b1;
      else if (host_done)
        bridge_req <= 1'b0;
      if (host_done)
        cfg_ack <= 1'b1;
      else if (!cfg_req)
        cfg_ack <= 1'b0;
    end
  end

  ppc_clock_gate u_host_gate (
    .clk         (clk_cfg),
    .enable      (host_start),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  // Byte address bits [1:0] are ignored
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0] unused_byte_offset;
  assign unused_byte_offset = cfg_addr[1:0];
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge host_clk) begin
    host_write <= cfg_write;
    host_addr  <= cfg_addr[11:2];
    host_wdata <= cfg_wdata;
  end

  ppc_clock_gate u_rdata_gate (
    .clk         (clk_cfg),
    .enable      (host_done),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    cfg_rdata <= read_data;

  // clk side
  logic       req_sync;
  logic       capture;
  logic       capture_q;
  logic       busy;
  logic [4:0] settle_count;
  logic       settled;
  logic       access_clk;

  ppc_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_req),
    .q     (req_sync)
  );

  // After a clk reset a request may still be the one whose acknowledge the
  // clk_cfg side is about to take. Wait 31 cycles, which with the reset
  // itself outlast the 3 clk_cfg cycles that take, so that the access is not
  // repeated and read_data is not reloaded under it.
  // The access is performed one cycle after it is copied, so that the register
  // file can check the copied write data in a cycle of its own.
  assign settled = &settle_count;
  assign capture = req_sync && !busy && settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      busy         <= 1'b0;
      capture_q    <= 1'b0;
      access_valid <= 1'b0;
      bridge_ack   <= 1'b0;
    end else begin
      if (!settled)
        settle_count <= settle_count + 5'd1;
      busy         <= req_sync && (busy || capture);
      capture_q    <= capture;
      access_valid <= capture_q;
      bridge_ack   <= req_sync && (bridge_ack || access_valid);
    end
  end

  ppc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= host_write;
    access_addr  <= host_addr;
    access_wdata <= host_wdata;
  end

endmodule

// AXI4 read master for whole lines.
//
// Line addresses wait in a 48-entry queue, one per coalescer entry, and are
// issued from the address pin register as two-beat bursts while fewer than
// 32 reads are outstanding. Each issued read is copied from the pin register
// into a 32-entry in-order table in the next cycle, so the head of the table
// names the coalescer entry of the next burst on the R channel. Beats leave
// the R pin registers with their beat number, and the burst's entry and
// address are registered on beat 0.

module ppc_axi_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [5:0]   in_index,
  input  logic [33:0]  in_address,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  output logic         beat_valid,
  output logic         beat_second,
  output logic [255:0] beat_data,
  output logic [5:0]   burst_index,
  output logic         close_valid,
  output logic [5:0]   close_index,

  output logic         error_valid,
  output logic [33:0]  error_address,

  output logic         idle
);

  // The assertions hold from the first full reset on, so that a random
  // power-up state is not judged. A reset pipeline that starts at random can
  // show a few cycles of reset, so six in a row are needed; the synchronized
  // reset of the shortest legal pulse lasts seven. Synthesis drops these
  // registers, which drive nothing.
  logic [2:0] reset_cycles;
  logic       checks_armed;

  initial begin
    reset_cycles = '0;
    checks_armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      reset_cycles <= '0;
    else if (reset_cycles != 3'd6)
      reset_cycles <= reset_cycles + 3'd1;
    if (reset_cycles == 3'd6)
      checks_armed <= 1'b1;
  end

  localparam int QUEUE_DEPTH = 48;
  localparam int TABLE_DEPTH = 32;

  // Fixed burst: two beats of 32 bytes, INCR, normal non-cacheable bufferable
  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot  = 3'b000;

  // Address queue
  logic [39:0] queue_entry [QUEUE_DEPTH];
  logic [5:0]  queue_write_ptr;
  logic [47:0] queue_read_one_hot;
  logic [5:0]  queue_count;
  logic [39:0] queue_head;
  logic        issue;
  logic        issue_slot;
  logic        can_issue;
  logic [5:0]  count_in;
  logic [5:0]  count_if_slot;

  // axi_arready comes late from its pin, so both next counts are formed
  // without it, and the issue slot that it opens only selects between them.
  assign count_in      = queue_count + {5'b0, in_valid};
  assign count_if_slot = count_in - {5'b0, can_issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr    <= '0;
      queue_read_one_hot <= QUEUE_DEPTH'(1);
      queue_count        <= '0;
    end else begin
      if (in_valid)
        queue_write_ptr <= queue_write_ptr == 6'(QUEUE_DEPTH - 1) ? 6'd0 : queue_write_ptr + 6'd1;
      if (issue)
        queue_read_one_hot <= {queue_read_one_hot[QUEUE_DEPTH-2:0], queue_read_one_hot[QUEUE_DEPTH-1]};
      queue_count <= issue_slot ? count_if_slot : count_in;
    end
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    logic        entry_clk;
    logic [39:0] entry_q;

    ppc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid && queue_write_ptr == 6'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_q <= {in_index, in_address};

    assign queue_entry[k] = entry_q;
  end

  // The read side keeps a one-hot pointer to shorten the path to the pins
  always_comb begin
    queue_head = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++)
      if (queue_read_one_hot[k])
        queue_head = queue_head | queue_entry[k];
  end

  // Address pin register
  logic [5:0] outstanding;
  logic       address_clk;
  logic [5:0] issue_index;
  logic       issued;

  assign issue_slot = !axi_arvalid || axi_arready;
  assign can_issue  = queue_count != 6'd0 && outstanding != 6'(TABLE_DEPTH);
  assign issue      = issue_slot && can_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      issued      <= 1'b0;
    end else begin
      if (!axi_arvalid || axi_arready)
        axi_arvalid <= issue;
      issued <= issue;
    end
  end

  ppc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    axi_araddr  <= {queue_head[33:0], 6'b0};
    issue_index <= queue_head[39:34];
  end

  // In-order table of issued reads. The first beat can reach the R pin
  // registers no earlier than the cycle after the table write.
  logic [39:0] table_entry [TABLE_DEPTH];
  logic [4:0]  table_write_ptr;
  logic [4:0]  table_read_ptr;
  logic        retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write_ptr <= '0;
      table_read_ptr  <= '0;
      outstanding     <= '0;
    end else begin
      if (issued)
        table_write_ptr <= table_write_ptr + 5'd1;
      if (retire)
        table_read_ptr <= table_read_ptr + 5'd1;
      outstanding <= outstanding + {5'b0, issue} - {5'b0, retire};
    end
  end

  for (genvar k = 0; k < TABLE_DEPTH; k++) begin : g_table
    logic        entry_clk;
    logic [39:0] entry_q;

    ppc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (issued && table_write_ptr == 5'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_q <= {issue_index, axi_araddr[39:6]};

    assign table_entry[k] = entry_q;
  end

  // Read data pin registers
  logic [1:0] beat_resp;
  logic       beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready  <= 1'b0;
      beat_valid  <= 1'b0;
      beat_second <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      beat_valid <= axi_rvalid && axi_rready;
      if (beat_valid)
        beat_second <= !beat_second;
    end
  end

  // Read data pin registers, loaded at every edge. Only a beat with
  // beat_valid is ever read from them, and a clock gate enabled from the
  // axi_rvalid pin sat ahead of the mean clock arrival by up to 300 ps, which
  // missed its enable by 92 ps in the routed top.
  always_ff @(posedge clk) begin
    beat_data <= axi_rdata;
    beat_resp <= axi_rresp;
    beat_last <= axi_rlast;
  end

  // Burst entry and error, taken from the table head on beat 0
  logic [33:0] burst_address;
  logic        burst_error;
  logic        burst_clk;
  logic [39:0] table_head;

  assign table_head = table_entry[table_read_ptr];
  assign retire     = beat_valid && beat_second;

  // The coalescer closes the burst's entry on beat 0 and takes its requesters
  assign close_valid = beat_valid && !beat_second;
  assign close_index = table_head[39:34];

  ppc_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (beat_valid && !beat_second),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    burst_index   <= table_head[39:34];
    burst_address <= table_head[33:0];
    burst_error   <= beat_resp != 2'b00;
  end

  assign error_valid   = retire && (burst_error || beat_resp != 2'b00);
  assign error_address = burst_address;

  assign idle = queue_count == 6'd0 && !axi_arvalid && outstanding == 6'd0;

  // Checks. They stay off while the reset is unknown, as it is in the
  // first cycles of a four-state simulation.
  address_queue_no_overflow: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    in_valid |-> (queue_count < 6'(QUEUE_DEPTH) || issue));

  inorder_table_no_overflow: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    outstanding <= 6'(TABLE_DEPTH));

  read_beat_expected: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    beat_valid |-> outstanding != 6'd0);

  read_last_on_second_beat: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    beat_valid |-> beat_last == beat_second);

endmodule

// Miss FIFOs of the six slices and their round-robin arbiter.
//
// Each slice's miss port is registered at the east strip and written into a
// 4-entry FIFO that the slice's 4 miss credits keep from overflowing. One
// non-empty FIFO is picked a cycle in round-robin order and its head goes to
// the output register for the coalescer. Every entry that leaves FIFO i sends
// one registered miss_credit[i] pulse back to slice i.

module ppc_miss_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [5:0]   miss_valid,
  input  logic [137:0] miss_line,
  input  logic [17:0]  miss_mshr,
  output logic [5:0]   miss_credit,

  output logic         out_valid,
  output logic [2:0]   out_slice,
  output logic [22:0]  out_line,
  output logic [2:0]   out_mshr,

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

  localparam int SLICES = 6;
  localparam int DEPTH  = 4;

  // Input registers
  logic [SLICES-1:0] in_valid;
  logic [22:0]       in_line [SLICES];
  logic [2:0]        in_mshr [SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= '0;
    else
      in_valid <= miss_valid;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      in_line[s] <= miss_line[23*s +: 23];
      in_mshr[s] <= miss_mshr[3*s +: 3];
    end
  end

  // Per-slice FIFOs
  logic [SLICES-1:0] fifo_nonempty;
  logic [SLICES-1:0] grant;
  logic [25:0]       fifo_head [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_fifo
    logic [1:0]  write_ptr;
    logic [1:0]  read_ptr;
    logic [2:0]  count;
    logic [2:0]  count_next;
    logic        nonempty;
    logic [25:0] entry [DEPTH];

    // The flag is kept apart from the count to shorten the grant path
    assign count_next = count + {2'b00, in_valid[s]} - {2'b00, grant[s]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
        nonempty  <= 1'b0;
      end else begin
        if (in_valid[s])
          write_ptr <= write_ptr + 2'd1;
        if (grant[s])
          read_ptr <= read_ptr + 2'd1;
        count    <= count_next;
        nonempty <= count_next != 3'd0;
      end
    end

    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
      logic        entry_clk;
      logic [25:0] entry_q;

      ppc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (in_valid[s] && write_ptr == 2'(k)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk)
        entry_q <= {in_line[s], in_mshr[s]};

      assign entry[k] = entry_q;
    end

    assign fifo_head[s]     = entry[read_ptr];
    assign fifo_nonempty[s] = nonempty;

    // The checks stay off while the reset is unknown, as it is in the first
    // cycles of a four-state simulation
    miss_fifo_no_overflow: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      in_valid[s] |-> (count < 3'd4 || grant[s]));

    miss_fifo_no_underflow: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      grant[s] |-> count != 3'd0);
  end

  // Round robin, starting after the last grant
  logic [SLICES-1:0] last_grant;
  logic [SLICES-1:0] after_last;
  logic [SLICES-1:0] first_after;
  logic [SLICES-1:0] first_any;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      after_last[s] = seen;
      seen          = seen | last_grant[s];
    end
  end

  always_comb begin
    logic [SLICES-1:0] candidates;
    logic              found_after;
    logic              found_any;
    candidates  = fifo_nonempty & after_last;
    found_after = 1'b0;
    found_any   = 1'b0;
    first_after = '0;
    first_any   = '0;
    for (int s = 0; s < SLICES; s++) begin
      first_after[s] = candidates[s] & ~found_after;
      found_after    = found_after | candidates[s];
      first_any[s]   = fifo_nonempty[s] & ~found_any;
      found_any      = found_any | fifo_nonempty[s];
    end
  end

  assign grant = |first_after ? first_after : first_any;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_grant <= 6'b100000;
    else if (|grant)
      last_grant <= grant;
  end

  // Output register and credits
  logic [2:0]  grant_index;
  logic [25:0] grant_head;
  logic        out_clk;

  always_comb begin
    grant_index = '0;
    grant_head  = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s])
        grant_index = 3'(s);
      grant_head = grant_head | ({26{grant[s]}} & fifo_head[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      miss_credit <= '0;
    end else begin
      out_valid   <= |grant;
      miss_credit <= grant;
    end
  end

  ppc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (|grant),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_slice <= grant_index;
    out_line  <= grant_head[25:3];
    out_mshr  <= grant_head[2:0];
  end

  assign idle = ~|in_valid & ~|fifo_nonempty & ~out_valid;

  grant_one_hot: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (grant & (grant - 6'd1)) == 6'd0);

endmodule

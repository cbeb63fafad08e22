// Pending-fetch buffer with its replay staging register.
//
// An entry holds a request that waits for MSHRs (its wait mask) or for the
// older entry of its track (its link). The lowest ready entry moves into the
// staging register, from which it replays into stage A, and at that edge the
// entry is freed and the links to it are cleared. The staged replay still
// pins its ways, and no new request can pass it, so a track keeps its order.

module ppc_pfb #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]       search_track,
  output logic [DEPTH-1:0] search_hit,
  input  logic [DEPTH-1:0] tail_hit,

  input  logic        enqueue_valid,
  input  logic [29:0] enqueue_side,
  input  logic [3:0]  enqueue_ce,
  input  logic [27:0] enqueue_addr,
  input  logic [7:0]  enqueue_wait,
  output logic        free_any,
  output logic [DEPTH-1:0] write,
  output logic [DEPTH-1:0] freed,

  input  logic        wake_valid,
  input  logic [2:0]  wake_mshr,

  output logic        replay_valid,
  output logic [29:0] replay_side,
  output logic [3:0]  replay_ce,
  output logic [27:0] replay_addr,
  input  logic        replay_take,

  input  logic [15:0] pin_set,
  output logic [15:0] pinned,

  output logic        empty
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

  localparam int INDEX_BITS = $clog2(DEPTH);

  // Entry state
  logic [DEPTH-1:0]      valid;
  logic [DEPTH-1:0]      tail;
  logic [DEPTH-1:0]      link_valid;
  logic [INDEX_BITS-1:0] link       [DEPTH];
  logic [7:0]            wait_mask  [DEPTH];
  logic [29:0]           side       [DEPTH];
  logic [3:0]            ce         [DEPTH];
  logic [27:0]           addr       [DEPTH];

  // Same-track search
  logic [INDEX_BITS-1:0] track_tail;

  always_comb begin
    track_tail = '0;
    for (int e = 0; e < DEPTH; e++) begin
      search_hit[e] = valid[e] && tail[e] && side[e][29:22] == search_track;
      if (tail_hit[e])
        track_tail = INDEX_BITS'(e);
    end
  end

  // Lowest free entry
  logic [DEPTH-1:0] free_onehot;

  always_comb begin
    logic below;
    below = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      free_onehot[e] = !valid[e] && !below;
      below          = below || !valid[e];
    end
  end

  assign free_any = !(&valid);
  assign write    = enqueue_valid ? free_onehot : '0;

  // Lowest ready entry into staging
  logic [DEPTH-1:0]      ready;
  logic [DEPTH-1:0]      choose_onehot;
  logic [INDEX_BITS-1:0] choose_index;
  logic                  stage_load;

  always_comb begin
    logic below;
    below        = 1'b0;
    choose_index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      ready[e]         = valid[e] && wait_mask[e] == 8'd0 && !link_valid[e];
      choose_onehot[e] = ready[e] && !below;
      below            = below || ready[e];
      if (choose_onehot[e])
        choose_index = INDEX_BITS'(e);
    end
  end

  assign stage_load = (!replay_valid || replay_take) && |ready;
  assign freed      = stage_load ? choose_onehot : '0;

  // Wake-up mask
  // A merge into the MSHR that is woken in this cycle takes no wait bit.
  logic [7:0] wake;

  assign wake = wake_valid ? 8'(1) << wake_mshr : 8'd0;

  // Entry update
  logic                  new_link_valid;

  assign new_link_valid = |(tail_hit & ~freed);

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= (valid & ~freed) | write;
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [29:0] entry_side;
    logic [3:0]  entry_ce;
    logic [27:0] entry_addr;

    always_ff @(posedge clk) begin
      if (write[e]) begin
        wait_mask[e]  <= enqueue_wait & ~wake;
        link_valid[e] <= new_link_valid;
        link[e]       <= track_tail;
        tail[e]       <= 1'b1;
      end else begin
        wait_mask[e] <= wait_mask[e] & ~wake;
        if (stage_load && link[e] == choose_index)
          link_valid[e] <= 1'b0;
        if (enqueue_valid && tail_hit[e])
          tail[e] <= 1'b0;
      end
    end

    ppc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_side <= enqueue_side;
      entry_ce   <= enqueue_ce;
      entry_addr <= enqueue_addr;
    end

    assign side[e] = entry_side;
    assign ce[e]   = entry_ce;
    assign addr[e] = entry_addr;
  end

  // Staging register
  logic        stage_clk;
  logic [29:0] choose_side;
  logic [3:0]  choose_ce;
  logic [27:0] choose_addr;

  always_comb begin
    choose_side = '0;
    choose_ce   = '0;
    choose_addr = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (choose_onehot[e]) begin
        choose_side = choose_side | side[e];
        choose_ce   = choose_ce | ce[e];
        choose_addr = choose_addr | addr[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_valid <= 1'b0;
    else if (!replay_valid || replay_take)
      replay_valid <= |ready;
  end

  ppc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    replay_side <= choose_side;
    replay_ce   <= choose_ce;
    replay_addr <= choose_addr;
  end

  // Pinned ways of the sets asked for
  // Bank address bits [6:3] hold the set and [2:1] the way.
  always_comb begin
    pinned = '0;
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 4; b++) begin
        if (replay_valid && replay_ce[b] && replay_addr[7*b+3 +: 4] == pin_set[4*c +: 4])
          pinned[{2'(c), replay_addr[7*b+1 +: 2]}] = 1'b1;
        for (int e = 0; e < DEPTH; e++) begin
          if (valid[e] && ce[e][b] && addr[e][7*b+3 +: 4] == pin_set[4*c +: 4])
            pinned[{2'(c), addr[e][7*b+1 +: 2]}] = 1'b1;
        end
      end
    end
  end

  assign empty = !(|valid) && !replay_valid;

  // Checks
  a_pfb_enqueue_free: assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) enqueue_valid |-> free_any
  );

  a_pfb_one_tail: assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (search_hit & (search_hit - 1'b1)) == '0
  );

  a_pfb_tail_live: assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (tail_hit & ~(valid & tail)) == '0
  );

endmodule

// Table of the 48 lines outstanding at the top.
//
// A miss from the arbiter is compared with every entry in the first cycle and
// joins or allocates an entry in the second. An entry keeps its line ID, a
// requester mask of slices and each requester's MSHR number. It closes when
// the first beat of its read arrives: its requesters are then copied into the
// broadcast register, and a later miss on its line allocates a new entry, so
// the late requester still gets its own fill. The entry is freed in the cycle
// its fill is registered for broadcast.

module ppc_coalescer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        miss_valid,
  input  logic [2:0]  miss_slice,
  input  logic [22:0] miss_line,
  input  logic [2:0]  miss_mshr,

  output logic        alloc_valid,
  output logic [5:0]  alloc_index,
  output logic [22:0] alloc_line,

  input  logic        close_valid,
  input  logic [5:0]  close_index,
  input  logic        bcast_valid,
  input  logic [5:0]  bcast_index,
  output logic [5:0]  bcast_mask,
  output logic [17:0] bcast_mshr,

  output logic        idle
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

  localparam int ENTRIES = 48;
  localparam int SLICES  = 6;

  // Lowest set bit, in groups of eight to keep the tree shallow
  function automatic logic [6:0] lowest_set(input logic [ENTRIES-1:0] bits);
    logic [5:0] group_any;
    logic [2:0] group_index [6];
    logic [6:0] result;
    for (int g = 0; g < 6; g++) begin
      group_any[g]   = |bits[8*g +: 8];
      group_index[g] = '0;
      for (int i = 7; i >= 0; i--)
        if (bits[8*g + i])
          group_index[g] = 3'(i);
    end
    result = '0;
    for (int g = 5; g >= 0; g--)
      if (group_any[g])
        result = {1'b1, 3'(g), group_index[g]};
    return result;
  endfunction

  function automatic logic [5:0] encode(input logic [ENTRIES-1:0] one_hot);
    logic [5:0] index;
    index = '0;
    for (int k = 0; k < ENTRIES; k++)
      if (one_hot[k])
        index = index | 6'(k);
    return index;
  endfunction

  function automatic logic [ENTRIES-1:0] decode(input logic [5:0] index);
    logic [ENTRIES-1:0] one_hot;
    for (int k = 0; k < ENTRIES; k++)
      one_hot[k] = index == 6'(k);
    return one_hot;
  endfunction

  // Entries
  logic [ENTRIES-1:0] entry_valid;
  logic [22:0]        entry_line [ENTRIES];
  logic [5:0]         entry_mask [ENTRIES];
  logic [17:0]        entry_mshr [ENTRIES];

  // Compare stage
  logic [ENTRIES-1:0] match;
  logic               forward;
  logic               decide_valid;
  logic [2:0]         decide_slice;
  logic [22:0]        decide_line;
  logic [2:0]         decide_mshr;
  logic [ENTRIES-1:0] decide_match;
  logic               decide_forward;
  logic               decide_clk;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++)
      match[k] = entry_valid[k] && entry_line[k] == miss_line;
  end

  // The decide stage writes its entry at the end of this cycle, after the
  // compare has read the table, so a miss to the same line takes its target.
  assign forward = decide_valid && decide_line == miss_line;

  always_ff @(posedge clk) begin
    if (!rst_n)
      decide_valid <= 1'b0;
    else
      decide_valid <= miss_valid;
  end

  ppc_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (miss_valid),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_slice   <= miss_slice;
    decide_line    <= miss_line;
    decide_mshr    <= miss_mshr;
    decide_match   <= match;
    decide_forward <= forward;
  end

  // Decide stage
  logic [ENTRIES-1:0] bcast_one_hot;
  logic [ENTRIES-1:0] match_live;
  logic [5:0]         last_target;
  logic               forward_blocked;
  logic               join_entry;
  logic               alloc;
  logic [ENTRIES-1:0] join_one_hot;
  logic [ENTRIES-1:0] alloc_one_hot;
  logic [5:0]         target;
  logic [5:0]         free_index;
  logic               free_found;
  logic [SLICES-1:0]  slice_one_hot;

  logic [ENTRIES-1:0] close_one_hot;
  logic [ENTRIES-1:0] entry_closed;

  assign bcast_one_hot   = bcast_valid ? decode(bcast_index) : '0;
  assign close_one_hot   = close_valid ? decode(close_index) : '0;
  assign match_live      = decide_match & entry_valid & ~entry_closed & ~close_one_hot;
  assign forward_blocked = entry_closed[last_target] || (close_valid && close_index == last_target);

  assign join_entry = decide_valid && (decide_forward ? !forward_blocked : |match_live);
  assign alloc      = decide_valid && !join_entry;

  always_comb begin
    join_one_hot = '0;
    if (join_entry)
      join_one_hot = decide_forward ? decode(last_target) : match_live;
  end

  assign alloc_one_hot = alloc ? decode(free_index) : '0;

  always_comb begin
    if (!join_entry)
      target = free_index;
    else if (decide_forward)
      target = last_target;
    else
      target = encode(match_live);
  end

  always_ff @(posedge clk) begin
    if (decide_valid)
      last_target <= target;
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++)
      slice_one_hot[s] = decide_slice == 3'(s);
  end

  // Next free entry, with and without this cycle's allocation
  logic [ENTRIES-1:0] free_after;
  logic [6:0]         free_first;
  logic [6:0]         free_second;

  assign free_after  = ~entry_valid | bcast_one_hot;
  assign free_first  = lowest_set(free_after);
  assign free_second = lowest_set(free_after & ~decode(free_index));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_index <= '0;
      free_found <= 1'b1;
    end else begin
      free_index <= alloc ? free_second[5:0] : free_first[5:0];
      free_found <= alloc ? free_second[6] : free_first[6];
    end
  end

  // Entry update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      entry_closed <= '0;
    end else begin
      entry_valid  <= (entry_valid & ~bcast_one_hot) | alloc_one_hot;
      entry_closed <= (entry_closed | close_one_hot) & ~bcast_one_hot;
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic        line_clk;
    logic        requester_clk;
    logic [22:0] line_q;
    logic [5:0]  mask_q;
    logic [17:0] mshr_q;

    ppc_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (alloc_one_hot[k]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk)
      line_q <= decide_line;

    ppc_clock_gate u_requester_gate (
      .clk         (clk),
      .enable      (alloc_one_hot[k] | join_one_hot[k]),
      .test_enable (scan_en),
      .gated_clk   (requester_clk)
    );

    always_ff @(posedge requester_clk) begin
      mask_q <= (alloc_one_hot[k] ? 6'b0 : mask_q) | slice_one_hot;
      for (int s = 0; s < SLICES; s++)
        if (slice_one_hot[s])
          mshr_q[3*s +: 3] <= decide_mshr;
    end

    assign entry_line[k] = line_q;
    assign entry_mask[k] = mask_q;
    assign entry_mshr[k] = mshr_q;
  end

  // Outputs
  assign alloc_valid = alloc;
  assign alloc_index = free_index;
  assign alloc_line  = decide_line;

  // Requesters of the closing entry, copied on beat 0 so that the broadcast
  // register is loaded from a register and not through the table's mux
  logic [5:0]  close_mask;
  logic [17:0] close_mshr;
  logic        snapshot_clk;

  always_comb begin
    close_mask = '0;
    close_mshr = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (close_index == 6'(k)) begin
        close_mask = close_mask | entry_mask[k];
        close_mshr = close_mshr | entry_mshr[k];
      end
    end
  end

  ppc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (close_valid),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    bcast_mask <= close_mask;
    bcast_mshr <= close_mshr;
  end

  assign idle = ~|entry_valid & ~decide_valid;

  // Checks. They stay off while the reset is unknown, as it is in the
  // first cycles of a four-state simulation.
  coalescer_never_full: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    alloc |-> free_found && !entry_valid[free_index]);

  coalescer_match_one_hot: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    (match_live & (match_live - 48'd1)) == '0);

  coalescer_join_new_requester: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    join_entry |-> (entry_mask[target] & slice_one_hot) == '0);

  coalescer_broadcast_valid: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    bcast_valid |-> entry_valid[bcast_index] && entry_closed[bcast_index]);

  coalescer_close_valid: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    close_valid |-> entry_valid[close_index] && !entry_closed[close_index]);

  coalescer_broadcast_range: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    bcast_valid |-> bcast_index < 6'd48);

  coalescer_alloc_range: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    alloc |-> free_index < 6'd48);

endmodule

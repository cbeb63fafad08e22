// Stage D: hit or miss per corner, MSHR merge and allocation, and the PFB.
//
// The D register holds one request, and each cycle it issues into stage A,
// enters the PFB with an MSHR allocated for each of its new lines, or holds.
// Its tag hits, MSHR matches and PFB tail are found while the request is in
// T, and are then corrected every cycle, held or not, for the fill,
// allocation and replay of that same cycle. So D decides from registers and
// never from a stale lookup.

module ppc_miss_unit #(
  parameter int PFB_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [29:0] in_side,
  input  logic [40:0] in_tiles,
  input  logic [3:0]  in_needed,
  input  logic [15:0] in_bank,
  input  logic [3:0]  in_hit,
  input  logic [7:0]  in_way,
  output logic        in_ready,

  input  logic [63:0] tag_valid,
  output logic        tag_write_valid,
  output logic [22:0] tag_write_line,
  output logic [1:0]  tag_write_way,
  output logic [3:0]  victim_valid,
  output logic [15:0] victim_set,
  output logic [7:0]  victim_way,
  input  logic        invalidate,

  input  logic        fill_valid,
  input  logic [2:0]  fill_mshr,

  input  logic        rsp_credit,
  input  logic        miss_credit,
  output logic        miss_valid,
  output logic [22:0] miss_line,
  output logic [2:0]  miss_mshr,

  output logic        fill_half,
  output logic [3:0]  bank_ce,
  output logic [3:0]  bank_we,
  output logic [27:0] bank_addr,
  output logic        a_valid,
  output logic [7:0]  a_track,
  output logic        a_outside,
  output logic [7:0]  a_fx,
  output logic [7:0]  a_fy,
  output logic [3:0]  a_x0,
  output logic        a_y0,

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

  function automatic logic [22:0] corner_line(logic [40:0] tiles, logic [1:0] corner);
    return {tiles[40:36],
            corner[0] ? tiles[27:20] : tiles[35:28],
            corner[1] ? tiles[9:0] : tiles[19:10]};
  endfunction

  function automatic logic [1:0] lowest_way(logic [2:0] ways);
    return ways[0] ? 2'd0 : ways[1] ? 2'd1 : ways[2] ? 2'd2 : 2'd3;
  endfunction

  // D register
  logic        d_valid;
  logic        d_ready;
  logic        d_load;
  logic        d_leave;
  logic        d_clk;
  logic [29:0] d_side;
  logic [40:0] d_tiles;
  logic [3:0]  d_needed;
  logic [15:0] d_bank;
  logic [3:0]  d_hit;
  logic [7:0]  d_way;

  assign d_ready  = !d_valid || d_leave;
  assign d_load   = in_valid && d_ready;
  assign in_ready = d_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      d_valid <= 1'b0;
    else if (d_ready)
      d_valid <= in_valid;
  end

  ppc_clock_gate u_d_gate (
    .clk         (clk),
    .enable      (d_load),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_side   <= in_side;
    d_tiles  <= in_tiles;
    d_needed <= in_needed;
    d_bank   <= in_bank;
  end

  // Fill of this cycle
  logic [22:0] fill_line;
  logic [5:0]  fill_index;

  assign tag_write_valid = fill_valid;
  assign tag_write_line  = fill_line;
  assign tag_write_way   = fill_index[1:0];

  // Corner correction
  // A request entering D from T is corrected for the fill's tag write and for
  // the victims that D's allocation clears in the same cycle. A request held
  // in D needs only the fill: a victim is never a way that a corner of D hits,
  // since D's other corners lie in other sets.
  logic [3:0] next_hit;
  logic [7:0] next_way;
  logic [3:0] victim_clear;

  for (genvar c = 0; c < 4; c++) begin : g_correct
    logic [22:0] in_corner;
    logic        in_filled;
    logic        in_evicted;
    logic        d_filled;

    assign in_corner = corner_line(in_tiles, 2'(c));
    assign in_filled = fill_valid && !in_hit[c] && in_corner == fill_line;
    assign d_filled  = fill_valid && !d_hit[c] && corner_line(d_tiles, 2'(c)) == fill_line;

    always_comb begin
      in_evicted = 1'b0;
      for (int v = 0; v < 4; v++) begin
        if (victim_clear[v] && victim_set[4*v +: 4] == {in_corner[1:0], in_corner[11:10]}
            && victim_way[2*v +: 2] == in_way[2*c +: 2])
          in_evicted = 1'b1;
      end
    end

    always_comb begin
      if (d_ready) begin
        next_hit[c]        = (in_hit[c] && !in_evicted) || in_filled;
        next_way[2*c +: 2] = in_filled ? fill_index[1:0] : in_way[2*c +: 2];
      end else begin
        next_hit[c]        = d_hit[c] || d_filled;
        next_way[2*c +: 2] = d_filled ? fill_index[1:0] : d_way[2*c +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    d_hit <= next_hit;
    d_way <= next_way;
  end

  // MSHR compare
  // The compare is made for the lines in stage T. The MSHR that a fill frees
  // in this cycle drops out, and a line that D allocates in this cycle joins
  // the T corner on that line, so back-to-back misses to one line make one
  // fetch.
  logic [91:0]  in_line;
  logic [31:0]  in_match;
  logic [31:0]  d_match;
  logic         allocate;
  logic [31:0]  allocate_onehot;
  logic [7:0]   release_mask;
  logic [11:0]  allocate_mshr;
  logic         fill_second;
  logic [2:0]   fill_second_mshr;

  assign release_mask = fill_second ? 8'(1) << fill_second_mshr : 8'd0;

  always_comb begin
    for (int c = 0; c < 4; c++)
      in_line[23*c +: 23] = corner_line(in_tiles, 2'(c));
  end

  // Corner state
  logic [91:0]  line;
  logic [3:0]   set [4];
  logic [7:0]   mshr_valid;
  logic [47:0]  mshr_index;
  logic [183:0] mshr_line;
  logic [3:0]   miss;
  logic [3:0]   new_miss;
  logic [1:0]   merged_way [4];
  logic [7:0]   wait_mask;

  always_comb begin
    wait_mask = '0;
    for (int c = 0; c < 4; c++) begin
      line[23*c +: 23] = corner_line(d_tiles, 2'(c));
      set[c]           = {line[23*c +: 2], line[23*c+10 +: 2]};
      miss[c]          = d_needed[c] && !d_hit[c];
      new_miss[c]      = miss[c] && !(|d_match[8*c +: 8]);
      merged_way[c]    = '0;
      for (int m = 0; m < 8; m++) begin
        if (d_match[8*c + m])
          merged_way[c] = merged_way[c] | mshr_index[6*m +: 2];
      end
      if (miss[c])
        wait_mask = wait_mask | d_match[8*c +: 8] | allocate_onehot[8*c +: 8];
    end
  end

  // Next MSHR match
  logic [31:0] joined;

  always_comb begin
    joined = '0;
    for (int c = 0; c < 4; c++) begin
      for (int a = 0; a < 4; a++) begin
        if (in_line[23*c +: 23] == line[23*a +: 23])
          joined[8*c +: 8] = joined[8*c +: 8] | allocate_onehot[8*a +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (d_ready)
        d_match[8*c +: 8] <= (in_match[8*c +: 8] & ~release_mask)
                             | (allocate ? joined[8*c +: 8] : 8'd0);
      else
        d_match[8*c +: 8] <= d_match[8*c +: 8] & ~release_mask;
    end
  end

  // Victim choice
  // Every corner's set gets a victim straight from registers, and each corner
  // that allocates clears its own. A read that left D has latched its
  // SRAM address before any victim can be cleared, so only the PFB, the
  // staged replay and the MSHRs pin ways.
  logic [15:0] pin_set;
  logic [15:0] pfb_pinned;
  logic [3:0]  open_way   [4];
  logic [1:0]  victim_of  [4];
  logic [3:0]  victim_any;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [3:0] pinned;
      logic [3:0] invalid;

      pin_set[4*c +: 4] = set[c];
      pinned = pfb_pinned[4*c +: 4];
      for (int m = 0; m < 8; m++) begin
        if (mshr_valid[m] && mshr_index[6*m+2 +: 4] == set[c])
          pinned[mshr_index[6*m +: 2]] = 1'b1;
      end
      open_way[c]   = ~pinned;
      invalid       = open_way[c] & ~tag_valid[4*set[c] +: 4];
      victim_of[c]  = lowest_way(|invalid ? invalid[2:0] : open_way[c][2:0]);
      victim_any[c] = |open_way[c];
    end
  end

  // MSHR of each new miss
  // The new lines take the lowest free MSHRs in corner order. Every one needs
  // its MSHR and a way of its set, or none is allocated.
  logic [3:0]  free_found;
  logic [11:0] free_mshr;
  logic        allocate_open;

  always_comb begin
    logic [1:0] rank;

    rank          = '0;
    allocate_open = 1'b1;
    for (int c = 0; c < 4; c++) begin
      allocate_mshr[3*c +: 3] = free_mshr[3*rank +: 3];
      allocate_onehot[8*c +: 8] = new_miss[c] ? 8'(1) << free_mshr[3*rank +: 3] : 8'd0;
      if (new_miss[c] && !(free_found[rank] && victim_any[c]))
        allocate_open = 1'b0;
      rank = rank + 2'(new_miss[c]);
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      victim_set[4*c +: 4] = set[c];
      victim_way[2*c +: 2] = victim_of[c];
    end
  end

  // Action
  logic                 pfb_free;
  logic                 issue_free;
  logic                 issue;
  logic                 enqueue;
  logic                 any_miss;
  logic                 any_new;
  logic                 track_found;
  logic [PFB_DEPTH-1:0] d_tail;

  assign track_found  = |d_tail;
  assign any_miss     = |miss;
  assign any_new      = |new_miss;
  assign issue        = d_valid && !any_miss && !track_found && issue_free;
  assign enqueue      = d_valid && (any_miss || track_found) && pfb_free && allocate_open;
  assign allocate     = enqueue && any_new;
  assign d_leave      = issue || enqueue;
  assign victim_clear = allocate ? new_miss : 4'd0;
  assign victim_valid = victim_clear;

  // Tail of the track in the PFB
  // An enqueue of the same track makes the new entry the tail, and an entry
  // that moves to staging stops being one.
  logic [PFB_DEPTH-1:0] search_hit;
  logic [PFB_DEPTH-1:0] pfb_write;
  logic [PFB_DEPTH-1:0] pfb_freed;

  always_ff @(posedge clk) begin
    if (!d_ready)
      d_tail <= d_tail & ~pfb_freed;
    else if (enqueue && in_side[29:22] == d_side[29:22])
      d_tail <= pfb_write;
    else
      d_tail <= search_hit & ~pfb_freed;
  end

  // Bank addresses
  // A read that issues has every corner hit, so its address skips the merge
  // result and stays short on the way to the SRAM pins.
  logic [3:0]  d_ce;
  logic [27:0] issue_addr;
  logic [27:0] enqueue_addr;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] corner;
    logic       row;
    logic [1:0] enqueue_way;

    assign corner      = d_bank[4*b +: 2];
    assign row         = d_bank[4*b + 2];
    assign d_ce[b]     = d_bank[4*b + 3];
    assign enqueue_way = d_hit[corner] ? d_way[2*corner +: 2]
                       : new_miss[corner] ? victim_of[corner] : merged_way[corner];

    assign issue_addr[7*b +: 7]   = {set[corner], d_way[2*corner +: 2], row};
    assign enqueue_addr[7*b +: 7] = {set[corner], enqueue_way, row};
  end

  // MSHRs
  logic [23:0] allocate_index;

  always_comb begin
    for (int c = 0; c < 4; c++)
      allocate_index[6*c +: 6] = {set[c], victim_of[c]};
  end

  ppc_mshr_file u_mshr_file (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lookup_line    (in_line),
    .lookup_match   (in_match),
    .allocate_valid   (allocate),
    .allocate_corners (new_miss),
    .allocate_mshr    (allocate_mshr),
    .allocate_line    (line),
    .allocate_index   (allocate_index),
    .free_found       (free_found),
    .free_mshr        (free_mshr),
    .fill_mshr      (fill_mshr),
    .fill_line      (fill_line),
    .fill_index     (fill_index),
    .release_valid  (fill_second),
    .release_mshr   (fill_second_mshr),
    .mshr_valid     (mshr_valid),
    .mshr_index     (mshr_index),
    .mshr_line      (mshr_line)
  );

  // Miss port
  logic miss_empty;

  ppc_miss_port u_miss_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push_valid   (allocate),
    .push_corners (new_miss),
    .push_mshr    (allocate_mshr),
    .mshr_line   (mshr_line),
    .miss_credit (miss_credit),
    .miss_valid  (miss_valid),
    .miss_line   (miss_line),
    .miss_mshr   (miss_mshr),
    .empty       (miss_empty)
  );

  // Pending-fetch buffer
  logic        replay_valid;
  logic [29:0] replay_side;
  logic [3:0]  replay_ce;
  logic [27:0] replay_addr;
  logic        replay_take;
  logic        pfb_empty;

  ppc_pfb #(
    .DEPTH (PFB_DEPTH)
  ) u_pfb (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .search_track  (in_side[29:22]),
    .search_hit    (search_hit),
    .tail_hit      (d_valid ? d_tail : '0),
    .enqueue_valid (enqueue),
    .enqueue_side  (d_side),
    .enqueue_ce    (d_ce),
    .enqueue_addr  (enqueue_addr),
    .enqueue_wait  (wait_mask),
    .free_any      (pfb_free),
    .write         (pfb_write),
    .freed         (pfb_freed),
    .wake_valid    (fill_second),
    .wake_mshr     (fill_second_mshr),
    .replay_valid  (replay_valid),
    .replay_side   (replay_side),
    .replay_ce     (replay_ce),
    .replay_addr   (replay_addr),
    .replay_take   (replay_take),
    .pin_set       (pin_set),
    .pinned        (pfb_pinned),
    .empty         (pfb_empty)
  );

  // Stage A
  ppc_bank_arbiter u_bank_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .fill_first       (fill_valid),
    .fill_mshr        (fill_mshr),
    .fill_index       (fill_index),
    .fill_second      (fill_second),
    .fill_second_mshr (fill_second_mshr),
    .replay_valid     (replay_valid),
    .replay_side      (replay_side),
    .replay_ce        (replay_ce),
    .replay_addr      (replay_addr),
    .replay_take      (replay_take),
    .issue_free       (issue_free),
    .issue            (issue),
    .issue_side       (d_side),
    .issue_ce         (d_ce),
    .issue_addr       (issue_addr),
    .rsp_credit       (rsp_credit),
    .fill_half        (fill_half),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .a_valid          (a_valid),
    .a_track          (a_track),
    .a_outside        (a_outside),
    .a_fx             (a_fx),
    .a_fy             (a_fy),
    .a_x0             (a_x0),
    .a_y0             (a_y0)
  );

  assign empty = !d_valid && pfb_empty && !(|mshr_valid) && miss_empty && !fill_valid && !fill_second;

  // Checks
  // An invalidation can reach the slice while a request is in T or D, because
  // IDLE lags the block. Such a request keeps the hits of its lookup and still
  // reads its ways before any fill can write them, so the valid bits are only
  // checked for a lookup made after the last invalidation.
  logic lookup_before_invalidate;

  always_ff @(posedge clk) begin
    if (d_ready)
      lookup_before_invalidate <= invalidate;
    else if (invalidate)
      lookup_before_invalidate <= 1'b1;
  end

  for (genvar c = 0; c < 4; c++) begin : g_check
    a_hit_way_valid: assert property (
      @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      d_valid && d_needed[c] && d_hit[c] && !lookup_before_invalidate
      |-> tag_valid[{set[c], d_way[2*c +: 2]}]
    );

    a_victim_not_hit: assert property (
      @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      allocate && d_needed[c] && d_hit[c] |->
        !(|(victim_clear & {set[3] == set[c], set[2] == set[c], set[1] == set[c], set[0] == set[c]}
            & {victim_of[3] == d_way[2*c +: 2], victim_of[2] == d_way[2*c +: 2],
               victim_of[1] == d_way[2*c +: 2], victim_of[0] == d_way[2*c +: 2]}))
    );
  end

  function automatic logic [7:0] live_match(logic [22:0] corner, logic [7:0] valid, logic [183:0] lines);
    for (int m = 0; m < 8; m++)
      live_match[m] = valid[m] && lines[23*m +: 23] == corner;
  endfunction

  for (genvar c = 0; c < 4; c++) begin : g_check_match
    a_match_exact: assert property (
      @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      d_valid && d_needed[c] |-> d_match[8*c +: 8] == live_match(line[23*c +: 23], mshr_valid, mshr_line)
    );
  end

  a_allocate_enqueues: assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) allocate |-> enqueue && !issue
  );

endmodule

// Stage T and the tag flops: 16 sets of 4 ways, each a valid bit and a tag.
//
// Every cycle a request is in T we read the sets of its four corners and
// compare their tags, so a held request repeats its lookup against the
// current tags. The miss unit corrects the result for the tag written and the
// victims cleared in the same cycle as it loads it into stage D. Tags are
// written only by a fill, and valid bits are cleared by a victim or by
// invalidate_all.

module ppc_tag_array (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [29:0] in_side,
  input  logic [40:0] in_tiles,
  input  logic [3:0]  in_needed,
  input  logic [15:0] in_bank,
  output logic        in_ready,

  output logic        out_valid,
  output logic [29:0] out_side,
  output logic [40:0] out_tiles,
  output logic [3:0]  out_needed,
  output logic [15:0] out_bank,
  output logic [3:0]  out_hit,
  output logic [7:0]  out_way,
  input  logic        out_ready,

  input  logic        write_valid,
  input  logic [22:0] write_line,
  input  logic [1:0]  write_way,

  input  logic [3:0]  victim_valid,
  input  logic [15:0] victim_set,
  input  logic [7:0]  victim_way,

  input  logic        invalidate_all,

  output logic [63:0] tag_valid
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

  localparam int SETS = 16;
  localparam int WAYS = 4;

  // T register
  logic        t_valid;
  logic        t_load;
  logic        t_clk;
  logic [29:0] t_side;
  logic [40:0] t_tiles;
  logic [3:0]  t_needed;
  logic [15:0] t_bank;

  assign in_ready = !t_valid || out_ready;
  assign t_load   = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      t_valid <= 1'b0;
    else if (in_ready)
      t_valid <= in_valid;
  end

  ppc_clock_gate u_t_gate (
    .clk         (clk),
    .enable      (t_load),
    .test_enable (scan_en),
    .gated_clk   (t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_side   <= in_side;
    t_tiles  <= in_tiles;
    t_needed <= in_needed;
    t_bank   <= in_bank;
  end

  // Tag fields of a line ID
  logic [3:0]  write_set;
  logic [18:0] write_tag;

  assign write_set = {write_line[1:0], write_line[11:10]};
  assign write_tag = {write_line[22:18], write_line[17:12], write_line[9:2]};

  // Tags
  logic [18:0] tag [SETS][WAYS];

  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic set_clk;

    ppc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_set == 4'(s)),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    for (genvar w = 0; w < WAYS; w++) begin : g_way
      logic [18:0] way_tag;

      always_ff @(posedge set_clk) begin
        if (write_way == 2'(w))
          way_tag <= write_tag;
      end

      assign tag[s][w] = way_tag;
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || invalidate_all) begin
      tag_valid <= '0;
    end else begin
      if (write_valid)
        tag_valid[{write_set, write_way}] <= 1'b1;
      for (int c = 0; c < 4; c++) begin
        if (victim_valid[c])
          tag_valid[{victim_set[4*c +: 4], victim_way[2*c +: 2]}] <= 1'b0;
      end
    end
  end

  // Lookup
  for (genvar c = 0; c < 4; c++) begin : g_corner
    localparam logic [1:0] CORNER = 2'(c);

    logic [22:0] line;
    logic [3:0]  set;
    logic [18:0] line_tag;
    logic [3:0]  way_hit;

    assign line     = {t_tiles[40:36],
                       CORNER[0] ? t_tiles[27:20] : t_tiles[35:28],
                       CORNER[1] ? t_tiles[9:0] : t_tiles[19:10]};
    assign set      = {line[1:0], line[11:10]};
    assign line_tag = {line[22:18], line[17:12], line[9:2]};

    for (genvar w = 0; w < WAYS; w++) begin : g_way
      assign way_hit[w] = tag_valid[{set, 2'(w)}] && tag[set][w] == line_tag;
    end

    assign out_hit[c]         = |way_hit;
    assign out_way[2*c +: 2]  = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};
  end

  assign out_valid  = t_valid;
  assign out_side   = t_side;
  assign out_tiles  = t_tiles;
  assign out_needed = t_needed;
  assign out_bank   = t_bank;

  // Checks
  for (genvar s = 0; s < SETS; s++) begin : g_check
    for (genvar w = 0; w < WAYS - 1; w++) begin : g_way
      for (genvar v = w + 1; v < WAYS; v++) begin : g_other
        a_tag_unique: assert property (
          @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
          !(tag_valid[4*s + w] && tag_valid[4*s + v] && tag[s][w] == tag[s][v])
        );
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_check_victim
    a_tag_write_victim_apart: assert property (
      @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      !(write_valid && victim_valid[c] && write_set == victim_set[4*c +: 4]
        && write_way == victim_way[2*c +: 2])
    );
  end

endmodule

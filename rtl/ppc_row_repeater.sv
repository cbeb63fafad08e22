// Repeater registers for the fill bus and the table writes of one slice row.
//
// The fill data, fill valids and table writes are broadcast from the east strip
// to all six slices, across the die. Each row of two slices takes them through
// its own register stage, placed in the strip beside the row, so that no wire
// from the broadcast register has to reach the far slices in one cycle. The
// table writes have a copy for each slice, because the level table pins of the
// west column's slice lie next to the west strip. Fills and table writes arrive
// one cycle later than without it, which only the miss latency sees.

module ppc_row_repeater (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   in_fill_valid,
  input  logic [5:0]   in_fill_mshr,
  input  logic [511:0] in_fill_data,
  input  logic         in_ctl_wr_valid,
  input  logic [4:0]   in_ctl_wr_index,
  input  logic [12:0]  in_ctl_wr_width,
  input  logic [12:0]  in_ctl_wr_height,
  input  logic         in_ctl_invalidate,

  output logic [1:0]   fill_valid,
  output logic [5:0]   fill_mshr,
  output logic [511:0] fill_data,
  output logic [1:0]   ctl_wr_valid,
  output logic [9:0]   ctl_wr_index,
  output logic [25:0]  ctl_wr_width,
  output logic [25:0]  ctl_wr_height,
  output logic [1:0]   ctl_invalidate,

  output logic         idle
);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid     <= '0;
      ctl_wr_valid   <= '0;
      ctl_invalidate <= '0;
    end else begin
      fill_valid     <= in_fill_valid;
      ctl_wr_valid   <= {2{in_ctl_wr_valid}};
      ctl_invalidate <= {2{in_ctl_invalidate}};
    end
  end

  // Fill data, loaded only with a fill for this row
  logic fill_clk;

  ppc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (|in_fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_mshr <= in_fill_mshr;
    fill_data <= in_fill_data;
  end

  // Table write fields, one copy for each slice
  for (genvar i = 0; i < 2; i++) begin : g_table
    logic table_clk;

    ppc_clock_gate u_table_gate (
      .clk         (clk),
      .enable      (in_ctl_wr_valid),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    logic [4:0]  index_q;
    logic [12:0] width_q;
    logic [12:0] height_q;

    always_ff @(posedge table_clk) begin
      index_q  <= in_ctl_wr_index;
      width_q  <= in_ctl_wr_width;
      height_q <= in_ctl_wr_height;
    end

    assign ctl_wr_index[5*i +: 5]    = index_q;
    assign ctl_wr_width[13*i +: 13]  = width_q;
    assign ctl_wr_height[13*i +: 13] = height_q;
  end

  assign idle = ~|fill_valid;

endmodule

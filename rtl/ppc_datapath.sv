// Slice data path from the SRAM pins of stage A to the return register of stage O.
// A read enters stage A with its sideband and bank pins, and its four bank words are
// registered in R. X picks the quad's pixels and takes their differences, so that F1
// and F2 are one multiply-add each, and O holds the sample for the slice's output.
// Fills write the four banks from the fill register in two stage A cycles.

module ppc_datapath (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fill_load,
  input  logic [511:0] fill_data,
  input  logic         fill_half,

  input  logic [3:0]   bank_ce,
  input  logic [3:0]   bank_we,
  input  logic [27:0]  bank_addr,

  input  logic         a_valid,
  input  logic [7:0]   a_track,
  input  logic         a_outside,
  input  logic [7:0]   a_fx,
  input  logic [7:0]   a_fy,
  input  logic [3:0]   a_x0,
  input  logic         a_y0,

  output logic         rsp_valid,
  output logic [7:0]   rsp_track,
  output logic [15:0]  rsp_sample,
  output logic         rsp_outside,

  output logic         busy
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

  // Fill register, with a clock gate for each 64-bit word. The load comes from
  // the fill_valid pin late in the cycle, and one gate for all 512 flops sat so
  // early in the tree that routed timing missed its enable by 8 ps.
  logic [511:0] fill_line;

  for (genvar w = 0; w < 8; w++) begin : g_fill_word
    logic fill_clk;

    ppc_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (fill_load),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    logic [63:0] word_q;

    always_ff @(posedge fill_clk) begin
      word_q <= fill_data[64*w +: 64];
    end

    assign fill_line[64*w +: 64] = word_q;
  end

  // Fill write data, bank b in half h takes line bits [64*(4h+b) +: 64]
  logic [3:0][63:0] bank_wdata;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_wdata[b] = fill_half ? fill_line[256 + 64*b +: 64] : fill_line[64*b +: 64];
    end
  end

  // Banks, b = {r, w}
  logic [3:0][63:0] bank_rdata;

  ppc_sram u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[6:0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  ppc_sram u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[13:7]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  ppc_sram u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[20:14]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  ppc_sram u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[27:21]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // Stage valid bits
  logic valid_a;
  logic valid_r;
  logic valid_x;
  logic valid_f1;
  logic valid_f2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_r <= 1'b0;
      valid_x <= 1'b0;
      valid_f1 <= 1'b0;
      valid_f2 <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      valid_a <= a_valid;
      valid_r <= valid_a;
      valid_x <= valid_r;
      valid_f1 <= valid_x;
      valid_f2 <= valid_f1;
      rsp_valid <= valid_f2;
    end
  end

  assign busy = valid_a | valid_r | valid_x | valid_f1 | valid_f2 | rsp_valid;

  // Stage A sideband
  logic       a_clk;
  logic [7:0] track_a;
  logic       outside_a;
  logic [7:0] fx_a;
  logic [7:0] fy_a;
  logic [3:0] x0_a;
  logic       y0_a;

  ppc_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    track_a <= a_track;
    outside_a <= a_outside;
    fx_a <= a_fx;
    fy_a <= a_fy;
    x0_a <= a_x0;
    y0_a <= a_y0;
  end

  // Banks read in stage A. Only these bank output registers load in R, which
  // saves about half of R's clock power because most quads need two banks.
  logic [3:0] bank_read_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_a <= '0;
    end else begin
      bank_read_a <= bank_ce & ~bank_we & {4{a_valid}};
    end
  end

  // Stage R bank output registers
  logic [3:0]       bank_clk;
  logic [3:0][63:0] word_r;

  for (genvar b = 0; b < 4; b++) begin : gen_bank_output
    logic [63:0] word;

    ppc_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_read_a[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    always_ff @(posedge bank_clk[b]) begin
      word <= bank_rdata[b];
    end

    assign word_r[b] = word;
  end

  // Stage R sideband, with the column selects decoded for X
  logic        r_clk;
  logic [7:0]  track_r;
  logic        outside_r;
  logic [7:0]  fx_r;
  logic [7:0]  fy_r;
  logic [15:0] left_select_r;
  logic [15:0] right_select_r;
  logic        y0_r;

  ppc_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (valid_a),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    track_r <= track_a;
    outside_r <= outside_a;
    fx_r <= fx_a;
    fy_r <= fy_a;
    left_select_r <= 16'd1 << x0_a;
    right_select_r <= 16'd1 << (x0_a + 4'd1);
    y0_r <= y0_a;
  end

  // Stage X
  logic       x_clk;
  logic [7:0] p00_r;
  logic [7:0] p10_r;
  logic [7:0] p01_r;
  logic [7:0] p11_r;
  logic [8:0] top_step_r;
  logic [8:0] left_step_r;
  logic [9:0] cross_step_r;
  logic [7:0] p00_x;
  logic [8:0] top_step_x;
  logic [8:0] left_step_x;
  logic [9:0] cross_step_x;
  logic [7:0] track_x;
  logic       outside_x;
  logic [7:0] fx_x;
  logic [7:0] fy_x;

  ppc_texel_select u_texel_select (
    .bank_word    (word_r),
    .left_select  (left_select_r),
    .right_select (right_select_r),
    .y0           (y0_r),
    .p00          (p00_r),
    .p10          (p10_r),
    .p01          (p01_r),
    .p11          (p11_r)
  );

  ppc_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (valid_r),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    p00_x <= p00_r;
    top_step_x <= top_step_r;
    left_step_x <= left_step_r;
    cross_step_x <= cross_step_r;
    track_x <= track_r;
    outside_x <= outside_r;
    fx_x <= fx_r;
    fy_x <= fy_r;
  end

  // Filter arithmetic of stages X, F1 and F2
  logic [15:0] h0_x;
  logic [16:0] vertical_step_x;
  logic [15:0] h0_f1;
  logic [16:0] vertical_step_f1;
  logic [7:0]  fy_f1;
  logic [15:0] sample_f1;

  ppc_filter u_filter (
    .p00              (p00_r),
    .p10              (p10_r),
    .p01              (p01_r),
    .p11              (p11_r),
    .top_step         (top_step_r),
    .left_step        (left_step_r),
    .cross_step       (cross_step_r),
    .f1_p00           (p00_x),
    .f1_top_step      (top_step_x),
    .f1_left_step     (left_step_x),
    .f1_cross_step    (cross_step_x),
    .fx               (fx_x),
    .h0               (h0_x),
    .vertical_step    (vertical_step_x),
    .f2_h0            (h0_f1),
    .f2_vertical_step (vertical_step_f1),
    .fy               (fy_f1),
    .sample           (sample_f1)
  );

  // Stage F1
  logic       f1_clk;
  logic [7:0] track_f1;
  logic       outside_f1;

  ppc_clock_gate u_f1_gate (
    .clk         (clk),
    .enable      (valid_x),
    .test_enable (scan_en),
    .gated_clk   (f1_clk)
  );

  always_ff @(posedge f1_clk) begin
    h0_f1 <= h0_x;
    vertical_step_f1 <= vertical_step_x;
    track_f1 <= track_x;
    outside_f1 <= outside_x;
    fy_f1 <= fy_x;
  end

  // Stage F2
  logic        f2_clk;
  logic [15:0] sample_f2;
  logic [7:0]  track_f2;
  logic        outside_f2;

  ppc_clock_gate u_f2_gate (
    .clk         (clk),
    .enable      (valid_f1),
    .test_enable (scan_en),
    .gated_clk   (f2_clk)
  );

  always_ff @(posedge f2_clk) begin
    sample_f2 <= sample_f1;
    track_f2 <= track_f1;
    outside_f2 <= outside_f1;
  end

  // Stage O, outside quads return 0
  logic o_clk;

  ppc_clock_gate u_o_gate (
    .clk         (clk),
    .enable      (valid_f2),
    .test_enable (scan_en),
    .gated_clk   (o_clk)
  );

  always_ff @(posedge o_clk) begin
    rsp_track <= track_f2;
    rsp_sample <= outside_f2 ? 16'h0000 : sample_f2;
    rsp_outside <= outside_f2;
  end

  // Checks
  fill_spacing: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) fill_load |=> !fill_load);
  read_not_in_fill: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) a_valid |-> bank_we == 4'b0000);

endmodule

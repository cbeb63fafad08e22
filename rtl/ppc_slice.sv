// One lane's slice of the pyramid patch cache.
//
// A request passes the input FIFO and stages C, T and D, which can hold, and
// then stages A to O in the data path, which never stall. Misses leave through
// the miss port and come back as fills that write the SRAMs and wake the
// requests waiting in the PFB. Every input and output is registered here.

module ppc_slice #(
  parameter int PFB_DEPTH = 40
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_credit,
  input  logic [7:0]   req_track,
  input  logic [1:0]   req_image,
  input  logic [2:0]   req_level,
  input  logic [19:0]  req_x,
  input  logic [19:0]  req_y,

  output logic         rsp_valid,
  input  logic         rsp_credit,
  output logic [7:0]   rsp_track,
  output logic [15:0]  rsp_sample,
  output logic         rsp_outside,

  output logic         miss_valid,
  input  logic         miss_credit,
  output logic [22:0]  miss_line,
  output logic [2:0]   miss_mshr,

  input  logic         fill_valid,
  input  logic [2:0]   fill_mshr,
  input  logic [511:0] fill_data,

  input  logic         ctl_wr_valid,
  input  logic [4:0]   ctl_wr_index,
  input  logic [12:0]  ctl_wr_width,
  input  logic [12:0]  ctl_wr_height,
  input  logic         ctl_invalidate,

  output logic         sts_idle,

  input  logic         scan_en,
  // Scan chains are stitched in the layout, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Reset register
  // The reset port meets a register like every other input, so its fan-out
  // gets a whole cycle. It holds one cycle of the margin in the reset length.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Boundary registers
  logic        rsp_credit_q;
  logic        miss_credit_q;
  logic        fill_valid_q;
  logic [2:0]  fill_mshr_q;
  logic        ctl_wr_valid_q;
  logic [4:0]  ctl_wr_index_q;
  logic [12:0] ctl_wr_width_q;
  logic [12:0] ctl_wr_height_q;
  logic        ctl_invalidate_q;
  logic        ctl_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_credit_q     <= 1'b0;
      miss_credit_q    <= 1'b0;
      fill_valid_q     <= 1'b0;
      ctl_wr_valid_q   <= 1'b0;
      ctl_invalidate_q <= 1'b0;
    end else begin
      rsp_credit_q     <= rsp_credit;
      miss_credit_q    <= miss_credit;
      fill_valid_q     <= fill_valid;
      ctl_wr_valid_q   <= ctl_wr_valid;
      ctl_invalidate_q <= ctl_invalidate;
    end
  end

  always_ff @(posedge clk) begin
    fill_mshr_q <= fill_mshr;
  end

  ppc_clock_gate u_ctl_gate (
    .clk         (clk),
    .enable      (ctl_wr_valid),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

  always_ff @(posedge ctl_clk) begin
    ctl_wr_index_q  <= ctl_wr_index;
    ctl_wr_width_q  <= ctl_wr_width;
    ctl_wr_height_q <= ctl_wr_height;
  end

  // Stage I
  logic        i_valid;
  logic        i_ready;
  logic        i_busy;
  logic [7:0]  i_track;
  logic [1:0]  i_image;
  logic [2:0]  i_level;
  logic [19:0] i_x;
  logic [19:0] i_y;

  ppc_slice_input u_input (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_track  (req_track),
    .req_image  (req_image),
    .req_level  (req_level),
    .req_x      (req_x),
    .req_y      (req_y),
    .req_credit (req_credit),
    .out_ready  (i_ready),
    .out_valid  (i_valid),
    .out_track  (i_track),
    .out_image  (i_image),
    .out_level  (i_level),
    .out_x      (i_x),
    .out_y      (i_y),
    .busy       (i_busy)
  );

  // Level table, read for the request entering C
  logic [12:0] level_width;
  logic [12:0] level_height;

  ppc_level_table u_level_table (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .write_valid  (ctl_wr_valid_q),
    .write_index  (ctl_wr_index_q),
    .write_width  (ctl_wr_width_q),
    .write_height (ctl_wr_height_q),
    .read_index   ({i_image, i_level}),
    .read_width   (level_width),
    .read_height  (level_height)
  );

  // Stage C
  logic        c_valid;
  logic        c_ready;
  logic [29:0] c_side;
  logic [40:0] c_tiles;
  logic [3:0]  c_needed;
  logic [15:0] c_bank;

  ppc_coord u_coord (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (i_valid),
    .in_request ({i_track, i_image, i_level, i_x, i_y}),
    .in_width   (level_width),
    .in_height  (level_height),
    .in_ready   (i_ready),
    .out_valid  (c_valid),
    .out_side   (c_side),
    .out_tiles  (c_tiles),
    .out_needed (c_needed),
    .out_bank   (c_bank),
    .out_ready  (c_ready)
  );

  // Stage T
  logic        t_valid;
  logic        t_ready;
  logic [29:0] t_side;
  logic [40:0] t_tiles;
  logic [3:0]  t_needed;
  logic [15:0] t_bank;
  logic [3:0]  t_hit;
  logic [7:0]  t_way;
  logic [63:0] tag_valid;
  logic        tag_write_valid;
  logic [22:0] tag_write_line;
  logic [1:0]  tag_write_way;
  logic [3:0]  victim_valid;
  logic [15:0] victim_set;
  logic [7:0]  victim_way;

  ppc_tag_array u_tag_array (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .in_valid         (c_valid),
    .in_side          (c_side),
    .in_tiles         (c_tiles),
    .in_needed        (c_needed),
    .in_bank          (c_bank),
    .in_ready         (c_ready),
    .out_valid        (t_valid),
    .out_side         (t_side),
    .out_tiles        (t_tiles),
    .out_needed       (t_needed),
    .out_bank         (t_bank),
    .out_hit          (t_hit),
    .out_way          (t_way),
    .out_ready        (t_ready),
    .write_valid      (tag_write_valid),
    .write_line       (tag_write_line),
    .write_way        (tag_write_way),
    .victim_valid     (victim_valid),
    .victim_set       (victim_set),
    .victim_way       (victim_way),
    .invalidate_all   (ctl_invalidate_q),
    .tag_valid        (tag_valid)
  );

  // Stage D and stage A
  logic        fill_half;
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [27:0] bank_addr;
  logic        a_valid;
  logic [7:0]  a_track;
  logic        a_outside;
  logic [7:0]  a_fx;
  logic [7:0]  a_fy;
  logic [3:0]  a_x0;
  logic        a_y0;
  logic        miss_unit_empty;

  ppc_miss_unit #(
    .PFB_DEPTH (PFB_DEPTH)
  ) u_miss_unit (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .in_valid        (t_valid),
    .in_side         (t_side),
    .in_tiles        (t_tiles),
    .in_needed       (t_needed),
    .in_bank         (t_bank),
    .in_hit          (t_hit),
    .in_way          (t_way),
    .in_ready        (t_ready),
    .tag_valid       (tag_valid),
    .tag_write_valid (tag_write_valid),
    .tag_write_line  (tag_write_line),
    .tag_write_way   (tag_write_way),
    .victim_valid    (victim_valid),
    .victim_set      (victim_set),
    .victim_way      (victim_way),
    .invalidate      (ctl_invalidate_q),
    .fill_valid      (fill_valid_q),
    .fill_mshr       (fill_mshr_q),
    .rsp_credit      (rsp_credit_q),
    .miss_credit     (miss_credit_q),
    .miss_valid      (miss_valid),
    .miss_line       (miss_line),
    .miss_mshr       (miss_mshr),
    .fill_half       (fill_half),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .a_valid         (a_valid),
    .a_track         (a_track),
    .a_outside       (a_outside),
    .a_fx            (a_fx),
    .a_fy            (a_fy),
    .a_x0            (a_x0),
    .a_y0            (a_y0),
    .empty           (miss_unit_empty)
  );

  // Stages A to O
  logic datapath_busy;

  ppc_datapath u_datapath (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .fill_load   (fill_valid),
    .fill_data   (fill_data),
    .fill_half   (fill_half),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .a_valid     (a_valid),
    .a_track     (a_track),
    .a_outside   (a_outside),
    .a_fx        (a_fx),
    .a_fy        (a_fy),
    .a_x0        (a_x0),
    .a_y0        (a_y0),
    .rsp_valid   (rsp_valid),
    .rsp_track   (rsp_track),
    .rsp_sample  (rsp_sample),
    .rsp_outside (rsp_outside),
    .busy        (datapath_busy)
  );

  // Idle status
  always_ff @(posedge clk) begin
    if (!reset_n)
      sts_idle <= 1'b1;
    else
      sts_idle <= !i_busy && !c_valid && !t_valid && miss_unit_empty && !datapath_busy;
  end

  assign scan_out = '0;

endmodule

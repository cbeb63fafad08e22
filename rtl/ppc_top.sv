// Pyramid patch cache top level.
//
// Six lane interfaces in the west strip feed six hardened slices, one each.
// The east strip collects the slices' misses, reads each outstanding line
// once over AXI and broadcasts its fill to every slice that asked for it. The
// register bridge on clk_cfg reaches the register file in the clk domain.

module ppc_top (
  input  logic         clk,
  input  logic         clk_cfg,
  input  logic         rst_n,
  input  logic         rst_cfg_n,

  input  logic [5:0]   trk_req_valid,
  output logic [5:0]   trk_req_ready,
  input  logic [47:0]  trk_req_track,
  input  logic [11:0]  trk_req_image,
  input  logic [17:0]  trk_req_level,
  input  logic [119:0] trk_req_x,
  input  logic [119:0] trk_req_y,

  output logic [5:0]   trk_rsp_valid,
  input  logic [5:0]   trk_rsp_ready,
  output logic [47:0]  trk_rsp_track,
  output logic [95:0]  trk_rsp_sample,
  output logic [5:0]   trk_rsp_outside,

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

  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_cfg_in,
  output logic         scan_cfg_out
);

  // Reset
  logic reset_sync_n;

  ppc_sync #(.WIDTH(1)) u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (reset_sync_n)
  );

  // Every unit leaves reset at the same edge, two after the synchronizer: the
  // slices through a register beside their row and their own boundary
  // register, each lane and each east-strip unit through two registers, the
  // last one its own. The reset then never has to cross the die or fan out to
  // a whole strip in one cycle.
  logic [2:0] row_rst_n;
  logic       west_rst_early_n;
  logic       east_rst_early_n;
  logic [5:0] west_rst_n;
  logic [10:0] east_rst_n;

  always_ff @(posedge clk) begin
    row_rst_n        <= {3{reset_sync_n}};
    west_rst_early_n <= reset_sync_n;
    east_rst_early_n <= reset_sync_n;
    west_rst_n       <= {6{west_rst_early_n}};
    east_rst_n       <= {11{east_rst_early_n}};
  end

  // Lane to slice
  logic [5:0]   req_valid;
  logic [5:0]   req_credit;
  logic [47:0]  req_track;
  logic [11:0]  req_image;
  logic [17:0]  req_level;
  logic [119:0] req_x;
  logic [119:0] req_y;
  logic [5:0]   rsp_valid;
  logic [5:0]   rsp_credit;
  logic [47:0]  rsp_track;
  logic [95:0]  rsp_sample;
  logic [5:0]   rsp_outside;
  logic [5:0]   lane_idle;

  // Slice to east strip
  logic [5:0]   miss_valid;
  logic [5:0]   miss_credit;
  logic [137:0] miss_line;
  logic [17:0]  miss_mshr;
  logic [5:0]   fill_valid;
  logic [17:0]  fill_mshr;
  logic [511:0] fill_data;
  logic         ctl_wr_valid;
  logic [4:0]   ctl_wr_index;
  logic [12:0]  ctl_wr_width;
  logic [12:0]  ctl_wr_height;
  logic         ctl_invalidate;
  logic [5:0]   slice_idle;

  // Fill bus and table writes after each row's repeater
  logic [5:0]   row_fill_valid;
  logic [17:0]  row_fill_mshr;
  logic [511:0] row_fill_data [3];
  logic [5:0]   row_ctl_wr_valid;
  logic [29:0]  row_ctl_wr_index;
  logic [77:0]  row_ctl_wr_width;
  logic [77:0]  row_ctl_wr_height;
  logic [5:0]   row_ctl_invalidate;
  logic [2:0]   row_idle;

  // Scan chain j passes chain j mod 8 of slices 0 to 2 (j < 8) or of slices
  // 3 to 5 (j >= 8), and then its top segment, which the layout stitches
  logic [47:0]  slice_scan_in;
  logic [47:0]  slice_scan_out;

  assign slice_scan_in[7:0]   = scan_in[7:0];
  assign slice_scan_in[15:8]  = slice_scan_out[7:0];
  assign slice_scan_in[23:16] = slice_scan_out[15:8];
  assign slice_scan_in[31:24] = scan_in[15:8];
  assign slice_scan_in[39:32] = slice_scan_out[31:24];
  assign slice_scan_in[47:40] = slice_scan_out[39:32];
  assign scan_out[7:0]        = slice_scan_out[23:16];
  assign scan_out[15:8]       = slice_scan_out[47:40];

  // The clk_cfg chain is stitched in the layout
  assign scan_cfg_out = 1'b0;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_scan_cfg_in;
  assign unused_scan_cfg_in = scan_cfg_in;
  // verilator lint_on UNUSEDSIGNAL

  // West strip
  ppc_lane u_lane0 (
    .clk             (clk),
    .rst_n           (west_rst_n[0]),
    .scan_en         (scan_en),
    .trk_req_valid   (trk_req_valid[0]),
    .trk_req_ready   (trk_req_ready[0]),
    .trk_req_track   (trk_req_track[7:0]),
    .trk_req_image   (trk_req_image[1:0]),
    .trk_req_level   (trk_req_level[2:0]),
    .trk_req_x       (trk_req_x[19:0]),
    .trk_req_y       (trk_req_y[19:0]),
    .trk_rsp_valid   (trk_rsp_valid[0]),
    .trk_rsp_ready   (trk_rsp_ready[0]),
    .trk_rsp_track   (trk_rsp_track[7:0]),
    .trk_rsp_sample  (trk_rsp_sample[15:0]),
    .trk_rsp_outside (trk_rsp_outside[0]),
    .slc_req_valid   (req_valid[0]),
    .slc_req_track   (req_track[7:0]),
    .slc_req_image   (req_image[1:0]),
    .slc_req_level   (req_level[2:0]),
    .slc_req_x       (req_x[19:0]),
    .slc_req_y       (req_y[19:0]),
    .slc_req_credit  (req_credit[0]),
    .slc_rsp_valid   (rsp_valid[0]),
    .slc_rsp_track   (rsp_track[7:0]),
    .slc_rsp_sample  (rsp_sample[15:0]),
    .slc_rsp_outside (rsp_outside[0]),
    .slc_rsp_credit  (rsp_credit[0]),
    .idle            (lane_idle[0])
  );

  ppc_lane u_lane1 (
    .clk             (clk),
    .rst_n           (west_rst_n[1]),
    .scan_en         (scan_en),
    .trk_req_valid   (trk_req_valid[1]),
    .trk_req_ready   (trk_req_ready[1]),
    .trk_req_track   (trk_req_track[15:8]),
    .trk_req_image   (trk_req_image[3:2]),
    .trk_req_level   (trk_req_level[5:3]),
    .trk_req_x       (trk_req_x[39:20]),
    .trk_req_y       (trk_req_y[39:20]),
    .trk_rsp_valid   (trk_rsp_valid[1]),
    .trk_rsp_ready   (trk_rsp_ready[1]),
    .trk_rsp_track   (trk_rsp_track[15:8]),
    .trk_rsp_sample  (trk_rsp_sample[31:16]),
    .trk_rsp_outside (trk_rsp_outside[1]),
    .slc_req_valid   (req_valid[1]),
    .slc_req_track   (req_track[15:8]),
    .slc_req_image   (req_image[3:2]),
    .slc_req_level   (req_level[5:3]),
    .slc_req_x       (req_x[39:20]),
    .slc_req_y       (req_y[39:20]),
    .slc_req_credit  (req_credit[1]),
    .slc_rsp_valid   (rsp_valid[1]),
    .slc_rsp_track   (rsp_track[15:8]),
    .slc_rsp_sample  (rsp_sample[31:16]),
    .slc_rsp_outside (rsp_outside[1]),
    .slc_rsp_credit  (rsp_credit[1]),
    .idle            (lane_idle[1])
  );

  ppc_lane u_lane2 (
    .clk             (clk),
    .rst_n           (west_rst_n[2]),
    .scan_en         (scan_en),
    .trk_req_valid   (trk_req_valid[2]),
    .trk_req_ready   (trk_req_ready[2]),
    .trk_req_track   (trk_req_track[23:16]),
    .trk_req_image   (trk_req_image[5:4]),
    .trk_req_level   (trk_req_level[8:6]),
    .trk_req_x       (trk_req_x[59:40]),
    .trk_req_y       (trk_req_y[59:40]),
    .trk_rsp_valid   (trk_rsp_valid[2]),
    .trk_rsp_ready   (trk_rsp_ready[2]),
    .trk_rsp_track   (trk_rsp_track[23:16]),
    .trk_rsp_sample  (trk_rsp_sample[47:32]),
    .trk_rsp_outside (trk_rsp_outside[2]),
    .slc_req_valid   (req_valid[2]),
    .slc_req_track   (req_track[23:16]),
    .slc_req_image   (req_image[5:4]),
    .slc_req_level   (req_level[8:6]),
    .slc_req_x       (req_x[59:40]),
    .slc_req_y       (req_y[59:40]),
    .slc_req_credit  (req_credit[2]),
    .slc_rsp_valid   (rsp_valid[2]),
    .slc_rsp_track   (rsp_track[23:16]),
    .slc_rsp_sample  (rsp_sample[47:32]),
    .slc_rsp_outside (rsp_outside[2]),
    .slc_rsp_credit  (rsp_credit[2]),
    .idle            (lane_idle[2])
  );

  ppc_lane u_lane3 (
    .clk             (clk),
    .rst_n           (west_rst_n[3]),
    .scan_en         (scan_en),
    .trk_req_valid   (trk_req_valid[3]),
    .trk_req_ready   (trk_req_ready[3]),
    .trk_req_track   (trk_req_track[31:24]),
    .trk_req_image   (trk_req_image[7:6]),
    .trk_req_level   (trk_req_level[11:9]),
    .trk_req_x       (trk_req_x[79:60]),
    .trk_req_y       (trk_req_y[79:60]),
    .trk_rsp_valid   (trk_rsp_valid[3]),
    .trk_rsp_ready   (trk_rsp_ready[3]),
    .trk_rsp_track   (trk_rsp_track[31:24]),
    .trk_rsp_sample  (trk_rsp_sample[63:48]),
    .trk_rsp_outside (trk_rsp_outside[3]),
    .slc_req_valid   (req_valid[3]),
    .slc_req_track   (req_track[31:24]),
    .slc_req_image   (req_image[7:6]),
    .slc_req_level   (req_level[11:9]),
    .slc_req_x       (req_x[79:60]),
    .slc_req_y       (req_y[79:60]),
    .slc_req_credit  (req_credit[3]),
    .slc_rsp_valid   (rsp_valid[3]),
    .slc_rsp_track   (rsp_track[31:24]),
    .slc_rsp_sample  (rsp_sample[63:48]),
    .slc_rsp_outside (rsp_outside[3]),
    .slc_rsp_credit  (rsp_credit[3]),
    .idle            (lane_idle[3])
  );

  ppc_lane u_lane4 (
    .clk             (clk),
    .rst_n           (west_rst_n[4]),
    .scan_en         (scan_en),
    .trk_req_valid   (trk_req_valid[4]),
    .trk_req_ready   (trk_req_ready[4]),
    .trk_req_track   (trk_req_track[39:32]),
    .trk_req_image   (trk_req_image[9:8]),
    .trk_req_level   (trk_req_level[14:12]),
    .trk_req_x       (trk_req_x[99:80]),
    .trk_req_y       (trk_req_y[99:80]),
    .trk_rsp_valid   (trk_rsp_valid[4]),
    .trk_rsp_ready   (trk_rsp_ready[4]),
    .trk_rsp_track   (trk_rsp_track[39:32]),
    .trk_rsp_sample  (trk_rsp_sample[79:64]),
    .trk_rsp_outside (trk_rsp_outside[4]),
    .slc_req_valid   (req_valid[4]),
    .slc_req_track   (req_track[39:32]),
    .slc_req_image   (req_image[9:8]),
    .slc_req_level   (req_level[14:12]),
    .slc_req_x       (req_x[99:80]),
    .slc_req_y       (req_y[99:80]),
    .slc_req_credit  (req_credit[4]),
    .slc_rsp_valid   (rsp_valid[4]),
    .slc_rsp_track   (rsp_track[39:32]),
    .slc_rsp_sample  (rsp_sample[79:64]),
    .slc_rsp_outside (rsp_outside[4]),
    .slc_rsp_credit  (rsp_credit[4]),
    .idle            (lane_idle[4])
  );

  ppc_lane u_lane5 (
    .clk             (clk),
    .rst_n           (west_rst_n[5]),
    .scan_en         (scan_en),
    .trk_req_valid   (trk_req_valid[5]),
    .trk_req_ready   (trk_req_ready[5]),
    .trk_req_track   (trk_req_track[47:40]),
    .trk_req_image   (trk_req_image[11:10]),
    .trk_req_level   (trk_req_level[17:15]),
    .trk_req_x       (trk_req_x[119:100]),
    .trk_req_y       (trk_req_y[119:100]),
    .trk_rsp_valid   (trk_rsp_valid[5]),
    .trk_rsp_ready   (trk_rsp_ready[5]),
    .trk_rsp_track   (trk_rsp_track[47:40]),
    .trk_rsp_sample  (trk_rsp_sample[95:80]),
    .trk_rsp_outside (trk_rsp_outside[5]),
    .slc_req_valid   (req_valid[5]),
    .slc_req_track   (req_track[47:40]),
    .slc_req_image   (req_image[11:10]),
    .slc_req_level   (req_level[17:15]),
    .slc_req_x       (req_x[119:100]),
    .slc_req_y       (req_y[119:100]),
    .slc_req_credit  (req_credit[5]),
    .slc_rsp_valid   (rsp_valid[5]),
    .slc_rsp_track   (rsp_track[47:40]),
    .slc_rsp_sample  (rsp_sample[95:80]),
    .slc_rsp_outside (rsp_outside[5]),
    .slc_rsp_credit  (rsp_credit[5]),
    .idle            (lane_idle[5])
  );
  // Slices
  ppc_slice u_slice0 (
    .clk            (clk),
    .rst_n          (row_rst_n[0]),
    .req_valid      (req_valid[0]),
    .req_credit     (req_credit[0]),
    .req_track      (req_track[7:0]),
    .req_image      (req_image[1:0]),
    .req_level      (req_level[2:0]),
    .req_x          (req_x[19:0]),
    .req_y          (req_y[19:0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_credit     (rsp_credit[0]),
    .rsp_track      (rsp_track[7:0]),
    .rsp_sample     (rsp_sample[15:0]),
    .rsp_outside    (rsp_outside[0]),
    .miss_valid     (miss_valid[0]),
    .miss_credit    (miss_credit[0]),
    .miss_line      (miss_line[22:0]),
    .miss_mshr      (miss_mshr[2:0]),
    .fill_valid     (row_fill_valid[0]),
    .fill_mshr      (row_fill_mshr[2:0]),
    .fill_data      (row_fill_data[0]),
    .ctl_wr_valid   (row_ctl_wr_valid[0]),
    .ctl_wr_index   (row_ctl_wr_index[4:0]),
    .ctl_wr_width   (row_ctl_wr_width[12:0]),
    .ctl_wr_height  (row_ctl_wr_height[12:0]),
    .ctl_invalidate (row_ctl_invalidate[0]),
    .sts_idle       (slice_idle[0]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[7:0]),
    .scan_out       (slice_scan_out[7:0])
  );

  ppc_slice u_slice1 (
    .clk            (clk),
    .rst_n          (row_rst_n[0]),
    .req_valid      (req_valid[1]),
    .req_credit     (req_credit[1]),
    .req_track      (req_track[15:8]),
    .req_image      (req_image[3:2]),
    .req_level      (req_level[5:3]),
    .req_x          (req_x[39:20]),
    .req_y          (req_y[39:20]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_credit     (rsp_credit[1]),
    .rsp_track      (rsp_track[15:8]),
    .rsp_sample     (rsp_sample[31:16]),
    .rsp_outside    (rsp_outside[1]),
    .miss_valid     (miss_valid[1]),
    .miss_credit    (miss_credit[1]),
    .miss_line      (miss_line[45:23]),
    .miss_mshr      (miss_mshr[5:3]),
    .fill_valid     (row_fill_valid[1]),
    .fill_mshr      (row_fill_mshr[5:3]),
    .fill_data      (row_fill_data[0]),
    .ctl_wr_valid   (row_ctl_wr_valid[1]),
    .ctl_wr_index   (row_ctl_wr_index[9:5]),
    .ctl_wr_width   (row_ctl_wr_width[25:13]),
    .ctl_wr_height  (row_ctl_wr_height[25:13]),
    .ctl_invalidate (row_ctl_invalidate[1]),
    .sts_idle       (slice_idle[1]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[15:8]),
    .scan_out       (slice_scan_out[15:8])
  );

  ppc_slice u_slice2 (
    .clk            (clk),
    .rst_n          (row_rst_n[1]),
    .req_valid      (req_valid[2]),
    .req_credit     (req_credit[2]),
    .req_track      (req_track[23:16]),
    .req_image      (req_image[5:4]),
    .req_level      (req_level[8:6]),
    .req_x          (req_x[59:40]),
    .req_y          (req_y[59:40]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_credit     (rsp_credit[2]),
    .rsp_track      (rsp_track[23:16]),
    .rsp_sample     (rsp_sample[47:32]),
    .rsp_outside    (rsp_outside[2]),
    .miss_valid     (miss_valid[2]),
    .miss_credit    (miss_credit[2]),
    .miss_line      (miss_line[68:46]),
    .miss_mshr      (miss_mshr[8:6]),
    .fill_valid     (row_fill_valid[2]),
    .fill_mshr      (row_fill_mshr[8:6]),
    .fill_data      (row_fill_data[1]),
    .ctl_wr_valid   (row_ctl_wr_valid[2]),
    .ctl_wr_index   (row_ctl_wr_index[14:10]),
    .ctl_wr_width   (row_ctl_wr_width[38:26]),
    .ctl_wr_height  (row_ctl_wr_height[38:26]),
    .ctl_invalidate (row_ctl_invalidate[2]),
    .sts_idle       (slice_idle[2]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[23:16]),
    .scan_out       (slice_scan_out[23:16])
  );

  ppc_slice u_slice3 (
    .clk            (clk),
    .rst_n          (row_rst_n[1]),
    .req_valid      (req_valid[3]),
    .req_credit     (req_credit[3]),
    .req_track      (req_track[31:24]),
    .req_image      (req_image[7:6]),
    .req_level      (req_level[11:9]),
    .req_x          (req_x[79:60]),
    .req_y          (req_y[79:60]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_credit     (rsp_credit[3]),
    .rsp_track      (rsp_track[31:24]),
    .rsp_sample     (rsp_sample[63:48]),
    .rsp_outside    (rsp_outside[3]),
    .miss_valid     (miss_valid[3]),
    .miss_credit    (miss_credit[3]),
    .miss_line      (miss_line[91:69]),
    .miss_mshr      (miss_mshr[11:9]),
    .fill_valid     (row_fill_valid[3]),
    .fill_mshr      (row_fill_mshr[11:9]),
    .fill_data      (row_fill_data[1]),
    .ctl_wr_valid   (row_ctl_wr_valid[3]),
    .ctl_wr_index   (row_ctl_wr_index[19:15]),
    .ctl_wr_width   (row_ctl_wr_width[51:39]),
    .ctl_wr_height  (row_ctl_wr_height[51:39]),
    .ctl_invalidate (row_ctl_invalidate[3]),
    .sts_idle       (slice_idle[3]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[31:24]),
    .scan_out       (slice_scan_out[31:24])
  );

  ppc_slice u_slice4 (
    .clk            (clk),
    .rst_n          (row_rst_n[2]),
    .req_valid      (req_valid[4]),
    .req_credit     (req_credit[4]),
    .req_track      (req_track[39:32]),
    .req_image      (req_image[9:8]),
    .req_level      (req_level[14:12]),
    .req_x          (req_x[99:80]),
    .req_y          (req_y[99:80]),
    .rsp_valid      (rsp_valid[4]),
    .rsp_credit     (rsp_credit[4]),
    .rsp_track      (rsp_track[39:32]),
    .rsp_sample     (rsp_sample[79:64]),
    .rsp_outside    (rsp_outside[4]),
    .miss_valid     (miss_valid[4]),
    .miss_credit    (miss_credit[4]),
    .miss_line      (miss_line[114:92]),
    .miss_mshr      (miss_mshr[14:12]),
    .fill_valid     (row_fill_valid[4]),
    .fill_mshr      (row_fill_mshr[14:12]),
    .fill_data      (row_fill_data[2]),
    .ctl_wr_valid   (row_ctl_wr_valid[4]),
    .ctl_wr_index   (row_ctl_wr_index[24:20]),
    .ctl_wr_width   (row_ctl_wr_width[64:52]),
    .ctl_wr_height  (row_ctl_wr_height[64:52]),
    .ctl_invalidate (row_ctl_invalidate[4]),
    .sts_idle       (slice_idle[4]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[39:32]),
    .scan_out       (slice_scan_out[39:32])
  );

  ppc_slice u_slice5 (
    .clk            (clk),
    .rst_n          (row_rst_n[2]),
    .req_valid      (req_valid[5]),
    .req_credit     (req_credit[5]),
    .req_track      (req_track[47:40]),
    .req_image      (req_image[11:10]),
    .req_level      (req_level[17:15]),
    .req_x          (req_x[119:100]),
    .req_y          (req_y[119:100]),
    .rsp_valid      (rsp_valid[5]),
    .rsp_credit     (rsp_credit[5]),
    .rsp_track      (rsp_track[47:40]),
    .rsp_sample     (rsp_sample[95:80]),
    .rsp_outside    (rsp_outside[5]),
    .miss_valid     (miss_valid[5]),
    .miss_credit    (miss_credit[5]),
    .miss_line      (miss_line[137:115]),
    .miss_mshr      (miss_mshr[17:15]),
    .fill_valid     (row_fill_valid[5]),
    .fill_mshr      (row_fill_mshr[17:15]),
    .fill_data      (row_fill_data[2]),
    .ctl_wr_valid   (row_ctl_wr_valid[5]),
    .ctl_wr_index   (row_ctl_wr_index[29:25]),
    .ctl_wr_width   (row_ctl_wr_width[77:65]),
    .ctl_wr_height  (row_ctl_wr_height[77:65]),
    .ctl_invalidate (row_ctl_invalidate[5]),
    .sts_idle       (slice_idle[5]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[47:40]),
    .scan_out       (slice_scan_out[47:40])
  );
  // Miss arbiter and coalescer
  logic        arbiter_valid;
  logic [2:0]  arbiter_slice;
  logic [22:0] arbiter_line;
  logic [2:0]  arbiter_mshr;
  logic        arbiter_idle;

  ppc_miss_arbiter u_miss_arbiter (
    .clk         (clk),
    .rst_n       (east_rst_n[0]),
    .scan_en     (scan_en),
    .miss_valid  (miss_valid),
    .miss_line   (miss_line),
    .miss_mshr   (miss_mshr),
    .miss_credit (miss_credit),
    .out_valid   (arbiter_valid),
    .out_slice   (arbiter_slice),
    .out_line    (arbiter_line),
    .out_mshr    (arbiter_mshr),
    .idle        (arbiter_idle)
  );

  logic        alloc_valid;
  logic [5:0]  alloc_index;
  logic [22:0] alloc_line;
  logic        bcast_valid;
  logic [5:0]  bcast_index;
  logic [5:0]  bcast_mask;
  logic [17:0] bcast_mshr;
  logic        coalescer_idle;
  logic        close_valid;
  logic [5:0]  close_index;

  ppc_coalescer u_coalescer (
    .clk         (clk),
    .rst_n       (east_rst_n[1]),
    .scan_en     (scan_en),
    .miss_valid  (arbiter_valid),
    .miss_slice  (arbiter_slice),
    .miss_line   (arbiter_line),
    .miss_mshr   (arbiter_mshr),
    .alloc_valid (alloc_valid),
    .alloc_index (alloc_index),
    .alloc_line  (alloc_line),
    .close_valid (close_valid),
    .close_index (close_index),
    .bcast_valid (bcast_valid),
    .bcast_index (bcast_index),
    .bcast_mask  (bcast_mask),
    .bcast_mshr  (bcast_mshr),
    .idle        (coalescer_idle)
  );

  // Line address generator
  logic [1087:0] level_base;
  logic [287:0]  level_stride;
  logic [63:0]   level_base_set;
  logic [31:0]   level_stride_set;
  logic          address_valid;
  logic [5:0]    address_index;
  logic [33:0]   address_line;
  logic          address_idle;

  ppc_line_address u_line_address (
    .clk          (clk),
    .rst_n        (east_rst_n[2]),
    .scan_en      (scan_en),
    .in_valid     (alloc_valid),
    .in_index     (alloc_index),
    .in_line      (alloc_line),
    .level_base       (level_base),
    .level_stride     (level_stride),
    .level_base_set   (level_base_set),
    .level_stride_set (level_stride_set),
    .out_valid    (address_valid),
    .out_index    (address_index),
    .out_address  (address_line),
    .idle         (address_idle)
  );

  // AXI read
  logic         beat_valid;
  logic         beat_second;
  logic [255:0] beat_data;
  logic [5:0]   burst_index;
  logic         error_valid;
  logic [33:0]  error_address;
  logic         axi_idle;

  ppc_axi_read u_axi_read (
    .clk           (clk),
    .rst_n         (east_rst_n[3]),
    .scan_en       (scan_en),
    .in_valid      (address_valid),
    .in_index      (address_index),
    .in_address    (address_line),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .beat_valid    (beat_valid),
    .beat_second   (beat_second),
    .beat_data     (beat_data),
    .burst_index   (burst_index),
    .close_valid   (close_valid),
    .close_index   (close_index),
    .error_valid   (error_valid),
    .error_address (error_address),
    .idle          (axi_idle)
  );

  // Fill broadcast
  logic fill_idle;

  ppc_fill_broadcast u_fill_broadcast (
    .clk         (clk),
    .rst_n       (east_rst_n[4]),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_second (beat_second),
    .beat_data   (beat_data),
    .burst_index (burst_index),
    .bcast_valid (bcast_valid),
    .bcast_index (bcast_index),
    .bcast_mask  (bcast_mask),
    .bcast_mshr  (bcast_mshr),
    .fill_valid  (fill_valid),
    .fill_mshr   (fill_mshr),
    .fill_data   (fill_data),
    .idle        (fill_idle)
  );

  // Row repeaters of the fill bus and the table writes
  for (genvar r = 0; r < 3; r++) begin : g_row
    ppc_row_repeater u_repeater (
      .clk               (clk),
      .rst_n             (east_rst_n[7 + r]),
      .scan_en           (scan_en),
      .in_fill_valid     (fill_valid[2*r +: 2]),
      .in_fill_mshr      (fill_mshr[6*r +: 6]),
      .in_fill_data      (fill_data),
      .in_ctl_wr_valid   (ctl_wr_valid),
      .in_ctl_wr_index   (ctl_wr_index),
      .in_ctl_wr_width   (ctl_wr_width),
      .in_ctl_wr_height  (ctl_wr_height),
      .in_ctl_invalidate (ctl_invalidate),
      .fill_valid        (row_fill_valid[2*r +: 2]),
      .fill_mshr         (row_fill_mshr[6*r +: 6]),
      .fill_data         (row_fill_data[r]),
      .ctl_wr_valid      (row_ctl_wr_valid[2*r +: 2]),
      .ctl_wr_index      (row_ctl_wr_index[10*r +: 10]),
      .ctl_wr_width      (row_ctl_wr_width[26*r +: 26]),
      .ctl_wr_height     (row_ctl_wr_height[26*r +: 26]),
      .ctl_invalidate    (row_ctl_invalidate[2*r +: 2]),
      .idle              (row_idle[r])
    );
  end

  // Idle, gathered by registers beside each group of sources and then one for
  // the block, because the lanes, the slice rows and the east strip lie apart.
  // The slices' term passes a register beside each row first. A request sent
  // in the last two cycles is counted, since it sits in a slice's input
  // register before the slice's row register sees it.
  logic       lanes_idle_q;
  logic [2:0] row_slices_idle_q;
  logic       slices_idle_q;
  logic       east_idle_q;
  logic [1:0] request_sent_q;
  logic       block_idle;

  always_ff @(posedge clk) begin
    if (!east_rst_n[10]) begin
      request_sent_q    <= '0;
      lanes_idle_q      <= 1'b0;
      row_slices_idle_q <= '0;
      slices_idle_q     <= 1'b0;
      east_idle_q       <= 1'b0;
      block_idle        <= 1'b0;
    end else begin
      request_sent_q    <= {request_sent_q[0], |req_valid};
      lanes_idle_q      <= &lane_idle && !(|request_sent_q);
      for (int r = 0; r < 3; r++)
        row_slices_idle_q[r] <= &slice_idle[2*r +: 2];
      slices_idle_q     <= &row_slices_idle_q;
      east_idle_q       <= arbiter_idle && coalescer_idle && address_idle && axi_idle && fill_idle
                        && &row_idle;
      block_idle        <= lanes_idle_q && slices_idle_q && east_idle_q;
    end
  end

  // Register bridge and register file
  logic        access_valid;
  logic        access_write;
  logic [11:2] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] read_data;

  ppc_cfg_bridge u_cfg_bridge (
    .clk_cfg      (clk_cfg),
    .rst_cfg_n    (rst_cfg_n),
    .cfg_req      (cfg_req),
    .cfg_ack      (cfg_ack),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .clk          (clk),
    .rst_n        (east_rst_n[5]),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_data    (read_data),
    .scan_en      (scan_en)
  );

  ppc_regfile u_regfile (
    .clk            (clk),
    .rst_n          (east_rst_n[6]),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .read_data      (read_data),
    .idle           (block_idle),
    .error_valid    (error_valid),
    .error_address  (error_address),
    .level_base       (level_base),
    .level_stride     (level_stride),
    .level_base_set   (level_base_set),
    .level_stride_set (level_stride_set),
    .ctl_wr_valid   (ctl_wr_valid),
    .ctl_wr_index   (ctl_wr_index),
    .ctl_wr_width   (ctl_wr_width),
    .ctl_wr_height  (ctl_wr_height),
    .ctl_invalidate (ctl_invalidate)
  );

endmodule

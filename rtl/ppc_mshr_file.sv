// Eight miss status holding registers with their line compare.

module ppc_mshr_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [91:0]  lookup_line,
  output logic [31:0]  lookup_match,

  input  logic         allocate_valid,
  input  logic [3:0]   allocate_corners,
  input  logic [11:0]  allocate_mshr,
  input  logic [91:0]  allocate_line,
  input  logic [23:0]  allocate_index,
  output logic [3:0]   free_found,
  output logic [11:0]  free_mshr,

  input  logic [2:0]   fill_mshr,
  output logic [22:0]  fill_line,
  output logic [5:0]   fill_index,

  input  logic         release_valid,
  input  logic [2:0]   release_mshr,

  output logic [7:0]   mshr_valid,
  output logic [47:0]  mshr_index,
  output logic [183:0] mshr_line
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

  localparam int MSHRS = 8;

  logic [22:0] line  [MSHRS];
  logic [5:0]  index [MSHRS];

  // Four lowest free MSHRs
  // Slot k is the k-th free MSHR from the bottom, and the miss unit gives each
  // corner that allocates the slot of its rank among those corners.
  always_comb begin
    logic [7:0] left;

    left = ~mshr_valid;
    for (int k = 0; k < 4; k++) begin
      free_found[k]      = |left;
      free_mshr[3*k +: 3] = '0;
      for (int m = MSHRS - 1; m >= 0; m--) begin
        if (left[m])
          free_mshr[3*k +: 3] = 3'(m);
      end
      left = left & (left - 8'd1);
    end
  end

  // Allocation of each MSHR
  // The corner that each MSHR would take is known before the allocation is
  // decided, so the line and target muxes stay off the late enable.
  logic [7:0] target_onehot;
  logic [7:0] allocate_onehot;
  logic [1:0] allocate_corner [MSHRS];

  always_comb begin
    for (int m = 0; m < MSHRS; m++) begin
      target_onehot[m]   = 1'b0;
      allocate_corner[m] = '0;
      for (int c = 0; c < 4; c++) begin
        if (allocate_corners[c] && allocate_mshr[3*c +: 3] == 3'(m)) begin
          target_onehot[m]   = 1'b1;
          allocate_corner[m] = 2'(c);
        end
      end
    end
  end

  assign allocate_onehot = allocate_valid ? target_onehot : 8'd0;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mshr_valid <= '0;
    end else begin
      if (release_valid)
        mshr_valid[release_mshr] <= 1'b0;
      for (int m = 0; m < MSHRS; m++) begin
        if (allocate_onehot[m])
          mshr_valid[m] <= 1'b1;
      end
    end
  end

  // Line and target of each MSHR
  for (genvar m = 0; m < MSHRS; m++) begin : g_mshr
    logic        mshr_clk;
    logic [22:0] mshr_line_id;
    logic [5:0]  mshr_target;

    ppc_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_onehot[m]),
      .test_enable (scan_en),
      .gated_clk   (mshr_clk)
    );

    always_ff @(posedge mshr_clk) begin
      mshr_line_id <= allocate_line[23*allocate_corner[m] +: 23];
      mshr_target  <= allocate_index[6*allocate_corner[m] +: 6];
    end

    assign line[m]  = mshr_line_id;
    assign index[m] = mshr_target;

    assign mshr_index[6*m +: 6]  = index[m];
    assign mshr_line[23*m +: 23] = line[m];
  end

  // Line compare, corner c against MSHR m in bit 8*c + m
  for (genvar c = 0; c < 4; c++) begin : g_corner
    for (genvar m = 0; m < MSHRS; m++) begin : g_mshr
      assign lookup_match[8*c + m] = mshr_valid[m] && line[m] == lookup_line[23*c +: 23];
    end
  end

  assign fill_line  = line[fill_mshr];
  assign fill_index = index[fill_mshr];

  // Checks
  for (genvar m = 0; m < MSHRS - 1; m++) begin : g_check
    for (genvar n = m + 1; n < MSHRS; n++) begin : g_other
      a_mshr_line_unique: assert property (
        @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
        !(mshr_valid[m] && mshr_valid[n] && line[m] == line[n])
      );
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_check_allocate
    a_mshr_allocate_free: assert property (
      @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      allocate_valid && allocate_corners[c] |-> !mshr_valid[allocate_mshr[3*c +: 3]]
    );

    for (genvar d = c + 1; d < 4; d++) begin : g_other
      a_mshr_allocate_apart: assert property (
        @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
        !(allocate_valid && allocate_corners[c] && allocate_corners[d]
          && allocate_mshr[3*c +: 3] == allocate_mshr[3*d +: 3])
      );
    end
  end

  a_mshr_release_valid: assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) release_valid |-> mshr_valid[release_mshr]
  );

endmodule

// Register file of the clk domain, accessed through the register bridge.
//
// An access is performed in the cycle access_valid is high. Level table and
// COMMAND writes take effect only while the block is idle, and LEVEL_SIZE and
// LEVEL_STRIDE writes only with legal values. A performed LEVEL_SIZE write
// is broadcast to the slices as one ctl_wr pulse, and INVALIDATE as one
// ctl_invalidate pulse. Read data is held in read_data until the next read.

module ppc_regfile (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          access_valid,
  input  logic          access_write,
  input  logic [11:2]   access_addr,
  input  logic [31:0]   access_wdata,
  output logic [31:0]   read_data,

  input  logic          idle,
  input  logic          error_valid,
  input  logic [33:0]   error_address,

  output logic [1087:0] level_base,
  output logic [287:0]  level_stride,
  output logic [63:0]   level_base_set,
  output logic [31:0]   level_stride_set,

  output logic          ctl_wr_valid,
  output logic [4:0]    ctl_wr_index,
  output logic [12:0]   ctl_wr_width,
  output logic [12:0]   ctl_wr_height,
  output logic          ctl_invalidate
);

  localparam logic [31:0] BLOCK_ID = 32'h5050_4331;

  localparam logic [1:0] FIELD_BASE_LO = 2'd0;
  localparam logic [1:0] FIELD_BASE_HI = 2'd1;
  localparam logic [1:0] FIELD_SIZE    = 2'd2;
  localparam logic [1:0] FIELD_STRIDE  = 2'd3;

  // Address decode
  logic       id_hit;
  logic       status_hit;
  logic       command_hit;
  logic       error_lo_hit;
  logic       error_hi_hit;
  logic       level_hit;
  logic [4:0] level_entry;
  logic [1:0] level_field;

  assign id_hit       = access_addr == 10'h000;
  assign status_hit   = access_addr == 10'h001;
  assign command_hit  = access_addr == 10'h002;
  assign error_lo_hit = access_addr == 10'h003;
  assign error_hi_hit = access_addr == 10'h004;

  // Entry e lies at 0x100 + 16e, so byte address bits [9:8] are 01 or 10
  assign level_hit   = access_addr[11:10] == 2'b00 && access_addr[9] != access_addr[8];
  assign level_entry = {access_addr[9], access_addr[7:4]};
  assign level_field = access_addr[3:2];

  // Write checks
  logic [12:0] write_width;
  logic [12:0] write_height;
  logic [8:0]  write_stride;
  logic        size_legal;
  logic        stride_legal;
  logic        level_write;
  logic        command_write;
  logic        status_write;
  logic        range_error_set;
  logic        busy_error_set;
  logic        level_perform;

  assign write_width  = access_wdata[12:0];
  assign write_height = access_wdata[28:16];
  assign write_stride = access_wdata[8:0];

  // The write data is stable for a cycle before access_valid rises, so the
  // range checks are registered.
  always_ff @(posedge clk) begin
    size_legal   <= write_width >= 13'd1 && write_width <= 13'd4080
                 && write_height >= 13'd1 && write_height <= 13'd4092;
    stride_legal <= write_stride >= 9'd1 && write_stride <= 9'd256;
  end

  assign level_write   = access_valid && access_write && level_hit;
  assign command_write = access_valid && access_write && command_hit;
  assign status_write  = access_valid && access_write && status_hit;

  assign range_error_set = level_write
                        && ((level_field == FIELD_SIZE && !size_legal)
                         || (level_field == FIELD_STRIDE && !stride_legal));
  assign busy_error_set  = (level_write || command_write) && !idle;
  assign level_perform   = level_write && idle && !range_error_set;

  // Write stage. A performed table write lands one cycle later, so that the 128
  // field gates see registers and not the decode, range check and idle term.
  logic        table_write_q;
  logic [4:0]  table_entry_q;
  logic [1:0]  table_field_q;
  logic [31:0] table_data_q;
  logic        table_stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      table_write_q <= 1'b0;
    else
      table_write_q <= level_perform;
  end

  ppc_clock_gate u_table_stage_gate (
    .clk         (clk),
    .enable      (level_perform),
    .test_enable (scan_en),
    .gated_clk   (table_stage_clk)
  );

  always_ff @(posedge table_stage_clk) begin
    table_entry_q <= level_entry;
    table_field_q <= level_field;
    table_data_q  <= access_wdata;
  end

  // Level table
  logic [25:0] base_lo [32];
  logic [7:0]  base_hi [32];
  logic [12:0] width   [32];
  logic [12:0] height  [32];
  logic [8:0]  stride  [32];
  logic [3:0]  set_of  [32];

  for (genvar e = 0; e < 32; e++) begin : g_level
    logic [3:0]  field_write;
    logic        base_lo_clk;
    logic        base_hi_clk;
    logic        size_clk;
    logic        stride_clk;
    logic [25:0] base_lo_q;
    logic [7:0]  base_hi_q;
    logic [12:0] width_q;
    logic [12:0] height_q;
    logic [8:0]  stride_q;

    // The table itself has no reset. A field reads as 0 until it is first
    // written, by a flag of its own, so that the reset reaches 128 flags and
    // not the 2,200 table flops spread along the strip.
    logic [3:0] field_set;

    always_comb begin
      for (int f = 0; f < 4; f++)
        field_write[f] = table_write_q && table_entry_q == 5'(e) && table_field_q == 2'(f);
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        field_set <= '0;
      else
        field_set <= field_set | field_write;
    end

    ppc_clock_gate u_base_lo_gate (
      .clk         (clk),
      .enable      (field_write[FIELD_BASE_LO]),
      .test_enable (scan_en),
      .gated_clk   (base_lo_clk)
    );

    ppc_clock_gate u_base_hi_gate (
      .clk         (clk),
      .enable      (field_write[FIELD_BASE_HI]),
      .test_enable (scan_en),
      .gated_clk   (base_hi_clk)
    );

    ppc_clock_gate u_size_gate (
      .clk         (clk),
      .enable      (field_write[FIELD_SIZE]),
      .test_enable (scan_en),
      .gated_clk   (size_clk)
    );

    ppc_clock_gate u_stride_gate (
      .clk         (clk),
      .enable      (field_write[FIELD_STRIDE]),
      .test_enable (scan_en),
      .gated_clk   (stride_clk)
    );

    always_ff @(posedge base_lo_clk)
      base_lo_q <= table_data_q[31:6];

    always_ff @(posedge base_hi_clk)
      base_hi_q <= table_data_q[7:0];

    always_ff @(posedge size_clk) begin
      width_q  <= table_data_q[12:0];
      height_q <= table_data_q[28:16];
    end

    always_ff @(posedge stride_clk)
      stride_q <= table_data_q[8:0];

    assign base_lo[e] = base_lo_q;
    assign base_hi[e] = base_hi_q;
    assign width[e]   = width_q;
    assign height[e]  = height_q;
    assign stride[e]  = stride_q;
    assign set_of[e]  = field_set;

    assign level_base_set[2*e +: 2] = {field_set[FIELD_BASE_HI], field_set[FIELD_BASE_LO]};
    assign level_stride_set[e]      = field_set[FIELD_STRIDE];

    assign level_base[34*e +: 34] = {base_hi_q, base_lo_q};
    assign level_stride[9*e +: 9] = stride_q;
  end

  // Status
  logic [3:1] status_clear;
  logic       range_error;
  logic       busy_error;
  logic       axi_error;
  logic       axi_error_kept;
  logic [33:0] axi_error_line;
  logic       error_clk;

  assign status_clear   = status_write ? access_wdata[3:1] : 3'b000;
  assign axi_error_kept = axi_error && !status_clear[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_error <= 1'b0;
      busy_error  <= 1'b0;
      axi_error   <= 1'b0;
    end else begin
      range_error <= (range_error && !status_clear[1]) || range_error_set;
      busy_error  <= (busy_error && !status_clear[2]) || busy_error_set;
      axi_error   <= axi_error_kept || error_valid;
    end
  end

  // A clear written in the same cycle as a new error keeps the new address
  ppc_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (!rst_n || (error_valid && !axi_error_kept)),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n)
      axi_error_line <= '0;
    else
      axi_error_line <= error_address;
  end

  // Slice control
  logic size_perform;
  logic control_clk;

  assign size_perform = level_perform && level_field == FIELD_SIZE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_wr_valid   <= 1'b0;
      ctl_invalidate <= 1'b0;
    end else begin
      ctl_wr_valid   <= size_perform;
      ctl_invalidate <= command_write && idle && access_wdata[0];
    end
  end

  ppc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (size_perform),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    ctl_wr_index  <= level_entry;
    ctl_wr_width  <= write_width;
    ctl_wr_height <= write_height;
  end

  // Read data
  logic [31:0] level_read;
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (level_field)
      FIELD_BASE_LO: level_read = {base_lo[level_entry], 6'b0};
      FIELD_BASE_HI: level_read = {24'b0, base_hi[level_entry]};
      FIELD_SIZE:    level_read = {3'b0, height[level_entry], 3'b0, width[level_entry]};
      default:       level_read = {23'b0, stride[level_entry]};
    endcase
    if (!set_of[level_entry][level_field])
      level_read = '0;
  end

  always_comb begin
    read_value = '0;
    if (id_hit)
      read_value = BLOCK_ID;
    if (status_hit)
      read_value = {28'b0, axi_error, busy_error, range_error, idle};
    if (error_lo_hit)
      read_value = {axi_error_line[25:0], 6'b0};
    if (error_hi_hit)
      read_value = {24'b0, axi_error_line[33:26]};
    if (level_hit)
      read_value = level_read;
  end

  ppc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_valid && !access_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    read_data <= read_value;

endmodule

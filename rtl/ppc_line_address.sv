// Byte address of a newly allocated line, in four pipeline stages.
//
// The first stage reads base and stride of level entry {image, level}. The
// second forms two partial products of tile_y and stride and, beside them,
// base + tile_x. The third sums the partial products and the fourth adds the
// result to the base. All sums are in 64-byte line units and wrap at 2^40
// bytes. The unit never stalls and takes one line a cycle.

module ppc_line_address (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           in_valid,
  input  logic [5:0]     in_index,
  input  logic [22:0]    in_line,

  input  logic [1087:0]  level_base,
  input  logic [287:0]   level_stride,
  input  logic [63:0]    level_base_set,
  input  logic [31:0]    level_stride_set,

  output logic           out_valid,
  output logic [5:0]     out_index,
  output logic [33:0]    out_address,

  output logic           idle
);

  // Stage 1: level lookup
  logic [4:0]  entry;
  logic        lookup_valid;
  logic [5:0]  lookup_index;
  logic [7:0]  lookup_tile_x;
  logic [9:0]  lookup_tile_y;
  logic [33:0] lookup_base;
  logic [8:0]  lookup_stride;
  logic [33:0] entry_base;
  logic [8:0]  entry_stride;
  logic        lookup_clk;

  assign entry = in_line[22:18];

  // A field that was never written reads as 0
  logic [1:0] entry_base_set;
  logic       entry_stride_set;

  always_comb begin
    entry_base       = '0;
    entry_stride     = '0;
    entry_base_set   = '0;
    entry_stride_set = 1'b0;
    for (int e = 0; e < 32; e++) begin
      if (entry == 5'(e)) begin
        entry_base       = entry_base | level_base[34*e +: 34];
        entry_stride     = entry_stride | level_stride[9*e +: 9];
        entry_base_set   = entry_base_set | level_base_set[2*e +: 2];
        entry_stride_set = entry_stride_set | level_stride_set[e];
      end
    end
  end

  ppc_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_index  <= in_index;
    lookup_tile_x <= in_line[17:10];
    lookup_tile_y <= in_line[9:0];
    lookup_base   <= {entry_base_set[1] ? entry_base[33:26] : 8'b0, entry_base_set[0] ? entry_base[25:0] : 26'b0};
    lookup_stride <= entry_stride_set ? entry_stride : 9'b0;
  end

  // Stage 2: partial products of the halves of tile_y, and column base
  logic        product_valid;
  logic [5:0]  product_index;
  logic [33:0] product_base;
  logic [12:0] product_low;
  logic [12:0] product_high;
  logic        product_clk;

  ppc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_index <= lookup_index;
    product_base  <= lookup_base + 34'(lookup_tile_x);
    product_low   <= 13'(lookup_tile_y[4:0]) * 13'(lookup_stride);
    product_high  <= 13'(lookup_tile_y[9:5]) * 13'(lookup_stride);
  end

  // Stage 3: row offset, below 2^18 for every legal stride
  logic        offset_valid;
  logic [5:0]  offset_index;
  logic [33:0] column_base;
  logic [17:0] row_offset;
  logic        offset_clk;

  ppc_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_index <= product_index;
    column_base  <= product_base;
    row_offset   <= 18'(product_low) + {product_high, 5'b0};
  end

  // Stage 4: line address
  logic address_clk;

  ppc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (offset_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    out_index   <= offset_index;
    out_address <= column_base + 34'(row_offset);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid  <= 1'b0;
      product_valid <= 1'b0;
      offset_valid  <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      lookup_valid  <= in_valid;
      product_valid <= lookup_valid;
      offset_valid  <= product_valid;
      out_valid     <= offset_valid;
    end
  end

  assign idle = ~lookup_valid & ~product_valid & ~offset_valid & ~out_valid;

endmodule

// Width and height of the 32 level entries, indexed by {image, level}.

module ppc_level_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [4:0]  write_index,
  input  logic [12:0] write_width,
  input  logic [12:0] write_height,

  input  logic [4:0]  read_index,
  output logic [12:0] read_width,
  output logic [12:0] read_height
);

  localparam int ENTRIES = 32;

  logic [12:0] width  [ENTRIES];
  logic [12:0] height [ENTRIES];

  // The gate opens during reset too, because the entries clear synchronously.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [12:0] entry_width;
    logic [12:0] entry_height;

    ppc_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_valid && write_index == 5'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_width  <= '0;
        entry_height <= '0;
      end else begin
        entry_width  <= write_width;
        entry_height <= write_height;
      end
    end

    assign width[i]  = entry_width;
    assign height[i] = entry_height;
  end

  assign read_width  = width[read_index];
  assign read_height = height[read_index];

endmodule

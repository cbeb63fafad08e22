// Stage C: level bounds, corner lines, corners needed and bank selects.
//
// The C register takes the request together with its level entry, which is
// read from the table while the request is still in the input unit. From it
// we form the two tile columns and rows of the quad, the corners that need a
// lookup, and for each bank the corner it reads and its row bit. The result
// goes to the stage T register.

module ppc_coord (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [52:0] in_request,
  input  logic [12:0] in_width,
  input  logic [12:0] in_height,
  output logic        in_ready,

  output logic        out_valid,
  output logic [29:0] out_side,
  output logic [40:0] out_tiles,
  output logic [3:0]  out_needed,
  output logic [15:0] out_bank,
  input  logic        out_ready
);

  // C register
  logic        c_valid;
  logic        c_load;
  logic        c_clk;
  logic [52:0] c_request;
  logic [12:0] c_width;
  logic [12:0] c_height;

  assign in_ready = !c_valid || out_ready;
  assign c_load   = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      c_valid <= 1'b0;
    else if (in_ready)
      c_valid <= in_valid;
  end

  ppc_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (c_load),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_request <= in_request;
    c_width   <= in_width;
    c_height  <= in_height;
  end

  // Fields
  logic [7:0]  track;
  logic [1:0]  image;
  logic [2:0]  level;
  logic [11:0] x0;
  logic [11:0] y0;
  logic [7:0]  fx;
  logic [7:0]  fy;

  assign track = c_request[52:45];
  assign image = c_request[44:43];
  assign level = c_request[42:40];
  assign x0    = c_request[39:28];
  assign fx    = c_request[27:20];
  assign y0    = c_request[19:8];
  assign fy    = c_request[7:0];

  // Outside rule
  logic outside;

  assign outside = ({1'b0, x0} >= c_width) || ({1'b0, y0} >= c_height);

  // Corner tiles
  logic       x_cross;
  logic       y_cross;
  logic [7:0] tile_x0;
  logic [7:0] tile_x1;
  logic [9:0] tile_y0;
  logic [9:0] tile_y1;

  assign x_cross = (x0[3:0] == 4'hf);
  assign y_cross = (y0[1:0] == 2'h3);
  assign tile_x0 = x0[11:4];
  assign tile_x1 = tile_x0 + {7'b0, x_cross};
  assign tile_y0 = y0[11:2];
  assign tile_y1 = tile_y0 + {9'b0, y_cross};

  // Corners needed, revision A
  logic [3:0] needed;

  assign needed = outside ? 4'b0000 : {x_cross && y_cross, y_cross, x_cross, 1'b1};

  // Bank selects
  // Bank {r, w} reads the lowest corner whose line equals that of corner
  // {rsel, csel}, so a corner that is not needed is read from its twin.
  logic [15:0] bank;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam logic [1:0] BANK = 2'(b);

    logic rsel;
    logic csel;
    logic enable;
    logic row;

    assign rsel   = y0[0] ^ BANK[1];
    assign csel   = x0[3] ^ BANK[0];
    assign enable = !outside && !(csel && x0[2:0] != 3'd7);
    assign row    = rsel ? (y0[1] ^ y0[0]) : y0[1];

    assign bank[4*b +: 4] = {enable, row, rsel && y_cross, csel && x_cross};
  end

  assign out_valid  = c_valid;
  assign out_side   = {track, outside, fx, fy, x0[3:0], y0[0]};
  assign out_tiles  = {image, level, tile_x0, tile_x1, tile_y0, tile_y1};
  assign out_needed = needed;
  assign out_bank   = bank;

endmodule

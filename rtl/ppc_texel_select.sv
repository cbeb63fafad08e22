// Stage X: the four pixels of a quad out of the four bank words

module ppc_texel_select (
  input  logic [3:0][63:0] bank_word,
  input  logic [15:0]      left_select,
  input  logic [15:0]      right_select,
  input  logic             y0,
  output logic [7:0]       p00,
  output logic [7:0]       p10,
  output logic [7:0]       p01,
  output logic [7:0]       p11
);

  // Sixteen pixels of each row parity, pixel x in byte x[3:0]
  logic [15:0][7:0] row_even;
  logic [15:0][7:0] row_odd;

  assign row_even = {bank_word[1], bank_word[0]};
  assign row_odd = {bank_word[3], bank_word[2]};

  // One-hot column selects for x0 and x1, decoded a stage earlier
  logic [7:0] even_left;
  logic [7:0] even_right;
  logic [7:0] odd_left;
  logic [7:0] odd_right;

  always_comb begin
    even_left = '0;
    even_right = '0;
    odd_left = '0;
    odd_right = '0;
    for (int k = 0; k < 16; k++) begin
      even_left |= row_even[k] & {8{left_select[k]}};
      even_right |= row_even[k] & {8{right_select[k]}};
      odd_left |= row_odd[k] & {8{left_select[k]}};
      odd_right |= row_odd[k] & {8{right_select[k]}};
    end
  end

  // Top row has parity y0
  assign p00 = y0 ? odd_left : even_left;
  assign p10 = y0 ? odd_right : even_right;
  assign p01 = y0 ? even_left : odd_left;
  assign p11 = y0 ? even_right : odd_right;

endmodule

// Bilinear filter arithmetic, spread over stages X, F1 and F2

module ppc_filter (
  // X
  input  logic [7:0]  p00,
  input  logic [7:0]  p10,
  input  logic [7:0]  p01,
  input  logic [7:0]  p11,
  output logic [8:0]  top_step,
  output logic [8:0]  left_step,
  output logic [9:0]  cross_step,

  // F1
  input  logic [7:0]  f1_p00,
  input  logic [8:0]  f1_top_step,
  input  logic [8:0]  f1_left_step,
  input  logic [9:0]  f1_cross_step,
  input  logic [7:0]  fx,
  output logic [15:0] h0,
  output logic [16:0] vertical_step,

  // F2
  input  logic [15:0] f2_h0,
  input  logic [16:0] f2_vertical_step,
  input  logic [7:0]  fy,
  output logic [15:0] sample
);

  // Pixel differences are formed in X, where the select leaves time, so that F1 and
  // F2 are each one multiply-add with no subtraction in front of the multiplier.
  // h1 - h0 = (p01 - p00) * 256 + (p11 - p10 - p01 + p00) * fx
  assign top_step = 9'({1'b0, p10} - {1'b0, p00});
  assign left_step = 9'({1'b0, p01} - {1'b0, p00});
  assign cross_step = 10'({2'b00, p11} - {2'b00, p10} - {2'b00, p01} + {2'b00, p00});

  // Horizontal. h0 is at most 0xFF00 and h1 - h0 lies within +-0xFF00, so both are
  // formed modulo 2^16 and 2^17 and are still exact.
  assign h0 = 16'($signed({1'b0, f1_p00, 8'h00}) + $signed(f1_top_step) * $signed({1'b0, fx}));
  assign vertical_step = 17'($signed({f1_left_step, 8'h00}) + $signed(f1_cross_step) * $signed({1'b0, fx}));

  // Vertical with rounding, (h0 * 256 + (h1 - h0) * fy + 128) >> 8. The exact sum
  // stays below 2^24, so 24 bits are enough.
  logic [23:0] vertical_sum;

  assign vertical_sum = 24'($signed({1'b0, f2_h0, 8'h80}) + $signed(f2_vertical_step) * $signed({1'b0, fy}));
  assign sample = 16'(vertical_sum >> 8);

endmodule

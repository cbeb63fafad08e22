// Self-test of the reference model, run on its own
`timescale 1ns/1ps
module ppc_model_test;
  import ppc_model::*;

  int errors = 0;

  task automatic expect_equal(string what, longint actual, longint expected);
    if (actual !== expected) begin
      $display("MODEL FAIL %s: got 0x%0h, expected 0x%0h", what, actual, expected);
      errors++;
    end
  endtask

  // Bilinear value from real arithmetic, rounded half up
  function automatic int reference_bilinear(int p00, int p10, int p01, int p11, int fx, int fy);
    real top, bottom, value;
    top = p00 * (1.0 - fx / 256.0) + p10 * (fx / 256.0);
    bottom = p01 * (1.0 - fx / 256.0) + p11 * (fx / 256.0);
    value = top * (1.0 - fy / 256.0) + bottom * (fy / 256.0);
    return int'($floor(value * 256.0 + 0.5));
  endfunction

  initial begin
    level_entry_t entry;
    level_entry_t largest;
    result_t result;
    logic [39:0] lines[4];
    int count, differing;
    int unsigned state;

    // Filter arithmetic
    expect_equal("all 255", bilinear(255, 255, 255, 255, 200, 17), 16'hFF00);
    expect_equal("zero weights", bilinear(8'h12, 8'h34, 8'h56, 8'h78, 0, 0), 16'h1200);
    expect_equal("half x", bilinear(10, 11, 0, 0, 128, 0), 16'h0A80);
    expect_equal("half both", bilinear(0, 1, 0, 0, 128, 128), 16'h0040);
    expect_equal("round half up", bilinear(0, 1, 0, 0, 1, 128), 16'h0001);
    expect_equal("round down", bilinear(0, 1, 0, 0, 1, 129), 16'h0000);
    state = 32'h1234_5678;
    for (int trial = 0; trial < 2000; trial++) begin
      int p[4], fx, fy;
      for (int k = 0; k < 4; k++) begin
        state = state * 1664525 + 1013904223;
        p[k] = state[31:24];
      end
      state = state * 1664525 + 1013904223;
      fx = state[31:24];
      fy = state[23:16];
      expect_equal($sformatf("random filter %0d", trial),
                   bilinear(p[0], p[1], p[2], p[3], fx, fy),
                   reference_bilinear(p[0], p[1], p[2], p[3], fx, fy));
    end

    // Addressing
    entry = '{base: 40'h10_0000_1000, width: 100, height: 50, stride: 3};
    expect_equal("pixel address", pixel_address(entry, 17, 5), 40'h10_0000_1111);
    expect_equal("line address", line_address(entry, 2, 4), 40'h10_0000_1000 + 14 * 64);
    entry.base = 40'hFF_FFFF_FFC0;
    expect_equal("address wraps", line_address(entry, 1, 0), 40'h0);
    entry.base = 40'h10_0000_1025;
    expect_equal("base low bits ignored", line_address(entry, 0, 0), 40'h10_0000_1000);

    // Outside rule
    entry = '{base: 40'h2_0000_0000, width: 40, height: 20, stride: 4};
    result = sample(entry, {12'd40, 8'd0}, {12'd0, 8'd0}, 0);
    expect_equal("x0 = width outside", result.outside, 1);
    expect_equal("x0 = width sample", result.sample, 0);
    result = sample(entry, {12'd0, 8'd9}, {12'd20, 8'd0}, 1);
    expect_equal("y0 = height outside", result.outside, 1);
    result = sample(entry, {12'd39, 8'd9}, {12'd19, 8'd3}, 0);
    expect_equal("last pixel inside", result.outside, 0);
    entry.width = 0;
    result = sample(entry, 0, 0, 0);
    expect_equal("reset table outside", result.outside, 1);

    // Sample from memory
    entry = '{base: 40'h2_0000_0000, width: 40, height: 20, stride: 4};
    result = sample(entry, {12'd15, 8'd77}, {12'd3, 8'd201}, 0);
    expect_equal("sample across four tiles", result.sample,
                 reference_bilinear(pixel(entry, 15, 3), pixel(entry, 16, 3), pixel(entry, 15, 4),
                                    pixel(entry, 16, 4), 77, 201));
    count = corner_lines(entry, {12'd15, 8'd77}, {12'd3, 8'd201}, 0, lines);
    expect_equal("four corner lines", count, 4);
    count = corner_lines(entry, {12'd4, 8'd77}, {12'd1, 8'd201}, 0, lines);
    expect_equal("one corner line", count, 1);
    count = corner_lines(entry, {12'd15, 8'd0}, {12'd3, 8'd0}, 0, lines);
    expect_equal("revision A reads zero-weight corners", count, 4);
    count = corner_lines(entry, {12'd15, 8'd0}, {12'd3, 8'd0}, 1, lines);
    expect_equal("revision B skips zero-weight corners", count, 1);

    // Border rule by revision
    result = sample(entry, {12'd39, 8'd100}, {12'd5, 8'd0}, 1);
    expect_equal("revision B right column", result.sample, {pixel(entry, 39, 5), 8'd0});
    result = sample(entry, {12'd39, 8'd100}, {12'd5, 8'd0}, 0);
    expect_equal("revision A right column", result.sample,
                 reference_bilinear(pixel(entry, 39, 5), pixel(entry, 40, 5), 0, 0, 100, 0));
    result = sample(entry, {12'd10, 8'd0}, {12'd19, 8'd55}, 1);
    expect_equal("revision B bottom row", result.sample, {pixel(entry, 10, 19), 8'd0});
    result = sample(entry, {12'd39, 8'd90}, {12'd19, 8'd55}, 1);
    expect_equal("revision B corner", result.sample, {pixel(entry, 39, 19), 8'd0});
    count = corner_lines(entry, {12'd39, 8'd90}, {12'd19, 8'd55}, 1, lines);
    expect_equal("revision B corner reads one line", count, 1);
    count = corner_lines(entry, {12'd47, 8'd90}, {12'd19, 8'd55}, 0, lines);
    expect_equal("outside reads no line", count, 0);

    // Padded tiles of the largest level hold other data than tile 0
    largest = '{base: 40'h40_0000_0000, width: 4080, height: 4092, stride: 256};
    differing = 0;
    for (int k = 0; k < 64; k++) begin
      if (pixel(largest, 4080 + k % 16, k / 16) != pixel(largest, k % 16, k / 16)) differing++;
      if (pixel(largest, k % 16, 4092 + k / 16) != pixel(largest, k % 16, k / 16)) differing++;
    end
    if (differing < 120) begin
      $display("MODEL FAIL padded tiles repeat tile 0 (%0d of 128 bytes differ)", differing);
      errors++;
    end
    expect_equal("padded column tile", line_address(largest, 255, 0), 40'h40_0000_0000 + 255 * 64);
    expect_equal("padded row tile", line_address(largest, 0, 1023),
                 40'h40_0000_0000 + 1023 * 256 * 64);

    if (errors == 0) $display("MODEL SELF-TEST PASS");
    else $display("MODEL SELF-TEST FAIL (%0d errors)", errors);
    $finish;
  end
endmodule

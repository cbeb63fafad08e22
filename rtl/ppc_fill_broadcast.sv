// Line assembly and the fill broadcast register.
//
// Beat 0 is written into the low half of the broadcast data register and
// beat 1 into the high half. Beat 1 also loads each requesting slice's
// fill_valid and MSHR number from the coalescer entry, which frees the entry.
// The low half may be overwritten by the next line's beat 0 in the cycle
// after a broadcast, when every slice has already registered it.

module ppc_fill_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_second,
  input  logic [255:0] beat_data,
  input  logic [5:0]   burst_index,

  output logic         bcast_valid,
  output logic [5:0]   bcast_index,
  input  logic [5:0]   bcast_mask,
  input  logic [17:0]  bcast_mshr,

  output logic [5:0]   fill_valid,
  output logic [17:0]  fill_mshr,
  output logic [511:0] fill_data,

  output logic         idle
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

  logic         low_clk;
  logic         high_clk;
  logic [255:0] fill_low;
  logic [255:0] fill_high;

  assign bcast_valid = beat_valid && beat_second;
  assign bcast_index = burst_index;

  ppc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (beat_valid && !beat_second),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk)
    fill_low <= beat_data;

  ppc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (bcast_valid),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    fill_high <= beat_data;
    fill_mshr <= bcast_mshr;
  end

  assign fill_data = {fill_high, fill_low};

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_valid <= '0;
    else
      fill_valid <= bcast_valid ? bcast_mask : 6'b0;
  end

  assign idle = ~|fill_valid;

  // Checks. They stay off while the reset is unknown, as it is in the
  // first cycles of a four-state simulation.
  broadcast_has_requester: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    bcast_valid |-> bcast_mask != 6'b0);

  for (genvar s = 0; s < 6; s++) begin : g_check
    fill_spacing: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      fill_valid[s] |=> !fill_valid[s]);
  end

endmodule

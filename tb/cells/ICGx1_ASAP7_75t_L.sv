// Simulation model of the kit's LVT clock gate for the project's own runs.
// The kit ships Verilog only for its RVT cells; sign-off builds its own from Liberty.

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Stage A: fill, replay and new request into the SRAM pins, and return credits.
//
// A registered fill takes the next two cycles, writing rows 0 and 1 and then
// rows 2 and 3 of its line. Otherwise the staged replay goes ahead of the
// request in stage D. Every read that enters takes one of the twelve return
// credits, and each rsp_credit pulse gives one back.

module ppc_bank_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fill_first,
  input  logic [2:0]  fill_mshr,
  input  logic [5:0]  fill_index,
  output logic        fill_second,
  output logic [2:0]  fill_second_mshr,

  input  logic        replay_valid,
  input  logic [29:0] replay_side,
  input  logic [3:0]  replay_ce,
  input  logic [27:0] replay_addr,
  output logic        replay_take,

  output logic        issue_free,
  input  logic        issue,
  input  logic [29:0] issue_side,
  input  logic [3:0]  issue_ce,
  input  logic [27:0] issue_addr,

  input  logic        rsp_credit,

  output logic        fill_half,
  output logic [3:0]  bank_ce,
  output logic [3:0]  bank_we,
  output logic [27:0] bank_addr,
  output logic        a_valid,
  output logic [7:0]  a_track,
  output logic        a_outside,
  output logic [7:0]  a_fx,
  output logic [7:0]  a_fy,
  output logic [3:0]  a_x0,
  output logic        a_y0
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

  localparam int RSP_CREDITS = 12;

  // Second fill cycle
  logic [5:0] fill_second_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_second <= 1'b0;
    else
      fill_second <= fill_first;
  end

  always_ff @(posedge clk) begin
    fill_second_mshr  <= fill_mshr;
    fill_second_index <= fill_index;
  end

  // Return credits
  logic [3:0] credits;
  logic       credit_held;
  logic       fill_cycle;

  assign credit_held = (credits != 4'd0);
  assign fill_cycle  = fill_first || fill_second;
  assign replay_take = replay_valid && !fill_cycle && credit_held;
  assign issue_free  = !replay_valid && !fill_cycle && credit_held;
  assign a_valid     = replay_take || issue;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 4'(RSP_CREDITS);
    else
      credits <= credits + {3'b0, rsp_credit} - {3'b0, a_valid};
  end

  // SRAM pins
  logic [5:0] fill_line_index;

  assign fill_line_index = fill_second ? fill_second_index : fill_index;
  assign fill_half       = fill_second;
  assign bank_we         = fill_cycle ? 4'hf : 4'h0;

  always_comb begin
    if (fill_cycle) begin
      bank_ce   = 4'hf;
      bank_addr = {4{fill_line_index, fill_second}};
    end else if (replay_valid) begin
      bank_ce   = replay_take ? replay_ce : 4'h0;
      bank_addr = replay_addr;
    end else begin
      bank_ce   = issue ? issue_ce : 4'h0;
      bank_addr = issue_addr;
    end
  end

  // Sideband of the read
  logic [29:0] side;

  assign side      = replay_valid ? replay_side : issue_side;
  assign a_track   = side[29:22];
  assign a_outside = side[21];
  assign a_fx      = side[20:13];
  assign a_fy      = side[12:5];
  assign a_x0      = side[4:1];
  assign a_y0      = side[0];

  // Checks
  a_no_read_in_fill: assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(a_valid && fill_cycle)
  );

  a_issue_when_free: assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) issue |-> issue_free
  );

  a_rsp_credit_range: assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) credits <= 4'(RSP_CREDITS)
  );

  a_rsp_credit_held: assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) a_valid |-> credit_held
  );

  a_fill_spacing: assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(fill_first && fill_second)
  );

endmodule

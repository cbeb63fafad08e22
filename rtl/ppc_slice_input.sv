// Slice request boundary register and input FIFO

module ppc_slice_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic [7:0]  req_track,
  input  logic [1:0]  req_image,
  input  logic [2:0]  req_level,
  input  logic [19:0] req_x,
  input  logic [19:0] req_y,
  output logic        req_credit,

  input  logic        out_ready,
  output logic        out_valid,
  output logic [7:0]  out_track,
  output logic [1:0]  out_image,
  output logic [2:0]  out_level,
  output logic [19:0] out_x,
  output logic [19:0] out_y,

  output logic        busy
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

  localparam int DEPTH = 4;
  localparam int WIDTH = 53;

  // Boundary register
  logic             in_valid;
  logic [WIDTH-1:0] in_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_request <= {req_track, req_image, req_level, req_x, req_y};
  end

  // FIFO, bypassed while empty
  logic [WIDTH-1:0] entry_data [DEPTH];
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [2:0]       count;
  logic             empty;
  logic             push;
  logic             pop;
  logic             take;
  logic [WIDTH-1:0] head;

  assign empty = (count == 3'd0);
  assign take = out_valid & out_ready;
  assign pop = !empty & out_ready;
  assign push = in_valid & !(empty & out_ready);
  assign head = empty ? in_request : entry_data[read_pointer];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    ppc_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_pointer == 2'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_request;
    end

    assign entry_data[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      read_pointer <= read_pointer + 2'(pop);
      write_pointer <= write_pointer + 2'(push);
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // Credit back to the lane interface
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= take;
    end
  end

  assign out_valid = in_valid | !empty;
  assign {out_track, out_image, out_level, out_x, out_y} = head;
  assign busy = out_valid;

  input_fifo_no_overflow: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(push && !pop && count == 3'(DEPTH)));

endmodule


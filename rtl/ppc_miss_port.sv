// Queue of allocated misses and the miss port with its four credits.
//
// Every allocation pushes its MSHR numbers in corner order, and the oldest queued miss is sent
// from the boundary register while a miss credit is held. The line ID is read
// from the MSHR when the miss is sent. Eight MSHRs bound the queue.

module ppc_miss_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push_valid,
  input  logic [3:0]   push_corners,
  input  logic [11:0]  push_mshr,
  input  logic [183:0] mshr_line,

  input  logic         miss_credit,
  output logic         miss_valid,
  output logic [22:0]  miss_line,
  output logic [2:0]   miss_mshr,

  output logic         empty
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

  localparam int DEPTH        = 8;
  localparam int MISS_CREDITS = 4;

  // Queue
  logic [2:0] entry [DEPTH];
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [3:0] count;
  logic [2:0] pushes;
  logic       send;

  always_comb begin
    pushes = '0;
    for (int c = 0; c < 4; c++)
      pushes = pushes + {2'b0, push_corners[c]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (send)
        read_pointer <= read_pointer + 3'd1;
      if (push_valid)
        write_pointer <= write_pointer + pushes;
      count <= count + (push_valid ? {1'b0, pushes} : 4'd0) - {3'b0, send};
    end
  end

  // Each pushing corner writes the entry of its rank among them
  always_ff @(posedge clk) begin
    logic [2:0] slot;

    slot = write_pointer;
    for (int c = 0; c < 4; c++) begin
      if (push_valid && push_corners[c])
        entry[slot] <= push_mshr[3*c +: 3];
      slot = slot + {2'b0, push_corners[c]};
    end
  end

  // Credits
  logic [2:0] credits;

  assign send = (count != 4'd0) && (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 3'(MISS_CREDITS);
    else
      credits <= credits + {2'b0, miss_credit} - {2'b0, send};
  end

  // Boundary register
  logic [2:0] head;
  logic       port_clk;

  assign head = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n)
      miss_valid <= 1'b0;
    else
      miss_valid <= send;
  end

  ppc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    miss_line <= mshr_line[23*head +: 23];
    miss_mshr <= head;
  end

  assign empty = (count == 4'd0) && !miss_valid;

  // Checks
  a_miss_queue_overflow: assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !push_valid || 5'(count) + 5'(pushes) <= 5'(DEPTH) + 5'(send)
  );

  a_miss_credit_range: assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) credits <= 3'(MISS_CREDITS)
  );

endmodule

// Tracker lane interface in the west strip, one per lane.
// Requests are registered at the pins and go to the slice while a credit for its input
// FIFO is held, and a two-entry skid buffer catches what arrives while they cannot.
// Samples from the slice pass a repeater register and then a 12-entry return FIFO whose
// head is the return pin register, and each sample the tracker takes returns one credit
// to the slice.

module ppc_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        trk_req_valid,
  output logic        trk_req_ready,
  input  logic [7:0]  trk_req_track,
  input  logic [1:0]  trk_req_image,
  input  logic [2:0]  trk_req_level,
  input  logic [19:0] trk_req_x,
  input  logic [19:0] trk_req_y,

  output logic        trk_rsp_valid,
  input  logic        trk_rsp_ready,
  output logic [7:0]  trk_rsp_track,
  output logic [15:0] trk_rsp_sample,
  output logic        trk_rsp_outside,

  output logic        slc_req_valid,
  output logic [7:0]  slc_req_track,
  output logic [1:0]  slc_req_image,
  output logic [2:0]  slc_req_level,
  output logic [19:0] slc_req_x,
  output logic [19:0] slc_req_y,
  input  logic        slc_req_credit,

  input  logic        slc_rsp_valid,
  input  logic [7:0]  slc_rsp_track,
  input  logic [15:0] slc_rsp_sample,
  input  logic        slc_rsp_outside,
  output logic        slc_rsp_credit,

  output logic        idle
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

  localparam int REQUEST_BITS = 53;
  localparam int SAMPLE_BITS = 25;
  localparam int SKID_DEPTH = 2;
  localparam int INPUT_CREDITS = 4;
  localparam int RETURN_DEPTH = 12;
  localparam int BODY_DEPTH = RETURN_DEPTH - 1;

  // Pin register
  logic                    pin_load;
  logic                    pin_clk;
  logic                    pin_valid;
  logic [REQUEST_BITS-1:0] pin_request;
  logic                    ready_q;

  assign pin_load = trk_req_valid & ready_q;

  ppc_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_load),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_request <= {trk_req_track, trk_req_image, trk_req_level, trk_req_x, trk_req_y};
  end

  // Request to the slice, from the skid head if the buffer holds any
  logic [2:0]              credit_count;
  logic                    has_credit;
  logic [1:0]              skid_count;
  logic                    skid_empty;
  logic                    skid_write_ptr;
  logic                    skid_read_ptr;
  logic [REQUEST_BITS-1:0] skid_entry [SKID_DEPTH];
  logic [REQUEST_BITS-1:0] request_out;
  logic                    skid_push;
  logic                    skid_pop;

  assign has_credit = credit_count != 3'd0;
  assign skid_empty = skid_count == 2'd0;

  assign slc_req_valid = (pin_valid | !skid_empty) & has_credit;
  assign {slc_req_track, slc_req_image, slc_req_level, slc_req_x, slc_req_y} = request_out;

  // The request bus crosses a slice to reach the far column, so its source is
  // chosen by one-hot select registers, one copy for each group of bits, in
  // place of a select decoded from the skid count and fanned out to every bit.
  localparam int SELECT_COPIES = 4;
  localparam int GROUP_BITS = (REQUEST_BITS + SELECT_COPIES - 1) / SELECT_COPIES;

  logic [2:0] select_next;
  logic [2:0] select_q [SELECT_COPIES];

  for (genvar b = 0; b < REQUEST_BITS; b++) begin : gen_request_bit
    localparam int COPY = b / GROUP_BITS;
    assign request_out[b] = (select_q[COPY][0] & pin_request[b])
                          | (select_q[COPY][1] & skid_entry[0][b])
                          | (select_q[COPY][2] & skid_entry[1][b]);
  end

  assign skid_pop = !skid_empty & has_credit;
  assign skid_push = pin_valid & !(skid_empty & has_credit);

  // Skid buffer entries
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : gen_skid
    logic                    entry_clk;
    logic [REQUEST_BITS-1:0] entry;

    ppc_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push && skid_write_ptr == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= pin_request;
    end

    assign skid_entry[i] = entry;
  end

  // Ready looks one edge ahead. It stays high only if the skid buffer and the pin
  // register together hold at most one request after this edge, so the request that
  // may arrive under it can always be stored even if no credit comes back.
  // trk_req_valid only selects between the two next values of ready.
  logic [1:0] skid_count_next;
  logic       ready_if_request;
  logic       ready_if_none;

  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
  assign ready_if_none = skid_count_next == 2'd0 || skid_count_next == 2'd1;
  assign ready_if_request = skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !ready_q);

  // Reset is folded into both next values, so that the select stands last.
  logic [1:0] request_if_valid;
  logic [1:0] request_if_none;
  logic [1:0] request_next;

  assign request_if_valid = rst_n ? {ready_q, ready_if_request} : 2'b00;
  assign request_if_none = rst_n ? {1'b0, ready_if_none} : 2'b00;

  ppc_select #(.WIDTH(2)) u_request_select (
    .select    (trk_req_valid),
    .when_high (request_if_valid),
    .when_low  (request_if_none),
    .out       (request_next)
  );

  always_ff @(posedge clk) begin
    {pin_valid, ready_q} <= request_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      credit_count <= 3'(INPUT_CREDITS);
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write_ptr <= !skid_write_ptr;
      end
      if (skid_pop) begin
        skid_read_ptr <= !skid_read_ptr;
      end
      credit_count <= credit_count + 3'(slc_req_credit) - 3'(slc_req_valid);
    end
  end

  assign trk_req_ready = ready_q;

  // Source of the request after this edge: the pin register while the skid
  // buffer is empty, else the skid head. An entry that stays is the head;
  // when none stays, the head is the one pushed at this edge.
  logic       skid_read_ptr_next;
  logic [1:0] skid_remaining;

  assign skid_read_ptr_next = skid_pop ? !skid_read_ptr : skid_read_ptr;
  assign skid_remaining = skid_count - 2'(skid_pop);

  always_comb begin
    if (skid_count_next == 2'd0)
      select_next = 3'b001;
    else if (skid_remaining != 2'd0)
      select_next = skid_read_ptr_next ? 3'b100 : 3'b010;
    else
      select_next = skid_write_ptr ? 3'b100 : 3'b010;
  end

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : gen_select
    always_ff @(posedge clk) begin
      if (!rst_n)
        select_q[c] <= 3'b001;
      else
        select_q[c] <= select_next;
    end
  end

  // Return repeater. A sample from a slice of the east column crosses the west
  // column's slice, so it is registered as it reaches the strip and the FIFO
  // logic below starts from a register.
  logic                   return_valid;
  logic                   return_clk;
  logic [SAMPLE_BITS-1:0] slice_sample;

  ppc_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (slc_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    slice_sample <= {slc_rsp_track, slc_rsp_sample, slc_rsp_outside};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      return_valid <= 1'b0;
    else
      return_valid <= slc_rsp_valid;
  end

  // Return FIFO: head register at the pins and a body of the other entries
  logic                   head_free;
  logic [3:0]             body_count;
  logic                   body_empty;
  logic [3:0]             body_write_ptr;
  logic [3:0]             body_read_ptr;
  logic [SAMPLE_BITS-1:0] body_entry [BODY_DEPTH];
  logic [SAMPLE_BITS-1:0] body_head;
  logic                   body_push;
  logic                   body_pop;

  assign body_empty = body_count == 4'd0;

  // trk_rsp_ready arrives late in the cycle, so every register that it reaches
  // has its next state formed ahead for a taken head (ready high) and for a
  // waiting one (ready low), and ready only selects between the two.
  assign head_free = !trk_rsp_valid | trk_rsp_ready;
  assign body_pop = head_free & !body_empty;
  assign body_push = return_valid & (!head_free | !body_empty);

  // Both sums are formed without return_valid, which only selects between them.
  logic [3:0] count_up;
  logic [3:0] count_down;
  logic [3:0] count_if_held;
  logic [3:0] count_if_free;
  logic [3:0] write_ptr_step;
  logic [3:0] write_ptr_if_held;
  logic [3:0] write_ptr_if_free;
  logic [3:0] read_ptr_step;
  logic [3:0] read_ptr_if_free;

  assign count_up      = body_count + 4'd1;
  assign count_down    = body_empty ? 4'd0 : body_count - 4'd1;
  assign count_if_held = return_valid ? count_up : body_count;
  assign count_if_free = return_valid ? (body_empty ? 4'd0 : body_count) : count_down;
  assign write_ptr_step = body_write_ptr == 4'(BODY_DEPTH - 1) ? 4'd0 : body_write_ptr + 4'd1;
  assign write_ptr_if_held = return_valid ? write_ptr_step : body_write_ptr;
  assign write_ptr_if_free = return_valid && !body_empty ? write_ptr_step : body_write_ptr;
  assign read_ptr_step = body_read_ptr == 4'(BODY_DEPTH - 1) ? 4'd0 : body_read_ptr + 4'd1;
  assign read_ptr_if_free = body_empty ? body_read_ptr : read_ptr_step;

  // Body entries. Every sample from the slice is written at the write pointer, which
  // only advances if the sample stays in the body. This keeps trk_rsp_ready off the
  // clock gate enables.
  for (genvar i = 0; i < BODY_DEPTH; i++) begin : gen_body
    logic                   entry_clk;
    logic [SAMPLE_BITS-1:0] entry;

    ppc_clock_gate u_gate (
      .clk         (clk),
      .enable      (return_valid && body_write_ptr == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= slice_sample;
    end

    assign body_entry[i] = entry;
  end

  always_comb begin
    body_head = body_entry[0];
    for (int i = 1; i < BODY_DEPTH; i++) begin
      if (body_read_ptr == 4'(i)) begin
        body_head = body_entry[i];
      end
    end
  end

  // Head register, loaded straight from the slice when the body is empty. It has
  // no clock gate, so that ready selects at its D pins and not at a gate enable.
  logic [SAMPLE_BITS-1:0] head_if_free;
  logic [SAMPLE_BITS-1:0] head_if_waiting;
  logic [SAMPLE_BITS-1:0] head_q;

  assign head_if_free = body_empty ? slice_sample : body_head;
  assign head_if_waiting = trk_rsp_valid ? head_q : head_if_free;

  assign {trk_rsp_track, trk_rsp_sample, trk_rsp_outside} = head_q;

  // next states while the head waits
  logic       valid_if_waiting;
  logic [3:0] count_if_waiting;
  logic [3:0] write_ptr_if_waiting;
  logic [3:0] read_ptr_if_waiting;

  assign valid_if_waiting = trk_rsp_valid | !body_empty | return_valid;
  assign count_if_waiting = trk_rsp_valid ? count_if_held : count_if_free;
  assign write_ptr_if_waiting = trk_rsp_valid ? write_ptr_if_held : write_ptr_if_free;
  assign read_ptr_if_waiting = trk_rsp_valid ? body_read_ptr : read_ptr_if_free;

  // The credit for a taken sample leaves one cycle later, from a register in
  // the port group. Taken straight from trk_rsp_ready, its register is
  // clocked with the slice-facing group, later than the port registers, and
  // the hold buffers that it needed on the pin slowed every return FIFO path.
  logic sample_taken;

  // Every register that trk_rsp_ready reaches takes its next state from one
  // select between the two formed above, with reset folded into both.
  localparam int RETURN_STATE_BITS = SAMPLE_BITS + 14;

  logic [RETURN_STATE_BITS-1:0] return_if_ready;
  logic [RETURN_STATE_BITS-1:0] return_if_waiting;
  logic [RETURN_STATE_BITS-1:0] return_next;

  assign return_if_ready = rst_n
      ? {head_if_free, !body_empty | return_valid, trk_rsp_valid, count_if_free, write_ptr_if_free, read_ptr_if_free}
      : {head_q, 14'd0};
  assign return_if_waiting = rst_n
      ? {head_if_waiting, valid_if_waiting, 1'b0, count_if_waiting, write_ptr_if_waiting, read_ptr_if_waiting}
      : {head_q, 14'd0};

  ppc_select #(.WIDTH(RETURN_STATE_BITS)) u_return_select (
    .select    (trk_rsp_ready),
    .when_high (return_if_ready),
    .when_low  (return_if_waiting),
    .out       (return_next)
  );

  always_ff @(posedge clk) begin
    {head_q, trk_rsp_valid, sample_taken, body_count, body_write_ptr, body_read_ptr} <= return_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      slc_rsp_credit <= 1'b0;
    else
      slc_rsp_credit <= sample_taken;
  end

  assign idle = !pin_valid & skid_empty & !return_valid & !trk_rsp_valid & body_empty;

  // Checks
  request_source: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) slc_req_valid |-> request_out == (skid_empty ? pin_request : skid_entry[skid_read_ptr]));
  skid_no_overflow: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(skid_push && !skid_pop && skid_count == 2'(SKID_DEPTH)));
  return_no_overflow: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(body_push && !body_pop && body_count == 4'(BODY_DEPTH)));
  credit_in_range: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) credit_count <= 3'(INPUT_CREDITS));
  credit_no_excess: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(slc_req_credit && !slc_req_valid && credit_count == 3'(INPUT_CREDITS)));

endmodule

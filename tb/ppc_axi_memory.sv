// AXI4 read-only memory whose data is the model's hash of the byte address
`timescale 1ns/1ps
module ppc_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  // Behaviour, set by the testbench
  input  int           latency_min,
  input  int           latency_max,
  input  int           arready_percent,
  input  int           rvalid_percent,
  input  logic [39:0]  error_address,
  input  logic [1:0]   error_beats,
  input  int unsigned  seed
);
  import ppc_model::*;

  typedef struct {
    logic [39:0] address;
    longint      due;
  } read_t;

  read_t  reads[$];
  longint cycle = 0;
  int     beat = 0;
  int unsigned state = 1;
  bit     seeded = 0;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [1:0] response(logic [39:0] address, int which_beat);
    if (address == error_address && error_beats[which_beat]) return 2'b10;
    return 2'b00;
  endfunction

  always @(posedge clk) begin
    if (!seeded) begin
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0) state = 1;
      seeded = 1;
    end
    cycle++;

    if (!rst_n) begin
      reads.delete();
      beat = 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rresp <= 2'b00;
    end else begin
      // Address channel
      if (arvalid && arready) begin
        int span;
        read_t read;
        span = latency_max - latency_min + 1;
        read.address = araddr;
        read.due = cycle + latency_min + ((span > 1) ? next_random() % span : 0);
        reads.push_back(read);
      end
      arready <= chance(arready_percent);

      // Data channel, in order; valid stays up until taken
      if (rvalid && rready) begin
        if (beat == 1) begin
          void'(reads.pop_front());
          beat = 0;
        end else begin
          beat = 1;
        end
      end
      if (rvalid && !rready) begin
        // hold
      end else if (reads.size() > 0 && reads[0].due <= cycle && chance(rvalid_percent)) begin
        rvalid <= 1'b1;
        rdata <= memory_beat(reads[0].address, beat);
        rresp <= response(reads[0].address, beat);
        rlast <= (beat == 1);
      end else begin
        rvalid <= 1'b0;
        rlast <= 1'b0;
      end
    end
  end
endmodule

// Two-way select kept as a module of its own, so that synthesis leaves exactly
// one select between a late input and the registers that it steers

(* keep_hierarchy *)
module ppc_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_high,
  input  logic [WIDTH-1:0] when_low,
  output logic [WIDTH-1:0] out
);

  assign out = select ? when_high : when_low;

endmodule

// Drives a random bit into every scan input at each falling edge and writes
// the inputs and the sampled outputs to +log, one line a cycle
module gate_scan_recorder #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int cycles = 0;
  string log_name = "scan_shift.log";
  int log_file;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("scan: +cycles=N is missing");
      $fatal(1);
    end
    void'($value$plusargs("log=%s", log_name));
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $display("scan: cannot write %s", log_name);
      $fatal(1);
    end
    $fdisplay(log_file, "chains %0d", CHAINS);
    scan_in = '0;

    // The output sampled at a falling edge is the one that the last rising
    // edge shifted out, and the new input is taken by the next rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = CHAINS'({$urandom(), $urandom()});
      $fdisplay(log_file, "%b %b", scan_in, scan_out);
    end
    $fdisplay(log_file, "done");
    $fclose(log_file);
    $finish;
  end
endmodule

// Reset synchronizer: asserts at once, releases two clock edges later.
module xeng_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic released;

  xeng_sync #(.RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan mode drives the reset straight from the port, so the tester controls it.
  assign rst_out_n = scan_mode ? rst_in_n : released;

endmodule

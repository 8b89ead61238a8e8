// Test clock mux

module frx_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // Select the test clock. test_mode is static and never switches a running clock.
  assign clk_out = test_mode ? scan_clk : clk;

endmodule

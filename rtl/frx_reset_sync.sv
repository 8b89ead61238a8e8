// Reset synchronizer

module frx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;

  // Alternate preset and clear stages so that each QN output drives the
  // next D pin directly. The chain then holds no inverter between stages.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage2_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage3 (
    .CLK    (clk),
    .D      (stage2_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage3_n)
  );

  // Hold the domain out of reset in test mode
  assign rst_sync_n = stage3_n | test_mode;

endmodule

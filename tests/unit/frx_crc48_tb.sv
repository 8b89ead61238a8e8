// CRC-48 unit test

module frx_crc48_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COUNT = 200;

  logic clk;
  logic in_valid;
  logic in_half;
  logic [1023:0] in_data;
  logic out_valid;
  logic out_half;
  logic [47:0] out_remainder;

  logic [1079:0] vectors [COUNT];
  int passed = 0;
  int failed = 0;

  frx_crc48 dut (
    .clk(clk),
    .in_valid(in_valid),
    .in_half(in_half),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_half(out_half),
    .out_remainder(out_remainder)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Compare one registered result with the vector that went in a cycle earlier
  task automatic check(int index, bit expect_valid);
    if (!expect_valid) begin
      if (out_valid !== 1'b0) begin
        failed++;
        $display("FAIL: out_valid high after an idle cycle");
      end
      return;
    end
    if (out_valid === 1'b1 && out_half === vectors[index][1072]
        && out_remainder === vectors[index][1071:1024]) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL: vector %0d (%s half, kind %0d): remainder %012h, expected %012h", index,
                 vectors[index][1072] ? "odd" : "even", vectors[index][1079:1076], out_remainder,
                 vectors[index][1071:1024]);
      end
    end
  endtask

  initial begin
    int previous;
    bit previous_valid;
    $readmemh("tests/cases/crc_vectors.hex", vectors);
    in_valid = 1'b0;
    in_half = 1'b0;
    in_data = '0;
    previous = 0;
    previous_valid = 0;
    repeat (3) @(negedge clk);

    // stream every vector, with an idle cycle after every seventh
    for (int index = 0; index < COUNT; index++) begin
      in_valid = 1'b1;
      in_half = vectors[index][1072];
      in_data = vectors[index][1023:0];
      @(negedge clk);
      check(index, 1);
      if (index % 7 == 6) begin
        in_valid = 1'b0;
        in_data = {32{$urandom}};
        @(negedge clk);
        check(index, 0);
      end
      if (index % 50 == 49) begin
        $display("frx_crc48: %0d vectors", index + 1);
      end
    end
    $display("frx_crc48: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

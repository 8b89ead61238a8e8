// Two-clock register file model

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

  // Detect X or Z in a control; always false in a two-state simulator
  function automatic logic unknown(input logic [5:0] value);
    return ((^value) ^ (^value)) !== 1'b0;
  endfunction

  // Write under mask
  always @(posedge wclk) begin
    if (unknown({5'd0, wen_in}) || (wen_in && unknown(waddr_in))) begin
      if (unknown(waddr_in)) begin
        for (int i = 0; i < 64; i++) begin
          mem[i] <= 'x;
        end
      end else begin
        mem[waddr_in] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read, holding the output without ren_in
  always @(posedge rclk) begin
    if (unknown({5'd0, ren_in}) || (ren_in && unknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule

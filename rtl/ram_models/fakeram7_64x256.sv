// Single-port RAM model

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];

  // Detect X or Z in a control; always false in a two-state simulator
  function automatic logic unknown(input logic [5:0] value);
    return ((^value) ^ (^value)) !== 1'b0;
  endfunction

  // Poison the addressed word, or every word when the address is unknown
  task automatic poison_word();
    if (unknown(addr_in)) begin
      for (int i = 0; i < 64; i++) begin
        mem[i] <= 'x;
      end
    end else begin
      mem[addr_in] <= 'x;
    end
  endtask

  // Write or read; rd_out holds on a write and without ce_in
  always @(posedge clk) begin
    if (unknown({5'd0, ce_in})) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        poison_word();
      end
    end else if (ce_in) begin
      if (unknown({5'd0, we_in})) begin
        rd_out <= 'x;
        poison_word();
      end else if (we_in) begin
        if (unknown(addr_in)) begin
          poison_word();
        end else begin
          mem[addr_in] <= wd_in;
        end
      end else if (unknown(addr_in)) begin
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule

// CRC-48 remainder of a flit half

module frx_crc48 (
  input  logic          clk,
  input  logic          in_valid,
  input  logic          in_half,
  input  logic [1023:0] in_data,
  output logic          out_valid,
  output logic          out_half,
  output logic [47:0]   out_remainder
);

  localparam logic [47:0] POLYNOMIAL = 48'hF2A7_52E6_B439;

  // Locate bit 0 of half byte n in lane order
  function automatic int lane_offset(int half_byte);
    return 64 * (half_byte % 16) + 8 * (half_byte / 16);
  endfunction

  // Walk the columns x^(1023-p) mod G of every message bit p and keep one remainder bit of each
  function automatic logic [1023:0] remainder_row(logic [5:0] remainder_bit);
    logic [47:0] column;
    int position;
    column = 48'd1;
    for (int exponent = 0; exponent < 1024; exponent++) begin
      position = 1023 - exponent;
      remainder_row[lane_offset(position / 8) + position % 8] = column[remainder_bit];
      column = {column[46:0], 1'b0} ^ (column[47] ? POLYNOMIAL : 48'd0);
    end
  endfunction

  logic [1023:0] message;
  logic [47:0]   remainder;

  // Force the odd half's FEC bytes to zero
  always_comb begin
    message = in_data;
    for (int half_byte = 122; half_byte < 128; half_byte++) begin
      if (in_half) begin
        message[lane_offset(half_byte) +: 8] = 8'h00;
      end
    end
  end

  // Reduce each remainder row
  for (genvar remainder_bit = 0; remainder_bit < 48; remainder_bit++) begin : g_remainder
    localparam logic [1023:0] ROW = remainder_row(6'(remainder_bit));
    assign remainder[remainder_bit] = ^(message & ROW);
  end

  // Register the remainder
  always_ff @(posedge clk) begin
    out_valid     <= in_valid;
    out_half      <= in_half;
    out_remainder <= remainder;
  end

endmodule

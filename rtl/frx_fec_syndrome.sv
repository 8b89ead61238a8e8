// FEC syndromes of a flit

module frx_fec_syndrome (
  input  logic          clk,
  input  logic          in_valid,
  input  logic          in_half,
  input  logic [1023:0] in_data,
  output logic          syn_valid,
  output logic [47:0]   syndrome
);

  // Locate bit 0 of half byte n in lane order
  function automatic int lane_offset(int half_byte);
    return 64 * (half_byte % 16) + 8 * (half_byte / 16);
  endfunction

  // Multiply in GF(2^8) modulo x^8+x^4+x^3+x^2+1
  function automatic logic [7:0] gf_multiply(logic [7:0] left, logic [7:0] right);
    logic [7:0] shifted;
    gf_multiply = 8'h00;
    shifted = left;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index]) begin
        gf_multiply = gf_multiply ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
  endfunction

  // Raise alpha to a power
  function automatic logic [7:0] alpha_power(int exponent);
    alpha_power = 8'h01;
    for (int step = 0; step < exponent; step++) begin
      alpha_power = gf_multiply(alpha_power, 8'h02);
    end
  endfunction

  // Collect the lane-order bits of one syndrome bit, taking the half as the even one
  // (flit byte 3k+j is in interleave j at position k)
  function automatic logic [1023:0] syndrome_row(logic [5:0] syndrome_bit);
    logic [47:0] column;
    logic [7:0]  weight;
    int half_byte;
    weight = 8'h01;
    for (int position = 0; 3 * position < 128; position++) begin
      for (int interleave = 0; interleave < 3; interleave++) begin
        half_byte = 3 * position + interleave;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          column = '0;
          column[16 * interleave + bit_index] = 1'b1;
          column[16 * interleave + 8 +: 8] = gf_multiply(weight, 8'(1 << bit_index));
          if (half_byte < 128) begin
            syndrome_row[lane_offset(half_byte) + bit_index] = column[syndrome_bit];
          end
        end
      end
      weight = gf_multiply(weight, 8'h02);
    end
  endfunction

  logic [47:0] half_sum;
  logic [47:0] even_sum;
  logic [47:0] odd_sum;

  // Reduce each syndrome row, for either half
  for (genvar syndrome_bit = 0; syndrome_bit < 48; syndrome_bit++) begin : g_syndrome
    localparam logic [1023:0] ROW = syndrome_row(6'(syndrome_bit));
    assign half_sum[syndrome_bit] = ^(in_data & ROW);
  end

  // Move the odd half's sums to their own interleave and position.
  // Half byte n = 3q+c of the odd half is flit byte 128+n, so the sum of class c belongs to
  // interleave (128+c) mod 3 and its positions are offset by (128+c) div 3.
  always_comb begin
    odd_sum = '0;
    for (int class_index = 0; class_index < 3; class_index++) begin
      odd_sum[16 * ((128 + class_index) % 3) +: 8] = half_sum[16 * class_index +: 8];
      odd_sum[16 * ((128 + class_index) % 3) + 8 +: 8] = gf_multiply(half_sum[16 * class_index + 8 +: 8],
                                                                      alpha_power((128 + class_index) / 3));
    end
  end

  // Register the even partial and the full syndromes
  always_ff @(posedge clk) begin
    even_sum  <= half_sum;
    syndrome  <= even_sum ^ odd_sum;
    syn_valid <= in_valid && in_half;
  end

endmodule

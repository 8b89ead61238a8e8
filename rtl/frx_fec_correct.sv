// FEC decoder and corrector

module frx_fec_correct #(
  parameter int FEC_STAGES = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          syn_valid,
  input  logic [47:0]   syndrome,
  input  logic          in_valid,
  input  logic          in_half,
  input  logic [1023:0] in_data,
  output logic          out_valid,
  output logic          out_half,
  output logic [1023:0] out_data,
  output logic [1023:0] crc_data,
  output logic          uncorrectable,
  output logic          even_changed,
  output logic          odd_changed
);

  // Locate bit 0 of half byte n in lane order
  function automatic int lane_offset(int half_byte);
    return 64 * (half_byte % 16) + 8 * (half_byte / 16);
  endfunction

  // Count the positions k of interleave j, with flit byte 3k+j in the flit or in the even half
  function automatic int position_count(int interleave);
    return (256 - interleave + 2) / 3;
  endfunction

  function automatic int even_position_count(int interleave);
    return (128 - interleave + 2) / 3;
  endfunction

  // Build log(x) of GF(2^8) modulo x^8+x^4+x^3+x^2+1, alpha = 0x02
  function automatic logic [255:0][7:0] log_table();
    logic [7:0] power;
    log_table = '0;
    power = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      log_table[power] = 8'(exponent);
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
    end
  endfunction

  localparam logic [255:0][7:0] LOG_TABLE = log_table();

  // Logarithms
  logic [2:0][7:0] log_s0;
  logic [2:0][7:0] log_s1;
  logic [2:0][7:0] error_value;
  logic [2:0]      s0_nonzero;
  logic [2:0]      s1_nonzero;

  // Location
  logic [2:0][7:0] location_log_s0;
  logic [2:0][7:0] location_log_s1;
  logic [2:0][7:0] location_value;
  logic [2:0]      location_s0_nonzero;
  logic [2:0]      location_s1_nonzero;
  logic [2:0][7:0] location;
  logic [2:0]      both_nonzero;
  logic [2:0]      one_nonzero;

  // Range check and position decode
  logic [2:0][7:0]  check_location;
  logic [2:0][7:0]  check_value;
  logic [2:0]       check_both_nonzero;
  logic [2:0]       check_one_nonzero;
  logic [2:0][85:0] hit;
  logic [2:0]       interleave_uncorrectable;
  logic [2:0]       interleave_even_changed;
  logic [2:0]       interleave_odd_changed;

  // Correction
  logic [2:0][85:0] apply_hit;
  logic [2:0][7:0]  apply_value;
  logic [2:0]       apply_uncorrectable;
  logic [2:0]       apply_even_changed;
  logic [2:0]       apply_odd_changed;
  logic [1023:0]    apply_data;
  logic             apply_valid;
  logic             apply_half;
  logic [1023:0]    corrected;

  // Raw data delay
  logic [FEC_STAGES-2:0][1023:0] delay_data;
  logic [FEC_STAGES-2:0]         delay_valid;
  logic [FEC_STAGES-2:0]         delay_half;

  // Look up the logarithms of both syndromes
  always_comb begin
    for (int interleave = 0; interleave < 3; interleave++) begin
      error_value[interleave] = syndrome[16 * interleave +: 8];
      log_s0[interleave] = LOG_TABLE[syndrome[16 * interleave +: 8]];
      log_s1[interleave] = LOG_TABLE[syndrome[16 * interleave + 8 +: 8]];
      s0_nonzero[interleave] = |syndrome[16 * interleave +: 8];
      s1_nonzero[interleave] = |syndrome[16 * interleave + 8 +: 8];
    end
  end

  // Register the logarithms with three or four stages
  if (FEC_STAGES >= 3) begin : g_log_register
    always_ff @(posedge clk) begin
      if (syn_valid) begin
        location_log_s0     <= log_s0;
        location_log_s1     <= log_s1;
        location_value      <= error_value;
        location_s0_nonzero <= s0_nonzero;
        location_s1_nonzero <= s1_nonzero;
      end
    end
  end else begin : g_log_wire
    assign location_log_s0     = log_s0;
    assign location_log_s1     = log_s1;
    assign location_value      = error_value;
    assign location_s0_nonzero = s0_nonzero;
    assign location_s1_nonzero = s1_nonzero;
  end

  // Take k = log S1 - log S0 mod 255; adding 255 on a borrow is subtracting 1 mod 256
  always_comb begin
    for (int interleave = 0; interleave < 3; interleave++) begin
      if (location_log_s1[interleave] >= location_log_s0[interleave]) begin
        location[interleave] = location_log_s1[interleave] - location_log_s0[interleave];
      end else begin
        location[interleave] = location_log_s1[interleave] - location_log_s0[interleave] - 8'd1;
      end
      both_nonzero[interleave] = location_s0_nonzero[interleave] && location_s1_nonzero[interleave];
      one_nonzero[interleave] = location_s0_nonzero[interleave] != location_s1_nonzero[interleave];
    end
  end

  // Register the location. Only the first decode register loads on syn_valid, and the later ones
  // run free, because syndromes come at most every other cycle and each stage then holds one flit's
  // decode for its even and its odd half.
  if (FEC_STAGES == 2) begin : g_location_first
    always_ff @(posedge clk) begin
      if (syn_valid) begin
        check_location     <= location;
        check_value        <= location_value;
        check_both_nonzero <= both_nonzero;
        check_one_nonzero  <= one_nonzero;
      end
    end
  end else begin : g_location_next
    always_ff @(posedge clk) begin
      check_location     <= location;
      check_value        <= location_value;
      check_both_nonzero <= both_nonzero;
      check_one_nonzero  <= one_nonzero;
    end
  end

  // Decode the position and check its range
  always_comb begin
    hit = '0;
    for (int interleave = 0; interleave < 3; interleave++) begin
      for (int position = 0; position < position_count(interleave); position++) begin
        hit[interleave][position] = check_both_nonzero[interleave]
                                    && check_location[interleave] == 8'(position);
      end
      interleave_uncorrectable[interleave] = check_one_nonzero[interleave]
                                             || (check_both_nonzero[interleave]
                                                 && check_location[interleave] >= 8'(position_count(interleave)));
      interleave_even_changed[interleave] = check_both_nonzero[interleave]
                                            && check_location[interleave] < 8'(even_position_count(interleave));
      interleave_odd_changed[interleave] = check_both_nonzero[interleave]
                                           && check_location[interleave] >= 8'(even_position_count(interleave))
                                           && check_location[interleave] < 8'(position_count(interleave));
    end
  end

  // Register the decoded positions with four stages
  if (FEC_STAGES == 4) begin : g_decode_register
    always_ff @(posedge clk) begin
      apply_hit           <= hit;
      apply_value         <= check_value;
      apply_uncorrectable <= interleave_uncorrectable;
      apply_even_changed  <= interleave_even_changed;
      apply_odd_changed   <= interleave_odd_changed;
    end
  end else begin : g_decode_wire
    assign apply_hit           = hit;
    assign apply_value         = check_value;
    assign apply_uncorrectable = interleave_uncorrectable;
    assign apply_even_changed  = interleave_even_changed;
    assign apply_odd_changed   = interleave_odd_changed;
  end

  // Delay the raw halves to the correction step
  always_ff @(posedge clk) begin
    delay_data[0]  <= in_data;
    delay_valid[0] <= in_valid;
    delay_half[0]  <= in_half;
    for (int stage = 1; stage < FEC_STAGES - 1; stage++) begin
      delay_data[stage]  <= delay_data[stage - 1];
      delay_valid[stage] <= delay_valid[stage - 1];
      delay_half[stage]  <= delay_half[stage - 1];
    end
  end

  assign apply_data  = delay_data[FEC_STAGES - 2];
  assign apply_valid = delay_valid[FEC_STAGES - 2];
  assign apply_half  = delay_half[FEC_STAGES - 2];

  // Correct each byte slot with the error of its interleave and position in the current half
  always_comb begin
    logic       selected_hit;
    logic [7:0] selected_value;
    for (int half_byte = 0; half_byte < 128; half_byte++) begin
      if (apply_half) begin
        selected_hit = apply_hit[(128 + half_byte) % 3][(128 + half_byte) / 3];
        selected_value = apply_value[(128 + half_byte) % 3];
      end else begin
        selected_hit = apply_hit[half_byte % 3][half_byte / 3];
        selected_value = apply_value[half_byte % 3];
      end
      corrected[lane_offset(half_byte) +: 8] = apply_data[lane_offset(half_byte) +: 8]
                                               ^ (selected_value & {8{selected_hit}});
    end
  end

  // Register the corrected half and the flags. crc_data is a second copy for the post-FEC CRC
  // tree alone, because each bit feeds about half of its 48 remainder trees and that fanout
  // would otherwise slow every corrected bit on its way to the output and the hold buffer.
  always_ff @(posedge clk) begin
    out_valid     <= apply_valid;
    out_half      <= apply_half;
    out_data      <= corrected;
    crc_data      <= corrected;
    uncorrectable <= |apply_uncorrectable;
    even_changed  <= |apply_even_changed;
    odd_changed   <= |apply_odd_changed;
  end

  // Check the input order: syndromes come with an even half, and its odd half follows.
  // A core reset may cut a flit between its halves, so the checks rest while it is asserted.
  always_ff @(posedge clk) begin
    if (rst_n && syn_valid) begin
      assert (in_valid && !in_half);
    end
    if (rst_n && delay_valid[0] && !delay_half[0]) begin
      assert (in_valid && in_half);
    end
  end

endmodule

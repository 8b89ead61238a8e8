// ARB/MUX output mux and register

module frx_out #(
  parameter int FEC_STAGES = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // RD register, and the same stream two cycles on for the FEC correction
  input  logic          rd_valid,
  input  logic          rd_half,
  input  logic [1023:0] rd_data,
  output logic          raw_valid,
  output logic          raw_half,
  output logic [1023:0] raw_data,

  // Sources, in lane order
  input  logic [1023:0] stream_data,
  input  logic [1023:0] hold_even_data,
  input  logic [1023:0] hold_odd_data,

  // Even half released now, one copy a lane slice and one for control
  input  logic [16:0]   release_ready,
  input  logic [16:0]   verdict_kill,
  input  logic [9:0]    release_seq,

  // Verdict slot of a released flit
  input  logic          slot_expected,
  input  logic          slot_odd,
  input  logic          slot_kill,
  input  logic [9:0]    slot_seq,

  // Halves read from the hold buffer
  input  logic          hold_even,
  input  logic          hold_odd,
  input  logic [9:0]    hold_seq,

  output logic [1023:0] arb_data,
  output logic          arb_valid,
  output logic          arb_half,
  output logic          arb_kill,
  output logic [9:0]    arb_seq
);

  // Delay the raw stream to the release stage
  logic          delay_valid;
  logic          delay_half;
  logic [1023:0] delay_data;
  logic          delay_clk;
  logic          raw_clk;

  // The valid bits are plain copies, as in the FEC units, so that the raw
  // stream and the syndromes drain together when a core reset clears rd_valid
  always_ff @(posedge clk) begin
    delay_valid <= rd_valid;
    delay_half  <= rd_half;
    raw_valid   <= delay_valid;
    raw_half    <= delay_half;
  end

  frx_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (test_enable),
    .clk_gated   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_data <= rd_data;
  end

  frx_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (delay_valid),
    .test_enable (test_enable),
    .clk_gated   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_data <= delay_data;
  end

  // With an even stage count the even half is released a cycle later
  logic [1023:0] direct_data;

  if (FEC_STAGES % 2 == 1) begin : g_release_c3
    assign direct_data = raw_data;
  end else begin : g_release_c4
    logic direct_clk;

    frx_clock_gate u_direct_gate (
      .clk         (clk),
      .enable      (raw_valid & ~raw_half),
      .test_enable (test_enable),
      .clk_gated   (direct_clk)
    );

    always_ff @(posedge direct_clk) begin
      direct_data <= raw_data;
    end
  end

  // Select one source per lane slice; a kill selects none and loads zero
  logic [1023:0] merged;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic release_lane;

    assign release_lane = release_ready[lane] & ~verdict_kill[lane];
    assign merged[64*lane +: 64] = ({64{release_lane}} & direct_data[64*lane +: 64])
                                 | ({64{slot_odd}}     & stream_data[64*lane +: 64])
                                 | ({64{hold_even}}    & hold_even_data[64*lane +: 64])
                                 | ({64{hold_odd}}     & hold_odd_data[64*lane +: 64]);
  end

  // Lane order to byte order: half byte 16k+L sits in lane L, word byte k
  logic [1023:0] ordered;

  for (genvar half_byte = 0; half_byte < 128; half_byte++) begin : g_byte
    assign ordered[8*half_byte +: 8] = merged[64*(half_byte % 16) + 8*(half_byte / 16) +: 8];
  end

  // Clock the data register only when an item may load. The enable leaves out
  // the verdict register, so a release it blocks loads zero with arb_valid 0.
  logic load;
  logic data_clk;

  assign load = release_ready[16] | slot_expected | hold_even | hold_odd;

  frx_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .clk_gated   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    arb_data <= ordered;
  end

  // Item type and sequence number
  logic release_item;

  assign release_item = release_ready[16] & ~verdict_kill[16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arb_valid <= 1'b0;
      arb_half  <= 1'b0;
      arb_kill  <= 1'b0;
      arb_seq   <= '0;
    end else begin
      arb_valid <= release_item | slot_odd | slot_kill | hold_even | hold_odd;
      arb_half  <= slot_odd | hold_odd;
      arb_kill  <= slot_kill;
      if (release_item) begin
        arb_seq <= release_seq;
      end else if (slot_odd || slot_kill) begin
        arb_seq <= slot_seq;
      end else if (hold_even || hold_odd) begin
        arb_seq <= hold_seq;
      end
    end
  end

  // One item a cycle
  property single_source;
    @(posedge clk) disable iff (!rst_n)
      $onehot0({release_item, slot_odd, slot_kill, hold_even, hold_odd});
  endproperty

  assert property (single_source);

  property slot_announced;
    @(posedge clk) disable iff (!rst_n)
      slot_odd || slot_kill |-> slot_expected;
  endproperty

  assert property (slot_announced);

endmodule

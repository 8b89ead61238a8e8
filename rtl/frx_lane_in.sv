// PIPE input register and lane crossbar

module frx_lane_in (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1023:0] pipe_data,
  input  logic [15:0]   pipe_valid,
  input  logic          flush_req,
  input  logic          core_reset_active,
  input  logic [63:0]   lane_map,
  input  logic          lane_reverse,
  input  logic [11:0]   skp_interval,
  output logic [1023:0] lane_data,
  output logic [15:0]   lane_valid,
  output logic          flush,
  output logic          flush_ack,
  output logic [11:0]   skp_interval_rx
);

  logic [1023:0] input_data;
  logic [15:0]   input_valid;
  logic          flush_req_rx;
  logic          flush_hold;
  logic [63:0]   map_rx;
  logic          reverse_rx;

  // Register the PIPE inputs
  always_ff @(posedge clk) begin
    input_data <= pipe_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= pipe_valid;
    end
  end

  // Synchronize the flush request from the core
  frx_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_flush_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush_req),
    .q     (flush_req_rx)
  );

  // Keep the lanes flushed after reset until the core requests a flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_hold <= 1'b1;
    end else if (flush_req_rx) begin
      flush_hold <= 1'b0;
    end
  end

  // Drive the flush level and acknowledge it once the lanes see it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush     <= 1'b1;
      flush_ack <= 1'b0;
    end else begin
      flush     <= flush_req_rx | flush_hold | core_reset_active;
      flush_ack <= flush_req_rx & flush;
    end
  end

  // Capture the configuration while the flush request is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_rx          <= 64'hFEDC_BA98_7654_3210;
      reverse_rx      <= 1'b0;
      skp_interval_rx <= 12'd256;
    end else if (flush_req_rx) begin
      map_rx          <= lane_map;
      reverse_rx      <= lane_reverse;
      skp_interval_rx <= skp_interval;
    end
  end

  // Check that the acknowledge follows the flush
  property ack_after_flush;
    @(posedge clk) disable iff (!rst_n)
      flush_ack |-> flush;
  endproperty

  assert property (ack_after_flush);

  // Select each logical lane from its physical lane
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [3:0] physical;

    assign physical = map_rx[4*lane +: 4] ^ {4{reverse_rx}};

    always_ff @(posedge clk) begin
      lane_data[64*lane +: 64] <= input_data[64*physical +: 64];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= input_valid[physical];
      end
    end
  end

endmodule

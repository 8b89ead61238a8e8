// Event counters

module frx_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   event_pulse,
  input  logic [7:0]   clear,
  output logic [255:0] count
);

  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic [31:0] value;
    logic        saturated;

    assign saturated = &value;

    // Count with saturation. A clear with an event leaves one.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear[i]) begin
        value <= {31'd0, event_pulse[i]};
      end else if (event_pulse[i] && !saturated) begin
        value <= value + 32'd1;
      end
    end

    assign count[32*i +: 32] = value;
  end

endmodule

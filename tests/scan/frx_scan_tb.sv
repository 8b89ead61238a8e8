// Scan shift test

module frx_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int LEAD = 16;
  localparam logic [7:0] MARKER = 8'b1110_1000;
  localparam int TAIL = 16;

  // Give each chain its marker at its own cycle, so that two crossed chains of equal length still fail
  localparam int MARKER_SPACING = 12;

  // Clocks and static test pins
  logic scan_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rx_pclk = 1'b0;
  logic apb_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  always #5 scan_clk = ~scan_clk;

  // Run the functional clocks too: in test mode the clock muxes must ignore them
  initial #0.13 forever #0.5 core_clk = ~core_clk;
  initial #0.37 forever #0.5 rx_pclk = ~rx_pclk;
  initial #1.1 forever #5 apb_clk = ~apb_clk;

  // Hold the functional resets asserted, which test mode must override
  frx dut (
    .rx_pclk       (rx_pclk),
    .rx_rst_n      (1'b0),
    .pipe_rx_data  ('0),
    .pipe_rx_valid ('0),
    .core_clk      (core_clk),
    .core_rst_n    (1'b0),
    .arb_data      (),
    .arb_valid     (),
    .arb_half      (),
    .arb_kill      (),
    .arb_seq       (),
    .nak_valid     (),
    .nak_seq       (),
    .nak_selective (),
    .apb_clk       (apb_clk),
    .apb_rst_n     (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int marker_start [CHAINS];
  int compared [CHAINS];
  int mismatched [CHAINS];
  int first_mismatch [CHAINS];
  int marker_seen [CHAINS];
  int marker_seen_inverted [CHAINS];
  logic [7:0] history [CHAINS];
  int total_cycles;

  // Bit t of the stream into a chain: 0011 repeated, broken once by the marker
  function automatic logic stream_bit(int chain, int t);
    int offset;
    offset = t - marker_start[chain];
    if (offset >= 0 && offset < 8) begin
      return MARKER[7 - offset];
    end
    return logic'((t % 4) >= 2);
  endfunction

  // Compare one scan_out bit after a shift cycle
  task automatic observe(int chain, int cycle, logic value);
    logic inverted;
    logic expected;
    inverted = logic'(length[chain] % 2);
    history[chain] = {history[chain][6:0], value ^ inverted};
    if (history[chain] === MARKER && marker_seen[chain] < 0) begin
      marker_seen[chain] = cycle - 7 - marker_start[chain];
    end
    if (history[chain] === ~MARKER && marker_seen_inverted[chain] < 0) begin
      marker_seen_inverted[chain] = cycle - 7 - marker_start[chain];
    end
    if (cycle < length[chain]) begin
      return;
    end
    expected = stream_bit(chain, cycle - length[chain]) ^ inverted;
    compared[chain]++;
    if (value !== expected) begin
      mismatched[chain]++;
      if (first_mismatch[chain] < 0) begin
        first_mismatch[chain] = cycle;
      end
    end
  endtask

  // Describe when a marker came out
  function automatic string arrival(string name, int cycles);
    if (cycles < 0) begin
      return {name, " not seen"};
    end
    return $sformatf("%s after %0d cycles", name, cycles);
  endfunction

  initial begin
    int passed;
    int failed;
    int longest;

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      marker_start[chain] = LEAD + MARKER_SPACING * chain;
      compared[chain] = 0;
      mismatched[chain] = 0;
      first_mismatch[chain] = -1;
      marker_seen[chain] = -1;
      marker_seen_inverted[chain] = -1;
      history[chain] = 'x;
      if (length[chain] + marker_start[chain] > longest) begin
        longest = length[chain] + marker_start[chain];
      end
    end
    total_cycles = longest + 8 + TAIL;
    $display("shifting %0d cycles of scan_clk through %0d chains", total_cycles, CHAINS);

    // Shift, changing scan_in on the falling edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream_bit(chain, 0);
    end
    for (int cycle = 1; cycle <= total_cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observe(chain, cycle, scan_out[chain]);
        scan_in[chain] = stream_bit(chain, cycle);
      end
      if (cycle % 250 == 0) begin
        $display("  cycle %0d of %0d", cycle, total_cycles);
      end
    end

    // Judge each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      polarity = (length[chain] % 2) ? "inverted" : "true";
      if (mismatched[chain] == 0 && compared[chain] > 0 && marker_seen[chain] == length[chain]) begin
        passed++;
        $display("PASS chain %0d: %0d flops, marker after %0d cycles, %s, %0d bits compared", chain,
                 length[chain], marker_seen[chain], polarity, compared[chain]);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops expected (%s), %0d of %0d bits wrong from cycle %0d, %s, %s", chain,
                 length[chain], polarity, mismatched[chain], compared[chain], first_mismatch[chain],
                 arrival("marker", marker_seen[chain]), arrival("inverted marker", marker_seen_inverted[chain]));
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

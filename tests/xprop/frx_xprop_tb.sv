// Reset X-propagation test

module frx_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PHASES = 4;
  localparam int OUTPUTS = 7;
  localparam int CORE_OUTPUTS = 5;
  localparam int SYNC_STAGES = 3;
  localparam realtime CORE_RESET_NS = 20.0;
  localparam realtime RX_RESET_NS = 20.0;
  localparam realtime APB_RESET_NS = 50.0;

  // Run past one NAK timeout at its reset value (2048 core_clk cycles) after power-up
  localparam realtime POWER_UP_NS = 2600.0;
  localparam realtime SETTLE_NS = 400.0;

  localparam string PHASE_NAME [PHASES] = '{"power-up", "core_rst_n", "rx_rst_n", "apb_rst_n"};
  localparam string OUTPUT_NAME [OUTPUTS] = '{"arb_valid", "arb_half", "arb_kill", "nak_valid",
                                               "nak_selective", "apb_pready", "apb_pslverr"};

  // Clocks at unrelated phases
  logic core_clk = 1'b0;
  logic rx_pclk = 1'b0;
  logic apb_clk = 1'b0;

  initial #0.13 forever #0.5 core_clk = ~core_clk;
  initial #0.37 forever #0.5 rx_pclk = ~rx_pclk;
  initial #1.1 forever #5 apb_clk = ~apb_clk;

  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // Leave the buses unknown while their valid or select is low, as PIPE and APB allow
  logic [1023:0] pipe_rx_data = 'x;
  logic [15:0] pipe_rx_valid = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;

  logic arb_valid;
  logic arb_half;
  logic arb_kill;
  logic nak_valid;
  logic nak_selective;
  logic apb_pready;
  logic apb_pslverr;

  frx dut (
    .rx_pclk       (rx_pclk),
    .rx_rst_n      (rx_rst_n),
    .pipe_rx_data  (pipe_rx_data),
    .pipe_rx_valid (pipe_rx_valid),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .arb_data      (),
    .arb_valid     (arb_valid),
    .arb_half      (arb_half),
    .arb_kill      (arb_kill),
    .arb_seq       (),
    .nak_valid     (nak_valid),
    .nak_seq       (),
    .nak_selective (nak_selective),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  logic [OUTPUTS-1:0] outputs;

  assign outputs = {apb_pslverr, apb_pready, nak_selective, nak_valid, arb_kill, arb_half, arb_valid};

  int phase = 0;
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  int samples [PHASES][OUTPUTS];
  int unknown [PHASES][OUTPUTS];
  realtime first_unknown [PHASES][OUTPUTS];
  realtime first_known [OUTPUTS] = '{default: -1.0};

  // Sample one output in the middle of its clock's cycle
  task automatic sample(int index);
    samples[phase][index]++;
    if ($isunknown(outputs[index])) begin
      if (unknown[phase][index] == 0) begin
        first_unknown[phase][index] = $realtime;
      end
      unknown[phase][index]++;
    end
  endtask

  always @(negedge core_clk) begin
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if (first_known[index] < 0 && !$isunknown(outputs[index])) begin
        first_known[index] = $realtime;
      end
      if (core_checked) begin
        sample(index);
      end
    end
  end

  always @(negedge apb_clk) begin
    for (int index = CORE_OUTPUTS; index < OUTPUTS; index++) begin
      if (first_known[index] < 0 && !$isunknown(outputs[index])) begin
        first_known[index] = $realtime;
      end
      if (apb_checked) begin
        sample(index);
      end
    end
  end

  // Wait until a released reset has passed the synchronizer of a domain
  task automatic synchronized(ref logic clk);
    repeat (SYNC_STAGES) @(posedge clk);
  endtask

  initial begin
    int passed;
    int failed;

    // Power-up: every reset applied from time 0 at its minimum length
    $display("power-up: resets released at %0.0f, %0.0f and %0.0f ns", CORE_RESET_NS, RX_RESET_NS, APB_RESET_NS);
    fork
      begin
        #(CORE_RESET_NS) core_rst_n = 1'b1;
      end
      begin
        #(RX_RESET_NS) rx_rst_n = 1'b1;
      end
      begin
        #(APB_RESET_NS) apb_rst_n = 1'b1;
      end
      begin
        wait (core_rst_n && rx_rst_n);
        synchronized(core_clk);
        core_checked = 1'b1;
        $display("  core_clk outputs checked from %0.2f ns", $realtime);
      end
      // The APB side also reads core_rst_n, through a synchronizer of its own
      begin
        wait (apb_rst_n && core_rst_n);
        synchronized(apb_clk);
        apb_checked = 1'b1;
        $display("  apb_clk outputs checked from %0.2f ns", $realtime);
      end
    join
    #(POWER_UP_NS - $realtime);

    // Each reset alone, the other domains running
    phase = 1;
    $display("core_rst_n pulse of %0.0f ns at %0.2f ns", CORE_RESET_NS, $realtime);
    core_rst_n = 1'b0;
    #(CORE_RESET_NS) core_rst_n = 1'b1;
    #(SETTLE_NS);

    phase = 2;
    $display("rx_rst_n pulse of %0.0f ns at %0.2f ns", RX_RESET_NS, $realtime);
    rx_rst_n = 1'b0;
    #(RX_RESET_NS) rx_rst_n = 1'b1;
    #(SETTLE_NS);

    phase = 3;
    $display("apb_rst_n pulse of %0.0f ns at %0.2f ns", APB_RESET_NS, $realtime);
    apb_rst_n = 1'b0;
    #(APB_RESET_NS) apb_rst_n = 1'b1;
    #(SETTLE_NS);

    // Judge every output in every phase
    $display("first known after power-up:");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("  %s %0.2f ns", OUTPUT_NAME[index], first_known[index]);
    end
    passed = 0;
    failed = 0;
    for (int p = 0; p < PHASES; p++) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (samples[p][index] > 0 && unknown[p][index] == 0) begin
          passed++;
          $display("PASS %s %s known in all %0d cycles", PHASE_NAME[p], OUTPUT_NAME[index],
                   samples[p][index]);
        end else begin
          failed++;
          $display("FAIL %s %s unknown in %0d of %0d cycles, first at %0.2f ns", PHASE_NAME[p],
                   OUTPUT_NAME[index], unknown[p][index], samples[p][index], first_unknown[p][index]);
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

// Deskew read side and realignment control

module frx_deskew_read (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          rx_reset_active,
  input  logic [111:0]  wptr_gray,
  input  logic [111:0]  skp_index,
  input  logic [15:0]   skp_toggle,
  input  logic [15:0]   error_toggle,
  input  logic          flush_ack,
  input  logic          realign_request,
  input  logic          pause,
  input  logic [1023:0] ram_rdata,
  output logic          flush_req,
  output logic          ram_ren,
  output logic [5:0]    ram_raddr,
  output logic          rd_valid,
  output logic          rd_half,
  output logic [1023:0] rd_data,
  output logic          phase,
  output logic          aligned,
  output logic          ev_realign
);

  localparam logic [4:0] REPORT_WINDOW = 5'd24;

  typedef enum logic [1:0] {
    REQUEST,
    RELEASE,
    START,
    RUN
  } state_t;

  state_t state;
  state_t state_next;

  logic        ack_seen;
  logic [15:0] skp_seen;
  logic [15:0] skp_last;
  logic [15:0] error_seen;
  logic [15:0] error_last;
  logic [15:0] reported;
  logic        round_open;
  logic [4:0]  round_timer;
  logic [6:0]  record [16];
  logic [6:0]  write_count [16];
  logic [6:0]  read_count;
  logic        read_odd;
  logic        realign_pending;
  logic        out_valid;
  logic        out_half;
  logic        rd_clk;

  logic [15:0] skp_edge;
  logic [15:0] error_edge;
  logic [15:0] started;
  logic [15:0] has_flit;
  logic [15:0] nearly_full;
  logic [15:0] holds_more;
  logic [15:0] overflow;
  logic [15:0] differs;
  logic        all_reported;
  logic        round_done;
  logic        mismatch;
  logic        aligning;
  logic        lane_fault;
  logic        flush_cause;
  logic        hold_reads;
  logic        few_waiting;
  logic        pause_active;
  logic        issue_even;
  logic        issue_odd;

  // Synchronize the acknowledge and the lane reports
  frx_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush_ack),
    .q     (ack_seen)
  );

  frx_sync #(
    .WIDTH  (16),
    .STAGES (2)
  ) u_skp_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (skp_toggle),
    .q     (skp_seen)
  );

  frx_sync #(
    .WIDTH  (16),
    .STAGES (2)
  ) u_error_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (error_toggle),
    .q     (error_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skp_last   <= '0;
      error_last <= '0;
    end else begin
      skp_last   <= skp_seen;
      error_last <= error_seen;
    end
  end

  assign skp_edge   = skp_seen ^ skp_last;
  assign error_edge = error_seen ^ error_last;
  assign aligning   = (state == START) || (state == RUN);

  // Track each lane's write pointer, SKP record and fill level
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [6:0] gray_seen;
    logic [6:0] binary;
    logic [6:0] unread;

    frx_sync #(
      .WIDTH  (7),
      .STAGES (2)
    ) u_wptr_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wptr_gray[7*lane +: 7]),
      .q     (gray_seen)
    );

    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_bit
      assign binary[bit_index] = ^gray_seen[6:bit_index];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_count[lane] <= '0;
      end else begin
        write_count[lane] <= binary;
      end
    end

    // Capture the index once its toggle has crossed
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record[lane] <= '0;
      end else if (skp_edge[lane]) begin
        record[lane] <= skp_index[7*lane +: 7];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !aligning) begin
        reported[lane] <= 1'b0;
      end else if (skp_edge[lane]) begin
        reported[lane] <= 1'b1;
      end else if (round_done) begin
        reported[lane] <= 1'b0;
      end
    end

    assign unread            = write_count[lane] - read_count;
    assign started[lane]     = write_count[lane] != 7'd0;
    assign has_flit[lane]    = unread >= 7'd2;
    assign nearly_full[lane] = unread >= 7'd40;
    assign holds_more[lane]  = unread >= 7'd5;
    assign overflow[lane]    = unread >= 7'd56;
    assign differs[lane]     = record[lane] != record[0];

    // Check that every word read is one that the write pointer has passed
    property read_behind_write;
      @(posedge clk) disable iff (!rst_n || rx_reset_active)
        ram_ren |-> (7'(write_count[lane] - $past(read_count)) inside {[7'd1 : 7'd64]});
    endproperty

    assert property (read_behind_write);
  end

  // Group the reports of one SKP ordered set. The first report opens a
  // window of REPORT_WINDOW cycles, which bounds the lane-to-lane skew that
  // alignment accepts. A lane that misses the window started at another set.
  assign all_reported = &reported;
  assign round_done   = round_open & (all_reported | (round_timer == 5'd0));
  assign mismatch     = round_done & (!all_reported | (|differs));

  always_ff @(posedge clk) begin
    if (!rst_n || !aligning) begin
      round_open  <= 1'b0;
      round_timer <= REPORT_WINDOW;
    end else if (round_done || !round_open) begin
      round_open  <= |skp_edge;
      round_timer <= REPORT_WINDOW;
    end else begin
      round_timer <= round_timer - 5'd1;
    end
  end

  // Register the lane checks. The flush may start a cycle later, because the
  // overflow level leaves room for the reads still in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_fault <= 1'b0;
    end else begin
      lane_fault <= aligning & ((|error_edge) | mismatch | (|overflow));
    end
  end

  assign flush_cause = realign_pending | realign_request | rx_reset_active | lane_fault;

  // Step the flush handshake and alignment state
  always_comb begin
    state_next = state;
    case (state)
      REQUEST: begin
        if (ack_seen && !rx_reset_active) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (rx_reset_active) begin
          state_next = REQUEST;
        end else if (!ack_seen) begin
          state_next = START;
        end
      end
      START: begin
        if (flush_cause) begin
          state_next = REQUEST;
        end else if (&started) begin
          state_next = RUN;
        end
      end
      default: begin
        if (flush_cause) begin
          state_next = REQUEST;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= REQUEST;
      flush_req  <= 1'b1;
      aligned    <= 1'b0;
      ev_realign <= 1'b0;
    end else begin
      state      <= state_next;
      flush_req  <= state_next == REQUEST;
      aligned    <= state_next == RUN;
      ev_realign <= (state_next == REQUEST) && (state != REQUEST);
    end
  end

  // Hold a realignment asked for during a flush until the flush ends. The
  // configuration may have changed while the rx side was capturing it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign_pending <= 1'b0;
    end else begin
      realign_pending <= !aligning & (realign_pending | realign_request);
    end
  end

  // Toggle the read grid phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Start a drain pause only when at most one flit waits, and hold it until
  // the drain ends or a lane fills to 40 words. A pause that started on a
  // longer backlog would end at 40 words after every SKP gap and never drain.
  // The synchronized count lags the writes by up to three words, so one
  // waiting flit reads as four unread words at most.
  assign few_waiting = !(&holds_more);
  assign hold_reads  = pause_active & pause & !(|nearly_full);

  always_ff @(posedge clk) begin
    if (!rst_n || !pause) begin
      pause_active <= 1'b0;
    end else if (pause_active) begin
      pause_active <= !(|nearly_full);
    end else begin
      pause_active <= few_waiting;
    end
  end

  // Read an even half in an even cycle when every lane holds the flit,
  // unless a drain pause holds reads
  assign issue_even = (state == RUN) & !flush_cause & !phase & (&has_flit) & !hold_reads;
  assign issue_odd  = ram_ren & !read_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ren    <= 1'b0;
      read_odd   <= 1'b0;
      read_count <= '0;
    end else begin
      ram_ren  <= issue_even | issue_odd;
      read_odd <= issue_odd;
      if (!aligning) begin
        read_count <= '0;
      end else if (issue_even || issue_odd) begin
        read_count <= read_count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_even || issue_odd) begin
      ram_raddr <= read_count[5:0];
    end
  end

  // Track the RAM output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_half  <= 1'b0;
      rd_valid  <= 1'b0;
      rd_half   <= 1'b0;
    end else begin
      out_valid <= ram_ren;
      out_half  <= read_odd;
      rd_valid  <= out_valid;
      rd_half   <= out_half;
    end
  end

  // Load the RD register only when a RAM word arrives
  frx_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (out_valid),
    .test_enable (scan_en),
    .clk_gated   (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data <= ram_rdata;
  end

  // Check that even halves reach the RD register in odd cycles
  property even_half_in_odd_cycle;
    @(posedge clk) disable iff (!rst_n)
      rd_valid && !rd_half |-> phase;
  endproperty

  assert property (even_half_in_odd_cycle);

  // Check that every even half is followed by its odd half
  property odd_follows_even;
    @(posedge clk) disable iff (!rst_n)
      rd_valid && !rd_half |=> rd_valid && rd_half;
  endproperty

  assert property (odd_follows_even);

endmodule

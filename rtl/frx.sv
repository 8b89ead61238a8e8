// Kenmare-FRX receive path

module frx #(
  parameter int FEC_STAGES = 2
) (
  // PIPE receive, west
  input  logic          rx_pclk,
  input  logic          rx_rst_n,
  input  logic [1023:0] pipe_rx_data,
  input  logic [15:0]   pipe_rx_valid,

  // Core clock, north
  input  logic          core_clk,
  input  logic          core_rst_n,

  // ARB/MUX, east
  output logic [1023:0] arb_data,
  output logic          arb_valid,
  output logic          arb_half,
  output logic          arb_kill,
  output logic [9:0]    arb_seq,

  // NAK, east
  output logic          nak_valid,
  output logic [9:0]    nak_seq,
  output logic          nak_selective,

  // APB, north
  input  logic          apb_clk,
  input  logic          apb_rst_n,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // Test, south
  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // Test clock muxes
  logic core_clock;
  logic rx_clock;
  logic apb_clock;

  frx_clock_mux u_core_clk_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  frx_clock_mux u_rx_clk_mux (
    .clk       (rx_pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock)
  );

  frx_clock_mux u_apb_clk_mux (
    .clk       (apb_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clock)
  );

  // Reset synchronizers, each domain's own
  logic core_reset_n;
  logic rx_reset_n;
  logic apb_reset_n;

  frx_reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  frx_reset_sync u_rx_reset_sync (
    .clk        (rx_clock),
    .rst_n      (rx_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rx_reset_n)
  );

  frx_reset_sync u_apb_reset_sync (
    .clk        (apb_clock),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (apb_reset_n)
  );

  // Reset views across domains
  logic rx_reset_in_core_n;
  logic core_reset_in_rx_n;
  logic core_reset_in_apb_n;

  frx_reset_sync u_rx_reset_core_sync (
    .clk        (core_clock),
    .rst_n      (rx_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rx_reset_in_core_n)
  );

  frx_reset_sync u_core_reset_rx_sync (
    .clk        (rx_clock),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_in_rx_n)
  );

  frx_reset_sync u_core_reset_apb_sync (
    .clk        (apb_clock),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_in_apb_n)
  );

  // Configuration from the register block
  logic [63:0]  lane_map;
  logic         lane_reverse;
  logic [11:0]  skp_interval;
  logic [15:0]  nak_timeout;
  logic         realign_request;

  // Lane map and crossbar
  logic [1023:0] lane_data;
  logic [15:0]   lane_valid;
  logic          lane_flush;
  logic          flush_req;
  logic          flush_ack;
  logic [11:0]   skp_interval_rx;

  frx_lane_in u_lane_in (
    .clk               (rx_clock),
    .rst_n             (rx_reset_n),
    .pipe_data         (pipe_rx_data),
    .pipe_valid        (pipe_rx_valid),
    .flush_req         (flush_req),
    .core_reset_active (!core_reset_in_rx_n),
    .lane_map          (lane_map),
    .lane_reverse      (lane_reverse),
    .skp_interval      (skp_interval),
    .lane_data         (lane_data),
    .lane_valid        (lane_valid),
    .flush             (lane_flush),
    .flush_ack         (flush_ack),
    .skp_interval_rx   (skp_interval_rx)
  );

  // Deskew FIFO of each logical lane
  logic [111:0]  wptr_gray;
  logic [111:0]  skp_index;
  logic [15:0]   skp_toggle;
  logic [15:0]   error_toggle;
  logic          ram_ren;
  logic [5:0]    ram_raddr;
  logic [1023:0] ram_rdata;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic        ram_wen;
    logic [5:0]  ram_waddr;
    logic [63:0] ram_wdata;

    frx_lane_write u_lane_write (
      .clk          (rx_clock),
      .rst_n        (rx_reset_n),
      .flush        (lane_flush),
      .skp_interval (skp_interval_rx),
      .word         (lane_data[64*lane +: 64]),
      .word_valid   (lane_valid[lane]),
      .ram_wen      (ram_wen),
      .ram_waddr    (ram_waddr),
      .ram_wdata    (ram_wdata),
      .wptr_gray    (wptr_gray[7*lane +: 7]),
      .skp_index    (skp_index[7*lane +: 7]),
      .skp_toggle   (skp_toggle[lane]),
      .error_toggle (error_toggle[lane])
    );

    frx_deskew_ram u_deskew_ram (
      .wclk  (rx_clock),
      .wen   (ram_wen),
      .waddr (ram_waddr),
      .wdata (ram_wdata),
      .rclk  (core_clock),
      .ren   (ram_ren),
      .raddr (ram_raddr),
      .rdata (ram_rdata[64*lane +: 64])
    );
  end

  // Deskew read grid
  logic          rd_valid;
  logic          rd_half;
  logic [1023:0] rd_data;
  logic          phase;
  logic          aligned;
  logic          event_realign;
  logic          pause;

  frx_deskew_read u_deskew_read (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .rx_reset_active (!rx_reset_in_core_n),
    .wptr_gray       (wptr_gray),
    .skp_index       (skp_index),
    .skp_toggle      (skp_toggle),
    .error_toggle    (error_toggle),
    .flush_ack       (flush_ack),
    .realign_request (realign_request),
    .pause           (pause),
    .ram_rdata       (ram_rdata),
    .flush_req       (flush_req),
    .ram_ren         (ram_ren),
    .ram_raddr       (ram_raddr),
    .rd_valid        (rd_valid),
    .rd_half         (rd_half),
    .rd_data         (rd_data),
    .phase           (phase),
    .aligned         (aligned),
    .ev_realign      (event_realign)
  );

  // Raw CRC of each half
  logic        raw_crc_valid;
  logic        raw_crc_half;
  logic [47:0] raw_crc_remainder;

  frx_crc48 u_crc_raw (
    .clk           (core_clock),
    .in_valid      (rd_valid),
    .in_half       (rd_half),
    .in_data       (rd_data),
    .out_valid     (raw_crc_valid),
    .out_half      (raw_crc_half),
    .out_remainder (raw_crc_remainder)
  );

  // FEC syndromes and correction
  logic          syn_valid;
  logic [47:0]   syndrome;
  logic          raw_valid;
  logic          raw_half;
  logic [1023:0] raw_data;
  logic          corrected_valid;
  logic          corrected_half;
  logic [1023:0] corrected_data;
  logic [1023:0] corrected_crc_data;
  logic          uncorrectable;
  logic          even_changed;
  logic          odd_changed;

  frx_fec_syndrome u_fec_syndrome (
    .clk       (core_clock),
    .in_valid  (rd_valid),
    .in_half   (rd_half),
    .in_data   (rd_data),
    .syn_valid (syn_valid),
    .syndrome  (syndrome)
  );

  frx_fec_correct #(
    .FEC_STAGES (FEC_STAGES)
  ) u_fec_correct (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .syn_valid     (syn_valid),
    .syndrome      (syndrome),
    .in_valid      (raw_valid),
    .in_half       (raw_half),
    .in_data       (raw_data),
    .out_valid     (corrected_valid),
    .out_half      (corrected_half),
    .out_data      (corrected_data),
    .crc_data      (corrected_crc_data),
    .uncorrectable (uncorrectable),
    .even_changed  (even_changed),
    .odd_changed   (odd_changed)
  );

  // Post-FEC CRC
  logic        post_crc_valid;
  logic        post_crc_half;
  logic [47:0] post_crc_remainder;

  frx_crc48 u_crc_post (
    .clk           (core_clock),
    .in_valid      (corrected_valid),
    .in_half       (corrected_half),
    .in_data       (corrected_crc_data),
    .out_valid     (post_crc_valid),
    .out_half      (post_crc_half),
    .out_remainder (post_crc_remainder)
  );

  // Release, verdict and sequence control
  logic [63:0] row_valid;
  logic [63:0] row_reserved;
  logic        read_go;
  logic        read_allowed;
  logic [9:0]  oldest_seq;
  logic        write_even;
  logic [5:0]  write_row;
  logic [63:0] reserve_rows;
  logic [16:0] release_ready;
  logic [16:0] verdict_kill;
  logic [9:0]  release_seq;
  logic        slot_expected;
  logic        slot_odd;
  logic        slot_kill;
  logic [9:0]  slot_seq;
  logic        queued;
  logic        dropping;
  logic [6:0]  rows_in_use;
  logic [7:0]  event_pulse;

  frx_verdict #(
    .FEC_STAGES (FEC_STAGES)
  ) u_verdict (
    .clk                     (core_clock),
    .rst_n                   (core_reset_n),
    .phase                   (phase),
    .rd_valid                (rd_valid),
    .rd_half                 (rd_half),
    .rd_seq                  ({rd_data[65:64], rd_data[7:0]}),
    .raw_crc_valid           (raw_crc_valid),
    .raw_crc_half            (raw_crc_half),
    .raw_crc_remainder       (raw_crc_remainder),
    .corrected_valid         (corrected_valid),
    .corrected_half          (corrected_half),
    .corrected_seq           ({corrected_data[65:64], corrected_data[7:0]}),
    .uncorrectable           (uncorrectable),
    .even_changed            (even_changed),
    .odd_changed             (odd_changed),
    .post_crc_valid          (post_crc_valid),
    .post_crc_half           (post_crc_half),
    .post_crc_remainder      (post_crc_remainder),
    .nak_timeout             (nak_timeout),
    .row_valid               (row_valid),
    .row_reserved            (row_reserved),
    .read_go                 (read_go),
    .read_allowed            (read_allowed),
    .oldest_seq              (oldest_seq),
    .write_even              (write_even),
    .write_row               (write_row),
    .reserve_rows            (reserve_rows),
    .release_ready           (release_ready),
    .verdict_kill            (verdict_kill),
    .release_seq             (release_seq),
    .slot_expected           (slot_expected),
    .slot_odd                (slot_odd),
    .slot_kill               (slot_kill),
    .slot_seq                (slot_seq),
    .nak_valid               (nak_valid),
    .nak_seq                 (nak_seq),
    .nak_selective           (nak_selective),
    .pause                   (pause),
    .queued                  (queued),
    .dropping                (dropping),
    .rows_in_use             (rows_in_use),
    .event_raw_crc_fail      (event_pulse[0]),
    .event_fec_corrected     (event_pulse[1]),
    .event_fec_uncorrectable (event_pulse[2]),
    .event_post_crc_fail     (event_pulse[3]),
    .event_kill              (event_pulse[4]),
    .event_nak               (event_pulse[5]),
    .event_dropped           (event_pulse[6])
  );

  assign event_pulse[7] = event_realign;

  // Hold buffer
  logic [1023:0] stream_data;
  logic          hold_even;
  logic          hold_odd;
  logic [9:0]    hold_seq;
  logic [1023:0] hold_even_data;
  logic [1023:0] hold_odd_data;

  frx_hold_buffer #(
    .FEC_STAGES (FEC_STAGES)
  ) u_hold_buffer (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .phase           (phase),
    .corrected_valid (corrected_valid),
    .corrected_data  (corrected_data),
    .stream_data     (stream_data),
    .write_even      (write_even),
    .write_row       (write_row),
    .reserve_rows    (reserve_rows),
    .read_allowed    (read_allowed),
    .read_seq        (oldest_seq),
    .read_go         (read_go),
    .row_valid       (row_valid),
    .row_reserved    (row_reserved),
    .hold_even       (hold_even),
    .hold_odd        (hold_odd),
    .hold_seq        (hold_seq),
    .hold_even_data  (hold_even_data),
    .hold_odd_data   (hold_odd_data)
  );

  // Output mux and ARB/MUX register
  frx_out #(
    .FEC_STAGES (FEC_STAGES)
  ) u_out (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .rd_valid       (rd_valid),
    .rd_half        (rd_half),
    .rd_data        (rd_data),
    .raw_valid      (raw_valid),
    .raw_half       (raw_half),
    .raw_data       (raw_data),
    .stream_data    (stream_data),
    .hold_even_data (hold_even_data),
    .hold_odd_data  (hold_odd_data),
    .release_ready  (release_ready),
    .verdict_kill   (verdict_kill),
    .release_seq    (release_seq),
    .slot_expected  (slot_expected),
    .slot_odd       (slot_odd),
    .slot_kill      (slot_kill),
    .slot_seq       (slot_seq),
    .hold_even      (hold_even),
    .hold_odd       (hold_odd),
    .hold_seq       (hold_seq),
    .arb_data       (arb_data),
    .arb_valid      (arb_valid),
    .arb_half       (arb_half),
    .arb_kill       (arb_kill),
    .arb_seq        (arb_seq)
  );

  // Event counters
  logic [7:0]   counter_clear;
  logic [255:0] counter_value;

  frx_counters u_counters (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .event_pulse (event_pulse),
    .clear       (counter_clear),
    .count       (counter_value)
  );

  // APB registers
  frx_apb u_apb (
    .apb_clk           (apb_clock),
    .apb_rst_n         (apb_reset_n),
    .core_reset_active (!core_reset_in_apb_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr[11:2]),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_clk          (core_clock),
    .core_rst_n        (core_reset_n),
    .status_aligned    (aligned),
    .status_queued     (queued),
    .status_dropping   (dropping),
    .status_rows       (rows_in_use),
    .counter_value     (counter_value),
    .counter_clear     (counter_clear),
    .lane_map          (lane_map),
    .lane_reverse      (lane_reverse),
    .skp_interval      (skp_interval),
    .nak_timeout       (nak_timeout),
    .realign_request   (realign_request)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule

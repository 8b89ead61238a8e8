// APB registers and their core_clk side

module frx_apb (
  // APB domain
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         core_reset_active,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:2]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Core domain
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         status_aligned,
  input  logic         status_queued,
  input  logic         status_dropping,
  input  logic [6:0]   status_rows,
  input  logic [255:0] counter_value,
  output logic [7:0]   counter_clear,
  output logic [63:0]  lane_map,
  output logic         lane_reverse,
  output logic [11:0]  skp_interval,
  output logic [15:0]  nak_timeout,
  output logic         realign_request
);

  localparam logic [31:0] ID_VALUE          = 32'h4652_5801;
  localparam logic [31:0] LANE_MAP_LO_RESET = 32'h7654_3210;
  localparam logic [31:0] LANE_MAP_HI_RESET = 32'hFEDC_BA98;
  localparam logic [11:0] SKP_RESET         = 12'd256;
  localparam logic [15:0] NAK_RESET         = 16'd2048;

  // APB-domain configuration
  logic        reverse_reg;
  logic [31:0] map_lo_reg;
  logic [31:0] map_hi_reg;
  logic [11:0] skp_reg;
  logic [15:0] nak_reg;
  logic        realign_wanted;
  logic        realign_sent;

  // Configuration transfer
  logic        cfg_req;
  logic        cfg_ack_seen;
  logic        cfg_dirty;
  logic        cfg_idle;
  logic        cfg_start;
  logic        cfg_write_ok;

  // Core register access
  logic        reg_req;
  logic        reg_ack_seen;
  logic        reg_write;
  logic [3:0]  reg_index;
  logic        reg_idle;

  // Core side
  logic        cfg_req_core;
  logic        cfg_ack;
  logic        reg_req_core;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        config_changed;
  logic [31:0] status_word;

  // Address decode
  logic [9:0]  word;
  logic        sel_id;
  logic        sel_ctrl;
  logic        sel_map_lo;
  logic        sel_map_hi;
  logic        sel_skp;
  logic        sel_nak;
  logic        sel_status;
  logic        sel_counter;
  logic        sel_config;
  logic        sel_core;
  logic        setup_phase;
  logic        wait_phase;
  logic        access;
  logic [31:0] read_value;
  logic [11:0] skp_written;
  logic [15:0] nak_written;

  assign word        = apb_paddr;
  assign sel_id      = word == 10'd0;
  assign sel_ctrl    = word == 10'd1;
  assign sel_map_lo  = word == 10'd2;
  assign sel_map_hi  = word == 10'd3;
  assign sel_skp     = word == 10'd4;
  assign sel_nak     = word == 10'd5;
  assign sel_status  = word == 10'd6;
  assign sel_counter = word[9:3] == 7'd1;
  assign sel_config  = sel_ctrl | sel_map_lo | sel_map_hi | sel_skp | sel_nak;
  assign sel_core    = sel_status | sel_counter;

  // Evaluate from the setup phase until the transfer completes
  assign setup_phase = apb_psel & !apb_penable;
  assign wait_phase  = apb_psel & apb_penable & !apb_pready;
  assign access      = setup_phase | wait_phase;

  always_comb begin
    case (word)
      10'd0: begin
        read_value = ID_VALUE;
      end
      10'd1: begin
        read_value = {31'd0, reverse_reg};
      end
      10'd2: begin
        read_value = map_lo_reg;
      end
      10'd3: begin
        read_value = map_hi_reg;
      end
      10'd4: begin
        read_value = {20'd0, skp_reg};
      end
      10'd5: begin
        read_value = {16'd0, nak_reg};
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // Clamp written values to their minimum
  assign skp_written = (apb_pwdata[11:0] < 12'd16) ? 12'd16 : apb_pwdata[11:0];
  assign nak_written = (apb_pwdata[15:0] == 16'd0) ? 16'd1 : apb_pwdata[15:0];

  // Synchronize the acknowledges from the core
  frx_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_cfg_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_seen)
  );

  frx_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_reg_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (reg_ack),
    .q     (reg_ack_seen)
  );

  // Hold configuration writes while a transfer is in flight, because the
  // core samples the registers during that time
  assign cfg_idle     = !cfg_req & !cfg_ack_seen;
  assign cfg_start    = cfg_idle & cfg_dirty & !core_reset_active;
  assign cfg_write_ok = cfg_idle & !cfg_start;
  assign reg_idle     = !reg_req & !reg_ack_seen;

  // Answer the access and write the configuration
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= '0;
      reverse_reg    <= 1'b0;
      map_lo_reg     <= LANE_MAP_LO_RESET;
      map_hi_reg     <= LANE_MAP_HI_RESET;
      skp_reg        <= SKP_RESET;
      nak_reg        <= NAK_RESET;
      realign_wanted <= 1'b0;
      cfg_dirty      <= 1'b1;
      reg_req        <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      // Resend the configuration after a core reset
      if (core_reset_active) begin
        cfg_dirty <= 1'b1;
        reg_req   <= 1'b0;
      end else if (cfg_start) begin
        cfg_dirty      <= 1'b0;
        realign_wanted <= 1'b0;
      end

      if (access) begin
        if (!(sel_id || sel_config || sel_core)) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= '0;
        end else if (sel_core) begin
          if (core_reset_active) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end else if (reg_req && reg_ack_seen) begin
            apb_pready <= 1'b1;
            apb_prdata <= reg_write ? 32'd0 : reg_rdata;
            reg_req    <= 1'b0;
          end else if (reg_idle) begin
            reg_req <= 1'b1;
          end
        end else if (!apb_pwrite) begin
          apb_pready <= 1'b1;
          apb_prdata <= read_value;
        end else if (sel_id) begin
          apb_pready <= 1'b1;
          apb_prdata <= '0;
        end else if (cfg_write_ok) begin
          apb_pready <= 1'b1;
          apb_prdata <= '0;
          cfg_dirty  <= 1'b1;
          if (sel_ctrl) begin
            reverse_reg <= apb_pwdata[0];
            if (apb_pwdata[1]) begin
              realign_wanted <= 1'b1;
            end
          end
          if (sel_map_lo) begin
            map_lo_reg <= apb_pwdata;
          end
          if (sel_map_hi) begin
            map_hi_reg <= apb_pwdata;
          end
          if (sel_skp) begin
            skp_reg <= skp_written;
          end
          if (sel_nak) begin
            nak_reg <= nak_written;
          end
        end
      end
    end
  end

  // Raise the configuration request
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      cfg_req      <= 1'b0;
      realign_sent <= 1'b0;
    end else if (core_reset_active) begin
      cfg_req <= 1'b0;
    end else if (cfg_start) begin
      cfg_req      <= 1'b1;
      realign_sent <= realign_wanted;
    end else if (cfg_ack_seen) begin
      cfg_req <= 1'b0;
    end
  end

  // Hold the register access with its request
  always_ff @(posedge apb_clk) begin
    if (access && sel_core && reg_idle) begin
      reg_write <= apb_pwrite;
      reg_index <= word[3:0];
    end
  end

  // Synchronize the requests into core_clk
  frx_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_cfg_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cfg_req),
    .q     (cfg_req_core)
  );

  frx_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_reg_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (reg_req),
    .q     (reg_req_core)
  );

  // Take the configuration once the request has crossed
  assign config_changed = ({map_hi_reg, map_lo_reg} != lane_map) | (reverse_reg != lane_reverse)
                        | (skp_reg != skp_interval);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_ack         <= 1'b0;
      realign_request <= 1'b0;
      lane_map        <= {LANE_MAP_HI_RESET, LANE_MAP_LO_RESET};
      lane_reverse    <= 1'b0;
      skp_interval    <= SKP_RESET;
      nak_timeout     <= NAK_RESET;
    end else begin
      realign_request <= 1'b0;
      if (cfg_req_core && !cfg_ack) begin
        cfg_ack         <= 1'b1;
        realign_request <= realign_sent | config_changed;
        lane_map        <= {map_hi_reg, map_lo_reg};
        lane_reverse    <= reverse_reg;
        skp_interval    <= skp_reg;
        nak_timeout     <= nak_reg;
      end else if (!cfg_req_core && cfg_ack) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // Read a core register or clear a counter
  assign status_word = {17'd0, status_rows, 5'd0, status_dropping, status_queued, status_aligned};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reg_ack       <= 1'b0;
      counter_clear <= '0;
    end else begin
      counter_clear <= '0;
      if (reg_req_core && !reg_ack) begin
        reg_ack <= 1'b1;
        if (reg_write && reg_index[3]) begin
          counter_clear[reg_index[2:0]] <= 1'b1;
        end
      end else if (!reg_req_core && reg_ack) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_req_core && !reg_ack) begin
      reg_rdata <= reg_index[3] ? counter_value[32*reg_index[2:0] +: 32] : status_word;
    end
  end

  // Check that data sent with a request stays stable until the request drops
  property config_held;
    @(posedge apb_clk) disable iff (!apb_rst_n)
      $past(cfg_req || cfg_ack_seen) |-> $stable({map_hi_reg, map_lo_reg, reverse_reg, skp_reg, nak_reg, realign_sent});
  endproperty

  assert property (config_held);

  property access_held;
    @(posedge apb_clk) disable iff (!apb_rst_n)
      $past(reg_req) |-> $stable({reg_write, reg_index});
  endproperty

  assert property (access_held);

  // Check that PREADY lasts one cycle
  property ready_pulse;
    @(posedge apb_clk) disable iff (!apb_rst_n)
      apb_pready |=> !apb_pready;
  endproperty

  assert property (ready_pulse);

endmodule

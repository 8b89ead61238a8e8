// Lane SKP drop and deskew FIFO write

module frx_lane_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [11:0] skp_interval,
  input  logic [63:0] word,
  input  logic        word_valid,
  output logic        ram_wen,
  output logic [5:0]  ram_waddr,
  output logic [63:0] ram_wdata,
  output logic [6:0]  wptr_gray,
  output logic [6:0]  skp_index,
  output logic        skp_toggle,
  output logic        error_toggle
);

  localparam logic [63:0] SKP     = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [63:0] SKP_END = 64'hE1E1_E1E1_E1E1_E1E1;

  logic        writing;
  logic        armed;
  logic        in_set;
  logic [12:0] data_count;
  logic [6:0]  write_count;

  logic is_skp;
  logic is_skp_end;
  logic scheduled;
  logic set_start;
  logic set_end;
  logic bad_word;
  logic write_word;

  // Classify the word
  assign is_skp     = word == SKP;
  assign is_skp_end = word == SKP_END;
  assign scheduled  = data_count == {skp_interval, 1'b0};

  // Accept a set only at its scheduled position
  assign set_start  = word_valid & writing & !in_set & scheduled & is_skp;
  assign set_end    = word_valid & writing & (in_set | scheduled) & is_skp_end;
  assign bad_word   = word_valid & writing & (in_set | scheduled) & !is_skp & !is_skp_end;
  assign write_word = word_valid & writing & !in_set & !scheduled;

  // Step the lane state. After an error the lane waits in search for the
  // flush that the error causes, and its write pointer never jumps back
  // without one.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      writing    <= 1'b0;
      armed      <= 1'b1;
      in_set     <= 1'b0;
      data_count <= '0;
    end else if (!writing) begin
      if (word_valid && armed && is_skp_end) begin
        writing    <= 1'b1;
        armed      <= 1'b0;
        data_count <= '0;
      end
    end else if (bad_word) begin
      writing <= 1'b0;
      in_set  <= 1'b0;
    end else if (set_end) begin
      in_set     <= 1'b0;
      data_count <= '0;
    end else if (set_start) begin
      in_set <= 1'b1;
    end else if (write_word) begin
      data_count <= data_count + 13'd1;
    end
  end

  // Count written words and publish the Gray copy after the RAM write
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_count <= '0;
      wptr_gray   <= '0;
    end else begin
      if (write_word) begin
        write_count <= write_count + 7'd1;
      end
      wptr_gray <= write_count ^ (write_count >> 1);
    end
  end

  // Drive the RAM write port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_wen <= 1'b0;
    end else begin
      ram_wen <= write_word & !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      ram_waddr <= write_count[5:0];
      ram_wdata <= word;
    end
  end

  // Report SKP records and errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skp_index    <= '0;
      skp_toggle   <= 1'b0;
      error_toggle <= 1'b0;
    end else if (!flush) begin
      if (set_end) begin
        skp_index  <= write_count;
        skp_toggle <= !skp_toggle;
      end
      if (bad_word) begin
        error_toggle <= !error_toggle;
      end
    end
  end

  // Check that the Gray pointer moves by one bit at most between flushes
  property gray_single_step;
    @(posedge clk) disable iff (!rst_n || flush)
      $past(rst_n) && !$past(flush) |-> $countones(wptr_gray ^ $past(wptr_gray)) <= 1;
  endproperty

  assert property (gray_single_step);

endmodule

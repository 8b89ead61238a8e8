// Hold buffer rows and RAMs

module frx_hold_buffer #(
  parameter int FEC_STAGES = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          phase,

  // Corrected stream, even half then odd half
  input  logic          corrected_valid,
  input  logic [1023:0] corrected_data,
  output logic [1023:0] stream_data,

  // Row commands of the verdict cycle
  input  logic          write_even,
  input  logic [5:0]    write_row,
  input  logic [63:0]   reserve_rows,

  // Ordered reads from row D
  input  logic          read_allowed,
  input  logic [9:0]    read_seq,
  output logic          read_go,

  output logic [63:0]   row_valid,
  output logic [63:0]   row_reserved,

  // Read data towards the output register
  output logic          hold_even,
  output logic          hold_odd,
  output logic [9:0]    hold_seq,
  output logic [1023:0] hold_even_data,
  output logic [1023:0] hold_odd_data
);

  // The even bank is written in verdict cycles and read in the others
  localparam logic VERDICT_PHASE = 1'(FEC_STAGES % 2);

  // Align the corrected stream with the verdict: the even half reaches the
  // write register in the verdict cycle, the odd half in the next
  logic [2:0]          stream_valid;
  logic [2:0][1023:0]  stream_delay;

  for (genvar s = 0; s < 3; s++) begin : g_stream
    logic          load;
    logic          gated_clk;
    logic [1023:0] data_in;
    logic [1023:0] data;

    if (s == 0) begin : g_first
      assign load    = corrected_valid;
      assign data_in = corrected_data;
    end else begin : g_later
      assign load    = stream_valid[s-1];
      assign data_in = stream_delay[s-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stream_valid[s] <= 1'b0;
      end else begin
        stream_valid[s] <= load;
      end
    end

    frx_clock_gate u_stream_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .clk_gated   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= data_in;
    end

    assign stream_delay[s] = data;
  end

  assign stream_data = stream_delay[0];

  // Even-bank read of row D, in the cycles the even bank is not written
  logic [5:0] read_row;

  assign read_row = read_seq[5:0];
  assign read_go  = read_allowed & row_valid[read_row];

  // Odd-bank write and odd-bank read follow one cycle behind
  logic       write_odd;
  logic [5:0] odd_write_row;
  logic       read_odd;
  logic [5:0] odd_read_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_odd <= 1'b0;
      read_odd  <= 1'b0;
      hold_odd  <= 1'b0;
    end else begin
      write_odd <= write_even;
      read_odd  <= read_go;
      hold_odd  <= read_odd;
    end
  end

  always_ff @(posedge clk) begin
    odd_write_row <= write_row;
    odd_read_row  <= read_row;
  end

  // Sequence number of the row being read, held for both halves
  always_ff @(posedge clk) begin
    if (read_go) begin
      hold_seq <= read_seq;
    end
  end

  assign hold_even = read_odd;

  // Row states: a written row is VALID, a read row EMPTY, and a NAKed row
  // RESERVED until its replay is written
  logic [63:0] written;
  logic [63:0] emptied;

  assign written = write_even ? (64'd1 << write_row) : '0;
  assign emptied = read_go ? (64'd1 << read_row) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid    <= '0;
      row_reserved <= '0;
    end else begin
      row_valid    <= (row_valid & ~emptied) | written;
      row_reserved <= (row_reserved | reserve_rows) & ~written;
    end
  end

  // RAM ports
  logic       even_ce;
  logic [5:0] even_addr;
  logic       odd_ce;
  logic [5:0] odd_addr;

  assign even_ce   = write_even | read_go;
  assign even_addr = (phase == VERDICT_PHASE) ? write_row : read_row;
  assign odd_ce    = write_odd | read_odd;
  assign odd_addr  = (phase == VERDICT_PHASE) ? odd_read_row : odd_write_row;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar group = 0; group < 4; group++) begin : g_group
      logic [255:0] rdata;

      frx_hold_ram u_hold_ram (
        .clk   (clk),
        .ce    ((bank == 0) ? even_ce : odd_ce),
        .we    ((bank == 0) ? write_even : write_odd),
        .addr  ((bank == 0) ? even_addr : odd_addr),
        .wdata (stream_delay[2][256*group +: 256]),
        .rdata (rdata)
      );

      if (bank == 0) begin : g_even
        assign hold_even_data[256*group +: 256] = rdata;
      end else begin : g_odd
        assign hold_odd_data[256*group +: 256] = rdata;
      end
    end
  end

  // Bank phases keep every RAM to one access a cycle
  property even_bank_single_access;
    @(posedge clk) disable iff (!rst_n)
      !(write_even && read_go);
  endproperty

  assert property (even_bank_single_access);

  property odd_bank_single_access;
    @(posedge clk) disable iff (!rst_n)
      !(write_odd && read_odd);
  endproperty

  assert property (odd_bank_single_access);

  property even_write_phase;
    @(posedge clk) disable iff (!rst_n)
      write_even |-> phase == VERDICT_PHASE;
  endproperty

  assert property (even_write_phase);

  property even_read_phase;
    @(posedge clk) disable iff (!rst_n)
      read_go |-> phase != VERDICT_PHASE;
  endproperty

  assert property (even_read_phase);

  // The write register holds the half being written
  property even_write_data;
    @(posedge clk) disable iff (!rst_n)
      write_even |-> stream_valid[2];
  endproperty

  assert property (even_write_data);

  property odd_write_data;
    @(posedge clk) disable iff (!rst_n)
      write_odd |-> stream_valid[2];
  endproperty

  assert property (odd_write_data);

endmodule

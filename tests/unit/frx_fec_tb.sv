// FEC syndrome and correction unit test

module frx_fec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int FEC_STAGES = 3;
  localparam int COUNT = 180;

  logic clk;
  logic rd_valid;
  logic rd_half;
  logic [1023:0] rd_data;
  logic syn_valid;
  logic [47:0] syndrome;
  logic raw_valid [2];
  logic raw_half [2];
  logic [1023:0] raw_data [2];
  logic out_valid;
  logic out_half;
  logic [1023:0] out_data;
  logic uncorrectable;
  logic even_changed;
  logic odd_changed;

  logic [4151:0] vectors [COUNT];
  int passed = 0;
  int failed = 0;
  longint cycle = 0;
  longint even_cycle [COUNT];

  frx_fec_syndrome u_syndrome (
    .clk(clk),
    .in_valid(rd_valid),
    .in_half(rd_half),
    .in_data(rd_data),
    .syn_valid(syn_valid),
    .syndrome(syndrome)
  );

  frx_fec_correct #(.FEC_STAGES(FEC_STAGES)) u_correct (
    .clk(clk),
    .rst_n(1'b1),
    .syn_valid(syn_valid),
    .syndrome(syndrome),
    .in_valid(raw_valid[1]),
    .in_half(raw_half[1]),
    .in_data(raw_data[1]),
    .out_valid(out_valid),
    .out_half(out_half),
    .out_data(out_data),
    .uncorrectable(uncorrectable),
    .even_changed(even_changed),
    .odd_changed(odd_changed)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // raw stream: the RD register delayed by two cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
    raw_valid[0] <= rd_valid;
    raw_half[0] <= rd_half;
    raw_data[0] <= rd_data;
    raw_valid[1] <= raw_valid[0];
    raw_half[1] <= raw_half[0];
    raw_data[1] <= raw_data[0];
  end

  task automatic report(bit ok, string text);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 12) begin
        $display("FAIL: %s", text);
      end
    end
  endtask

  // Checks at the outputs, mid-cycle, against the flit whose even half was on RD
  int syn_next = 0;
  int out_next = 0;
  bit out_odd = 0;

  always @(negedge clk) begin
    if (syn_valid === 1'b1) begin
      report(syn_next < COUNT && cycle == even_cycle[syn_next] + 2
             && syndrome === vectors[syn_next][4143:4096],
             $sformatf("syndrome of flit %0d: %012h, expected %012h", syn_next, syndrome,
                       vectors[syn_next][4143:4096]));
      syn_next++;
    end
    if (out_valid === 1'b1) begin
      int index;
      logic [7:0] flags;
      index = out_next;
      flags = vectors[index][4151:4144];
      if (!out_odd) begin
        report(out_half === 1'b0 && cycle == even_cycle[index] + 2 + FEC_STAGES
               && out_data === vectors[index][3071:2048],
               $sformatf("corrected even half of flit %0d (kind %0d)", index, flags[7:4]));
      end else begin
        report(out_half === 1'b1 && out_data === vectors[index][4095:3072],
               $sformatf("corrected odd half of flit %0d (kind %0d)", index, flags[7:4]));
      end
      report(uncorrectable === flags[0] && even_changed === flags[1] && odd_changed === flags[2],
             $sformatf("flags of flit %0d (kind %0d): %b%b%b, expected %b%b%b", index, flags[7:4],
                       uncorrectable, even_changed, odd_changed, flags[0], flags[1], flags[2]));
      if (out_odd) begin
        out_next++;
      end
      out_odd = !out_odd;
    end
  end

  initial begin
    $readmemh("tests/cases/fec_vectors.hex", vectors);
    rd_valid = 1'b0;
    rd_half = 1'b0;
    rd_data = '0;
    repeat (4) @(negedge clk);

    // flits back to back, with a gap after every fifth
    for (int index = 0; index < COUNT; index++) begin
      even_cycle[index] = cycle;
      rd_valid = 1'b1;
      rd_half = 1'b0;
      rd_data = vectors[index][1023:0];
      @(negedge clk);
      rd_half = 1'b1;
      rd_data = vectors[index][2047:1024];
      @(negedge clk);
      if (index % 5 == 4) begin
        rd_valid = 1'b0;
        rd_data = {32{$urandom}};
        repeat (1 + index % 3) @(negedge clk);
      end
      if (index % 60 == 59) begin
        $display("frx_fec FEC_STAGES %0d: %0d flits", FEC_STAGES, index + 1);
      end
    end
    rd_valid = 1'b0;
    repeat (FEC_STAGES + 8) @(negedge clk);
    report(syn_next == COUNT && out_next == COUNT,
           $sformatf("%0d syndromes and %0d corrected flits for %0d flits", syn_next, out_next, COUNT));
    $display("frx_fec FEC_STAGES %0d: %0d passed, %0d failed", FEC_STAGES, passed, failed);
    $finish;
  end

endmodule

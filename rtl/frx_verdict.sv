// Release, verdict and sequence control

module frx_verdict #(
  parameter int FEC_STAGES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,

  // RD register header and raw CRC
  input  logic        rd_valid,
  input  logic        rd_half,
  input  logic [9:0]  rd_seq,
  input  logic        raw_crc_valid,
  input  logic        raw_crc_half,
  input  logic [47:0] raw_crc_remainder,

  // FEC result with the corrected even half
  input  logic        corrected_valid,
  input  logic        corrected_half,
  input  logic [9:0]  corrected_seq,
  input  logic        uncorrectable,
  input  logic        even_changed,
  input  logic        odd_changed,

  // Post-FEC CRC
  input  logic        post_crc_valid,
  input  logic        post_crc_half,
  input  logic [47:0] post_crc_remainder,

  input  logic [15:0] nak_timeout,

  // Hold buffer rows
  input  logic [63:0] row_valid,
  input  logic [63:0] row_reserved,
  input  logic        read_go,
  output logic        read_allowed,
  output logic [9:0]  oldest_seq,
  output logic        write_even,
  output logic [5:0]  write_row,
  output logic [63:0] reserve_rows,

  // Output register controls
  output logic [16:0] release_ready,
  output logic [16:0] verdict_kill,
  output logic [9:0]  release_seq,
  output logic        slot_expected,
  output logic        slot_odd,
  output logic        slot_kill,
  output logic [9:0]  slot_seq,

  // NAK port
  output logic        nak_valid,
  output logic [9:0]  nak_seq,
  output logic        nak_selective,

  // Deskew drain
  output logic        pause,

  // Status and events
  output logic        queued,
  output logic        dropping,
  output logic [6:0]  rows_in_use,
  output logic        event_raw_crc_fail,
  output logic        event_fec_corrected,
  output logic        event_fec_uncorrectable,
  output logic        event_post_crc_fail,
  output logic        event_kill,
  output logic        event_nak,
  output logic        event_dropped
);

  // Stages count cycles from the deskew RAM output of the even half (c0)
  localparam int RELEASE_STAGE   = (FEC_STAGES % 2 == 1) ? 3 : 4;
  localparam int CORRECTED_STAGE = 3 + FEC_STAGES;
  localparam int POST_EVEN_STAGE = 4 + FEC_STAGES;

  // Verdict cycles, and so release decisions, fall on this phase
  localparam logic VERDICT_PHASE = 1'(FEC_STAGES % 2);

  typedef struct packed {
    logic       valid;
    logic       raw_pass;
    logic [9:0] raw_seq;
  } flit_t;

  typedef struct packed {
    logic       valid;
    logic       released;
    logic       raw_pass;
    logic       post_even_pass;
    logic       uncorrectable;
    logic       even_changed;
    logic [9:0] seq;
    logic [9:0] distance;
  } judged_t;

  typedef struct packed {
    logic       valid;
    logic       released;
    logic       good;
    logic       deliver;
    logic       kill;
    logic [9:0] seq;
    logic       write;
    logic       reserve_own;
    logic       accept_ahead;
    logic       end_drop;
    logic       overflow;
    logic       untrusted;
  } verdict_t;

  // Rows below limit
  function automatic logic [63:0] rows_below(input logic [5:0] limit);
    logic [63:0] mask;
    for (int row = 0; row < 64; row++) begin
      mask[row] = 6'(row) < limit;
    end
    return mask;
  endfunction

  // First row from D on, in window order, one-hot, given the rows below D. The
  // rows from D on sit below the wrapped ones in one vector, so a single
  // lowest-bit search gives the window order.
  function automatic logic [63:0] first_from(input logic [63:0] rows, input logic [63:0] below);
    logic [127:0] ordered;
    logic [127:0] earlier;
    logic [127:0] lowest;
    ordered = {rows & below, rows & ~below};
    earlier = ordered << 1;
    for (int span = 1; span < 128; span = span * 2) begin
      earlier = earlier | (earlier << span);
    end
    lowest = ordered & ~earlier;
    return lowest[63:0] | lowest[127:64];
  endfunction

  // Rows from first up to, not including, last, modulo 64, given the rows below
  // each; every row when full
  function automatic logic [63:0] row_range(input logic [63:0] below_first, input logic [63:0] below_last,
                                            input logic wraps, input logic full);
    if (full) begin
      return {64{1'b1}};
    end else if (wraps) begin
      return ~below_first | below_last;
    end else begin
      return ~below_first & below_last;
    end
  endfunction

  // Rows first .. first+count-1 by plain arithmetic, for the checks below
  function automatic logic [63:0] rows_counted(input logic [5:0] first, input logic [6:0] count);
    logic [63:0] rows;
    for (int row = 0; row < 64; row++) begin
      rows[row] = 7'(6'(6'(row) - first)) < count;
    end
    return rows;
  endfunction

  // Index of a one-hot row vector
  function automatic logic [5:0] row_index(input logic [63:0] one_hot);
    logic [5:0] index;
    index = '0;
    for (int row = 0; row < 64; row++) begin
      if (one_hot[row]) begin
        index = index | 6'(row);
      end
    end
    return index;
  endfunction

  flit_t       stage [3:POST_EVEN_STAGE];
  logic        released [RELEASE_STAGE+1:POST_EVEN_STAGE];
  judged_t     judged;
  verdict_t    verdict;

  logic [9:0]  low_seq;
  logic [9:0]  high_seq;
  logic [9:0]  drop_seq;
  logic        kill_pending;
  logic [63:0] nak_pending;
  logic        goback_due;
  logic        drop_window_open;
  logic [15:0] timer;
  logic        release_ready_q;
  logic        verdict_kill_q;

  logic [9:0]  header_seq;
  logic        early_valid;
  logic        early_raw_pass;
  logic        release_now;
  logic        withhold_now;
  logic        deliver_now;

  // Capture the raw header with the RD register
  always_ff @(posedge clk) begin
    if (rd_valid && !rd_half) begin
      header_seq <= rd_seq;
    end
  end

  // Raw CRC pass of the even half (c2)
  logic raw_even;
  logic raw_pass;

  assign raw_even = raw_crc_valid & ~raw_crc_half;
  assign raw_pass = raw_crc_remainder == 48'd0;

  // Flit state pipeline up to the post-FEC CRC of the even half
  always_ff @(posedge clk) begin
    stage[3].raw_pass <= raw_pass;
    stage[3].raw_seq  <= header_seq;
    if (!rst_n) begin
      stage[3].valid <= 1'b0;
    end else begin
      stage[3].valid <= raw_even;
    end
  end

  for (genvar s = 4; s <= POST_EVEN_STAGE; s++) begin : g_stage
    always_ff @(posedge clk) begin
      stage[s].raw_pass <= stage[s-1].raw_pass;
      stage[s].raw_seq  <= stage[s-1].raw_seq;
      if (!rst_n) begin
        stage[s].valid <= 1'b0;
      end else begin
        stage[s].valid <= stage[s-1].valid;
      end
    end
  end

  // Released bit from the release decision on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released[RELEASE_STAGE+1] <= 1'b0;
    end else begin
      released[RELEASE_STAGE+1] <= release_now;
    end
  end

  for (genvar s = RELEASE_STAGE + 2; s <= POST_EVEN_STAGE; s++) begin : g_released
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        released[s] <= 1'b0;
      end else begin
        released[s] <= released[s-1];
      end
    end
  end

  // FEC result of the even half, one stage before the post-FEC CRC
  logic       fec_uncorrectable;
  logic       fec_even_changed;
  logic [9:0] fec_seq;

  always_ff @(posedge clk) begin
    fec_uncorrectable <= uncorrectable;
    fec_even_changed  <= even_changed;
    fec_seq           <= corrected_seq;
  end

  // Judge stage, with the header chosen as it enters. A released flit keeps
  // the header that matched H at its release.
  flit_t post_even;
  logic  post_even_released;
  logic  post_even_pass;

  assign post_even          = stage[POST_EVEN_STAGE];
  assign post_even_released = released[POST_EVEN_STAGE];
  assign post_even_pass = post_crc_remainder == 48'd0;

  // The distance from D is taken here too. No hold-buffer read falls in this
  // cycle, so D moves only by a delivery from the verdict register.
  logic [9:0] header;
  logic [9:0] distance_same;
  logic [9:0] distance_moved;

  assign header         = (post_even_released || !post_even_pass) ? post_even.raw_seq : fec_seq;
  assign distance_same  = header - low_seq;
  assign distance_moved = header + ~low_seq;

  always_ff @(posedge clk) begin
    judged.raw_pass       <= post_even.raw_pass;
    judged.post_even_pass <= post_even_pass;
    judged.uncorrectable  <= fec_uncorrectable;
    judged.even_changed   <= fec_even_changed;
    judged.seq            <= header;
    judged.distance       <= deliver_now ? distance_moved : distance_same;
    if (!rst_n) begin
      judged.valid    <= 1'b0;
      judged.released <= 1'b0;
    end else begin
      judged.valid    <= post_even.valid;
      judged.released <= post_even_released;
    end
  end

  // Flits in flight
  logic withheld_in_flight;
  logic released_in_flight;

  always_comb begin
    withheld_in_flight = (verdict.valid & ~verdict.released) | (judged.valid & ~judged.released);
    released_in_flight = judged.valid & judged.released;
    for (int s = RELEASE_STAGE + 1; s <= POST_EVEN_STAGE; s++) begin
      withheld_in_flight = withheld_in_flight | (stage[s].valid & ~released[s]);
      released_in_flight = released_in_flight | (stage[s].valid & released[s]);
    end
  end

  // Release decision, prepared a cycle ahead so that only the verdict register
  // stands between the decision and the output register
  logic       queued_next;
  logic [9:0] high_seq_next;
  logic [9:0] early_seq;
  logic       release_ready_next;

  if (RELEASE_STAGE == 3) begin : g_early_c2
    assign early_valid    = raw_even;
    assign early_raw_pass = raw_pass;
    assign early_seq      = header_seq;
  end else begin : g_early_c3
    assign early_valid    = stage[3].valid;
    assign early_raw_pass = stage[3].raw_pass;
    assign early_seq      = stage[3].raw_seq;
  end

  // H only moves in release and verdict cycles, never in the cycle before
  assign release_ready_next = early_valid & early_raw_pass & (early_seq == high_seq) & ~queued_next;
  assign release_seq        = stage[RELEASE_STAGE].raw_seq;

  // Copies of the loop registers, one a lane slice of the output mux and one
  // for its control bits, keep the fanout off the one-cycle verdict loop.
  // Synthesis must keep them apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_ready_q <= 1'b0;
      release_ready   <= '0;
    end else begin
      release_ready_q <= release_ready_next;
      release_ready   <= {17{release_ready_next}};
    end
  end

  assign release_now  = release_ready_q & ~verdict_kill_q;
  assign withhold_now = stage[RELEASE_STAGE].valid & ~release_now;

  // Verdict, prepared in the cycle of the odd post-FEC CRC
  logic       post_odd_pass;
  logic       trusted;
  logic [9:0] judged_seq;
  logic       good;
  logic       deliver;
  logic       kill;

  assign judged_seq    = judged.seq;
  assign post_odd_pass = post_crc_remainder == 48'd0;
  assign trusted       = judged.raw_pass | judged.post_even_pass;
  assign good          = ~judged.uncorrectable & post_odd_pass
                       & (judged.released ? ~judged.even_changed : judged.post_even_pass);
  assign deliver       = judged.valid & judged.released & good & ~kill_pending;
  assign kill          = judged.valid & judged.released & ~deliver;

  // Classify against the state of the verdict cycle. Only a hold-buffer read
  // can move D or free a row in between. A read needs H - D >= 1, and while
  // dropping X - D >= 1, so moving D on by one keeps the order of seq, H and X.
  // Only the window bounds and the row being read depend on the late read.
  logic [5:0] judged_row;
  logic [9:0] distance;
  logic [6:0] near_distance;
  logic       fits_before_read;
  logic       fits_after_read;
  logic       old_before_read;
  logic       old_after_read;
  logic       fits;
  logic       old;
  logic       ahead;
  logic       after_drop;
  logic       row_is_valid;
  logic       row_is_reserved;
  logic       accept;

  assign judged_row       = judged_seq[5:0];
  assign distance         = judged.distance;
  assign fits_before_read = distance < 10'd64;
  assign fits_after_read  = (distance != 10'd0) & (distance <= 10'd64);
  assign old_before_read  = distance >= 10'd512;
  assign old_after_read   = (distance == 10'd0) | (distance > 10'd512);

  // Within the window, H - D and X - D are at most 64, so seven bits order them
  assign near_distance    = distance[6:0];
  assign ahead            = near_distance >= 7'(high_seq[6:0] - low_seq[6:0]);
  assign after_drop       = dropping & (near_distance > drop_offset);

  // Late selection by the hold-buffer read of this cycle
  assign row_is_reserved  = row_reserved[judged_row];

  always_comb begin
    if (read_go) begin
      fits         = fits_after_read;
      old          = old_after_read;
      row_is_valid = row_valid[judged_row] & (judged_row != low_seq[5:0]);
    end else begin
      fits         = fits_before_read;
      old          = old_before_read;
      row_is_valid = row_valid[judged_row];
    end
  end

  // An empty row between D and H belongs to a released flit still in flight,
  // so a copy of it is a duplicate
  assign accept = trusted & fits & ~row_is_valid & (ahead | row_is_reserved) & ~after_drop;

  verdict_t verdict_next;

  always_comb begin
    verdict_next              = '0;
    verdict_next.valid        = judged.valid;
    verdict_next.released     = judged.released;
    verdict_next.good         = good;
    verdict_next.deliver      = deliver;
    verdict_next.kill         = kill;
    verdict_next.seq          = judged_seq;
    if (judged.released) begin
      verdict_next.write       = kill & good;
      verdict_next.reserve_own = ~good;
    end else begin
      verdict_next.write        = accept & good;
      verdict_next.reserve_own  = accept & ~good;
      verdict_next.accept_ahead = accept & ahead;
      verdict_next.end_drop     = accept & dropping & (judged_seq == drop_seq);
      verdict_next.overflow     = trusted & ~fits & ~old;
      verdict_next.untrusted    = ~trusted;
    end
    if (!judged.valid) begin
      verdict_next.write       = 1'b0;
      verdict_next.reserve_own = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    verdict.released     <= verdict_next.released;
    verdict.good         <= verdict_next.good;
    verdict.deliver      <= verdict_next.deliver;
    verdict.seq          <= verdict_next.seq;
    verdict.reserve_own  <= verdict_next.reserve_own;
    verdict.accept_ahead <= verdict_next.accept_ahead;
    verdict.end_drop     <= verdict_next.end_drop;
    verdict.overflow     <= verdict_next.overflow;
    verdict.untrusted    <= verdict_next.untrusted;
    if (!rst_n) begin
      verdict.valid  <= 1'b0;
      verdict.kill   <= 1'b0;
      verdict.write  <= 1'b0;
      verdict_kill_q <= 1'b0;
      verdict_kill   <= '0;
    end else begin
      verdict.valid  <= verdict_next.valid;
      verdict.kill   <= verdict_next.kill;
      verdict.write  <= verdict_next.write;
      verdict_kill_q <= verdict_next.kill;
      verdict_kill   <= {17{verdict_next.kill}};
    end
  end

  // Verdict slot of a released flit
  assign slot_expected = judged.valid & judged.released;
  assign slot_odd      = deliver;
  assign slot_kill     = kill;
  assign slot_seq      = judged.seq;

  // Hold-buffer write of the even half in the verdict cycle
  assign write_even = verdict.write;
  assign write_row  = verdict.seq[5:0];

  // Row updates of the verdict cycle
  logic        discard;
  logic        any_reserved;
  logic        reserve_full;
  logic [63:0] range_rows;
  logic [63:0] own_row;
  logic [63:0] oldest_reserved;
  logic [63:0] renak_rows;
  logic [9:0]  window_end;
  logic        start_drop;
  logic        reserve_high;
  logic        renak_goback;

  assign any_reserved = |row_reserved;
  assign window_end   = low_seq + 10'd64;

  // Reserved rows only change in verdict cycles, so the cycle before a verdict
  // can tell whether any row is reserved
  logic reserved_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_before <= 1'b0;
    end else begin
      reserved_before <= any_reserved;
    end
  end

  // Window bounds of the next cycle, for verdict cycles. H stands still before
  // a verdict cycle and D moves only by the read of this cycle.
  logic [9:0] low_seq_next_read;
  logic       window_full;
  logic       window_empty;

  assign low_seq_next_read = low_seq + 10'(read_go);

  always_ff @(posedge clk) begin
    window_full  <= high_seq == low_seq_next_read + 10'd64;
    window_empty <= high_seq == low_seq_next_read;
  end
  assign start_drop   = verdict.valid & ~dropping
                      & (verdict.overflow | (verdict.untrusted & ~reserved_before & window_full));

  // While dropping, H is X, so an unreadable flit asks for X by a go-back NAK.
  // Reserving row X instead would let a lone selective replay of X end the
  // dropping after the flits behind X had been discarded, with none of them awaited.
  assign reserve_high = verdict.valid & verdict.untrusted & ~reserved_before & ~window_full & ~dropping;
  assign renak_goback = verdict.valid & verdict.untrusted & ~reserved_before & dropping;

  // Rows H up to the flit (accepted ahead), to D + 63 (overflow), or H alone
  // (unreadable flit)
  logic [63:0] below_last;
  logic        reserve_wraps;

  always_comb begin
    below_last    = below_high;
    reserve_wraps = 1'b0;
    reserve_full  = 1'b0;
    if (verdict.valid && verdict.accept_ahead) begin
      below_last    = rows_below(verdict.seq[5:0]);
      reserve_wraps = verdict.seq[5:0] < high_seq[5:0];
    end else if (start_drop) begin
      below_last    = below_low;
      reserve_wraps = low_seq[5:0] < high_seq[5:0];
      reserve_full  = window_empty;
    end
  end

  assign range_rows      = reserve_high ? (64'd1 << high_seq[5:0])
                                        : row_range(below_high, below_last, reserve_wraps, reserve_full);
  assign own_row         = (verdict.valid & verdict.reserve_own) ? (64'd1 << verdict.seq[5:0]) : '0;
  assign reserve_rows    = range_rows | own_row;
  assign renak_rows      = (verdict.valid & verdict.untrusted & reserved_before) ? oldest_reserved : '0;

  // Oldest reserved row, registered in the cycle before the verdict. Rows are
  // only reserved in verdict cycles, and a read in between passes a VALID row,
  // so the choice still holds when the verdict uses it.
  always_ff @(posedge clk) begin
    oldest_reserved <= first_from(row_reserved, below_low);
  end

  always_comb begin
    discard = 1'b0;
    if (verdict.valid && !verdict.released) begin
      discard = ~verdict.write & ~verdict.reserve_own;
    end
  end

  // Sequence state
  assign deliver_now = verdict.valid & verdict.deliver;

  always_comb begin
    high_seq_next = high_seq;
    if (release_now) begin
      high_seq_next = high_seq + 10'd1;
    end else if (verdict.valid && verdict.accept_ahead) begin
      high_seq_next = verdict.seq + 10'd1;
    end else if (start_drop) begin
      high_seq_next = window_end;
    end else if (reserve_high) begin
      high_seq_next = high_seq + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_seq  <= '0;
      high_seq <= '0;
    end else begin
      high_seq <= high_seq_next;
      if (deliver_now || read_go) begin
        low_seq <= low_seq + 10'd1;
      end
    end
  end

  // Rows below D and below H, kept as registers so that the window searches
  // and ranges start from flops
  logic [5:0]  low_row_next;
  logic [63:0] below_low;
  logic [63:0] below_high;

  assign low_row_next = low_seq[5:0] + 6'(deliver_now | read_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      below_low  <= '0;
      below_high <= '0;
    end else begin
      below_low  <= rows_below(low_row_next);
      below_high <= rows_below(high_seq_next[5:0]);
    end
  end

  assign oldest_seq = low_seq;

  // Dropping after a flit that did not fit. X - D is kept beside X, so that
  // row X is free when the offset drops below 64. A drop starts only in a
  // verdict of a withheld flit, when D stands still.
  logic [6:0] drop_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping    <= 1'b0;
      drop_seq    <= '0;
      drop_offset <= '0;
    end else if (start_drop) begin
      dropping    <= 1'b1;
      drop_seq    <= window_end;
      drop_offset <= 7'd64;
    end else begin
      if (verdict.valid && verdict.end_drop) begin
        dropping <= 1'b0;
      end
      if (deliver_now || read_go) begin
        drop_offset <= drop_offset - 7'd1;
      end
    end
  end

  // Kill pending for released flits behind a bad verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill_pending <= 1'b0;
    end else if (verdict.valid && verdict.released && !verdict.good) begin
      kill_pending <= 1'b1;
    end else if (!released_in_flight) begin
      kill_pending <= 1'b0;
    end
  end

  // DIRECT and QUEUED. The rows are taken as registered, so DIRECT returns
  // only after the cycle of the last hold-buffer read, and the next release
  // leaves after the last buffered odd half.
  logic rows_in_use_any;
  logic queue_empty;

  assign rows_in_use_any = (|row_valid) | any_reserved;
  assign queue_empty     = ~rows_in_use_any & ~withheld_in_flight & ~dropping & ~kill_pending;

  always_comb begin
    queued_next = queued;
    if (withhold_now || (verdict.valid && verdict.kill)) begin
      queued_next = 1'b1;
    end else if (queue_empty) begin
      queued_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 1'b0;
    end else begin
      queued <= queued_next;
    end
  end

  // Reads from the hold buffer wait until every released flit has had its verdict
  // slot, so that a buffered half never meets a slot on the port
  assign read_allowed = (phase != VERDICT_PHASE) & ~released_in_flight;

  // NAK timer, against the last count of the configured timeout
  logic        timer_restart;
  logic        timer_expired;
  logic [15:0] timer_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_last <= 16'd2047;
    end else begin
      timer_last <= nak_timeout - 16'd1;
    end
  end

  assign timer_restart = deliver_now | read_go | (verdict.valid & verdict.write);
  assign timer_expired = ~timer_restart & (timer >= timer_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (timer_restart || timer_expired) begin
      timer <= '0;
    end else begin
      timer <= timer + 16'd1;
    end
  end

  // Go-back NAK when row X frees up, and again at each timeout
  logic drop_row_free;

  assign drop_row_free = dropping & ~drop_offset[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_window_open <= 1'b0;
    end else begin
      drop_window_open <= drop_row_free;
    end
  end

  // NAK port: a due go-back NAK first, then the selective NAK nearest D. The
  // choice is registered a cycle ahead to keep the window search off the port
  // register. Only the row sent in this cycle, sent_row, is left out of the
  // next choice, so a choice that waits behind a go-back NAK stays chosen, and
  // a choice that lost its pending bit meanwhile is skipped. The mask takes
  // sent_row without its pending test, since a choice that is not pending
  // masks nothing in nak_pending; next_choice_in_step checks this.
  logic [63:0] nak_choice;
  logic [5:0]  nak_row;
  logic [5:0]  nak_offset;
  logic        send_goback;
  logic        send_selective;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nak_choice <= '0;
    end else begin
      nak_choice <= first_from(nak_pending & ~(goback_due ? '0 : nak_choice), below_low);
    end
  end

  assign nak_row        = row_index(nak_choice);
  assign nak_offset     = nak_row - low_seq[5:0];
  assign send_goback    = goback_due;
  assign send_selective = ~goback_due & (|(nak_choice & nak_pending));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      goback_due <= 1'b0;
    end else if (!dropping || (verdict.valid && verdict.end_drop)) begin
      goback_due <= 1'b0;
    end else if (drop_row_free && (!drop_window_open || timer_expired || renak_goback)) begin
      goback_due <= 1'b1;
    end else if (send_goback) begin
      goback_due <= 1'b0;
    end
  end

  logic [63:0] written_row;
  logic [63:0] sent_row;

  assign written_row = (verdict.valid & verdict.write) ? (64'd1 << verdict.seq[5:0]) : '0;
  assign sent_row    = send_selective ? nak_choice : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nak_pending <= '0;
    end else begin
      nak_pending <= (nak_pending & ~sent_row & ~written_row) | reserve_rows | renak_rows
                   | (timer_expired ? row_reserved : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nak_valid     <= 1'b0;
      nak_seq       <= '0;
      nak_selective <= 1'b0;
    end else begin
      nak_valid     <= send_goback | send_selective;
      nak_selective <= ~send_goback;
      if (send_goback) begin
        nak_seq <= drop_seq;
      end else begin
        nak_seq <= low_seq + 10'(nak_offset);
      end
    end
  end

  // Drain: stop new flits while nothing is awaited from the link
  assign pause = queued & ~any_reserved & ~dropping;

  // Status, counted in two registered steps of eight rows each
  logic [63:0]      occupied;
  logic [7:0][3:0]  group_count;

  assign occupied = row_valid | row_reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count <= '0;
    end else begin
      for (int group = 0; group < 8; group++) begin
        group_count[group] <= 4'(occupied[8*group]) + 4'(occupied[8*group+1]) + 4'(occupied[8*group+2])
                            + 4'(occupied[8*group+3]) + 4'(occupied[8*group+4]) + 4'(occupied[8*group+5])
                            + 4'(occupied[8*group+6]) + 4'(occupied[8*group+7]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_in_use <= '0;
    end else begin
      rows_in_use <= 7'(group_count[0]) + 7'(group_count[1]) + 7'(group_count[2]) + 7'(group_count[3])
                   + 7'(group_count[4]) + 7'(group_count[5]) + 7'(group_count[6]) + 7'(group_count[7]);
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_raw_crc_fail      <= 1'b0;
      event_fec_corrected     <= 1'b0;
      event_fec_uncorrectable <= 1'b0;
      event_post_crc_fail     <= 1'b0;
      event_kill              <= 1'b0;
      event_nak               <= 1'b0;
      event_dropped           <= 1'b0;
    end else begin
      event_raw_crc_fail      <= raw_even & ~raw_pass;
      event_fec_corrected     <= corrected_valid & ~corrected_half & (even_changed | odd_changed);
      event_fec_uncorrectable <= corrected_valid & ~corrected_half & uncorrectable;
      event_post_crc_fail     <= judged.valid & (~post_odd_pass | (~judged.released & ~judged.post_even_pass));
      event_kill              <= kill;
      event_nak               <= send_goback | send_selective;
      event_dropped           <= discard;
    end
  end

  // Pipeline alignment with the datapath
  property corrected_in_step;
    @(posedge clk) disable iff (!rst_n)
      stage[CORRECTED_STAGE].valid |-> corrected_valid && !corrected_half;
  endproperty

  assert property (corrected_in_step);

  property post_even_in_step;
    @(posedge clk) disable iff (!rst_n)
      post_even.valid |-> post_crc_valid && !post_crc_half;
  endproperty

  assert property (post_even_in_step);

  property post_odd_in_step;
    @(posedge clk) disable iff (!rst_n)
      judged.valid |-> post_crc_valid && post_crc_half;
  endproperty

  assert property (post_odd_in_step);

  // The release is prepared against a stable H
  property release_prepared_on_stable_high;
    @(posedge clk) disable iff (!rst_n)
      early_valid |-> high_seq_next == high_seq;
  endproperty

  assert property (release_prepared_on_stable_high);

  // The prepared distance holds in the judge stage
  property distance_prepared;
    @(posedge clk) disable iff (!rst_n)
      judged.valid |-> judged.distance == 10'(judged.seq - low_seq);
  endproperty

  assert property (distance_prepared);

  property no_read_before_judge;
    @(posedge clk) disable iff (!rst_n)
      post_even.valid |-> !read_go;
  endproperty

  assert property (no_read_before_judge);

  property drop_offset_in_step;
    @(posedge clk) disable iff (!rst_n)
      dropping |-> 10'(drop_offset) == 10'(drop_seq - low_seq);
  endproperty

  assert property (drop_offset_in_step);

  property below_low_in_step;
    @(posedge clk) disable iff (!rst_n)
      below_low == rows_below(low_seq[5:0]);
  endproperty

  assert property (below_low_in_step);

  property below_high_in_step;
    @(posedge clk) disable iff (!rst_n)
      below_high == rows_below(high_seq[5:0]);
  endproperty

  assert property (below_high_in_step);

  // The next NAK choice leaves out exactly the row that the port sends
  property next_choice_in_step;
    @(posedge clk) disable iff (!rst_n)
      (nak_pending & ~(goback_due ? '0 : nak_choice)) == (nak_pending & ~sent_row);
  endproperty

  assert property (next_choice_in_step);

  // The reserved range matches its arithmetic definition
  logic [6:0] reserve_count;

  always_comb begin
    reserve_count = '0;
    if (verdict.valid && verdict.accept_ahead) begin
      reserve_count = 7'(10'(verdict.seq - high_seq));
    end else if (start_drop) begin
      reserve_count = 7'(10'(window_end - high_seq));
    end else if (reserve_high) begin
      reserve_count = 7'd1;
    end
  end

  property reserve_range_exact;
    @(posedge clk) disable iff (!rst_n)
      verdict.valid |-> range_rows == rows_counted(high_seq[5:0], reserve_count);
  endproperty

  assert property (reserve_range_exact);

  property reserved_before_verdict;
    @(posedge clk) disable iff (!rst_n)
      verdict.valid |-> reserved_before == any_reserved;
  endproperty

  assert property (reserved_before_verdict);

  // The prepared window bounds hold in every verdict cycle
  property window_prepared;
    @(posedge clk) disable iff (!rst_n)
      verdict.valid |-> (window_full == (high_seq == window_end)) && (window_empty == (high_seq == low_seq));
  endproperty

  assert property (window_prepared);

  property oldest_reserved_prepared;
    @(posedge clk) disable iff (!rst_n)
      verdict.valid |-> oldest_reserved == first_from(row_reserved, below_low);
  endproperty

  assert property (oldest_reserved_prepared);

  // A released flit is delivered only as the oldest one
  property deliver_in_order;
    @(posedge clk) disable iff (!rst_n)
      deliver_now |-> verdict.seq == low_seq;
  endproperty

  assert property (deliver_in_order);

  // The window never exceeds 64 rows
  property window_bound;
    @(posedge clk) disable iff (!rst_n)
      10'(high_seq - low_seq) <= 10'd64;
  endproperty

  assert property (window_bound);

endmodule

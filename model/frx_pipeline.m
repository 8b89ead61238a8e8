-- Kenmare-FRX verdict and hold-buffer pipeline

const
  FEC_STAGES   : 3;
  SEQ_MOD      : 12;
  ID_MOD       : 24;
  ROWS         : 3;
  TX_WINDOW    : 6;
  FIFO_CAP     : 8;
  PAUSE_LIMIT  : 7;
  DRAIN_START  : 1;
  SKP_INTERVAL : 4;
  FAULTS       : 1;

  VERDICT_AGE  : 6 + FEC_STAGES;
  RELEASE_AGE  : 4 + (FEC_STAGES + 1) % 2;
  DECIDE_AGE   : RELEASE_AGE - 1;

type
  seq_t    : 0..SEQ_MOD-1;
  id_t     : 0..ID_MOD-1;
  row_t    : 0..ROWS-1;
  age_t    : 0..VERDICT_AGE;
  offset_t : 0..TX_WINDOW-1;

  kind_t   : enum { CLEAN, ODD_BAD, EVEN_FIXED, UNTRUSTED };
  source_t : enum { NEW, NEW_AFTER_LOSS, SELECTIVE, GOBACK, FILLER };
  item_t   : enum { NONE, EVEN, ODD, KILL };

  stage_t : record
    valid    : boolean;
    id       : id_t;
    kind     : kind_t;
    released : boolean;
    kill     : boolean;
  end;

  row_state_t : enum { EMPTY, RESERVED, VALID };

  row_rec_t : record
    state       : row_state_t;
    nak         : boolean;
    odd_written : boolean;
    data        : id_t;
  end;

var
  -- cycle parity, c0 is always even
  phase       : 0..1;

  -- deskew backlog in flit slots
  sustained   : boolean;
  fifo        : 0..FIFO_CAP;
  skp_count   : 0..SKP_INTERVAL-1;
  draining    : boolean;

  -- flits from c0 to the verdict, indexed by age
  pipe        : array [age_t] of stage_t;

  -- hold buffer rows and bank ports
  row         : array [row_t] of row_rec_t;
  odd_write   : boolean;
  odd_row     : row_t;
  read_busy   : boolean;
  read_row    : row_t;
  ram_item    : item_t;
  ram_id      : id_t;

  -- sequence tracking
  d_seq       : seq_t;
  h_seq       : seq_t;
  dropping    : boolean;
  x_seq       : seq_t;
  goback_due  : boolean;

  -- ARB/MUX port checker
  arb_even    : array [0..VERDICT_AGE] of id_t;
  arb_even_n  : 0..VERDICT_AGE+1;
  arb_next    : id_t;

  -- transmitter
  tx_next     : id_t;
  tx_sel      : array [offset_t] of boolean;
  tx_goback   : boolean;
  tx_rp       : id_t;
  faults      : 0..FAULTS;

  -- set by an input choice that does not fit the state
  unfit       : boolean;

function fwd(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function id_fwd(a: id_t; b: id_t): id_t;
begin
  return (a + ID_MOD - b) % ID_MOD;
end;

function seq_of(id: id_t): seq_t;
begin
  return id % SEQ_MOD;
end;

function row_of(s: seq_t): row_t;
begin
  return s % ROWS;
end;

function window_seq(k: seq_t): seq_t;
begin
  return (d_seq + k) % SEQ_MOD;
end;

function raw_pass(k: kind_t): boolean;
begin
  return k = CLEAN | k = ODD_BAD;
end;

function any_reserved(): boolean;
begin
  for r: row_t do
    if row[r].state = RESERVED then
      return true;
    endif;
  endfor;
  return false;
end;

function rows_empty(): boolean;
begin
  for r: row_t do
    if row[r].state != EMPTY then
      return false;
    endif;
  endfor;
  return true;
end;

function kill_pending(): boolean;
begin
  for a: age_t do
    if pipe[a].valid then
      if pipe[a].kill then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- withheld flits past their release decision and before their verdict
function withheld_in_flight(): boolean;
begin
  for a: age_t do
    if a > DECIDE_AGE & a < VERDICT_AGE then
      if pipe[a].valid then
        if !pipe[a].released then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

-- released flits whose even half has been at the port
function released_shown(): 0..VERDICT_AGE+1;
var
  n : 0..VERDICT_AGE+1;
begin
  n := 0;
  for a: age_t do
    if a > RELEASE_AGE & pipe[a].valid then
      if pipe[a].released then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function released_in_flight(s: seq_t): boolean;
begin
  for a: age_t do
    if a > DECIDE_AGE & pipe[a].valid then
      if pipe[a].released & seq_of(pipe[a].id) = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function queued(): boolean;
begin
  return dropping | !rows_empty() | withheld_in_flight();
end;

-- The NAK timer is taken to expire only while the transmitter has no replay outstanding, because
-- NAK_TIMEOUT is far longer than the replay round trip. An expiry that would change nothing is left out.
function timer_has_work(): boolean;
begin
  for r: row_t do
    if row[r].state = RESERVED & !row[r].nak then
      return true;
    endif;
  endfor;
  return dropping & !goback_due & fwd(x_seq, d_seq) < ROWS;
end;

function tx_sent(): id_t;
begin
  return id_fwd(tx_next, arb_next);
end;

function tx_selective_pending(): boolean;
begin
  for j: offset_t do
    if tx_sel[j] then
      return true;
    endif;
  endfor;
  return false;
end;

-- transmitter: oldest flit waiting for a selective replay
function tx_selective_id(): id_t;
var
  id : id_t;
begin
  for o: offset_t do
    id := (arb_next + o) % ID_MOD;
    if tx_sel[id % TX_WINDOW] then
      return id;
    endif;
  endfor;
  error "no selective replay pending";
end;

procedure tx_acknowledge(id: id_t);
begin
  tx_sel[id % TX_WINDOW] := false;
  if tx_goback then
    if tx_rp = id then
      tx_rp := (tx_rp + 1) % ID_MOD;
      if tx_rp = tx_next then
        tx_goback := false;
        undefine tx_rp;
      endif;
    endif;
  endif;
end;

-- ARB/MUX port: one item a cycle
procedure arb_take(item: item_t; id: id_t);
begin
  if item = EVEN then
    for i: 0..VERDICT_AGE do
      if i < arb_even_n then
        assert arb_even[i] != id "even half of one flit sent twice";
      endif;
    endfor;
    assert arb_even_n <= VERDICT_AGE "too many even halves outstanding";
    arb_even[arb_even_n] := id;
    arb_even_n := arb_even_n + 1;
    return;
  endif;

  assert arb_even_n > 0 "odd half or kill without an outstanding even half";
  assert arb_even[0] = id "odd half or kill does not match the oldest even half";
  if item = ODD then
    assert id = arb_next "flit completed out of sequence order";
    arb_next := (arb_next + 1) % ID_MOD;
    tx_acknowledge(id);
  endif;
  for i: 0..VERDICT_AGE do
    if i + 1 < arb_even_n then
      arb_even[i] := arb_even[i + 1];
    endif;
  endfor;
  arb_even_n := arb_even_n - 1;
  undefine arb_even[arb_even_n];
end;

procedure advance_d();
begin
  if dropping & fwd(x_seq, d_seq) = ROWS then
    goback_due := true;
  endif;
  d_seq := (d_seq + 1) % SEQ_MOD;
end;

procedure reserve(s: seq_t);
begin
  row[row_of(s)].state := RESERVED;
  row[row_of(s)].nak := true;
  row[row_of(s)].odd_written := false;
  undefine row[row_of(s)].data;
end;

-- write the even half now, the odd half in the next cycle
procedure store(s: seq_t; id: id_t; var even_write: boolean);
begin
  row[row_of(s)].state := VALID;
  row[row_of(s)].nak := false;
  row[row_of(s)].odd_written := false;
  row[row_of(s)].data := id;
  even_write := true;
end;

procedure untrusted_flit();
var
  s : seq_t;
begin
  -- repeat the NAK of the oldest reserved row
  for k: row_t do
    s := window_seq(k);
    if row[row_of(s)].state = RESERVED then
      row[row_of(s)].nak := true;
      return;
    endif;
  endfor;

  -- otherwise take it as flit H, or drop from H when no row is left for it
  if fwd(h_seq, d_seq) < ROWS then
    reserve(h_seq);
    h_seq := (h_seq + 1) % SEQ_MOD;
  elsif !dropping then
    dropping := true;
    x_seq := h_seq;
  endif;
end;

procedure withheld_verdict(id: id_t; good: boolean; var even_write: boolean);
var
  s : seq_t;
  d : seq_t;
  g : seq_t;
begin
  s := seq_of(id);
  d := fwd(s, d_seq);

  -- discard old and stored duplicates
  if d >= SEQ_MOD / 2 then
    return;
  endif;

  if d < ROWS then
    if row[row_of(s)].state = VALID then
      return;
    endif;
    if dropping & d > fwd(x_seq, d_seq) then
      return;
    endif;

    -- reserve the skipped rows
    if d >= fwd(h_seq, d_seq) then
      g := h_seq;
      while g != s do
        reserve(g);
        g := (g + 1) % SEQ_MOD;
      endwhile;
      h_seq := (s + 1) % SEQ_MOD;
    endif;

    if good then
      store(s, id, even_write);
    else
      reserve(s);
    endif;
    if dropping & s = x_seq then
      dropping := false;
      goback_due := false;
      undefine x_seq;
    endif;
    return;
  endif;

  -- beyond the window: drop until the go-back replay arrives
  if !dropping then
    cover "hold buffer overflow starts dropping" true;
    g := h_seq;
    while fwd(g, d_seq) < ROWS do
      reserve(g);
      g := (g + 1) % SEQ_MOD;
    endwhile;
    h_seq := (d_seq + ROWS) % SEQ_MOD;
    dropping := true;
    x_seq := h_seq;
  endif;
end;

-- verdict register at c(6+FEC_STAGES): returns the item of the verdict slot
procedure verdict(var item: item_t; var even_write: boolean);
var
  e    : stage_t;
  s    : seq_t;
  good : boolean;
begin
  e := pipe[VERDICT_AGE];
  s := seq_of(e.id);
  good := e.kind = CLEAN | e.kind = EVEN_FIXED;

  if e.released then
    if good & !e.kill then
      item := ODD;
      advance_d();
      return;
    endif;

    item := KILL;
    assert fwd(s, d_seq) < ROWS "killed flit outside the window";
    assert row[row_of(s)].state = EMPTY "killed flit finds its row in use";
    if good then
      cover "good flit killed behind a bad verdict is stored" true;
      store(s, e.id, even_write);
    else
      -- kill every later released flit in flight
      for a: age_t do
        if a < VERDICT_AGE & pipe[a].valid then
          if a > DECIDE_AGE & pipe[a].released then
            pipe[a].kill := true;
          endif;
        endif;
      endfor;
      reserve(s);
    endif;
    return;
  endif;

  item := NONE;
  if e.kind = UNTRUSTED then
    untrusted_flit();
  else
    withheld_verdict(e.id, good, even_write);
  endif;
end;

-- NAK port: one a cycle, go-back first, then the lowest reserved row
procedure send_nak();
var
  s    : seq_t;
  full : id_t;
  o    : id_t;
begin
  if goback_due then
    cover "go-back NAK sent" true;
    full := (arb_next + fwd(x_seq, d_seq)) % ID_MOD;
    o := id_fwd(full, arb_next);
    assert o <= tx_sent() "go-back NAK names a flit that was never sent";
    if o < tx_sent() then
      tx_goback := true;
      tx_rp := full;
    endif;
    goback_due := false;
    return;
  endif;
  for k: row_t do
    s := window_seq(k);
    if row[row_of(s)].state = RESERVED & row[row_of(s)].nak then
      full := (arb_next + k) % ID_MOD;
      o := id_fwd(full, arb_next);
      assert o <= tx_sent() "NAK names a flit that was never sent";
      if o < tx_sent() then
        tx_sel[full % TX_WINDOW] := true;
      endif;
      row[row_of(s)].nak := false;
      return;
    endif;
  endfor;
end;

-- Shift every sequence number and identity down by the flits delivered, so that the oldest undelivered
-- flit is always 0 at the start of a cycle. Rows rotate with the shift.
procedure rebase();
var
  a      : id_t;
  old    : array [row_t] of row_rec_t;
  oldsel : array [offset_t] of boolean;
begin
  a := arb_next;
  if a = 0 then
    return;
  endif;

  -- shift the pipeline, the port checker and the RAM output
  for g: age_t do
    if pipe[g].valid then
      pipe[g].id := id_fwd(pipe[g].id, a);
    endif;
  endfor;
  for i: 0..VERDICT_AGE do
    if i < arb_even_n then
      arb_even[i] := id_fwd(arb_even[i], a);
    endif;
  endfor;
  if ram_item != NONE then
    ram_id := id_fwd(ram_id, a);
  endif;

  -- rotate the rows and the bank pointers
  old := row;
  for r: row_t do
    row[r] := old[(r + a) % ROWS];
    if row[r].state = VALID then
      row[r].data := id_fwd(row[r].data, a);
    endif;
  endfor;
  if odd_write then
    odd_row := (odd_row + ROWS - a % ROWS) % ROWS;
  endif;
  if read_busy then
    read_row := (read_row + ROWS - a % ROWS) % ROWS;
  endif;
  d_seq := fwd(d_seq, a % SEQ_MOD);
  h_seq := fwd(h_seq, a % SEQ_MOD);
  if dropping then
    x_seq := fwd(x_seq, a % SEQ_MOD);
  endif;

  -- shift the transmitter
  oldsel := tx_sel;
  for j: offset_t do
    tx_sel[j] := oldsel[(j + a) % TX_WINDOW];
  endfor;
  tx_next := id_fwd(tx_next, a);
  if tx_goback then
    tx_rp := id_fwd(tx_rp, a);
  endif;
  arb_next := 0;
end;

procedure reset_block();
begin
  phase := 0;
  fifo := 0;
  skp_count := 0;
  draining := false;
  for a: age_t do
    pipe[a].valid := false;
    undefine pipe[a].id;
    undefine pipe[a].kind;
    undefine pipe[a].released;
    undefine pipe[a].kill;
  endfor;
  for r: row_t do
    row[r].state := EMPTY;
    row[r].nak := false;
    row[r].odd_written := false;
    undefine row[r].data;
  endfor;
  odd_write := false;
  undefine odd_row;
  read_busy := false;
  undefine read_row;
  ram_item := NONE;
  undefine ram_id;
  d_seq := 0;
  h_seq := 0;
  dropping := false;
  undefine x_seq;
  goback_due := false;
  undefine arb_even;
  arb_even_n := 0;
  arb_next := 0;
  tx_next := 0;
  for j: offset_t do
    tx_sel[j] := false;
  endfor;
  tx_goback := false;
  undefine tx_rp;
  faults := 0;
  unfit := false;
end;

startstate "sustained traffic"
begin
  reset_block();
  sustained := true;
end;

startstate "traffic with gaps"
begin
  reset_block();
  sustained := false;
end;

-- one core_clk cycle
ruleset source: source_t; kind: kind_t; arrive: boolean; expire: boolean do
  rule "cycle"
    -- inputs matter only where they act
    (phase = 1 | (source = NEW & kind = CLEAN & (sustained | !arrive)))
    & (!sustained | arrive)
    & (kind = CLEAN | faults < FAULTS)
    & (!expire | (timer_has_work() & !tx_selective_pending() & !tx_goback))
  ==>
  var
    verdict_item : item_t;
    release_item : item_t;
    release_id   : id_t;
    verdict_id   : id_t;
    items        : 0..3;
    even_write   : boolean;
    even_read    : boolean;
    odd_read     : boolean;
    next_item    : item_t;
    next_id      : id_t;
    odd_write_now: boolean;
    odd_row_now  : row_t;
    stored_row   : row_t;
    fits         : boolean;
    start        : boolean;
    pause        : boolean;
    id           : id_t;
    k            : kind_t;
    s            : seq_t;
    release      : boolean;
  begin
    even_write := false;
    even_read := false;
    odd_read := false;
    next_item := NONE;
    undefine next_id;
    undefine odd_row_now;
    odd_write_now := odd_write;
    if odd_write then
      odd_row_now := odd_row;
    endif;

    -- verdict slot
    verdict_item := NONE;
    if pipe[VERDICT_AGE].valid then
      verdict_id := pipe[VERDICT_AGE].id;
      verdict(verdict_item, even_write);
      if even_write then
        stored_row := row_of(seq_of(verdict_id));
      endif;
      pipe[VERDICT_AGE].valid := false;
      undefine pipe[VERDICT_AGE].id;
      undefine pipe[VERDICT_AGE].kind;
      undefine pipe[VERDICT_AGE].released;
      undefine pipe[VERDICT_AGE].kill;
    endif;

    -- even half released in the previous cycle
    release_item := NONE;
    if pipe[RELEASE_AGE].valid then
      if pipe[RELEASE_AGE].released then
        release_item := EVEN;
        release_id := pipe[RELEASE_AGE].id;
      endif;
    endif;

    -- ARB/MUX port
    items := 0;
    if verdict_item != NONE then
      items := items + 1;
    endif;
    if release_item != NONE then
      items := items + 1;
    endif;
    if ram_item != NONE then
      items := items + 1;
    endif;
    assert items <= 1 "two items at the ARB/MUX port in one cycle";
    if verdict_item != NONE then
      arb_take(verdict_item, verdict_id);
    endif;
    if release_item != NONE then
      arb_take(release_item, release_id);
    endif;
    if ram_item != NONE then
      arb_take(ram_item, ram_id);
    endif;

    -- odd bank write of the row stored in the previous cycle
    if odd_write_now then
      row[odd_row_now].odd_written := true;
      odd_write := false;
      undefine odd_row;
    endif;

    -- read side: odd half one cycle after the even half
    if read_busy then
      assert row[read_row].state = VALID "hold buffer row freed during its read";
      assert row[read_row].odd_written "odd half read before it was written";
      odd_read := true;
      next_item := ODD;
      next_id := row[read_row].data;
      row[read_row].state := EMPTY;
      row[read_row].nak := false;
      row[read_row].odd_written := false;
      undefine row[read_row].data;
      read_busy := false;
      undefine read_row;
      advance_d();
    elsif phase != VERDICT_AGE % 2 & row[row_of(d_seq)].state = VALID & !kill_pending() then
      even_read := true;
      next_item := EVEN;
      next_id := row[row_of(d_seq)].data;
      read_busy := true;
      read_row := row_of(d_seq);
    endif;
    if even_write then
      odd_write := true;
      odd_row := stored_row;
    endif;

    -- bank ports
    assert !(even_write & even_read) "even bank read and written in one cycle";
    assert !(odd_write_now & odd_read) "odd bank read and written in one cycle";

    -- release decision
    if pipe[DECIDE_AGE].valid then
      s := seq_of(pipe[DECIDE_AGE].id);
      release := !queued() & !read_busy & !odd_read & raw_pass(pipe[DECIDE_AGE].kind)
                 & s = h_seq & !kill_pending();
      if !queued() & !odd_read & !read_busy & raw_pass(pipe[DECIDE_AGE].kind) & s != h_seq then
        cover "DIRECT withholds a flit out of sequence" true;
      endif;
      pipe[DECIDE_AGE].released := release;
      if release then
        h_seq := (s + 1) % SEQ_MOD;
      endif;
    endif;

    -- NAK port and timer
    if expire then
      for r: row_t do
        if row[r].state = RESERVED then
          row[r].nak := true;
        endif;
      endfor;
      if dropping & fwd(x_seq, d_seq) < ROWS then
        goback_due := true;
      endif;
    endif;
    send_nak();

    -- move the pipeline on
    for g: age_t do
      if VERDICT_AGE - g > 0 then
        pipe[VERDICT_AGE - g] := pipe[VERDICT_AGE - g - 1];
      endif;
    endfor;
    pipe[0].valid := false;
    undefine pipe[0].id;
    undefine pipe[0].kind;
    undefine pipe[0].released;
    undefine pipe[0].kill;
    ram_item := next_item;
    if next_item != NONE then
      ram_id := next_id;
    else
      undefine ram_id;
    endif;

    -- deskew read of the next even cycle, with the drain pause
    if phase = 1 then
      if sustained then
        if skp_count != SKP_INTERVAL - 1 then
          assert fifo < FIFO_CAP "deskew FIFO reaches the flush level";
          fifo := fifo + 1;
        endif;
        skp_count := (skp_count + 1) % SKP_INTERVAL;
      elsif arrive then
        assert fifo < FIFO_CAP "deskew FIFO reaches the flush level";
        fifo := fifo + 1;
      endif;

      -- A pause starts only from a nearly empty FIFO and ends at the limit, so that it drains a whole
      -- limit's worth of backlog. A pause that restarted at every SKP gap would be too short to empty
      -- the pipeline, and the block would stay QUEUED under sustained traffic.
      if !queued() | any_reserved() | dropping then
        draining := false;
      elsif draining then
        draining := fifo < PAUSE_LIMIT;
      else
        draining := fifo <= DRAIN_START;
      endif;
      pause := draining;
      start := fifo > 0 & !pause;
      if pause & fifo > 0 then
        cover "drain pause holds a waiting flit" true;
      endif;

      -- keep only the input choices that fit
      if !start then
        fits := source = NEW & kind = CLEAN;
      else
        switch source
        case NEW:
          fits := tx_sent() < TX_WINDOW;
        case NEW_AFTER_LOSS:
          fits := tx_sent() + 1 < TX_WINDOW & faults < FAULTS;
        case SELECTIVE:
          fits := tx_selective_pending();
        case GOBACK:
          fits := tx_goback;
        case FILLER:
          fits := tx_sent() >= TX_WINDOW & !tx_selective_pending() & !tx_goback;
        endswitch;
        if source = NEW_AFTER_LOSS & kind != CLEAN then
          fits := false;
        endif;
      endif;
      if !fits then
        unfit := true;
        start := false;
      endif;

      if start then
        fifo := fifo - 1;
        k := kind;
        switch source
        case NEW:
          id := tx_next;
          tx_next := (tx_next + 1) % ID_MOD;
        case NEW_AFTER_LOSS:
          id := (tx_next + 1) % ID_MOD;
          tx_next := (tx_next + 2) % ID_MOD;
          faults := faults + 1;
        case SELECTIVE:
          id := tx_selective_id();
          tx_sel[id % TX_WINDOW] := false;
        case GOBACK:
          id := tx_rp;
          tx_rp := (tx_rp + 1) % ID_MOD;
          if tx_rp = tx_next then
            tx_goback := false;
            undefine tx_rp;
          endif;
        case FILLER:
          -- a full window repeats the last flit sent, so that the traffic stays sustained
          id := (tx_next + ID_MOD - 1) % ID_MOD;
        endswitch;
        if k != CLEAN then
          faults := faults + 1;
        endif;
        pipe[0].valid := true;
        pipe[0].id := id;
        pipe[0].kind := k;
        pipe[0].released := false;
        pipe[0].kill := false;
      endif;
    endif;

    phase := 1 - phase;
    rebase();
  end;
end;

invariant "block D follows the delivered flits"
  d_seq = seq_of(arb_next) | (ram_item = ODD & d_seq = seq_of(arb_next + 1));

invariant "H stays inside the window"
  fwd(h_seq, d_seq) <= ROWS;

invariant "every awaited flit is stored, reserved or in flight"
  forall k: row_t do
    k >= fwd(h_seq, d_seq)
    | row[row_of(window_seq(k))].state != EMPTY
    | released_in_flight(window_seq(k))
  endforall;

invariant "stored rows hold their own flit"
  forall k: row_t do
    row[row_of(window_seq(k))].state != VALID
    | row[row_of(window_seq(k))].data = (arb_next + k + (d_seq != seq_of(arb_next) ? 1 : 0)) % ID_MOD
  endforall;

invariant "every outstanding even half has its flit in flight"
  arb_even_n = released_shown() + (ram_item = ODD ? 1 : 0);

liveness "DIRECT returns under sustained traffic"
  !sustained | !queued();

assume "input choices fit the state"
  !unfit;

-- Kenmare-FRX link protocol

const
  SEQ_MOD    : 12;
  ID_MOD     : 24;
  ROWS       : 3;
  TX_WINDOW  : 4;
  INFLIGHT   : 2;
  WIRE_DEPTH : 1;
  NAK_DEPTH  : 1;
  FAULTS     : 2;

type
  seq_t    : 0..SEQ_MOD-1;
  id_t     : 0..ID_MOD-1;
  row_t    : 0..ROWS-1;
  offset_t : 0..TX_WINDOW-1;
  wire_i   : 0..WIRE_DEPTH-1;
  pipe_i   : 0..INFLIGHT-1;
  nak_i    : 0..NAK_DEPTH-1;

  -- ODD_BAD also stands for an FEC change in a released even half
  fault_t : enum { CLEAN, ODD_BAD, EVEN_FIXED, EVEN_FIXED_ODD_BAD, UNTRUSTED, LOST };

  flit_t : record
    id   : id_t;
    kind : fault_t;
  end;

  stage_t : record
    id       : id_t;
    kind     : fault_t;
    released : boolean;
    kill     : boolean;
  end;

  row_state_t : enum { EMPTY, RESERVED, VALID };

  row_rec_t : record
    state : row_state_t;
    nak   : boolean;
    data  : id_t;
  end;

  nak_t : record
    seq       : seq_t;
    selective : boolean;
    full      : id_t;
  end;

var
  -- link from the transmitter
  wire       : array [wire_i] of flit_t;
  wire_n     : 0..WIRE_DEPTH;

  -- flits between release decision and verdict
  pipe       : array [pipe_i] of stage_t;
  pipe_n     : 0..INFLIGHT;

  -- hold buffer and sequence tracking
  row        : array [row_t] of row_rec_t;
  d_seq      : seq_t;
  h_seq      : seq_t;
  dropping   : boolean;
  x_seq      : seq_t;
  goback_due : boolean;

  -- NAK port towards the transmitter
  nak        : array [nak_i] of nak_t;
  nak_n      : 0..NAK_DEPTH;

  -- ARB/MUX port checker
  arb_even   : array [0..INFLIGHT] of id_t;
  arb_even_n : 0..INFLIGHT+1;
  arb_next   : id_t;

  -- transmitter
  tx_next    : id_t;
  tx_sel     : array [offset_t] of boolean;
  tx_goback  : boolean;
  tx_rp      : id_t;
  faults     : 0..FAULTS;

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

function withheld_in_flight(): boolean;
begin
  for i: pipe_i do
    if i < pipe_n then
      if !pipe[i].released then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function kill_pending(): boolean;
begin
  for i: pipe_i do
    if i < pipe_n then
      if pipe[i].kill then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function released_in_flight(s: seq_t): boolean;
begin
  for i: pipe_i do
    if i < pipe_n then
      if pipe[i].released & seq_of(pipe[i].id) = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function direct(): boolean;
begin
  if dropping | withheld_in_flight() then
    return false;
  endif;
  for r: row_t do
    if row[r].state != EMPTY then
      return false;
    endif;
  endfor;
  return true;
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

function tx_sent(): id_t;
begin
  return id_fwd(tx_next, arb_next);
end;

-- transmitter: release the replay copy of a delivered flit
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

-- ARB/MUX side: even half, odd half, kill
procedure arb_take_even(id: id_t);
begin
  for i: 0..INFLIGHT do
    if i < arb_even_n then
      assert arb_even[i] != id "even half of one flit sent twice";
    endif;
  endfor;
  assert arb_even_n <= INFLIGHT "too many even halves outstanding";
  arb_even[arb_even_n] := id;
  arb_even_n := arb_even_n + 1;
end;

procedure arb_pop_even();
begin
  for i: 0..INFLIGHT do
    if i + 1 < arb_even_n then
      arb_even[i] := arb_even[i + 1];
    endif;
  endfor;
  arb_even_n := arb_even_n - 1;
  undefine arb_even[arb_even_n];
end;

procedure arb_take_odd(id: id_t);
begin
  assert arb_even_n > 0 "odd half without an outstanding even half";
  assert arb_even[0] = id "odd half does not complete the oldest even half";
  assert id = arb_next "flit completed out of sequence order";
  arb_pop_even();
  arb_next := (arb_next + 1) % ID_MOD;
  tx_acknowledge(id);
end;

procedure arb_take_kill(id: id_t);
begin
  assert arb_even_n > 0 "kill without an outstanding even half";
  assert arb_even[0] = id "kill does not name the oldest even half";
  arb_pop_even();
end;

-- block: advance D past a delivered flit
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
  undefine row[row_of(s)].data;
end;

procedure store(s: seq_t; id: id_t);
begin
  row[row_of(s)].state := VALID;
  row[row_of(s)].nak := false;
  row[row_of(s)].data := id;
end;

procedure untrusted_flit();
var
  s : seq_t;
begin
  -- repeat the NAK of the oldest reserved row
  for k: row_t do
    s := window_seq(k);
    if row[row_of(s)].state = RESERVED then
      cover "untrusted flit repeats the oldest NAK" true;
      row[row_of(s)].nak := true;
      return;
    endif;
  endfor;

  -- otherwise take it as flit H, or drop from H when no row is left for it
  if fwd(h_seq, d_seq) < ROWS then
    cover "untrusted flit reserves row H" true;
    reserve(h_seq);
    h_seq := (h_seq + 1) % SEQ_MOD;
  elsif !dropping then
    cover "untrusted flit finds the window full" true;
    dropping := true;
    x_seq := h_seq;
  endif;
end;

procedure withheld_verdict(id: id_t; good: boolean);
var
  s : seq_t;
  d : seq_t;
  g : seq_t;
begin
  s := seq_of(id);
  d := fwd(s, d_seq);

  -- discard old and stored duplicates
  if d >= SEQ_MOD / 2 then
    cover "old duplicate discarded" true;
    return;
  endif;

  if d < ROWS then
    if row[row_of(s)].state = VALID then
      cover "stored duplicate discarded" true;
      return;
    endif;
    if dropping & d > fwd(x_seq, d_seq) then
      return;
    endif;

    -- reserve the skipped rows
    if d >= fwd(h_seq, d_seq) then
      if d > fwd(h_seq, d_seq) & any_reserved() then
        cover "trusted flit skips a row while another waits" true;
      endif;
      g := h_seq;
      while g != s do
        reserve(g);
        g := (g + 1) % SEQ_MOD;
      endwhile;
      h_seq := (s + 1) % SEQ_MOD;
    endif;

    if good then
      store(s, id);
    else
      reserve(s);
    endif;
    if dropping & s = x_seq then
      cover "go-back replay ends dropping" true;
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

procedure verdict();
var
  e    : stage_t;
  s    : seq_t;
  good : boolean;
begin
  e := pipe[0];
  for i: pipe_i do
    if i + 1 < pipe_n then
      pipe[i] := pipe[i + 1];
    endif;
  endfor;
  pipe_n := pipe_n - 1;
  undefine pipe[pipe_n];

  s := seq_of(e.id);
  good := e.kind = CLEAN | e.kind = EVEN_FIXED;

  if e.released then
    if good & !e.kill then
      arb_take_odd(e.id);
      advance_d();
      return;
    endif;

    arb_take_kill(e.id);
    assert fwd(s, d_seq) < ROWS "killed flit outside the window";
    assert row[row_of(s)].state = EMPTY "killed flit finds its row in use";
    if good then
      cover "good flit killed behind a bad verdict is stored" true;
      store(s, e.id);
    else
      -- kill every later released flit in flight
      for i: pipe_i do
        if i < pipe_n then
          if pipe[i].released then
            pipe[i].kill := true;
          endif;
        endif;
      endfor;
      reserve(s);
    endif;
    return;
  endif;

  if e.kind = UNTRUSTED then
    untrusted_flit();
  else
    withheld_verdict(e.id, good);
  endif;
end;

procedure tx_put(id: id_t; kind: fault_t);
begin
  if kind != LOST then
    wire[wire_n].id := id;
    wire[wire_n].kind := kind;
    wire_n := wire_n + 1;
  endif;
  if kind != CLEAN then
    faults := faults + 1;
  endif;
end;

-- Shift every sequence number and identity down by the flits just delivered, so that D is always 0 in a
-- stored state. The rules depend only on distances and on the row a number maps to, so states that differ
-- by a shift behave alike, and the rows rotate with the shift.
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

  -- shift the link and the pipeline
  for i: wire_i do
    if i < wire_n then
      wire[i].id := id_fwd(wire[i].id, a);
    endif;
  endfor;
  for i: pipe_i do
    if i < pipe_n then
      pipe[i].id := id_fwd(pipe[i].id, a);
    endif;
  endfor;
  for i: nak_i do
    if i < nak_n then
      nak[i].full := id_fwd(nak[i].full, a);
      nak[i].seq := fwd(nak[i].seq, a % SEQ_MOD);
    endif;
  endfor;
  for i: 0..INFLIGHT do
    if i < arb_even_n then
      arb_even[i] := id_fwd(arb_even[i], a);
    endif;
  endfor;

  -- rotate the rows
  old := row;
  for r: row_t do
    row[r] := old[(r + a) % ROWS];
    if row[r].state = VALID then
      row[r].data := id_fwd(row[r].data, a);
    endif;
  endfor;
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

startstate "reset"
begin
  undefine wire;
  wire_n := 0;
  undefine pipe;
  pipe_n := 0;
  for r: row_t do
    row[r].state := EMPTY;
    row[r].nak := false;
    undefine row[r].data;
  endfor;
  d_seq := 0;
  h_seq := 0;
  dropping := false;
  undefine x_seq;
  goback_due := false;
  undefine nak;
  nak_n := 0;
  undefine arb_even;
  arb_even_n := 0;
  arb_next := 0;
  tx_next := 0;
  for o: offset_t do
    tx_sel[o] := false;
  endfor;
  tx_goback := false;
  undefine tx_rp;
  faults := 0;
end;

-- transmitter: new flits, replays, spontaneous duplicates
ruleset k: fault_t do
  -- A NAK on the reverse link reaches the transmitter before a window of new flits passes it, as in the
  -- design, where the NAK path is far shorter than the 512-flit replay window.
  rule "transmitter sends new flit"
    wire_n < WIRE_DEPTH & tx_sent() < TX_WINDOW & (k = CLEAN | faults < FAULTS)
    & forall i: nak_i do i >= nak_n | id_fwd(tx_next, nak[i].full) < TX_WINDOW endforall
  ==>
  begin
    tx_put(tx_next, k);
    tx_next := (tx_next + 1) % ID_MOD;
  end;

  rule "transmitter sends go-back replay"
    wire_n < WIRE_DEPTH & tx_goback & (k = CLEAN | faults < FAULTS)
  ==>
  begin
    tx_put(tx_rp, k);
    tx_rp := (tx_rp + 1) % ID_MOD;
    if tx_rp = tx_next then
      tx_goback := false;
      undefine tx_rp;
    endif;
  end;
end;

ruleset k: fault_t; j: offset_t do
  rule "transmitter sends selective replay"
    wire_n < WIRE_DEPTH & tx_sel[j] & (k = CLEAN | faults < FAULTS)
  ==>
  var
    id : id_t;
  begin
    id := (arb_next + (j + TX_WINDOW - arb_next % TX_WINDOW) % TX_WINDOW) % ID_MOD;
    tx_put(id, k);
    tx_sel[j] := false;
  end;
end;

-- The copy may be of a flit already delivered whose acknowledgement has not reached the transmitter.
ruleset o: offset_t do
  rule "transmitter repeats a flit unasked"
    wire_n < WIRE_DEPTH & faults < FAULTS
  ==>
  begin
    tx_put((tx_next + ID_MOD - 1 - o) % ID_MOD, CLEAN);
    faults := faults + 1;
  end;
end;

rule "transmitter takes NAK"
  nak_n > 0
==>
var
  n    : nak_t;
  o    : id_t;
begin
  n := nak[0];
  for i: nak_i do
    if i + 1 < nak_n then
      nak[i] := nak[i + 1];
    endif;
  endfor;
  nak_n := nak_n - 1;
  undefine nak[nak_n];

  o := id_fwd(n.full, arb_next);
  if o < tx_sent() then
    if n.selective then
      tx_sel[n.full % TX_WINDOW] := true;
    else
      tx_goback := true;
      tx_rp := n.full;
    endif;
  elsif o = tx_sent() then
    cover "NAK names the next flit to be sent" true;
  elsif o < SEQ_MOD then
    error "NAK names a flit that was never sent";
  endif;
end;

rule "NAK lost on the reverse link"
  nak_n > 0 & faults < FAULTS
==>
begin
  for i: nak_i do
    if i + 1 < nak_n then
      nak[i] := nak[i + 1];
    endif;
  endfor;
  nak_n := nak_n - 1;
  undefine nak[nak_n];
  faults := faults + 1;
end;

-- block: release decision at c3
rule "release decision"
  wire_n > 0 & pipe_n < INFLIGHT
==>
var
  f : flit_t;
  s : seq_t;
begin
  f := wire[0];
  for i: wire_i do
    if i + 1 < wire_n then
      wire[i] := wire[i + 1];
    endif;
  endfor;
  wire_n := wire_n - 1;
  undefine wire[wire_n];

  s := seq_of(f.id);
  pipe[pipe_n].id := f.id;
  pipe[pipe_n].kind := f.kind;
  pipe[pipe_n].kill := false;
  if direct() & (f.kind = CLEAN | f.kind = ODD_BAD) & s != h_seq then
    if fwd(s, d_seq) < SEQ_MOD / 2 then
      cover "DIRECT withholds a flit after a gap" true;
    else
      cover "DIRECT withholds a late duplicate" true;
    endif;
  endif;
  if direct() & (f.kind = CLEAN | f.kind = ODD_BAD) & s = h_seq & !kill_pending() then
    pipe[pipe_n].released := true;
    h_seq := (s + 1) % SEQ_MOD;
    arb_take_even(f.id);
  else
    pipe[pipe_n].released := false;
  endif;
  pipe_n := pipe_n + 1;
end;

-- block: verdict at c9
rule "verdict"
  pipe_n > 0
==>
begin
  verdict();
  rebase();
end;

-- block: read side
rule "hold buffer read"
  row[row_of(d_seq)].state = VALID & !kill_pending()
==>
var
  id : id_t;
begin
  id := row[row_of(d_seq)].data;
  if dropping then
    cover "hold buffer read while dropping" true;
  endif;
  arb_take_even(id);
  arb_take_odd(id);
  row[row_of(d_seq)].state := EMPTY;
  row[row_of(d_seq)].nak := false;
  undefine row[row_of(d_seq)].data;
  advance_d();
  rebase();
end;

-- block: NAK port, go-back first, then the lowest reserved row
rule "send NAK"
  nak_n < NAK_DEPTH & (goback_due | exists r: row_t do row[r].state = RESERVED & row[r].nak endexists)
==>
var
  s : seq_t;
begin
  if goback_due then
    cover "go-back NAK sent" true;
    nak[nak_n].seq := x_seq;
    nak[nak_n].selective := false;
    nak[nak_n].full := (arb_next + fwd(x_seq, d_seq)) % ID_MOD;
    nak_n := nak_n + 1;
    goback_due := false;
    return;
  endif;
  for k: row_t do
    s := window_seq(k);
    if row[row_of(s)].state = RESERVED & row[row_of(s)].nak then
      nak[nak_n].seq := s;
      nak[nak_n].selective := true;
      nak[nak_n].full := (arb_next + k) % ID_MOD;
      nak_n := nak_n + 1;
      row[row_of(s)].nak := false;
      return;
    endif;
  endfor;
end;

-- block: NAK timer expiry, at any time while a row waits
rule "NAK timer expires"
  (exists r: row_t do row[r].state = RESERVED & !row[r].nak endexists)
  | (dropping & fwd(x_seq, d_seq) < ROWS & !goback_due)
==>
begin
  for r: row_t do
    if row[r].state = RESERVED then
      row[r].nak := true;
    endif;
  endfor;
  if dropping & fwd(x_seq, d_seq) < ROWS then
    goback_due := true;
  endif;
end;

invariant "block D follows the delivered flits"
  d_seq = seq_of(arb_next);

invariant "H stays inside the window"
  fwd(h_seq, d_seq) <= ROWS;

invariant "rows past H are empty"
  forall k: row_t do
    k < fwd(h_seq, d_seq) | row[row_of(window_seq(k))].state = EMPTY
  endforall;

invariant "every awaited flit is stored, reserved or in flight"
  forall k: row_t do
    k >= fwd(h_seq, d_seq)
    | row[row_of(window_seq(k))].state != EMPTY
    | released_in_flight(window_seq(k))
  endforall;

invariant "stored rows hold their own flit"
  forall k: row_t do
    row[row_of(window_seq(k))].state != VALID
    | row[row_of(window_seq(k))].data = (arb_next + k) % ID_MOD
  endforall;

liveness "every sent flit is delivered and DIRECT returns"
  arb_next = tx_next & wire_n = 0 & pipe_n = 0 & direct();

-- Wexford-MTE message model

const
  LINKS: 2;
  CAP: 1;
  REORDER: true;
  CELLS: 3;
  SPAN: 4;
  WIN: 2;
  SLOTS: 2;
  WINDOW: 2;
  OUTW: 4;
  LSEQS: 4;
  MAPW: 1;
  MARK_OWN_LINK: true;
  FAULTS: 1;

  -- Set a switch to false to bring back the rule as first written.
  FIX_CLEAR_SLOTS: true;
  FIX_REPEAT_REQUEST: true;
  FIX_ANSWER_ONCE: true;
  FIX_NEW_SESSION: true;
  FIX_OUTSTANDING_INDEX: true;

type
  link_t: 0..LINKS-1;
  seq_t: 0..7;
  lseq_t: 0..LSEQS-1;
  id_t: 0..CELLS-1;
  count_t: 0..CELLS;
  sess_t: 0..3;
  index_t: 0..SPAN-1;
  win_t: 0..WIN-1;
  bit_t: 0..MAPW-1;
  outw_t: 0..OUTW-1;
  fill_t: 0..CAP;
  pos_t: 0..CAP-1;
  end_t: enum { END_A, END_B };
  kind_t: enum { DATA, STATUS, REQUEST, ANSWER };
  phase_t: enum { RUN, HOLDOFF, RESTART };
  state_t: enum { IDLE, OUT, LOST };

  msg_t: record
    kind: kind_t;
    session: sess_t;
    seq: seq_t;
    lseq: lseq_t;
    cum: seq_t;
    echo: sess_t;
    sack: boolean;
    sack_start: seq_t;
    mark_link: link_t;
    mark_high: lseq_t;
    mark_map: array [bit_t] of boolean;
    id: id_t;
    stale: boolean;
  end;

  chan_t: record
    fill: fill_t;
    msg: array [pos_t] of msg_t;
  end;

  entry_t: record
    state: state_t;
    seq: seq_t;
    link: link_t;
    lseq: lseq_t;
    id: id_t;
  end;

  cell_t: record
    seq: seq_t;
    id: id_t;
  end;

var
  chan: array [end_t] of array [link_t] of chan_t;
  up: array [link_t] of boolean;

  a_phase: phase_t;
  a_session: sess_t;
  a_peer: sess_t;
  a_next: seq_t;
  a_restart_seq: seq_t;
  a_next_id: count_t;
  a_entry: array [index_t] of entry_t;
  a_out: array [link_t] of array [outw_t] of seq_t;
  a_lseq: array [link_t] of lseq_t;
  a_mark: array [link_t] of lseq_t;

  b_phase: phase_t;
  b_session: sess_t;
  b_peer: sess_t;
  b_d: seq_t;
  b_slot: array [win_t] of cell_t;
  b_high: array [link_t] of lseq_t;
  b_map: array [link_t] of array [bit_t] of boolean;
  b_due: boolean;

  accepted: array [id_t] of boolean;
  delivered: array [id_t] of boolean;
  last_id: id_t;
  epoch_first: count_t;
  first_id: count_t;
  fresh: boolean;
  faults: 0..FAULTS;
  resets: 0..1;
  downs: 0..1;

-- channel helpers

function space(e: end_t; l: link_t): boolean;
begin
  return up[l] & chan[e][l].fill < CAP;
end;

procedure enqueue(e: end_t; l: link_t; m: msg_t);
begin
  assert chan[e][l].fill < CAP "channel overflow";
  chan[e][l].msg[chan[e][l].fill] := m;
  chan[e][l].fill := chan[e][l].fill + 1;
end;

procedure dequeue(e: end_t; l: link_t; i: pos_t);
begin
  for j: pos_t do
    if j >= i & j + 1 < chan[e][l].fill then
      chan[e][l].msg[j] := chan[e][l].msg[j + 1];
    end;
  end;
  chan[e][l].fill := chan[e][l].fill - 1;
  undefine chan[e][l].msg[chan[e][l].fill];
end;

procedure mark_stale();
begin
  for e: end_t do
    for l: link_t do
      for i: pos_t do
        if i < chan[e][l].fill then
          chan[e][l].msg[i].stale := true;
        end;
      end;
    end;
  end;
end;

function any_stale(): boolean;
begin
  for e: end_t do
    for l: link_t do
      for i: pos_t do
        if i < chan[e][l].fill then
          if chan[e][l].msg[i].stale then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- sender table

function oldest(): seq_t;
var best: seq_t;
begin
  best := a_next;
  for i: index_t do
    if a_entry[i].state != IDLE then
      if a_entry[i].seq < best then
        best := a_entry[i].seq;
      end;
    end;
  end;
  return best;
end;

function used(l: link_t): 0..SLOTS;
var n: 0..SPAN;
begin
  n := 0;
  for i: index_t do
    if a_entry[i].state = OUT then
      if a_entry[i].link = l then
        n := n + 1;
      end;
    end;
  end;
  assert n <= SLOTS "lane slots overfilled";
  return n;
end;

function outstanding(): 0..SPAN;
var n: 0..SPAN;
begin
  n := 0;
  for i: index_t do
    if a_entry[i].state != IDLE then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_flight(s: seq_t): boolean;
begin
  for l: link_t do
    for i: pos_t do
      if i < chan[END_B][l].fill then
        if chan[END_B][l].msg[i].kind = DATA & chan[END_B][l].msg[i].seq = s then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function quiet(s: seq_t): boolean;
begin
  return !in_flight(s) & !b_due & forall l: link_t do chan[END_A][l].fill = 0 end;
end;

function any_lost(): boolean;
begin
  return exists i: index_t do a_entry[i].state = LOST end;
end;

function other(l: link_t): link_t;
begin
  return LINKS - 1 - l;
end;

procedure release(i: index_t);
var k: outw_t;
begin
  k := a_entry[i].lseq % OUTW;
  assert !isundefined(a_out[a_entry[i].link][k]) "outstanding bit already clear";
  undefine a_out[a_entry[i].link][k];
end;

procedure mark_lost(i: index_t);
begin
  release(i);
  a_entry[i].state := LOST;
end;

procedure launch(i: index_t; l: link_t);
var m: msg_t;
    k: outw_t;
begin
  k := a_lseq[l] % OUTW;
  assert isundefined(a_out[l][k]) "outstanding bit still held at its link sequence";
  a_out[l][k] := a_entry[i].seq;
  a_entry[i].state := OUT;
  a_entry[i].link := l;
  a_entry[i].lseq := a_lseq[l];
  a_lseq[l] := (a_lseq[l] + 1) % LSEQS;
  undefine m;
  m.kind := DATA;
  m.session := a_session;
  m.seq := a_entry[i].seq;
  m.lseq := a_entry[i].lseq;
  m.id := a_entry[i].id;
  m.stale := false;
  enqueue(END_B, l, m);
end;

function lseq_free(l: link_t): boolean;
begin
  return !FIX_OUTSTANDING_INDEX | isundefined(a_out[l][a_lseq[l] % OUTW]);
end;

procedure acknowledge(s: seq_t);
var i: index_t;
begin
  i := s % SPAN;
  if a_entry[i].state != IDLE then
    if a_entry[i].seq = s then
      assert accepted[a_entry[i].id] "cell acknowledged before the receiver took it";
      if a_entry[i].state = OUT then
        release(i);
      end;
      undefine a_entry[i];
      a_entry[i].state := IDLE;
    end;
  end;
end;

procedure sender_reset_links();
begin
  for l: link_t do
    a_lseq[l] := 0;
    a_mark[l] := LSEQS - 1;
    for k: outw_t do
      undefine a_out[l][k];
    end;
  end;
end;

procedure drop_outstanding();
begin
  for i: index_t do
    undefine a_entry[i];
    a_entry[i].state := IDLE;
  end;
  sender_reset_links();
end;

-- receiver marks and delivery

procedure receiver_reset_links();
begin
  for l: link_t do
    b_high[l] := LSEQS - 1;
    for k: bit_t do
      b_map[l][k] := true;
    end;
  end;
end;

procedure note_link_seq(l: link_t; x: lseq_t);
var ahead: 0..LSEQS-1;
    behind: 0..LSEQS-1;
    map: array [bit_t] of boolean;
begin
  ahead := (x - b_high[l] + LSEQS) % LSEQS;
  behind := (b_high[l] - x + LSEQS) % LSEQS;
  if ahead != 0 & ahead <= LSEQS / 2 then
    for k: bit_t do
      if k = ahead - 1 then
        map[k] := true;
      elsif k >= ahead then
        map[k] := b_map[l][k - ahead];
      else
        map[k] := false;
      end;
    end;
    b_map[l] := map;
    b_high[l] := x;
  elsif behind >= 1 & behind <= MAPW then
    b_map[l][behind - 1] := true;
  end;
end;

procedure deliver();
var i: win_t;
begin
  i := b_d % WIN;
  while !isundefined(b_slot[i].seq) do
    assert b_slot[i].seq = b_d "slot holds another sequence than the delivery point";
    assert !delivered[b_slot[i].id] "cell delivered twice";
    if fresh then
      assert b_slot[i].id = first_id "first cell after a restart is not the first one sent";
    else
      assert b_slot[i].id = last_id + 1 "cell delivered out of order or a cell skipped";
    end;
    delivered[b_slot[i].id] := true;
    last_id := b_slot[i].id;
    fresh := false;
    undefine b_slot[i];
    b_d := b_d + 1;
    i := b_d % WIN;
  end;
end;

procedure clear_slots();
begin
  for w: win_t do
    undefine b_slot[w];
  end;
end;

-- frame handling at each end

procedure answer(e: end_t; l: link_t; session: sess_t; seq: seq_t; echo: sess_t);
var m: msg_t;
begin
  undefine m;
  m.kind := ANSWER;
  m.session := session;
  m.seq := seq;
  m.echo := echo;
  m.stale := false;
  enqueue(e, l, m);
end;

procedure sender_frame(l: link_t; m: msg_t);
var o: seq_t;
    k: 0..LSEQS-1;
begin
  if a_phase = HOLDOFF then
    return;
  end;

  switch m.kind
  case ANSWER:
    if m.echo = a_session & (a_phase = RESTART | !FIX_ANSWER_ONCE) then
      a_peer := m.session;
      a_phase := RUN;
    end;

  case REQUEST:
    if a_phase = RUN & space(END_B, l) then
      if m.session != a_peer | !FIX_REPEAT_REQUEST then
        a_peer := m.session;
        drop_outstanding();
        a_restart_seq := a_next;
        epoch_first := a_next_id;
        if FIX_NEW_SESSION then
          a_session := a_session + 1;
        end;
      end;
      if FIX_REPEAT_REQUEST then
        answer(END_B, l, a_session, a_restart_seq, m.session);
      else
        answer(END_B, l, a_session, a_next, m.session);
      end;
    end;

  case STATUS:
    if a_phase = RUN & m.session = a_peer then
      -- apply link mark
      if (m.mark_high - a_mark[m.mark_link] + LSEQS) % LSEQS <= LSEQS / 2 then
        a_mark[m.mark_link] := m.mark_high;
        for i: index_t do
          if a_entry[i].state = OUT then
            if a_entry[i].link = m.mark_link then
              k := (m.mark_high - 1 - a_entry[i].lseq + 2 * LSEQS) % LSEQS;
              if k < MAPW then
                if !m.mark_map[k] then
                  mark_lost(i);
                end;
              end;
            end;
          end;
        end;
      end;

      -- apply cumulative and selective acknowledgement
      o := oldest();
      if m.cum <= a_next then
        for s: seq_t do
          if s >= o & s < m.cum then
            acknowledge(s);
          end;
        end;
      end;
      if m.sack then
        if m.sack_start >= o & m.sack_start < a_next then
          acknowledge(m.sack_start);
        end;
      end;
    end;

  case DATA:
    error "data frame at the sending end";
  end;
end;

procedure receiver_frame(l: link_t; m: msg_t);
var w: win_t;
begin
  if b_phase = HOLDOFF then
    return;
  end;

  switch m.kind
  case ANSWER:
    if m.echo = b_session & (b_phase = RESTART | !FIX_ANSWER_ONCE) then
      b_peer := m.session;
      b_d := m.seq;
      b_phase := RUN;
      fresh := true;
      first_id := epoch_first;
    end;

  case REQUEST:
    if b_phase = RUN & space(END_A, l) then
      if m.session != b_peer | !FIX_REPEAT_REQUEST then
        b_peer := m.session;
        b_d := m.seq;
        b_due := false;
        fresh := true;
        first_id := epoch_first;
        receiver_reset_links();
        if FIX_CLEAR_SLOTS then
          clear_slots();
        end;
        if FIX_NEW_SESSION then
          b_session := b_session + 1;
        end;
      end;
      answer(END_A, l, b_session, 0, m.session);
    end;

  case DATA:
    if b_phase = RUN & m.session = b_peer then
      note_link_seq(l, m.lseq);
      if m.seq < b_d then
        b_due := true;
      elsif m.seq < b_d + WIN then
        w := m.seq % WIN;
        if isundefined(b_slot[w].seq) then
          b_slot[w].seq := m.seq;
          b_slot[w].id := m.id;
          accepted[m.id] := true;
          deliver();
        end;
        b_due := true;
      end;
    end;

  case STATUS:
    error "status frame at the receiving end";
  end;
end;

-- start state

startstate
begin
  undefine chan;
  for e: end_t do
    for l: link_t do
      chan[e][l].fill := 0;
    end;
  end;
  for l: link_t do
    up[l] := true;
  end;

  a_phase := RUN;
  a_session := 1;
  a_peer := 1;
  a_next := 0;
  undefine a_restart_seq;
  a_next_id := 0;
  drop_outstanding();

  b_phase := RUN;
  b_session := 1;
  b_peer := 1;
  b_d := 0;
  clear_slots();
  receiver_reset_links();
  b_due := false;

  for i: id_t do
    accepted[i] := false;
    delivered[i] := false;
  end;
  undefine last_id;
  epoch_first := 0;
  first_id := 0;
  fresh := true;
  faults := FAULTS;
  resets := 1;
  downs := 1;
end;

-- sender rules

ruleset l: link_t do
  rule "send new cell"
    a_phase = RUN & a_next_id < CELLS & !any_lost() & space(END_B, l) &
    outstanding() < WINDOW & a_next - oldest() < SPAN & used(l) + 2 <= SLOTS & lseq_free(l)
  ==>
  var i: index_t;
  begin
    i := a_next % SPAN;
    assert a_entry[i].state = IDLE "table entry overwritten while outstanding";
    a_entry[i].seq := a_next;
    a_entry[i].id := a_next_id;
    a_next := a_next + 1;
    a_next_id := a_next_id + 1;
    launch(i, l);
  end;
end;

ruleset i: index_t; l: link_t do
  rule "resend lost cell"
    a_phase = RUN & a_entry[i].state = LOST & space(END_B, l) &
    (l != a_entry[i].link | !up[other(l)]) &
    used(l) + (a_entry[i].seq = oldest() ? 1 : 2) <= SLOTS & lseq_free(l)
  ==>
  begin
    launch(i, l);
  end;
end;

ruleset i: index_t do
  rule "retransmit timeout"
    a_entry[i].state = OUT & (faults > 0 | quiet(a_entry[i].seq))
  ==>
  begin
    if !quiet(a_entry[i].seq) then
      faults := faults - 1;
    end;
    mark_lost(i);
  end;
end;

ruleset l: link_t do
  rule "send restart request from A"
    a_phase = RESTART & space(END_B, l)
  ==>
  var m: msg_t;
  begin
    undefine m;
    m.kind := REQUEST;
    m.session := a_session;
    m.seq := a_next;
    m.stale := false;
    enqueue(END_B, l, m);
  end;

  rule "send restart request from B"
    b_phase = RESTART & space(END_A, l)
  ==>
  var m: msg_t;
  begin
    undefine m;
    m.kind := REQUEST;
    m.session := b_session;
    m.seq := 0;
    m.stale := false;
    enqueue(END_A, l, m);
  end;
end;

-- receiver rules

ruleset l: link_t; ml: link_t do
  rule "send status"
    b_phase = RUN & b_due & space(END_A, l) & (ml = l | !MARK_OWN_LINK)
  ==>
  var m: msg_t;
  begin
    undefine m;
    m.kind := STATUS;
    m.session := b_session;
    m.cum := b_d;
    m.sack := !isundefined(b_slot[(b_d + 1) % WIN].seq);
    if m.sack then
      m.sack_start := b_d + 1;
    end;
    m.mark_link := ml;
    m.mark_high := b_high[ml];
    m.mark_map := b_map[ml];
    m.stale := false;
    b_due := false;
    enqueue(END_A, l, m);
  end;
end;

-- channels

ruleset e: end_t; l: link_t; i: pos_t do
  rule "arrive"
    i < chan[e][l].fill & (REORDER | i = 0)
  ==>
  var m: msg_t;
  begin
    m := chan[e][l].msg[i];
    dequeue(e, l, i);
    if e = END_A then
      sender_frame(l, m);
    else
      receiver_frame(l, m);
    end;
  end;

  rule "lose frame"
    i < chan[e][l].fill & faults > 0
  ==>
  begin
    faults := faults - 1;
    dequeue(e, l, i);
  end;
end;

-- links and resets

ruleset l: link_t do
  rule "link down"
    downs > 0 & up[l] & up[other(l)]
  ==>
  begin
    downs := downs - 1;
    up[l] := false;
    for e: end_t do
      undefine chan[e][l];
      chan[e][l].fill := 0;
    end;
    for i: index_t do
      if a_entry[i].state = OUT then
        if a_entry[i].link = l then
          mark_lost(i);
        end;
      end;
    end;
  end;

  rule "link up"
    !up[l]
  ==>
  begin
    up[l] := true;
  end;
end;

rule "core reset of A"
  resets > 0 & a_phase = RUN & b_phase = RUN
==>
begin
  resets := 0;
  mark_stale();
  a_phase := HOLDOFF;
  a_session := a_session + 1;
  undefine a_peer;
  a_next := 0;
  undefine a_restart_seq;
  drop_outstanding();
  epoch_first := a_next_id;
end;

rule "core reset of B"
  resets > 0 & a_phase = RUN & b_phase = RUN
==>
begin
  resets := 0;
  mark_stale();
  b_phase := HOLDOFF;
  b_session := b_session + 1;
  undefine b_peer;
  b_d := 0;
  clear_slots();
  receiver_reset_links();
  b_due := false;
end;

rule "end of hold-off at A"
  a_phase = HOLDOFF & !any_stale()
==>
begin
  a_phase := RESTART;
end;

rule "end of hold-off at B"
  b_phase = HOLDOFF & !any_stale()
==>
begin
  b_phase := RESTART;
end;

rule "all cells done"
  a_phase = RUN & b_phase = RUN & a_next_id = CELLS & a_next = oldest()
==>
begin
end;

-- properties

invariant "outstanding bit held by exactly its table entry"
  forall l: link_t do forall k: outw_t do
    isundefined(a_out[l][k]) |
    (a_entry[a_out[l][k] % SPAN].state = OUT &
     a_entry[a_out[l][k] % SPAN].seq = a_out[l][k] &
     a_entry[a_out[l][k] % SPAN].link = l &
     a_entry[a_out[l][k] % SPAN].lseq % OUTW = k)
  end end;

invariant "table entry in place and inside the span"
  forall i: index_t do
    a_entry[i].state = IDLE |
    (a_entry[i].seq % SPAN = i & a_entry[i].seq < a_next & a_next - a_entry[i].seq <= SPAN &
     (a_entry[i].state != OUT | a_out[a_entry[i].link][a_entry[i].lseq % OUTW] = a_entry[i].seq))
  end;

invariant "reorder slot holds a cell of its own index inside the window"
  forall w: win_t do
    isundefined(b_slot[w].seq) |
    (b_slot[w].seq % WIN = w & b_slot[w].seq >= b_d & b_slot[w].seq < b_d + WIN)
  end;

liveness "every cell delivered or dropped by a restart"
  a_phase = RUN & b_phase = RUN & a_next_id = CELLS & a_next = oldest();

-- Wexford-MTE sequence-table pipeline model

const
  SPAN: 2;
  SEQS: 4;
  LINKS: 2;
  LSEQS: 4;
  SLOTS: 2;

  -- Set a switch to false to bring back the rule as first written.
  FIX_RELEASE_WINS: true;

type
  index_t: 0..SPAN-1;
  seq_t: 0..SEQS-1;
  tag_t: 0..SEQS/SPAN-1;
  link_t: 0..LINKS-1;
  lseq_t: 0..LSEQS-1;
  ack_t: 0..SPAN;
  mark_t: 0..LINKS*LSEQS;
  new_t: 0..LINKS;
  resend_t: enum { R_IDLE, R_READ, R_CHECK };

  word_t: record
    tag: tag_t;
    link: link_t;
    lseq: lseq_t;
    acked: boolean;
  end;

  cell_t: record
    seq: seq_t;
    applied: boolean;
  end;

  stage_t: record
    valid: boolean;
    seq: seq_t;
    data: word_t;
    release: boolean;
  end;

  readback_t: record
    valid: boolean;
    seq: seq_t;
    link: link_t;
    lseq: lseq_t;
  end;

var
  mem: array [index_t] of word_t;
  cell: array [index_t] of cell_t;
  next: seq_t;
  counter: array [link_t] of lseq_t;
  outstanding: array [link_t] of array [lseq_t] of boolean;
  pending: array [link_t] of array [lseq_t] of boolean;
  slot: array [link_t] of array [lseq_t] of seq_t;
  read_stage: stage_t;
  compare_stage: stage_t;
  write_stage: stage_t;
  readback: readback_t;
  resend: resend_t;
  resend_data: word_t;

function tag_of(s: seq_t): tag_t;
begin
  return (s / SPAN) % (SEQS / SPAN);
end;

function oldest(): seq_t;
var best: 0..SEQS;
    age: 0..SEQS;
begin
  best := SEQS;
  for i: index_t do
    if !isundefined(cell[i].seq) then
      if !mem[i].acked then
        age := (next - cell[i].seq + SEQS) % SEQS;
        if best = SEQS | age > (next - best + SEQS) % SEQS then
          best := cell[i].seq;
        end;
      end;
    end;
  end;
  if best = SEQS then
    return next;
  end;
  return best;
end;

function used(l: link_t): 0..LSEQS;
var n: 0..LSEQS;
begin
  n := 0;
  for x: lseq_t do
    if !isundefined(slot[l][x]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function held(s: seq_t): boolean;
begin
  return exists l: link_t do exists x: lseq_t do
    !isundefined(slot[l][x]) & slot[l][x] = s end end;
end;

function pipeline_empty(): boolean;
begin
  return !read_stage.valid & !compare_stage.valid & !write_stage.valid;
end;

function other(l: link_t): link_t;
begin
  return LINKS - 1 - l;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- a lost cell goes to the other link's lane
function room(): boolean;
var m: link_t;
begin
  m := other(readback.link);
  return used(m) < SLOTS & isundefined(slot[m][counter[m]]);
end;

startstate
begin
  undefine mem;
  undefine cell;
  next := 0;
  for l: link_t do
    counter[l] := 0;
    for x: lseq_t do
      outstanding[l][x] := false;
      pending[l][x] := false;
      undefine slot[l][x];
    end;
  end;
  clear_stage(read_stage);
  clear_stage(compare_stage);
  clear_stage(write_stage);
  undefine readback;
  readback.valid := false;
  resend := R_IDLE;
  undefine resend_data;
end;

-- One rule firing is one core_clk edge. The choices are the inputs of that cycle: an acknowledgement
-- (a table index, or SPAN for none), the loss marks of two lanes on one link (link * LSEQS + link
-- sequence, or LINKS * LSEQS for none) and a new cell for a link (LINKS for none).
ruleset a: ack_t; m0: mark_t; m1: mark_t; n: new_t do
  rule "cycle"
    -- acknowledge a cell once it has been started
    (a = SPAN | (!isundefined(cell[a].seq) & resend != R_READ &
                 (!cell[a].applied | held(cell[a].seq)))) &
    -- mark only an outstanding link sequence
    (m0 = LINKS * LSEQS | outstanding[m0 / LSEQS][m0 % LSEQS]) &
    (m1 = LINKS * LSEQS | outstanding[m1 / LSEQS][m1 % LSEQS]) &
    (m1 = LINKS * LSEQS | (m0 < m1 & m0 / LSEQS = m1 / LSEQS)) &
    -- a new cell needs the write port, a lane slot and room in the span
    (n = LINKS | (!write_stage.valid & resend = R_IDLE & !readback.valid &
                  used(n) < SLOTS & isundefined(slot[n][counter[n]]) &
                  (next - oldest() + SEQS) % SEQS < SPAN))
  ==>
  var
    next_read: stage_t;
    next_compare: stage_t;
    next_write: stage_t;
    hit: boolean;
    i: index_t;
    l: link_t;
    x: lseq_t;
    m: link_t;
    kind0: array [link_t] of boolean;
  begin
    for k: link_t do
      kind0[k] := false;
    end;

    -- write stage: set the acknowledged bit and free the lane slot
    if write_stage.valid then
      i := write_stage.seq % SPAN;
      mem[i].acked := true;
      if cell[i].seq = write_stage.seq then
        cell[i].applied := true;
      end;
      if write_stage.release then
        l := write_stage.data.link;
        x := write_stage.data.lseq;
        if outstanding[l][x] then
          assert slot[l][x] = write_stage.seq "release of a slot held by another cell";
          outstanding[l][x] := false;
          undefine slot[l][x];
          kind0[l] := true;
        end;
      end;
    end;

    -- compare stage: upper bits and acknowledged bit of the captured word
    clear_stage(next_write);
    if compare_stage.valid then
      if compare_stage.data.tag = tag_of(compare_stage.seq) & !compare_stage.data.acked then
        next_write := compare_stage;
        next_write.release := true;
      end;
    end;

    -- read stage: the capture row takes the word addressed in the last cycle
    clear_stage(next_compare);
    if read_stage.valid then
      next_compare := read_stage;
      next_compare.data := mem[read_stage.seq % SPAN];
    end;

    -- acknowledgement input
    clear_stage(next_read);
    if a != SPAN then
      next_read.valid := true;
      next_read.seq := cell[a].seq;
    end;

    -- loss marks from two lanes
    if m0 != LINKS * LSEQS then
      if outstanding[m0 / LSEQS][m0 % LSEQS] | !FIX_RELEASE_WINS then
        outstanding[m0 / LSEQS][m0 % LSEQS] := false;
        pending[m0 / LSEQS][m0 % LSEQS] := true;
      end;
    end;
    if m1 != LINKS * LSEQS then
      if outstanding[m1 / LSEQS][m1 % LSEQS] | !FIX_RELEASE_WINS then
        outstanding[m1 / LSEQS][m1 % LSEQS] := false;
        pending[m1 / LSEQS][m1 % LSEQS] := true;
      end;
    end;

    -- resend: recheck the entry after the pipeline drains, then relink
    switch resend
    case R_IDLE:
      if readback.valid & pipeline_empty() & a = SPAN & room() then
        resend := R_READ;
      end;
    case R_READ:
      resend_data := mem[readback.seq % SPAN];
      resend := R_CHECK;
    case R_CHECK:
      if resend_data.acked | resend_data.tag != tag_of(readback.seq) |
         resend_data.link != readback.link | resend_data.lseq != readback.lseq then
        undefine readback;
        readback.valid := false;
        undefine resend_data;
        resend := R_IDLE;
      elsif (resend = R_CHECK & room()) & !write_stage.valid then
        i := readback.seq % SPAN;
        assert !mem[i].acked "cell resent after its acknowledgement was applied";
        m := other(readback.link);
        mem[i].link := m;
        mem[i].lseq := counter[m];
        outstanding[m][counter[m]] := true;
        slot[m][counter[m]] := readback.seq;
        counter[m] := (counter[m] + 1) % LSEQS;
        undefine readback;
        readback.valid := false;
        undefine resend_data;
        resend := R_IDLE;
      end;
    end;

    -- lost_* kind 1: the lane reads the cell back and frees its slot
    if !readback.valid then
      for k: link_t do
        for y: lseq_t do
          if !readback.valid & !kind0[k] & pending[k][y] then
            pending[k][y] := false;
            readback.valid := true;
            readback.seq := slot[k][y];
            readback.link := k;
            readback.lseq := y;
            undefine slot[k][y];
          end;
        end;
      end;
    end;

    -- new cell written in full and started on its lane
    if n != LINKS then
      i := next % SPAN;
      if !isundefined(cell[i].seq) then
        assert mem[i].acked & cell[i].applied "table entry overwritten while outstanding";
        for k: link_t do
          for y: lseq_t do
            assert isundefined(slot[k][y]) | slot[k][y] != cell[i].seq "table entry overwritten while its cell holds a slot";
          end;
        end;
      end;
      mem[i].tag := tag_of(next);
      mem[i].link := n;
      mem[i].lseq := counter[n];
      mem[i].acked := false;
      cell[i].seq := next;
      cell[i].applied := false;
      outstanding[n][counter[n]] := true;
      slot[n][counter[n]] := next;
      counter[n] := (counter[n] + 1) % LSEQS;
      next := (next + 1) % SEQS;
    end;

    read_stage := next_read;
    compare_stage := next_compare;
    write_stage := next_write;
  end;
end;

-- properties

invariant "applied acknowledgement kept until the entry is reused"
  forall i: index_t do
    isundefined(cell[i].seq) | !cell[i].applied | mem[i].acked
  end;

invariant "slot held by exactly one outstanding or lost link sequence"
  forall l: link_t do forall x: lseq_t do
    (isundefined(slot[l][x]) = !(outstanding[l][x] | pending[l][x])) &
    !(outstanding[l][x] & pending[l][x])
  end end;

invariant "outstanding cell matches its table entry"
  forall l: link_t do forall x: lseq_t do
    !outstanding[l][x] |
    (mem[slot[l][x] % SPAN].link = l & mem[slot[l][x] % SPAN].lseq = x &
     cell[slot[l][x] % SPAN].seq = slot[l][x])
  end end;

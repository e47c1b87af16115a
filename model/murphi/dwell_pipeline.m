-- cycle model of the trigger pipeline in dbf_dwell and the link states it drives in dbf_align
const
  RX: 2;
  SEQS: 4;
  DEPTH: 2;
  DWELL_IDS: 2 * SEQS;
  GRACE: 1;

type
  rx_t: 0..RX-1;
  seq_t: 0..SEQS;
  dwell_t: 0..DWELL_IDS-1;
  slot_t: 0..DEPTH-1;
  desc_t: record
    seq: seq_t;
    dwell: dwell_t;
  end;
  link_state_t: enum { DOWN, LOCKED, CANDIDATE, LIVE };

  -- inputs of one cycle on one link
  event_t: enum { QUIET, HEADER, LOCK_LOST, LOCK, PROMOTE };

var
  -- dwell queue as built, a circular buffer
  mem: array [slot_t] of desc_t;
  rd: slot_t;
  level: 0..DEPTH;
  next_dwell: dwell_t;

  -- dwell in force and boundary state
  cur: desc_t;
  waited: 0..GRACE;
  repeating: boolean;

  -- acknowledgements read from frame headers, cleared while unlocked
  view: array [rx_t] of seq_t;

  -- link states of the alignment unit
  link: array [rx_t] of link_state_t;

  -- line start stage
  line_start: boolean;
  ctx_dwell: dwell_t;
  ctx_underrun: boolean;

  -- reference: the atomic rule applied to the state of the trigger cycle
  ref_cur: desc_t;
  ref_queue: array [slot_t] of desc_t;
  ref_level: 0..DEPTH;
  ref_live: array [rx_t] of boolean;
  ref_underrun: boolean;

function seq_of(d: dwell_t): seq_t;
begin
  return d % SEQS + 1;
end;

function pred(s: seq_t): seq_t;
begin
  return (s + SEQS - 2) % SEQS + 1;
end;

function covers_cur(v: seq_t; c: desc_t; head_valid: boolean; head: desc_t): boolean;
begin
  return isundefined(c.seq) | v = c.seq | (head_valid & v = head.seq);
end;

function covers_head(v: seq_t; head_valid: boolean; head: desc_t): boolean;
begin
  return !head_valid | v = head.seq;
end;

-- acknowledgement values a receiver can show, from the distribution model
function ack_possible(v: seq_t): boolean;
begin
  return v = 0
       | (!isundefined(cur.seq) & (v = cur.seq | v = pred(cur.seq)))
       | (level > 0 & v = mem[rd].seq);
end;

startstate
begin
  undefine mem;
  rd := 0;
  level := 0;
  next_dwell := 0;
  undefine cur;
  waited := 0;
  repeating := false;
  for k: rx_t do
    view[k] := 0;
    link[k] := DOWN;
  end;
  line_start := false;
  undefine ctx_dwell;
  ctx_underrun := false;
  undefine ref_cur;
  undefine ref_queue;
  ref_level := 0;
  for k: rx_t do ref_live[k] := false; end;
  ref_underrun := false;
end;

ruleset trig: boolean; last: boolean; commit: boolean; k: rx_t; ev: event_t; ack: seq_t do
  rule "clock"
    -- triggers are at least the hold-off apart
    !(trig & line_start)
    & (last | trig)
    & (ev = HEADER | ack = 0)
    & (ev != HEADER | (link[k] != DOWN & ack_possible(ack)))
    & (ev != LOCK | link[k] = DOWN)
    & (ev != PROMOTE | link[k] = LOCKED)
  ==>
  var head0, head1, cur_post, head_post: desc_t;
      head_post_valid, boundary, take, lagging, underrun, commit_ok: boolean;
      ref_take, ref_lagging: boolean;
      force_drop, acks_ok: array [rx_t] of boolean;
      entry: desc_t;
      live_before: array [rx_t] of boolean;
  begin
    -- checks of the line start cycle against the reference
    if line_start then
      if isundefined(ref_cur.seq) then
        error "line started without a dwell in force";
      end;
      assert ctx_dwell = ref_cur.dwell "line context names the wrong dwell";
      assert ctx_underrun = ref_underrun "underrun flag differs";
      assert cur = ref_cur "dwell in force differs";
    end;
    for k2: rx_t do
      assert (link[k2] = LIVE) = ref_live[k2] "link mask differs";
    end;
    assert level = ref_level "queue level differs";
    for i: slot_t do
      if i < level then
        assert mem[(rd + i) % DEPTH] = ref_queue[i] "queue entry differs";
      end;
    end;

    -- combinational values of the cycle, from the registers
    undefine head0;
    undefine head1;
    if level > 0 then head0 := mem[rd]; end;
    if level > 1 then head1 := mem[(rd + 1) % DEPTH]; end;
    boundary := isundefined(cur.seq) | last | repeating;
    take := false;
    underrun := false;
    lagging := false;
    for k2: rx_t do
      live_before[k2] := link[k2] = LIVE;
      force_drop[k2] := false;
    end;

    if trig & boundary then
      if level > 0 then
        for k2: rx_t do
          if live_before[k2] & view[k2] != head0.seq then lagging := true; end;
        end;
        if !lagging | waited = GRACE then
          take := true;
        else
          underrun := !isundefined(cur.seq);
        end;
      else
        underrun := !isundefined(cur.seq);
      end;
    end;

    -- bypass: acknowledgements are judged against the state after the boundary
    if take then
      cur_post := head0;
      head_post_valid := level > 1;
      if level > 1 then head_post := head1; else undefine head_post; end;
    else
      cur_post := cur;
      head_post_valid := level > 0;
      if level > 0 then head_post := head0; else undefine head_post; end;
    end;

    for k2: rx_t do
      acks_ok[k2] := covers_cur(view[k2], cur_post, head_post_valid, head_post)
                   & covers_head(view[k2], head_post_valid, head_post);
      force_drop[k2] := trig & live_before[k2]
                      & !covers_cur(view[k2], cur_post, head_post_valid, head_post);
    end;

    -- reference, from the same registers taken atomically
    if trig then
      ref_take := false;
      ref_underrun := false;
      if isundefined(ref_cur.seq) | last | repeating then
        ref_lagging := false;
        for k2: rx_t do
          if ref_live[k2] & ref_level > 0 & view[k2] != ref_queue[0].seq then ref_lagging := true; end;
        end;
        ref_take := ref_level > 0 & (!ref_lagging | waited = GRACE);
        ref_underrun := !ref_take & !isundefined(ref_cur.seq);
      end;
      if ref_take then
        ref_cur := ref_queue[0];
        for i: slot_t do
          if i < DEPTH - 1 then ref_queue[i] := ref_queue[i + 1]; end;
        end;
        undefine ref_queue[DEPTH - 1];
        ref_level := ref_level - 1;
      end;
      for k2: rx_t do
        if ref_live[k2] then
          if ev = LOCK_LOST & k = k2 then
            ref_live[k2] := false;
          elsif !covers_cur(view[k2], ref_cur, ref_level > 0, ref_queue[0]) then
            ref_live[k2] := false;
          end;
        elsif link[k2] = CANDIDATE & !(ev = LOCK_LOST & k = k2)
              & covers_cur(view[k2], ref_cur, ref_level > 0, ref_queue[0])
              & covers_head(view[k2], ref_level > 0, ref_queue[0]) then
          ref_live[k2] := true;
        end;
      end;
    elsif ev = LOCK_LOST then
      ref_live[k] := false;
    end;

    -- register updates at the clock edge
    commit_ok := commit & level < DEPTH;
    if commit_ok then
      entry.dwell := next_dwell;
      entry.seq := seq_of(next_dwell);
      next_dwell := (next_dwell + 1) % DWELL_IDS;
      mem[(rd + level) % DEPTH] := entry;
      ref_queue[ref_level] := entry;
      ref_level := ref_level + 1;
    end;

    if take then
      undefine mem[rd];
      rd := (rd + 1) % DEPTH;
      cur := cur_post;
      waited := 0;
    elsif trig & boundary & level > 0 then
      waited := waited + 1;
    end;
    if trig then
      repeating := boundary & !take & !isundefined(cur.seq);
    end;
    if take & !commit_ok then
      level := level - 1;
    elsif commit_ok & !take then
      level := level + 1;
    end;

    line_start := trig & !isundefined(cur_post.seq);
    if line_start then
      ctx_dwell := cur_post.dwell;
      ctx_underrun := underrun;
    else
      undefine ctx_dwell;
      ctx_underrun := false;
    end;

    -- alignment unit link states
    for k2: rx_t do
      if ev = LOCK_LOST & k = k2 then
        link[k2] := DOWN;
      elsif force_drop[k2] then
        link[k2] := LOCKED;
      elsif trig & link[k2] = CANDIDATE & acks_ok[k2] then
        link[k2] := LIVE;
      elsif ev = LOCK & k = k2 then
        link[k2] := LOCKED;
      elsif ev = PROMOTE & k = k2 then
        link[k2] := CANDIDATE;
      end;
    end;

    -- acknowledgement views
    if ev = LOCK_LOST then
      view[k] := 0;
    elsif ev = HEADER then
      view[k] := ack;
    end;
  end;
end;


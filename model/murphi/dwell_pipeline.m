-- cycle model of the trigger pipeline in dbf_dwell and the link states it drives in dbf_align
const
  RX: 2;
  SEQS: 4;
  DEPTH: 2;
  DWELL_IDS: SEQS;
  GRACE: 1;

type
  rx_t: scalarset(RX);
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

  -- choice registered once per PRT
  chosen: boolean;
  choose_last: boolean;
  choose_before: boolean;
  armed: boolean;
  armed_wait: boolean;

  -- rejoin and drop compares, registered in every cycle
  dec_acks_ok: array [rx_t] of boolean;
  dec_uncovered: array [rx_t] of boolean;
  snap_view: array [rx_t] of seq_t;
  snap_level: 0..DEPTH;

  -- acknowledgements read from frame headers, cleared while unlocked, and
  -- the copy a cycle old that the registered compares see
  view: array [rx_t] of seq_t;
  view_prev: array [rx_t] of seq_t;
  written_last: boolean;
  written_slot: slot_t;

  -- link states of the alignment unit
  link: array [rx_t] of link_state_t;

  -- trigger hold-off
  trig_last: boolean;
  trig_before: boolean;

  -- reference: the atomic rule applied to what the choice and the trigger saw
  ref_take: boolean;
  ref_cur: desc_t;
  ref_queue: array [slot_t] of desc_t;
  ref_level: 0..DEPTH;
  ref_live: array [rx_t] of boolean;

-- registered compare of a link's acknowledgement with a queue slot
function matches(k: rx_t; slot: slot_t): boolean;
begin
  return !isundefined(mem[slot].seq) & view_prev[k] = mem[slot].seq
         & !(written_last & written_slot = slot);
end;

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
  chosen := true;
  choose_last := false;
  choose_before := false;
  armed := false;
  armed_wait := false;
  ref_take := false;
  snap_level := 0;
  for k: rx_t do
    view[k] := 0;
    view_prev[k] := 0;
    link[k] := DOWN;
    dec_acks_ok[k] := true;
    dec_uncovered[k] := false;
    snap_view[k] := 0;
  end;
  trig_last := false;
  trig_before := false;
  written_last := false;
  undefine written_slot;
  undefine ref_cur;
  undefine ref_queue;
  ref_level := 0;
  for k: rx_t do ref_live[k] := false; end;
end;

ruleset trig: boolean; choose: boolean; commit: boolean; k: rx_t; ev: event_t; ack: seq_t do
  rule "clock"
    -- the choice falls once per PRT, after the state of the trigger has
    -- settled and at least two cycles before the next trigger, and the first
    -- trigger after reset comes with nothing chosen
    (ev = HEADER | ack = 0)
    & !(trig & choose)
    & (!trig | (chosen & !choose_last & !choose_before))
    & (!choose | (!chosen & !trig_last & !trig_before))
    & (ev != LOCK | link[k] = DOWN)
    & (ev != PROMOTE | link[k] = LOCKED)
    & (ev != HEADER | (link[k] != DOWN & ack_possible(ack)))
    -- at a trigger every locked link shows an acknowledgement the
    -- distribution model allows
    & (!trig | forall k2: rx_t do
                 link[k2] = DOWN | (ack_possible(view[k2]) & ack_possible(snap_view[k2]))
               end)
  ==>
  var head0, head1, cur_post: desc_t;
      boundary, take, underrun, commit_ok: boolean;
      ref_lagging, ref_underrun: boolean;
      ref_took: 0..1;
      next_take, next_lagging: boolean;
      next_acks_cur, next_acks_head: array [rx_t] of boolean;
      force_drop, acks_ok: array [rx_t] of boolean;
      entry: desc_t;
      live_before: array [rx_t] of boolean;
  begin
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
    -- every dwell lasts one PRT, so every trigger is a boundary
    boundary := true;
    for k2: rx_t do
      live_before[k2] := link[k2] = LIVE;
    end;

    -- the choice, from the registered compares and the queue before this cycle's commit
    next_lagging := false;
    for k2: rx_t do
      if live_before[k2] & level > 0 & !matches(k2, rd) then next_lagging := true; end;
    end;
    next_take := boundary & level > 0 & (!next_lagging | waited = GRACE);

    -- outputs of the registers
    take := trig & armed;
    underrun := trig & boundary & !isundefined(cur.seq) & !take;
    for k2: rx_t do
      acks_ok[k2] := false;
      force_drop[k2] := false;
      if trig then
        acks_ok[k2] := dec_acks_ok[k2];
        force_drop[k2] := live_before[k2] & dec_uncovered[k2];
      end;
    end;
    if take then cur_post := head0; else cur_post := cur; end;

    -- reference: the atomic rule at the choice, on the acknowledgements its compares saw
    if choose then
      ref_lagging := false;
      for k2: rx_t do
        if ref_live[k2] & ref_level > 0 & view_prev[k2] != ref_queue[0].seq then ref_lagging := true; end;
      end;
      ref_take := ref_level > 0 & (!ref_lagging | waited = GRACE);
    end;

    -- reference at the trigger: the named dwell into force, and the masks on
    -- the acknowledgements of the cycle before against the queue after it
    if trig then
      ref_took := 0;
      ref_underrun := !ref_take & !isundefined(ref_cur.seq);
      if ref_take then
        ref_took := 1;
        ref_cur := ref_queue[0];
        for i: slot_t do
          if i < DEPTH - 1 then ref_queue[i] := ref_queue[i + 1]; end;
        end;
        undefine ref_queue[DEPTH - 1];
        ref_level := ref_level - 1;
      end;
      ref_take := false;
      for k2: rx_t do
        if ref_live[k2] then
          if ev = LOCK_LOST & k = k2 then
            ref_live[k2] := false;
          elsif !covers_cur(snap_view[k2], ref_cur, snap_level > ref_took, ref_queue[0]) then
            ref_live[k2] := false;
          end;
        elsif link[k2] = CANDIDATE & !(ev = LOCK_LOST & k = k2)
              & covers_cur(snap_view[k2], ref_cur, snap_level > ref_took, ref_queue[0])
              & covers_head(snap_view[k2], snap_level > ref_took, ref_queue[0]) then
          ref_live[k2] := true;
        end;
      end;
    elsif ev = LOCK_LOST then
      ref_live[k] := false;
    end;

    -- line context as it is registered, against the reference
    if trig & !isundefined(cur_post.seq) then
      if isundefined(ref_cur.seq) then
        error "line started without a dwell in force";
      end;
      assert cur_post.dwell = ref_cur.dwell "line context names the wrong dwell";
      assert underrun = ref_underrun "underrun flag differs";
      assert cur_post = ref_cur "dwell in force differs";
    end;

    -- rejoin and drop compares against the queue as it will stand after the trigger
    for k2: rx_t do
      if armed then
        next_acks_cur[k2] := matches(k2, rd) | (level > 1 & matches(k2, (rd + 1) % DEPTH));
        next_acks_head[k2] := level <= 1 | matches(k2, (rd + 1) % DEPTH);
      else
        next_acks_cur[k2] := isundefined(cur.seq) | view_prev[k2] = cur.seq | (level > 0 & matches(k2, rd));
        next_acks_head[k2] := level = 0 | matches(k2, rd);
      end;
    end;

    -- register updates at the clock edge
    commit_ok := commit & level < DEPTH;
    if commit_ok then
      entry.dwell := next_dwell;
      entry.seq := seq_of(next_dwell);
      next_dwell := (next_dwell + 1) % DWELL_IDS;
      mem[(rd + level) % DEPTH] := entry;
      written_slot := (rd + level) % DEPTH;
      ref_queue[ref_level] := entry;
      ref_level := ref_level + 1;
    end;

    if take then
      undefine mem[rd];
      rd := (rd + 1) % DEPTH;
      cur := cur_post;
      waited := 0;
    elsif trig & armed_wait then
      waited := waited + 1;
    end;

    if choose then
      armed := next_take;
      armed_wait := boundary & level > 0 & !next_take;
      chosen := true;
    elsif trig then
      armed := false;
      armed_wait := false;
      chosen := false;
    end;
    choose_before := choose_last;
    choose_last := choose;

    for k2: rx_t do
      dec_acks_ok[k2] := next_acks_cur[k2] & next_acks_head[k2];
      dec_uncovered[k2] := !next_acks_cur[k2];
      snap_view[k2] := view_prev[k2];
    end;
    snap_level := level;
    if take & !commit_ok then
      level := level - 1;
    elsif commit_ok & !take then
      level := level + 1;
    end;

    trig_before := trig_last;
    trig_last := trig;

    -- what only the next trigger reads is left undefined where none can follow
    if !chosen | choose_last | choose_before then
      undefine dec_acks_ok;
      undefine dec_uncovered;
      undefine snap_view;
      undefine snap_level;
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
    for k2: rx_t do view_prev[k2] := view[k2]; end;
    written_last := commit_ok;
    if !commit_ok then undefine written_slot; end;
    if ev = LOCK_LOST then
      view[k] := 0;
    elsif ev = HEADER then
      view[k] := ack;
    end;
  end;
end;

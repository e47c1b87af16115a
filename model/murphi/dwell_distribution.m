-- sequence numbers 1..SEQS stand for 1..255, 0 means nothing applied
const
  RX: 2;
  SEQS: 4;
  QUEUE_DEPTH: 2;
  DWELL_IDS: 2 * SEQS;
  GRACE: 1;

type
  rx_t: 0..RX-1;
  seq_t: 0..SEQS;
  dwell_t: 0..DWELL_IDS-1;
  qindex_t: 0..QUEUE_DEPTH-1;
  desc_t: record
    seq: seq_t;
    dwell: dwell_t;
  end;
  receiver_t: record
    ack: seq_t;
    dwell: dwell_t;
    prev: dwell_t;
  end;

var
  -- board
  cur: desc_t;
  queue: array [qindex_t] of desc_t;
  level: 0..QUEUE_DEPTH;
  next_dwell: dwell_t;
  waited: 0..GRACE;
  repeating: boolean;
  live: array [rx_t] of boolean;
  dropped: array [rx_t] of boolean;
  view: array [rx_t] of seq_t;

  -- links and receivers
  link_up: array [rx_t] of boolean;
  lane_up: array [rx_t] of boolean;
  rx: array [rx_t] of receiver_t;

  -- fairness within one PRT
  fed: array [rx_t] of boolean;
  seen: array [rx_t] of boolean;

  -- ghost: return lane lost, 2 once a line start has passed since
  lapse: array [rx_t] of 0..2;

function succ(s: seq_t): seq_t;
begin
  return s % SEQS + 1;
end;

function pred(s: seq_t): seq_t;
begin
  return (s + SEQS - 2) % SEQS + 1;
end;

function seq_of(d: dwell_t): seq_t;
begin
  return d % SEQS + 1;
end;

function in_force(): boolean;
begin
  return !isundefined(cur.seq);
end;

-- board side, from the acknowledgement the board last read
function acks_cur(k: rx_t): boolean;
begin
  return !in_force() | view[k] = cur.seq | (level > 0 & view[k] = queue[0].seq);
end;

function acks_head(k: rx_t): boolean;
begin
  return level = 0 | view[k] = queue[0].seq;
end;

function has_message(k: rx_t): boolean;
begin
  return (in_force() & !acks_cur(k)) | (level > 0 & !acks_head(k));
end;

-- receiver side, what it actually holds
function holds_cur(k: rx_t): boolean;
begin
  if !in_force() then return true; end;
  if rx[k].ack = cur.seq then return rx[k].dwell = cur.dwell; end;
  if level > 0 & rx[k].ack = queue[0].seq then
    return rx[k].dwell = queue[0].dwell & !isundefined(rx[k].prev) & rx[k].prev = cur.dwell;
  end;
  return false;
end;

function holds_head(k: rx_t): boolean;
begin
  return level = 0 | (rx[k].ack = queue[0].seq & rx[k].dwell = queue[0].dwell);
end;

procedure receive(k: rx_t; m: desc_t; first: boolean);
var a: seq_t;
begin
  a := rx[k].ack;
  if a = 0 then
    if first then
      rx[k].ack := m.seq;
      rx[k].dwell := m.dwell;
      undefine rx[k].prev;
    end;
  elsif m.seq = succ(a) then
    rx[k].prev := rx[k].dwell;
    rx[k].ack := m.seq;
    rx[k].dwell := m.dwell;
  elsif m.seq = a then
    assert rx[k].dwell = m.dwell "resent message differs from the one applied";
  elsif m.seq = pred(a) then
    assert isundefined(rx[k].prev) | rx[k].prev = m.dwell "resent message differs from the one applied";
  else
    error "dwell message out of sequence at the receiver";
  end;
end;

startstate
begin
  undefine cur;
  undefine queue;
  level := 0;
  next_dwell := 0;
  waited := 0;
  repeating := false;
  for k: rx_t do
    live[k] := false;
    dropped[k] := false;
    view[k] := 0;
    link_up[k] := true;
    lane_up[k] := true;
    rx[k].ack := 0;
    undefine rx[k].dwell;
    undefine rx[k].prev;
    fed[k] := false;
    seen[k] := false;
    lapse[k] := 0;
  end;
end;

-- host
rule "host appends descriptor"
  level < QUEUE_DEPTH
==>
begin
  queue[level].dwell := next_dwell;
  queue[level].seq := seq_of(next_dwell);
  level := level + 1;
  next_dwell := (next_dwell + 1) % DWELL_IDS;
end;

ruleset k: rx_t do

  -- return lane, oldest unacknowledged message first
  rule "board sends dwell message"
    lane_up[k] & has_message(k)
  ==>
  begin
    if in_force() & !acks_cur(k) then
      receive(k, cur, true);
    else
      receive(k, queue[0], !in_force());
    end;
    fed[k] := true;
    if lapse[k] > 0 & holds_cur(k) then lapse[k] := 0; end;
  end;

  rule "board reads acknowledgement"
    link_up[k]
  ==>
  var a: seq_t;
  begin
    a := rx[k].ack;
    if !(a = 0 | (in_force() & (a = cur.seq | a = pred(cur.seq))) | (level > 0 & a = queue[0].seq)) then
      error "acknowledgement outside the window";
    end;
    view[k] := a;
    seen[k] := true;
  end;

  rule "link drops"
    link_up[k]
  ==>
  begin
    link_up[k] := false;
    dropped[k] := true;
    view[k] := 0;
  end;

  rule "link locks again"
    !link_up[k]
  ==>
  begin
    link_up[k] := true;
  end;

  -- the receiver forgets what it applied when it loses the return lane
  rule "return lane lost"
    lane_up[k]
  ==>
  begin
    lane_up[k] := false;
    rx[k].ack := 0;
    undefine rx[k].dwell;
    undefine rx[k].prev;
    lapse[k] := 1;
  end;

  rule "return lane back"
    !lane_up[k]
  ==>
  begin
    lane_up[k] := true;
  end;

end;

-- trigger, either the last PRT of the dwell in force or not
ruleset last: boolean do
  rule "trigger"
    (forall k: rx_t do
       (!lane_up[k] | !has_message(k) | fed[k]) & (!link_up[k] | seen[k])
     end)
    & (last | in_force())
  ==>
  var boundary: boolean;
      take: boolean;
      lagging: boolean;
      patience: 0..GRACE;
      force: array [rx_t] of boolean;
  begin
    patience := waited;
    boundary := !in_force() | last | repeating;
    take := false;
    repeating := false;
    for k: rx_t do force[k] := false; end;

    -- boundary decision
    if boundary & level > 0 then
      lagging := false;
      for k: rx_t do
        if live[k] & !dropped[k] & !acks_head(k) then
          force[k] := true;
          lagging := true;
        end;
      end;
      if !lagging then
        take := true;
      elsif waited < GRACE then
        waited := waited + 1;
        repeating := true;
        for k: rx_t do force[k] := false; end;
      else
        take := true;
      end;
    elsif boundary & in_force() then
      repeating := true;
    end;

    if take then
      waited := 0;
      cur := queue[0];
      for i: qindex_t do
        if i < QUEUE_DEPTH - 1 then queue[i] := queue[i + 1]; end;
      end;
      undefine queue[QUEUE_DEPTH - 1];
      level := level - 1;
    end;

    -- masks, against the dwell in force after the boundary
    for k: rx_t do
      if live[k] then
        if dropped[k] | force[k] | !acks_cur(k) then
          assert !take | dropped[k] | lapse[k] > 0 | patience = GRACE "receiver dropped at a boundary before the dwell repeated";
          live[k] := false;
        end;
      elsif !dropped[k] & link_up[k] & acks_cur(k) & acks_head(k) then
        assert lapse[k] > 0 | (holds_cur(k) & holds_head(k)) "receiver unmasked without the messages it acknowledged";
        live[k] := true;
      end;

      if lapse[k] = 2 then
        assert !live[k] | holds_cur(k) "receiver left live a whole PRT after losing its return lane";
        lapse[k] := 0;
      elsif lapse[k] = 1 then
        lapse[k] := 2;
      end;

      dropped[k] := false;
      fed[k] := false;
      seen[k] := false;
    end;
  end;
end;

invariant "live receiver holds the message of the dwell in force"
  forall k: rx_t do
    (live[k] & !dropped[k] & lapse[k] = 0) -> holds_cur(k)
  end;

liveness "every receiver can be live with the queue drained"
  level = 0 & forall k: rx_t do live[k] end;

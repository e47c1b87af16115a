-- sequence space shrunk from 2^32, session identifiers from 2^16
const
  SEQ_MOD: 6;
  LIFE: 1;
  NET_CAP: 3;
  RESPONSE_CAP: 2;
  PAYLOADS: 2;
  SESSIONS: 3;
  HOST_RESTARTS: 1;
  BOARD_RESETS: 1;

type
  seq_t: 0..SEQ_MOD-1;
  payload_t: 0..PAYLOADS-1;
  slot_t: 0..NET_CAP-1;
  session_t: scalarset(SESSIONS);
  result_t: 0..1;

  -- data is undefined for an open and for result 1
  datagram_t: record
    session: session_t;
    seq: seq_t;
    open: boolean;
    data: payload_t;
    result: result_t;
    old: boolean;
  end;

  host_phase_t: enum { HOST_RESTART, HOST_REFUSED, HOST_CLOSED, HOST_OPENING, HOST_READY };
  board_phase_t: enum { BOARD_WAIT, BOARD_NONE, BOARD_SESSION };

var
  -- network slots, undefined when empty
  to_board: array [slot_t] of datagram_t;
  to_host: array [slot_t] of datagram_t;

  host_phase: host_phase_t;
  host_session: session_t;
  host_seq: seq_t;
  host_busy: boolean;
  host_data: payload_t;

  -- sequence number of the open while datagrams of earlier sessions may live
  host_opened_at: seq_t;

  board_phase: board_phase_t;
  board_session: session_t;
  board_expected: seq_t;
  board_stored: datagram_t;

  -- ghost: the outstanding command has been executed in its session
  executed: boolean;

  -- ghost: a command refused with result 1 or lost in a host restart. It may
  -- still run once in its own session until the host has the response to its
  -- next open, so a refused command can run twice, once in each session.
  stale_session: session_t;
  stale_seq: seq_t;
  stale_data: payload_t;
  stale_executed: boolean;

  -- ghost: the board has opened the session the host is opening
  opened: boolean;

  host_restarts: 0..HOST_RESTARTS;
  board_resets: 0..BOARD_RESETS;

function behind(newer: seq_t; older: seq_t): seq_t;
begin
  return (newer + SEQ_MOD - older) % SEQ_MOD;
end;

function free_slots(var net: array [slot_t] of datagram_t): boolean;
begin
  return isundefined(net[NET_CAP - 1].seq);
end;

function response_room(): boolean;
begin
  return isundefined(to_host[RESPONSE_CAP - 1].seq);
end;

function empty(var net: array [slot_t] of datagram_t): boolean;
begin
  return forall i: slot_t do isundefined(net[i].seq) end;
end;

function in_flight(s: session_t): boolean;
begin
  return exists i: slot_t do
    (!isundefined(to_board[i].seq) & to_board[i].session = s)
    | (!isundefined(to_host[i].seq) & to_host[i].session = s)
  end;
end;

procedure post(var net: array [slot_t] of datagram_t; m: datagram_t);
begin
  for i: slot_t do
    if isundefined(net[i].seq) then
      net[i] := m;
      return;
    end;
  end;
end;

-- keep the occupied slots at the bottom so that equal networks are equal states
procedure take(var net: array [slot_t] of datagram_t; i: slot_t);
begin
  for j: slot_t do
    if j >= i & j < NET_CAP - 1 then
      net[j] := net[j + 1];
    end;
  end;
  undefine net[NET_CAP - 1];
end;

-- a datagram older than LIFE commands of the host has left the network, and
-- those of earlier sessions count as older than the open
procedure expire(var net: array [slot_t] of datagram_t; earlier: boolean);
begin
  for j := NET_CAP - 1 to 0 by -1 do
    if !isundefined(net[j].seq) then
      if net[j].session = host_session then
        if behind(host_seq, net[j].seq) > LIFE then take(net, j); end;
      elsif earlier then
        take(net, j);
      end;
    end;
  end;
end;

procedure advance();
var earlier: boolean;
begin
  host_seq := (host_seq + 1) % SEQ_MOD;
  earlier := !isundefined(host_opened_at);
  if earlier then
    earlier := behind(host_seq, host_opened_at) > LIFE;
  end;
  expire(to_board, earlier);
  expire(to_host, earlier);
  if earlier then undefine host_opened_at; end;
end;

procedure keep_stale();
begin
  stale_session := host_session;
  stale_seq := host_seq;
  stale_data := host_data;
  stale_executed := executed;
end;

procedure respond(m: datagram_t);
begin
  if response_room() then post(to_host, m); end;
end;

procedure refuse(m: datagram_t);
var r: datagram_t;
begin
  undefine r;
  r.session := m.session;
  r.seq := m.seq;
  r.open := m.open;
  r.result := 1;
  r.old := false;
  respond(r);
end;

procedure open_session(m: datagram_t);
begin
  board_phase := BOARD_SESSION;
  board_session := m.session;
  board_expected := (m.seq + 1) % SEQ_MOD;
  board_stored := m;
  board_stored.result := 0;
  if host_phase = HOST_OPENING & m.session = host_session & m.seq = host_seq then
    opened := true;
  end;
  respond(board_stored);
end;

startstate
begin
  undefine to_board;
  undefine to_host;
  host_phase := HOST_CLOSED;
  undefine host_session;
  undefine host_seq;
  host_busy := false;
  undefine host_data;
  undefine host_opened_at;
  board_phase := BOARD_NONE;
  undefine board_session;
  undefine board_expected;
  undefine board_stored;
  executed := false;
  undefine stale_session;
  undefine stale_seq;
  undefine stale_data;
  stale_executed := false;
  opened := false;
  host_restarts := 0;
  board_resets := 0;
end;

-- host
ruleset d: payload_t do
  rule "host issues command"
    host_phase = HOST_READY & !host_busy
  ==>
  begin
    host_busy := true;
    host_data := d;
    executed := false;
  end;
end;

-- the identifier stands for a random draw that misses the session in force
ruleset s: session_t; n: seq_t do
  rule "host opens session"
    host_phase = HOST_CLOSED
    & !(board_phase = BOARD_SESSION & board_session = s)
    & !in_flight(s)
  ==>
  begin
    host_phase := HOST_OPENING;
    host_session := s;
    host_seq := n;
    host_opened_at := n;
    opened := false;
    executed := false;
  end;
end;

rule "host sends or retransmits"
  (host_phase = HOST_OPENING | (host_phase = HOST_READY & host_busy))
  & free_slots(to_board)
==>
var m: datagram_t;
begin
  undefine m;
  m.session := host_session;
  m.seq := host_seq;
  m.open := host_phase = HOST_OPENING;
  if !m.open then m.data := host_data; end;
  m.old := false;
  post(to_board, m);
end;

ruleset i: slot_t do
  rule "host receives response"
    !isundefined(to_host[i].seq)
  ==>
  var m: datagram_t;
  begin
    m := to_host[i];
    take(to_host, i);
    if (host_phase = HOST_OPENING | (host_phase = HOST_READY & host_busy))
       & m.session = host_session & m.seq = host_seq then
      if m.result = 1 then
        if host_busy then keep_stale(); end;
        host_phase := HOST_REFUSED;
      elsif host_phase = HOST_OPENING then
        assert m.open & isundefined(m.data) "open answered with a command response";
        assert opened "open answered before the board opened the session";
        host_phase := HOST_READY;
        advance();
        undefine stale_session;
        undefine stale_seq;
        undefine stale_data;
        stale_executed := false;
      else
        assert !m.open & !isundefined(m.data) & m.data = host_data "accepted response does not match its command";
        assert executed "response accepted for a command never executed";
        host_busy := false;
        undefine host_data;
        advance();
      end;
    elsif (host_phase = HOST_OPENING | host_phase = HOST_READY) & m.session = host_session then
      if behind(host_seq, m.seq) = 0 | behind(host_seq, m.seq) > LIFE then
        error "response for a command never sent";
      end;
    end;
  end;
end;

rule "host restarts"
  host_restarts < HOST_RESTARTS
==>
begin
  host_restarts := host_restarts + 1;
  if host_phase = HOST_READY & host_busy then keep_stale(); end;
  host_phase := HOST_RESTART;
  undefine host_session;
  undefine host_seq;
  undefine host_opened_at;
  host_busy := false;
  undefine host_data;
  opened := false;
  executed := false;
end;

-- the datagram lifetime after a restart
rule "host lifetime ends"
  host_phase = HOST_RESTART & empty(to_board) & empty(to_host)
==>
begin
  host_phase := HOST_CLOSED;
end;

-- a refused host waits until no open of its session can be in flight
rule "host open lifetime ends"
  host_phase = HOST_REFUSED
  & !(exists i: slot_t do
        !isundefined(to_board[i].seq) & to_board[i].session = host_session & to_board[i].open
      end)
==>
begin
  host_phase := HOST_CLOSED;
  undefine host_session;
  undefine host_seq;
end;

-- board
ruleset i: slot_t do
  rule "board receives command"
    !isundefined(to_board[i].seq)
  ==>
  var m: datagram_t;
      lag: seq_t;
  begin
    m := to_board[i];
    take(to_board, i);
    if board_phase = BOARD_WAIT then
      -- dropped unanswered
    elsif m.open & (board_phase = BOARD_NONE | m.session != board_session) then
      open_session(m);
    elsif board_phase = BOARD_NONE | m.session != board_session then
      refuse(m);
    else
      lag := behind(board_expected, m.seq);
      if lag = 0 then
        assert !m.open "open with the session in force at the expected number";
        if host_phase = HOST_READY & host_busy
           & m.session = host_session & m.seq = host_seq & m.data = host_data then
          assert !executed "command executed twice in its session";
          executed := true;
        else
          assert !isundefined(stale_session) & m.session = stale_session
                 & m.seq = stale_seq & m.data = stale_data
                 "executed a command the host is not waiting for";
          assert !stale_executed "command executed twice in its session";
          stale_executed := true;
        end;
        board_stored := m;
        board_stored.result := 0;
        board_expected := (board_expected + 1) % SEQ_MOD;
        respond(board_stored);
      elsif lag = 1 then
        assert !isundefined(board_stored.seq) & board_stored.seq = m.seq "no stored response for a repeat";
        respond(board_stored);
      elsif lag < SEQ_MOD / 2 then
        -- older than the last executed, dropped
      else
        error "command ahead of the expected sequence number";
      end;
    end;
  end;
end;

-- every command in flight at a reset of the host port is marked old
rule "board resets host port"
  board_resets < BOARD_RESETS
==>
begin
  board_resets := board_resets + 1;
  board_phase := BOARD_WAIT;
  undefine board_session;
  undefine board_expected;
  undefine board_stored;
  for i: slot_t do
    if !isundefined(to_board[i].seq) then
      to_board[i].old := true;
    end;
  end;
end;

-- the datagram lifetime after a reset of the host port
rule "board lifetime ends"
  board_phase = BOARD_WAIT & !(exists i: slot_t do !isundefined(to_board[i].seq) & to_board[i].old end)
==>
begin
  board_phase := BOARD_NONE;
end;

-- network
ruleset i: slot_t do
  rule "lose command"
    !isundefined(to_board[i].seq)
  ==> begin take(to_board, i); end;

  rule "duplicate command"
    !isundefined(to_board[i].seq) & free_slots(to_board)
  ==> begin post(to_board, to_board[i]); end;

  rule "lose response"
    !isundefined(to_host[i].seq)
  ==> begin take(to_host, i); end;

  rule "duplicate response"
    !isundefined(to_host[i].seq) & response_room()
  ==> begin post(to_host, to_host[i]); end;
end;

invariant "board at most one ahead of the host in the host's session"
  !(host_phase = HOST_READY & board_phase = BOARD_SESSION & board_session = host_session)
  | board_expected = host_seq
  | (host_busy & executed & board_expected = (host_seq + 1) % SEQ_MOD);

liveness "host completes its command"
  host_phase = HOST_READY & !host_busy;

-- sequence space shrunk from 2^32, same half-space rules
const
  SEQ_MOD: 8;
  LIFE: 2;
  NET_CAP: 3;
  PAYLOADS: 2;

type
  seq_t: 0..SEQ_MOD-1;
  payload_t: 0..PAYLOADS-1;
  slot_t: 0..NET_CAP-1;
  datagram_t: record
    seq: seq_t;
    data: payload_t;
  end;

var
  -- network slots, undefined when empty
  to_board: array [slot_t] of datagram_t;
  to_host: array [slot_t] of datagram_t;

  host_seq: seq_t;
  host_busy: boolean;
  host_data: payload_t;

  board_expected: seq_t;
  board_stored: datagram_t;

  -- ghost: the outstanding command has been executed
  executed: boolean;

function behind(newer: seq_t; older: seq_t): seq_t;
begin
  return (newer + SEQ_MOD - older) % SEQ_MOD;
end;

function free_slots(var net: array [slot_t] of datagram_t): boolean;
begin
  return exists i: slot_t do isundefined(net[i].seq) end;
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

-- a datagram older than LIFE commands has left the network
procedure expire(var net: array [slot_t] of datagram_t);
begin
  for j := NET_CAP - 1 to 0 by -1 do
    if !isundefined(net[j].seq) then
      if behind(host_seq, net[j].seq) > LIFE then
        take(net, j);
      end;
    end;
  end;
end;

startstate
begin
  host_seq := 0;
  host_busy := false;
  undefine host_data;
  board_expected := 0;
  undefine board_stored;
  undefine to_board;
  undefine to_host;
  executed := false;
end;

-- host
ruleset d: payload_t do
  rule "host issues command"
    !host_busy
  ==>
  begin
    host_busy := true;
    host_data := d;
    executed := false;
  end;
end;

rule "host sends or retransmits"
  host_busy & free_slots(to_board)
==>
var m: datagram_t;
begin
  m.seq := host_seq;
  m.data := host_data;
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
    if host_busy & m.seq = host_seq then
      assert m.data = host_data "accepted response does not match its command";
      assert executed "response accepted for a command never executed";
      host_busy := false;
      undefine host_data;
      host_seq := (host_seq + 1) % SEQ_MOD;
      expire(to_board);
      expire(to_host);
    elsif behind(host_seq, m.seq) = 0 | behind(host_seq, m.seq) > LIFE then
      error "response for a command never sent";
    end;
  end;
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
    lag := behind(board_expected, m.seq);
    if lag = 0 then
      assert host_busy & m.seq = host_seq & m.data = host_data "executed a command the host is not waiting for";
      assert !executed "command executed twice";
      executed := true;
      board_stored := m;
      board_expected := (board_expected + 1) % SEQ_MOD;
      if free_slots(to_host) then post(to_host, board_stored); end;
    elsif lag = 1 then
      assert !isundefined(board_stored.seq) & board_stored.seq = m.seq "no stored response for a repeat";
      if free_slots(to_host) then post(to_host, board_stored); end;
    elsif lag < SEQ_MOD / 2 then
      -- older than the last executed, dropped
    else
      error "command ahead of the expected sequence number";
    end;
  end;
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
    !isundefined(to_host[i].seq) & free_slots(to_host)
  ==> begin post(to_host, to_host[i]); end;
end;

invariant "board at most one ahead of the host"
  board_expected = host_seq | (host_busy & executed & board_expected = (host_seq + 1) % SEQ_MOD);

liveness "host completes its command"
  !host_busy;

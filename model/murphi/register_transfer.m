-- Register transfers from the host bridge into two target domains

const
  -- design choices
  ACK_HELD_IN_RESET: true;
  SETTLE_AFTER_RESET: true;
  TIMEOUT_COVERS_WAIT: true;
  WAIT_FOR_ACK_DROP: true;
  RESET_FLAG: true;
  FLAG_HOLDS_REQUEST: true;

  -- environment
  CLOCK_RETURNS_WITHOUT_RESET: false;
  SHORT_RESETS: true;
  ACK_OUTLASTS_SYNC: true;

type
  Target: scalarset(2);
  Tag: 0..1;
  Direction: enum { READ, WRITE };
  HostState: enum { IDLE, WAIT_DROP, WAIT_ACK };
  Clock: enum { RUNNING, STOPPED, DEAD };
  Status: enum { OPEN, OK, TARGET_RESET, TARGET_TIMEOUT };

var
  -- bridge side, in the bridge clock
  host: HostState;
  target: Target;
  direction: Direction;
  tag: Tag;
  next_tag: Tag;
  bus_tag: Tag;
  bus_direction: Direction;
  request: array [Target] of boolean;
  seen_ack: array [Target] of boolean;
  seen_reset: array [Target] of boolean;
  flag: array [Target] of boolean;

  -- target side, in each target clock
  reset: array [Target] of boolean;
  clock: array [Target] of Clock;
  seen_request: array [Target] of boolean;
  ack: array [Target] of boolean;
  read_data: array [Target] of Tag;

  -- what happened to each transfer
  carried: array [Tag] of 0..2;
  status: array [Tag] of Status;


-- What the bridge synchronizes as the target's reset: the flag that the reset
-- sets, or the reset itself.
function ResetLevel(t: Target): boolean;
begin
  return (RESET_FLAG & flag[t]) | reset[t];
end;

procedure Answer(result: Status);
begin
  assert status[tag] = OPEN "transfer answered twice";
  if result = OK then
    assert carried[tag] = 1 "transfer answered ok but not carried out exactly once";
    if direction = READ then
      assert !isundefined(read_data[target]) "read answered with no data";
      assert read_data[target] = tag "read answered with the data of another transfer";
    end;
  else
    assert carried[tag] = 0 "transfer answered with an error was carried out";
  end;

  status[tag] := result;
  request[target] := false;
  host := IDLE;
  undefine target;
  undefine direction;
  undefine tag;
end;

-- The bridge acts on its synchronized inputs in the clock they change. Before
-- it answers status 1 it waits two more clocks, by which time an acknowledge
-- raised before the reset has come through its synchronizer.
procedure BridgeReacts();
begin
  switch host
  case WAIT_DROP:
    if seen_reset[target] then
      Answer(TARGET_RESET);
    end;
  case WAIT_ACK:
    if seen_ack[target] then
      Answer(OK);
    elsif seen_reset[target] & (seen_ack[target] = ack[target] | !SETTLE_AFTER_RESET) then
      Answer(TARGET_RESET);
    end;
  end;
end;


startstate "power-up"
  host := IDLE;
  undefine target;
  undefine direction;
  undefine tag;
  next_tag := 0;
  undefine bus_tag;
  undefine bus_direction;
  for t: Target do
    request[t] := false;
    seen_ack[t] := false;
    seen_reset[t] := false;
    flag[t] := false;
    reset[t] := false;
    clock[t] := RUNNING;
    seen_request[t] := false;
    ack[t] := false;
    undefine read_data[t];
  end;
  for i: Tag do
    carried[i] := 0;
    status[i] := OK;
  end;
end;


-- bridge

ruleset t: Target; d: Direction do
  rule "host sends a packet"
    host = IDLE
  ==>
    host := WAIT_DROP;
    target := t;
    direction := d;
    tag := next_tag;
    next_tag := 1 - next_tag;
    carried[tag] := 0;
    status[tag] := OPEN;
    BridgeReacts();
  end;
end;

-- The request flop is cleared asynchronously by the target's reset, and by
-- the flag, so it cannot rise while either is set.
rule "bridge raises the request"
  host = WAIT_DROP & !seen_reset[target] & (!seen_ack[target] | !WAIT_FOR_ACK_DROP)
==>
  bus_tag := tag;
  bus_direction := direction;
  request[target] := !reset[target] & !(RESET_FLAG & FLAG_HOLDS_REQUEST & flag[target]);
  host := WAIT_ACK;
  BridgeReacts();
end;

-- 256 bridge clocks is far longer than any handshake of a running target, so
-- the timeout fires only at a target that has stopped and whose signals have
-- all come through.
rule "bridge times out"
  (host = WAIT_ACK | (host = WAIT_DROP & TIMEOUT_COVERS_WAIT))
  & clock[target] != RUNNING
  & seen_reset[target] = ResetLevel(target) & seen_ack[target] = ack[target]
==>
  Answer(TARGET_TIMEOUT);
end;

-- The flag clears once the reset is over, unless an access to its target is open.
ruleset t: Target do
  rule "bridge releases the reset flag"
    RESET_FLAG & flag[t] & !reset[t] & !(host != IDLE & target = t)
  ==>
    flag[t] := false;
  end;
end;

ruleset t: Target do
  rule "bridge synchronizer takes the acknowledge"
    seen_ack[t] != ack[t]
  ==>
    if ack[t] then
      assert host = WAIT_ACK & target = t "acknowledge with no request open";
    else
      assert !(host = WAIT_ACK & target = t & request[t]) "acknowledge dropped before the request";
    end;
    seen_ack[t] := ack[t];
    BridgeReacts();
  end;

  rule "bridge synchronizer takes the reset"
    seen_reset[t] != ResetLevel(t)
  ==>
    seen_reset[t] := ResetLevel(t);
    BridgeReacts();
  end;
end;


-- targets

ruleset t: Target do
  rule "target synchronizer takes the request"
    clock[t] = RUNNING & !reset[t] & seen_request[t] != request[t]
  ==>
    if request[t] then
      assert !ack[t] "request rose before the acknowledge dropped";
    else
      assert ack[t] "request withdrawn before its acknowledge";
    end;
    seen_request[t] := request[t];
  end;

  rule "target carries out the transfer"
    clock[t] = RUNNING & !reset[t] & seen_request[t] & !ack[t]
  ==>
    assert host = WAIT_ACK & target = t "target carried out a transfer that is not open";
    assert bus_tag = tag & bus_direction = direction "target carried out other bus contents";
    assert carried[tag] = 0 "transfer carried out twice";
    carried[tag] := carried[tag] + 1;
    ack[t] := true;
    if direction = READ then
      read_data[t] := bus_tag;
    end;
  end;

  -- An acknowledge stays high for at least a reset and a clock of its
  -- target, three clocks of the fastest target, longer than the bridge
  -- synchronizer needs to take it.
  rule "target drops the acknowledge"
    clock[t] = RUNNING & !reset[t] & !seen_request[t] & ack[t]
    & (seen_ack[t] | !ACK_OUTLASTS_SYNC)
  ==>
    ack[t] := false;
    undefine read_data[t];
  end;
end;


-- resets and clocks of each target

ruleset t: Target do
  rule "target reset asserts"
    !reset[t] & clock[t] != DEAD
  ==>
    reset[t] := true;
    flag[t] := true;
    seen_request[t] := false;
    request[t] := false;
    if !ACK_HELD_IN_RESET then
      ack[t] := false;
    end;
  end;

  -- Without SHORT_RESETS a reset is held until the bridge has taken it and
  -- every level that changed before it, which needs at least 4 bridge clocks.
  rule "target reset releases"
    reset[t] & clock[t] = RUNNING
    & (SHORT_RESETS | (seen_reset[t] & seen_ack[t] = ack[t]))
  ==>
    reset[t] := false;
  end;

  rule "target clock stops"
    clock[t] = RUNNING
  ==>
    clock[t] := STOPPED;
  end;

  -- A domain reset is held while its PLL is unlocked, so a stopped clock comes
  -- back only inside a reset.
  rule "target clock returns"
    clock[t] = STOPPED & (reset[t] | CLOCK_RETURNS_WITHOUT_RESET)
  ==>
    clock[t] := RUNNING;
  end;

  rule "target stops for good"
    clock[t] != DEAD
  ==>
    clock[t] := DEAD;
  end;
end;


-- properties

liveness "bridge answers every packet"
  host = IDLE;

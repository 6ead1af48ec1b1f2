const
  BUFFER_BEATS: 64;
  PAUSE_LEVEL: 4;
  CROSSING: 4;
  GRACE_BEATS: 2;
  BOUND: PAUSE_LEVEL + CROSSING + 2 + GRACE_BEATS;

type
  occupancy_t: 0..BUFFER_BEATS;

var
  -- crossing[a] holds a beat taken a+1 edges ago that the core does not see yet
  crossing: array[0..CROSSING-1] of boolean;
  visible: occupancy_t;
  pause_next: boolean;
  pause_pin: boolean;
  pause_seen: boolean;
  grace: 0..GRACE_BEATS;

function in_crossing(): 0..CROSSING;
var total: 0..CROSSING;
begin
  total := 0;
  for age := 0 to CROSSING-1 do
    if crossing[age] then
      total := total + 1;
    end;
  end;
  return total;
end;

function occupancy(): 0..BUFFER_BEATS+CROSSING;
begin
  return visible + in_crossing();
end;

startstate
begin
  for age := 0 to CROSSING-1 do
    crossing[age] := false;
  end;
  visible := 0;
  pause_next := false;
  pause_pin := false;
  pause_seen := false;
  grace := GRACE_BEATS;
end;

-- send: a beat reaches the pins at this edge
-- shown: how many of the oldest beats in crossing the synchronized write pointer shows now
-- take: the core reads one beat
ruleset send: boolean; shown: 0..CROSSING; take: boolean do
  rule "core_clk edge"
    (!send | !pause_seen | grace > 0)
    & shown <= in_crossing()
    & (crossing[CROSSING-1] -> shown > 0)
    & (!take | visible > 0)
  ==>
  var left: 0..CROSSING;
  begin
    -- the tx_fclkN edge that shows the pause flop is taken one edge late, which covers the
    -- forwarded clock delay, and the beat launched at the edge that first shows pause is free
    if send & pause_seen then
      grace := grace - 1;
    end;
    if !pause_seen & pause_pin then
      grace := GRACE_BEATS;
    end;
    pause_seen := pause_pin;
    pause_pin := pause_next;

    -- write pointer shows the oldest beats first
    left := shown;
    for age := CROSSING-1 to 0 by -1 do
      if crossing[age] & left > 0 then
        crossing[age] := false;
        left := left - 1;
        if visible = BUFFER_BEATS then
          error "beat dropped at a full elastic buffer";
        end;
        visible := visible + 1;
      end;
    end;
    for age := CROSSING-1 to 1 by -1 do
      crossing[age] := crossing[age-1];
    end;
    crossing[0] := send;

    if take then
      visible := visible - 1;
    end;

    pause_next := visible >= PAUSE_LEVEL;
  end;
end;

invariant "an obeying sender never fills the buffer"
  occupancy() <= BOUND & BOUND < BUFFER_BEATS;

cover "the buffer reaches the bound"
  occupancy() = BOUND;

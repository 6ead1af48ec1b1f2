const
  ADDRESSES: 2;
  VALUES: 2;
  SLOTS: 2;
  DEPTH: 1;
  OUTSTANDING: 2;
  LOCAL_OUTSTANDING: 1;
  BUFFER_BEATS: 3;
  PAUSE_LEVEL: 1;
  GRACE_BEATS: 2;
  SEQUENCES: 2;
  RESETS: 2;
  LANE: 0;
  LOCAL: 1;

type
  source_t: 0..1;
  address_t: scalarset(ADDRESSES);
  value_t: 0..VALUES-1;
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQUENCES-1;
  operation_t: enum { READ, WRITE };
  reply_kind_t: enum { READ_DATA, WRITE_ACK, RESET_MARKER };
  slot_state_t: enum { FREE, WAITING, DONE };
  lane_phase_t: enum { IN_RESET, ASK, READY };

  -- seq and epoch are never seen by the hardware, they only label requests for the checks
  request_t: record
    operation: operation_t;
    address: address_t;
    value: value_t;
    seq: seq_t;
    epoch: boolean;
  end;

  outstanding_t: record
    request: request_t;
    tag: slot_t;
    performed: boolean;
    expect: value_t;
    left_buffer: boolean;
  end;

  requester_t: record
    count: 0..OUTSTANDING;
    entry: array[0..OUTSTANDING-1] of outstanding_t;
    next_seq: seq_t;
    epoch: boolean;
  end;

  beat_t: record
    header: boolean;
    request: request_t;
  end;

  queue_entry_t: record
    request: request_t;
    slot: slot_t;
  end;

  queue_t: record
    count: 0..DEPTH;
    entry: array[0..DEPTH-1] of queue_entry_t;
  end;

  rob_slot_t: record
    state: slot_state_t;
    kind: reply_kind_t;
    value: value_t;
    seq: seq_t;
    epoch: boolean;
  end;

  rob_t: record
    head: slot_t;
    count: 0..SLOTS;
    slot: array[slot_t] of rob_slot_t;
  end;

  local_reply_t: record
    valid: boolean;
    tag: slot_t;
    reply: rob_slot_t;
  end;

var
  requester: array[source_t] of requester_t;
  unsent_data: boolean;
  grace: 0..GRACE_BEATS;
  local_tag: slot_t;

  lane_pin: boolean;
  core_pin: boolean;
  resets_left: 0..RESETS;

  write_reset: boolean;
  accept: boolean;
  buffer: array[0..BUFFER_BEATS-1] of beat_t;
  buffer_count: 0..BUFFER_BEATS;

  lane_reset: boolean;
  lane_phase: lane_phase_t;
  marker_due: boolean;
  marker_placed: boolean;
  partial: request_t;
  partial_valid: boolean;
  resets_seen: 0..3;

  core_reset: boolean;
  local_request: request_t;
  local_request_valid: boolean;
  local_reply: local_reply_t;
  queue: array[source_t] of array[address_t] of queue_t;
  rob: array[source_t] of rob_t;
  memory: array[address_t] of value_t;

function pause(): boolean;
begin
  return lane_reset | lane_phase != READY | marker_due | buffer_count >= PAUSE_LEVEL;
end;

function front_end_running(): boolean;
begin
  return !lane_reset & !core_reset;
end;

function can_allocate(source: source_t; address: address_t): boolean;
begin
  return rob[source].count < SLOTS & queue[source][address].count < DEPTH;
end;

function next_slot(source: source_t): slot_t;
begin
  return (rob[source].head + rob[source].count) % SLOTS;
end;

function ownership_holds(): boolean;
var waiting: 0..SLOTS;
var entries: 0..ADDRESSES*DEPTH;
var owned: array[slot_t] of boolean;
begin
  for source: source_t do
    waiting := 0;
    for slot: slot_t do
      owned[slot] := false;
      if rob[source].slot[slot].state = WAITING then
        waiting := waiting + 1;
      end;
    end;
    entries := 0;
    for bank: address_t do
      for i := 0 to DEPTH-1 do
        if i < queue[source][bank].count then
          alias entry: queue[source][bank].entry[i] do
            alias slot: rob[source].slot[entry.slot] do
              if slot.state != WAITING | slot.seq != entry.request.seq | slot.epoch != entry.request.epoch then
                return false;
              end;
            end;
            if owned[entry.slot] then
              return false;
            end;
            owned[entry.slot] := true;
          end;
          entries := entries + 1;
        end;
      end;
    end;
    if entries != waiting then
      return false;
    end;
  end;
  return true;
end;

function markers(): 0..SLOTS;
var total: 0..SLOTS;
begin
  total := 0;
  for slot: slot_t do
    if rob[LANE].slot[slot].state = DONE then
      if rob[LANE].slot[slot].kind = RESET_MARKER then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

procedure clear_slot(source: source_t; slot: slot_t);
begin
  rob[source].slot[slot].state := FREE;
  undefine rob[source].slot[slot].kind;
  undefine rob[source].slot[slot].value;
  undefine rob[source].slot[slot].seq;
  undefine rob[source].slot[slot].epoch;
end;

procedure clear_rob(source: source_t);
begin
  rob[source].head := 0;
  rob[source].count := 0;
  for slot: slot_t do
    clear_slot(source, slot);
  end;
end;

procedure clear_queues();
begin
  for source: source_t do
    for bank: address_t do
      queue[source][bank].count := 0;
      undefine queue[source][bank].entry;
    end;
  end;
end;

procedure retire_all(source: source_t);
begin
  requester[source].count := 0;
  undefine requester[source].entry;
  requester[source].next_seq := 0;
  requester[source].epoch := !requester[source].epoch;
end;

procedure drop_oldest(source: source_t);
begin
  for i := 0 to OUTSTANDING-2 do
    requester[source].entry[i] := requester[source].entry[i+1];
  end;
  undefine requester[source].entry[OUTSTANDING-1];
  requester[source].count := requester[source].count - 1;
  if requester[source].count = 0 then
    requester[source].next_seq := 0;
  end;
end;

procedure pop_beat();
begin
  for i := 0 to BUFFER_BEATS-2 do
    buffer[i] := buffer[i+1];
  end;
  undefine buffer[BUFFER_BEATS-1];
  buffer_count := buffer_count - 1;
end;

procedure issue(source: source_t; operation: operation_t; address: address_t; var request: request_t);
begin
  request.operation := operation;
  request.address := address;
  if operation = WRITE then
    request.value := source;
  else
    undefine request.value;
  end;
  request.seq := requester[source].next_seq;
  request.epoch := requester[source].epoch;
  requester[source].next_seq := (requester[source].next_seq + 1) % SEQUENCES;

  alias entry: requester[source].entry[requester[source].count] do
    entry.request := request;
    entry.performed := false;
    entry.left_buffer := false;
    undefine entry.expect;
    if source = LOCAL then
      entry.tag := local_tag;
      local_tag := (local_tag + 1) % SLOTS;
    else
      undefine entry.tag;
    end;
  end;
  requester[source].count := requester[source].count + 1;
end;

-- beats that reach the pins while the write side refuses them are lost without a trace
procedure arrive(header: boolean; request: request_t);
begin
  if !write_reset & accept then
    if buffer_count = BUFFER_BEATS then
      error "beat of an obeying sender dropped at a full buffer";
    end;
    buffer[buffer_count].header := header;
    buffer[buffer_count].request := request;
    buffer_count := buffer_count + 1;
  end;
end;

procedure allocate(source: source_t; request: request_t);
var slot: slot_t;
begin
  if request.epoch != requester[source].epoch & (source = LANE | !core_pin) then
    error "request of a retired epoch allocated";
  end;

  slot := next_slot(source);
  if rob[source].slot[slot].state != FREE then
    error "slot allocated while owned";
  end;
  rob[source].slot[slot].state := WAITING;
  rob[source].slot[slot].seq := request.seq;
  rob[source].slot[slot].epoch := request.epoch;
  rob[source].count := rob[source].count + 1;

  alias q: queue[source][request.address] do
    q.entry[q.count].request := request;
    q.entry[q.count].slot := slot;
    q.count := q.count + 1;
  end;

  for i := 0 to OUTSTANDING-1 do
    if i < requester[source].count then
      if requester[source].entry[i].request.seq = request.seq then
        requester[source].entry[i].left_buffer := true;
      end;
    end;
  end;
end;

procedure note_performed(source: source_t; request: request_t; value: value_t);
var found: boolean;
begin
  found := false;
  for i := 0 to OUTSTANDING-1 do
    if i < requester[source].count then
      alias entry: requester[source].entry[i] do
        if entry.request.seq = request.seq & entry.request.epoch = request.epoch then
          if entry.performed then
            error "request performed twice";
          end;
          for j := 0 to OUTSTANDING-1 do
            if j < i then
              if requester[source].entry[j].request.address = request.address & !requester[source].entry[j].performed then
                error "requests of one source to one word performed out of order";
              end;
            end;
          end;
          entry.performed := true;
          if request.operation = READ then
            entry.expect := value;
          end;
          found := true;
        end;
      end;
    end;
  end;

  -- a local request caught between core_rst_n falling and the core entering reset may still be performed
  if !found & (source = LANE | !core_pin) then
    error "retired request performed";
  end;
end;

procedure check_reply(source: source_t; reply: rob_slot_t);
begin
  if requester[source].count = 0 then
    error "reply with nothing outstanding";
  end;
  alias entry: requester[source].entry[0] do
    if entry.request.seq != reply.seq | entry.request.epoch != reply.epoch then
      error "reply out of request order";
    end;
    if !entry.performed then
      error "reply for a request never performed";
    end;
    if entry.request.operation = READ then
      if reply.kind != READ_DATA then
        error "read answered by a status";
      end;
      if reply.value != entry.expect then
        error "read returned other data than the last performed write";
      end;
    else
      if reply.kind != WRITE_ACK then
        error "write answered by data";
      end;
    end;
  end;
  drop_oldest(source);
end;

-- the sender's grace beats are at the pins long before the 16 cycle hold ends, so none is left
procedure leave_lane_reset();
begin
  lane_reset := false;
  lane_phase := ASK;
  grace := 0;
end;

startstate
begin
  for source: source_t do
    requester[source].count := 0;
    undefine requester[source].entry;
    requester[source].next_seq := 0;
    requester[source].epoch := false;
    clear_rob(source);
  end;
  unsent_data := false;
  grace := GRACE_BEATS;
  local_tag := 0;

  lane_pin := false;
  core_pin := false;
  resets_left := RESETS;

  write_reset := false;
  accept := true;
  undefine buffer;
  buffer_count := 0;

  lane_reset := false;
  lane_phase := READY;
  marker_due := false;
  marker_placed := false;
  undefine partial;
  partial_valid := false;
  resets_seen := 0;

  core_reset := false;
  undefine local_request;
  local_request_valid := false;
  undefine local_reply;
  local_reply.valid := false;
  clear_queues();
  for address: address_t do
    memory[address] := 0;
  end;
end;

-- lane sender

ruleset operation: operation_t; address: address_t do
  rule "lane sender sends a header"
    !unsent_data & requester[LANE].count < OUTSTANDING & (!pause() | grace > 0)
  ==>
  var request: request_t;
  begin
    if pause() then
      grace := grace - 1;
    end;
    issue(LANE, operation, address, request);
    arrive(true, request);
    if operation = WRITE then
      unsent_data := true;
    end;
  end;
end;

rule "lane sender sends the data beat"
  unsent_data & (!pause() | grace > 0)
==>
begin
  if pause() then
    grace := grace - 1;
  end;
  arrive(false, requester[LANE].entry[requester[LANE].count - 1].request);
  unsent_data := false;
end;

rule "lane sender sees pause low"
  !pause() & grace < GRACE_BEATS
==>
begin
  grace := GRACE_BEATS;
end;

-- lane front end

rule "lane front end takes a read"
  front_end_running() & buffer_count > 0 & !partial_valid
  & buffer[0].header & buffer[0].request.operation = READ
  & can_allocate(LANE, buffer[0].request.address)
==>
begin
  allocate(LANE, buffer[0].request);
  pop_beat();
end;

rule "lane front end takes a write header"
  front_end_running() & buffer_count > 0 & !partial_valid
  & buffer[0].header & buffer[0].request.operation = WRITE
==>
begin
  partial := buffer[0].request;
  partial_valid := true;
  pop_beat();
end;

rule "lane front end takes the data beat"
  front_end_running() & buffer_count > 0 & partial_valid & !buffer[0].header
  & can_allocate(LANE, partial.address)
==>
begin
  if buffer[0].request.seq != partial.seq then
    error "data beat of another write";
  end;
  allocate(LANE, partial);
  undefine partial;
  partial_valid := false;
  pop_beat();
end;

rule "lane front end sees a beat out of frame"
  front_end_running() & buffer_count > 0 & buffer[0].header = partial_valid
==>
begin
  error "beat out of frame from an obeying sender";
end;

rule "lane front end places the reset marker"
  marker_due & !marker_placed & !core_reset & rob[LANE].count < SLOTS
==>
var slot: slot_t;
begin
  slot := next_slot(LANE);
  rob[LANE].slot[slot].state := DONE;
  rob[LANE].slot[slot].kind := RESET_MARKER;
  rob[LANE].count := rob[LANE].count + 1;
  marker_placed := true;
end;

-- local port

-- local writes only, so that every lane read can return a word written by either source
ruleset address: address_t do
  rule "local request taken"
    !core_pin & !core_reset & !local_request_valid
    & requester[LOCAL].count < LOCAL_OUTSTANDING
  ==>
  var request: request_t;
  begin
    issue(LOCAL, WRITE, address, request);
    local_request := request;
    local_request_valid := true;
  end;
end;

rule "local request enters its bank queue"
  !core_reset & local_request_valid & can_allocate(LOCAL, local_request.address)
==>
begin
  allocate(LOCAL, local_request);
  undefine local_request;
  local_request_valid := false;
end;

-- banks

ruleset source: source_t; bank: address_t do
  rule "bank performs a request"
    !core_reset & queue[source][bank].count > 0
  ==>
  var entry: queue_entry_t;
  begin
    entry := queue[source][bank].entry[0];
    for i := 0 to DEPTH-1 do
      if i < DEPTH-1 then
        queue[source][bank].entry[i] := queue[source][bank].entry[i+1];
      end;
    end;
    undefine queue[source][bank].entry[DEPTH-1];
    queue[source][bank].count := queue[source][bank].count - 1;

    alias slot: rob[source].slot[entry.slot] do
      if slot.state != WAITING | slot.seq != entry.request.seq | slot.epoch != entry.request.epoch then
        error "reply written into a slot that the request does not own";
      end;
      slot.state := DONE;
      if entry.request.operation = WRITE then
        memory[bank] := entry.request.value;
        slot.kind := WRITE_ACK;
      else
        slot.kind := READ_DATA;
        slot.value := memory[bank];
      end;
    end;

    note_performed(source, entry.request, memory[bank]);
  end;
end;

-- release

-- the marker leaves as soon as it reaches the head, also while the lane is still in reset
rule "lane reply leaves"
  !core_reset & rob[LANE].slot[rob[LANE].head].state = DONE
==>
begin
  alias slot: rob[LANE].slot[rob[LANE].head] do
    if slot.kind = RESET_MARKER then
      if resets_seen = 0 then
        error "reset marker without a reset";
      end;
      for i := 0 to OUTSTANDING-1 do
        if i < requester[LANE].count then
          if requester[LANE].entry[i].left_buffer then
            error "request that left the buffer has no reply before the marker";
          end;
        end;
      end;
      retire_all(LANE);
      unsent_data := false;
      resets_seen := 0;
      marker_due := false;
      marker_placed := false;
    else
      check_reply(LANE, slot);
    end;
  end;

  clear_slot(LANE, rob[LANE].head);
  rob[LANE].head := (rob[LANE].head + 1) % SLOTS;
  rob[LANE].count := rob[LANE].count - 1;
end;

rule "local reply register loads"
  !core_reset & !local_reply.valid & rob[LOCAL].slot[rob[LOCAL].head].state = DONE
==>
begin
  local_reply.valid := true;
  local_reply.tag := rob[LOCAL].head;
  local_reply.reply := rob[LOCAL].slot[rob[LOCAL].head];

  clear_slot(LOCAL, rob[LOCAL].head);
  rob[LOCAL].head := (rob[LOCAL].head + 1) % SLOTS;
  rob[LOCAL].count := rob[LOCAL].count - 1;
end;

-- the local requester holds lp_rsp_ready low while core_rst_n is low
rule "local requester takes the reply"
  local_reply.valid & !core_pin
==>
begin
  if requester[LOCAL].count > 0 then
    if requester[LOCAL].entry[0].tag != local_reply.tag then
      error "local reply with the wrong slot tag";
    end;
  end;
  check_reply(LOCAL, local_reply.reply);
  undefine local_reply;
  local_reply.valid := false;
end;

-- lane reset

rule "lane reset asserted"
  !lane_pin & resets_left > 0
==>
begin
  lane_pin := true;
  resets_left := resets_left - 1;
end;

rule "lane write side enters reset"
  (lane_pin | core_pin) & !write_reset
==>
begin
  write_reset := true;
  accept := false;
  undefine buffer;
  buffer_count := 0;
end;

rule "lane core side enters reset"
  lane_pin & !lane_reset
==>
begin
  lane_reset := true;
  lane_phase := IN_RESET;
  undefine partial;
  partial_valid := false;
  marker_due := true;
  if resets_seen < 3 then
    resets_seen := resets_seen + 1;
  end;
end;

-- every synchronizer sees a reset that is held for 8 cycles of each clock
rule "lane reset released"
  lane_pin & write_reset & lane_reset
==>
begin
  lane_pin := false;
end;

rule "lane write side leaves reset"
  !lane_pin & !core_pin & write_reset
==>
begin
  write_reset := false;
end;

rule "lane core side leaves reset"
  !lane_pin & !core_reset & lane_reset
==>
begin
  leave_lane_reset();
end;

-- the accept flag is set and acknowledged while pause is still high, so the sender sees no difference
rule "lane write side accepts"
  lane_phase = ASK & !write_reset
==>
begin
  accept := true;
  lane_phase := READY;
end;

-- core reset

-- the local requester shares core_rst_n and drops everything it has outstanding
rule "core reset asserted"
  !core_pin & resets_left > 0
==>
begin
  core_pin := true;
  resets_left := resets_left - 1;
  retire_all(LOCAL);
  local_tag := 0;
end;

rule "core enters reset"
  core_pin & !core_reset
==>
begin
  core_reset := true;
  clear_queues();
  for source: source_t do
    clear_rob(source);
  end;
  undefine local_request;
  local_request_valid := false;
  undefine local_reply;
  local_reply.valid := false;

  lane_reset := true;
  lane_phase := IN_RESET;
  undefine partial;
  partial_valid := false;
  marker_due := true;
  marker_placed := false;
  if resets_seen < 3 then
    resets_seen := resets_seen + 1;
  end;

  -- lane requests inside the core are lost and are retired at the marker
  for i := 0 to OUTSTANDING-1 do
    if i < requester[LANE].count then
      requester[LANE].entry[i].left_buffer := false;
    end;
  end;
end;

rule "core reset released"
  core_pin & core_reset & write_reset
==>
begin
  core_pin := false;
end;

rule "core leaves reset"
  !core_pin & core_reset
==>
begin
  core_reset := false;
  if !lane_pin then
    leave_lane_reset();
  end;
end;

rule "no further resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- checks

invariant "reorder buffer holds exactly its allocated slots"
  forall source: source_t do
    forall slot: slot_t do
      (rob[source].slot[slot].state != FREE)
        = (((slot + SLOTS - rob[source].head) % SLOTS) < rob[source].count)
    end
  end;

invariant "each waiting slot is owned by exactly one queue entry"
  ownership_holds();

invariant "at most one reset marker, and only while one is placed"
  markers() = (marker_placed ? 1 : 0);

invariant "the local requester tags follow the slots"
  !core_pin & !core_reset ->
    local_tag = (rob[LOCAL].head + rob[LOCAL].count + (local_request_valid ? 1 : 0)) % SLOTS;

liveness "every request is answered or retired and the lane runs again"
  resets_left = 0
  & requester[LANE].count = 0 & requester[LOCAL].count = 0
  & !unsent_data & !pause() & !core_reset;

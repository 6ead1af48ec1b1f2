const
  SOURCES: 2;
  BANKS: 2;
  DEPTH: 2;
  SLOTS: 2;
  LOCAL: SOURCES-1;
  IDLE: 0;
  MARKER: BANKS+1;
  INPUTS: (BANKS+2)*(BANKS+2);

type
  source_t: 0..SOURCES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  input_t: 0..BANKS+1;

  tagged_t: record
    valid: boolean;
    slot: slot_t;
  end;

  hash_t: record
    valid: boolean;
    bank: bank_t;
    slot: slot_t;
  end;

  queue_t: record
    count: 0..DEPTH;
    slot: array[0..DEPTH-1] of slot_t;
  end;

  access_t: record
    valid: boolean;
    source: source_t;
    slot: slot_t;
  end;

  -- valid and marker are the flops, written is the macro word seen by the checks only
  rob_t: record
    head: slot_t;
    count: 0..SLOTS;
    valid: array[slot_t] of boolean;
    marker: array[slot_t] of boolean;
    written: array[slot_t] of boolean;
  end;

var
  hash: array[source_t] of hash_t;
  queue: array[source_t] of array[bank_t] of queue_t;
  order: source_t;
  pointer: array[source_t] of bank_t;
  access: array[bank_t] of access_t;
  crossbar: array[source_t] of tagged_t;
  rob: array[source_t] of rob_t;
  read: array[source_t] of tagged_t;
  output: array[source_t] of tagged_t;
  expected: array[source_t] of slot_t;

procedure clear_tagged(var register: tagged_t);
begin
  register.valid := false;
  undefine register.slot;
end;

procedure load_output(source: source_t; slot: slot_t);
begin
  if slot != expected[source] then
    error "reply released out of request order";
  end;
  output[source].valid := true;
  output[source].slot := slot;
  expected[source] := (expected[source] + 1) % SLOTS;
end;

procedure free_head(source: source_t);
begin
  alias r: rob[source] do
    r.valid[r.head] := false;
    r.marker[r.head] := false;
    r.written[r.head] := false;
    r.head := (r.head + 1) % SLOTS;
    r.count := r.count - 1;
  end;
end;

procedure release(source: source_t; ready: boolean);
var output_free: boolean;
var read_slot: slot_t;
var read_issued: boolean;
var bypassed: boolean;
begin
  alias r: rob[source] do

    -- output register
    if source = LOCAL then
      if output[source].valid & ready then
        clear_tagged(output[source]);
      end;
      output_free := !output[source].valid;
    else
      clear_tagged(output[source]);
      output_free := true;
    end;

    -- head bypass, planted fault: taken while the macro read of the older head is still on its way out
    bypassed := false;
    if crossbar[source].valid & crossbar[source].slot = r.head & !r.valid[r.head]
       & output_free then
      r.written[r.head] := true;
      load_output(source, r.head);
      free_head(source);
      clear_tagged(crossbar[source]);
      output_free := false;
      bypassed := true;
    end;

    -- macro read data into the output register
    if read[source].valid & output_free then
      load_output(source, read[source].slot);
      clear_tagged(read[source]);
    end;

    -- one-cycle release loop, which moves the head by one at most
    read_issued := false;
    if r.valid[r.head] & !read[source].valid & !bypassed then
      read_slot := r.head;
      read_issued := true;
      read[source].valid := true;
      read[source].slot := r.head;
      if !r.written[r.head] & !r.marker[r.head] then
        error "slot read before its data was written";
      end;
      free_head(source);
    end;

    -- crossbar register into the reorder buffer
    if crossbar[source].valid then
      alias slot: crossbar[source].slot do
        if read_issued then
          if slot = read_slot then
            error "slot read and written in the same cycle";
          end;
        end;
        if r.valid[slot] | r.written[slot] | ((slot + SLOTS - r.head) % SLOTS) >= r.count then
          error "reply written into a slot that its request does not own";
        end;
        r.written[slot] := true;
        r.valid[slot] := true;
      end;
      clear_tagged(crossbar[source]);
    end;
  end;
end;

-- pointer[] moves past the bank that was granted
procedure allocate();
var requested: array[source_t] of array[bank_t] of boolean;
var taken: array[bank_t] of boolean;
var granted: array[source_t] of boolean;
var source: source_t;
var bank: bank_t;
begin
  for s: source_t do
    granted[s] := false;
    for b: bank_t do
      requested[s][b] := queue[s][b].count > 0;
    end;
  end;
  for b: bank_t do
    taken[b] := false;
    access[b].valid := false;
    undefine access[b].source;
    undefine access[b].slot;
  end;

  for k := 0 to SOURCES-1 do
    source := (order + k) % SOURCES;
    for j := 0 to BANKS-1 do
      bank := (pointer[source] + j) % BANKS;
      if !granted[source] & requested[source][bank] & !taken[bank] then
        granted[source] := true;
        taken[bank] := true;
        access[bank].valid := true;
        access[bank].source := source;
        access[bank].slot := queue[source][bank].slot[0];
        pointer[source] := (bank + 1) % BANKS;
        alias q: queue[source][bank] do
          for i := 0 to DEPTH-1 do
            if i + 1 < q.count then
              q.slot[i] := q.slot[i+1];
            else
              undefine q.slot[i];
            end;
          end;
          q.count := q.count - 1;
        end;
      end;
    end;
  end;
  order := (order + 1) % SOURCES;

  -- checks on the grants
  for s: source_t do
    if !granted[s] then
      for b: bank_t do
        if requested[s][b] & !taken[b] then
          error "allocation is not maximal";
        end;
      end;
    end;
  end;
end;

function pipeline_empty(): boolean;
begin
  for s: source_t do
    if hash[s].valid | crossbar[s].valid | read[s].valid | output[s].valid | rob[s].count > 0 then
      return false;
    end;
    for b: bank_t do
      if queue[s][b].count > 0 then
        return false;
      end;
    end;
  end;
  for b: bank_t do
    if access[b].valid then
      return false;
    end;
  end;
  return true;
end;

function takes(source: source_t; input: input_t): boolean;
begin
  if input = IDLE then
    return true;
  end;
  if rob[source].count = SLOTS then
    return false;
  end;
  if input = MARKER then
    return source != LOCAL;
  end;
  return !hash[source].valid | queue[source][hash[source].bank].count < DEPTH;
end;

startstate
begin
  for s: source_t do
    hash[s].valid := false;
    undefine hash[s].bank;
    undefine hash[s].slot;
    for b: bank_t do
      queue[s][b].count := 0;
      undefine queue[s][b].slot;
    end;
    pointer[s] := 0;
    clear_tagged(crossbar[s]);
    rob[s].head := 0;
    rob[s].count := 0;
    for slot: slot_t do
      rob[s].valid[slot] := false;
      rob[s].marker[slot] := false;
      rob[s].written[slot] := false;
    end;
    clear_tagged(read[s]);
    clear_tagged(output[s]);
    expected[s] := 0;
  end;
  order := 0;
  for b: bank_t do
    access[b].valid := false;
    undefine access[b].source;
    undefine access[b].slot;
  end;
end;

function input_of(inputs: 0..INPUTS-1; source: source_t): input_t;
var code: 0..INPUTS-1;
begin
  code := inputs;
  for s: source_t do
    if s < source then
      code := code / (BANKS+2);
    end;
  end;
  return code % (BANKS+2);
end;

function all_taken(inputs: 0..INPUTS-1): boolean;
begin
  for s: source_t do
    if !takes(s, input_of(inputs, s)) then
      return false;
    end;
  end;
  return true;
end;

-- each source's input is IDLE, a request for bank input-1, or a reset marker (lanes only)
-- inputs that the front end would refuse are left out, as they repeat the idle input
ruleset inputs: 0..INPUTS-1; ready: boolean do
  rule "core_clk edge"
    all_taken(inputs) & (ready | output[LOCAL].valid)
  ==>
  var rob_count: array[source_t] of 0..SLOTS;
  var queue_count: array[source_t] of array[bank_t] of 0..DEPTH;
  var input: input_t;
  var slot: slot_t;
  begin
    -- allocation decisions use the flop values of this cycle
    for s: source_t do
      rob_count[s] := rob[s].count;
      for b: bank_t do
        queue_count[s][b] := queue[s][b].count;
      end;
    end;

    -- cycle 5, reorder buffer and output register
    for s: source_t do
      release(s, ready);
    end;

    -- cycle 4, crossbar register
    for b: bank_t do
      if access[b].valid then
        if crossbar[access[b].source].valid then
          error "two banks answer one source in one cycle";
        end;
        crossbar[access[b].source].valid := true;
        crossbar[access[b].source].slot := access[b].slot;
      end;
    end;

    -- cycle 3, allocator and SRAM pins
    allocate();

    -- cycle 2, hash register into its bank queue
    for s: source_t do
      if hash[s].valid then
        if queue_count[s][hash[s].bank] < DEPTH then
          alias q: queue[s][hash[s].bank] do
            q.slot[q.count] := hash[s].slot;
            q.count := q.count + 1;
          end;
          hash[s].valid := false;
          undefine hash[s].bank;
          undefine hash[s].slot;
        end;
      end;
    end;

    -- cycle 1, slot allocation and hash register
    for s: source_t do
      input := input_of(inputs, s);
      if input != IDLE then
        if rob_count[s] = SLOTS | (input != MARKER & hash[s].valid) then
          error "front end took a request that it must refuse";
        end;
        slot := (rob[s].head + rob[s].count) % SLOTS;
        if rob[s].valid[slot] | rob[s].written[slot] then
          error "slot allocated while owned";
        end;
        rob[s].count := rob[s].count + 1;
        if input = MARKER then
          rob[s].valid[slot] := true;
          rob[s].marker[slot] := true;
        else
          hash[s].valid := true;
          hash[s].bank := input - 1;
          hash[s].slot := slot;
        end;
      end;
    end;
  end;
end;

invariant "reorder buffer count covers every slot in flight"
  forall s: source_t do
    rob[s].count <= SLOTS
    & (hash[s].valid -> ((hash[s].slot + SLOTS - rob[s].head) % SLOTS) < rob[s].count)
  end;

liveness "pipeline drains"
  pipeline_empty();

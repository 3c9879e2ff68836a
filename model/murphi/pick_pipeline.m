-- Scheduler, staging space and framer pipeline, one rule per link cycle.
-- One TLP is written and one picked per cycle (ENDS_PER_BEAT cut to 1),
-- queues hold 2 descriptors, the staging regions 2 (NP) and 4 (P/Cpl) units,
-- and header credits use a 3-bit field. The partner returns NP credit only
-- after it has received every posted TLP written so far, the case that
-- deadlocks a single shared region.

const
  RECORDS : 6;
  NP_SPACE : 2;
  PC_SPACE : 4;
  QUEUE : 2;
  CREDIT_MOD : 8;
  START_CREDIT : 1;

type
  class_t : enum { P, NP, CPL };
  record_t : 0..RECORDS;
  size_t : 1..2;
  credit_t : 0..CREDIT_MOD-1;
  desc_t : record
    id : 0..RECORDS-1;           -- record order
    size : size_t;
    pcount : 0..RECORDS;         -- posted records written before this one
  end;
  queue_t : record
    entry : array [0..QUEUE-1] of desc_t;
    count : 0..QUEUE;
  end;
  ring_t : record                -- a staging region, freed in write order
    entry : array [0..3] of desc_t;
    fetched : array [0..3] of boolean;
    count : 0..4;
    used : 0..PC_SPACE;
  end;

var
  written : record_t;
  p_written : 0..RECORDS;
  class_of : array [0..RECORDS-1] of class_t;
  queue : array [class_t] of queue_t;
  np_ring : ring_t;
  pc_ring : ring_t;
  p_released : 0..RECORDS;
  released : array [0..RECORDS-1] of boolean;
  limit : array [class_t] of credit_t;
  consumed : array [class_t] of credit_t;
  pick_valid : boolean;          -- pick register
  pick : desc_t;
  pick_class : class_t;
  fetch_valid : boolean;         -- fetch register
  fetch : desc_t;
  fetch_class : class_t;
  p_received : 0..RECORDS;       -- link partner
  granted : array [class_t] of 0..RECORDS + START_CREDIT;
  received : array [class_t] of 0..RECORDS;
  idle_phase : boolean;          -- toggles once all is sent, so that only a stuck state stutters

function credit_ok(c : class_t) : boolean;
var
  margin : 0..3 * CREDIT_MOD;
begin
  margin := limit[c] + CREDIT_MOD;
  margin := margin - consumed[c] - 1;
  return (margin % CREDIT_MOD) <= CREDIT_MOD / 2;
end;

function ring_space(c : class_t) : 0..PC_SPACE;
begin
  if c = NP then
    return NP_SPACE - np_ring.used;
  else
    return PC_SPACE - pc_ring.used;
  end;
end;

procedure ring_add(var r : ring_t; d : desc_t);
begin
  r.entry[r.count] := d;
  r.fetched[r.count] := false;
  r.count := r.count + 1;
  r.used := r.used + d.size;
end;

procedure ring_fetched(var r : ring_t; id : 0..RECORDS-1);
begin
  for i : 0..3 do
    if i < r.count then
      if r.entry[i].id = id then
        r.fetched[i] := true;
      end;
    end;
  end;
  -- free from the oldest while fetched
  while r.count > 0 & r.fetched[0] do
    r.used := r.used - r.entry[0].size;
    for i : 0..2 do
      r.entry[i] := r.entry[i+1];
      r.fetched[i] := r.fetched[i+1];
    end;
    undefine r.entry[3];
    r.fetched[3] := false;
    r.count := r.count - 1;
  end;
end;

function eligible(c : class_t) : boolean;
begin
  if queue[c].count = 0 then
    return false;
  end;
  if !credit_ok(c) then
    return false;
  end;
  -- every posted TLP written before it has gone; a P may have passed it, so
  -- the released count can be ahead of PCOUNT, never compare for equality
  if c != P & p_released < queue[c].entry[0].pcount then
    return false;
  end;
  return true;
end;

procedure pop(c : class_t);
begin
  queue[c].entry[0] := queue[c].entry[1];
  undefine queue[c].entry[1];
  queue[c].count := queue[c].count - 1;
end;

startstate "reset"
  written := 0;
  p_written := 0;
  undefine class_of;
  for c : class_t do
    queue[c].count := 0;
    undefine queue[c].entry;
    limit[c] := START_CREDIT;
    consumed[c] := 0;
    granted[c] := 0;
    received[c] := 0;
  end;
  limit[NP] := 0;
  np_ring.count := 0;
  np_ring.used := 0;
  undefine np_ring.entry;
  for i : 0..3 do np_ring.fetched[i] := false; end;
  pc_ring.count := 0;
  pc_ring.used := 0;
  undefine pc_ring.entry;
  for i : 0..3 do pc_ring.fetched[i] := false; end;
  p_released := 0;
  for i : 0..RECORDS-1 do released[i] := false; end;
  pick_valid := false;
  undefine pick;
  undefine pick_class;
  fetch_valid := false;
  undefine fetch;
  undefine fetch_class;
  p_received := 0;
  idle_phase := false;
end;

ruleset new_class : class_t; new_size : size_t; fc : 0..3 do
rule "link cycle"
  written < RECORDS | pick_valid | fetch_valid
  | queue[P].count + queue[NP].count + queue[CPL].count > 0
==>
var
  d : desc_t;
  best : class_t;
  found : boolean;
  fc_class : class_t;
begin
  -- TX: the fetched TLP leaves, the partner receives it
  if fetch_valid then
    received[fetch_class] := received[fetch_class] + 1;
    if fetch_class = P then
      p_received := p_received + 1;
    end;
  end;

  -- FETCH: the picked TLP is read and its staging words freed in write order
  fetch_valid := pick_valid;
  if pick_valid then
    fetch := pick;
    fetch_class := pick_class;
    if pick_class = NP then
      ring_fetched(np_ring, pick.id);
    else
      ring_fetched(pc_ring, pick.id);
    end;
  else
    undefine fetch;
    undefine fetch_class;
  end;

  -- PICK: oldest eligible head, then debit
  found := false;
  for c : class_t do
    if eligible(c) then
      if !found then
        best := c;
        found := true;
      elsif queue[c].entry[0].id < queue[best].entry[0].id then
        best := c;
      end;
    end;
  end;
  pick_valid := found;
  if found then
    pick := queue[best].entry[0];
    pick_class := best;
    for i : 0..RECORDS-1 do
      if i < pick.id & !released[i] & class_of[i] = P then
        assert (best = P) "NP or Cpl passed an older posted TLP";
      end;
      if i < pick.id & class_of[i] = best then
        assert (released[i]) "TLP passed an older one of its class";
      end;
    end;
    released[pick.id] := true;
    consumed[best] := (consumed[best] + 1) % CREDIT_MOD;
    if best = P then
      p_released := p_released + 1;
    end;
    pop(best);
  else
    undefine pick;
    undefine pick_class;
  end;

  -- WRITE: the stage writer places a new TLP when its region and queue have room
  if written < RECORDS & ring_space(new_class) >= new_size & queue[new_class].count < QUEUE then
    d.id := written;
    d.size := new_size;
    d.pcount := p_written;
    class_of[written] := new_class;
    if new_class = NP then
      ring_add(np_ring, d);
    else
      ring_add(pc_ring, d);
    end;
    queue[new_class].entry[queue[new_class].count] := d;
    queue[new_class].count := queue[new_class].count + 1;
    written := written + 1;
    if new_class = P then
      p_written := p_written + 1;
    end;
  end;

  -- UPDATEFC: the partner grants one more credit of a class it has drained;
  -- NP credit only once every posted TLP written has arrived
  if fc < 3 then
    switch fc
    case 0: fc_class := P;
    case 1: fc_class := NP;
    else fc_class := CPL;
    end;
    if fc_class = NP then
      if granted[NP] < received[NP] + START_CREDIT & p_received = p_written then
        granted[NP] := granted[NP] + 1;
        limit[NP] := (limit[NP] + 1) % CREDIT_MOD;
      end;
    elsif granted[fc_class] < received[fc_class] then
      granted[fc_class] := granted[fc_class] + 1;
      limit[fc_class] := (limit[fc_class] + 1) % CREDIT_MOD;
    end;
  end;
end;
end;

rule "all sent"
  written = RECORDS & !pick_valid & !fetch_valid
  & queue[P].count + queue[NP].count + queue[CPL].count = 0
==>
begin
  idle_phase := !idle_phase;
end;

invariant "staging within its regions"
  np_ring.used <= NP_SPACE & pc_ring.used <= PC_SPACE;

-- Europa-TAG miss queue, victim slots and command channels, one bank and one set

const
  WAYS: 1;
  LINES: 3;
  SECTORS: 2;
  REQUESTS: 3;
  ENTRIES: 2;
  SLOTS: 1;
  RESETS: 1;
  MAX_VERSION: REQUESTS + 1;
  DC_QUEUE_DEPTH: ENTRIES + SLOTS + REQUESTS;

  -- Ordering rules, all true in the design. The hole runs set one false at a
  -- time and expect the checker to fail.
  RULE1_YOUNGEST: true;
  RULE2_BY_LOCATION: true;
  RULE3_READ_WAITS: true;
  RULE4_SKIP_DRAINING: true;
  RULE4_WAKE_ON_UPDATE: true;
  RULE5_SLOT_WAIT: true;
  PROBE_WAITS_DRAIN: true;
  FILL_AFTER_DEMAND: true;
  READY_AFTER_OLD: true;
  FILL_AFTER_READ: true;

type
  way_t: scalarset(WAYS);
  line_t: scalarset(LINES);
  sector_t: scalarset(SECTORS);
  entry_t: scalarset(ENTRIES);
  slot_t: scalarset(SLOTS);
  req_t: 0..REQUESTS - 1;
  count_t: 0..REQUESTS;
  version_t: 0..MAX_VERSION;

  -- data names its own line, so data of another line is never taken as current
  data_t: record
    line: line_t;
    version: version_t;
  end;

  op_t: enum {READ, WRITE, PROBE, INVALIDATE};
  sector_state_t: enum {INVALID, CLEAN, DIRTY, PENDING};

  way_rec: record
    line: line_t;
    state: array [sector_t] of sector_state_t;
  end;

  req_rec: record
    state: enum {R_IDLE, R_QUEUED, R_ENTRY, R_DONE, R_DROPPED};
    line: line_t;
    sector: sector_t;
    op: op_t;
  end;

  action_t: enum {A_WAIT, A_SENT, A_DONE};

  entry_rec: record
    state: enum {E_FREE, E_LINK, E_WAY, E_SLOT, E_DRAIN, E_FILL, E_LOOKUP};
    request: req_t;
    link: entry_t;
    way: way_t;
    victim: slot_t;
    memory_read: action_t;
    fill: action_t;
    found: boolean;
  end;

  -- undrained sector of a slot: dirty, drain read out, read out, memory write out
  slot_sector_t: enum {V_NONE, V_DIRTY, V_DRAIN, V_READ, V_WRITE};

  slot_rec: record
    busy: boolean;
    way: way_t;
    line: line_t;
    sectors: array [sector_t] of slot_sector_t;
    data: array [sector_t] of data_t;
  end;

  -- C_SENT: accepted by the controller, C_DONE: carried out, completion on its way
  command_t: enum {C_IDLE, C_SENT, C_DONE};

  dc_rec: record
    state: command_t;
    stale: boolean;
    sector: sector_t;
    data: data_t;
  end;

  mc_rec: record
    state: command_t;
    stale: boolean;
    write: boolean;
    line: line_t;
    sector: sector_t;
    data: data_t;
  end;

  kind_t: enum {K_FILL, K_DRAIN, K_DEMAND_READ, K_DEMAND_WRITE};

  dc_command: record
    kind: kind_t;
    entry: entry_t;
    slot: slot_t;
    way: way_t;
    sector: sector_t;
    data: data_t;
  end;

  outcome_t: enum {O_NONE, O_LINK, O_HIT_READ, O_HIT_WRITE, O_PROBE_HIT,
                   O_INVALIDATE_CLEAN, O_INVALIDATE_DIRTY, O_WAIT_SLOT, O_WAIT_DRAIN, O_MISS,
                   O_WAIT_WAY, O_ALLOC, O_EVICT};

var
  tags: array [way_t] of way_rec;
  dc_data: array [way_t] of array [sector_t] of data_t;
  memory: array [line_t] of array [sector_t] of data_t;
  latest: array [line_t] of array [sector_t] of data_t;
  req: array [req_t] of req_rec;
  accepted: count_t;
  resets: 0..RESETS;
  reset_accepted: count_t;
  entries: array [entry_t] of entry_rec;
  slots: array [slot_t] of slot_rec;
  dc_entry: array [entry_t] of dc_rec;
  dc_slot: array [slot_t] of dc_rec;
  mc_entry: array [entry_t] of mc_rec;
  mc_slot: array [slot_t] of mc_rec;
  -- memory data held by the DRAM-cache controller for the fill of each tag
  fill_buffer: array [entry_t] of data_t;
  fill_buffer_valid: array [entry_t] of boolean;
  -- commands accepted by the DRAM-cache controller, in acceptance order
  dc_queue: record
    count: 0..DC_QUEUE_DEPTH;
    item: array [0..DC_QUEUE_DEPTH - 1] of dc_command;
  end;
  -- demand commands not yet sent
  demand: record
    count: 0..REQUESTS;
    item: array [0..REQUESTS - 1] of dc_command;
  end;
  stale_completions: 0..2 * (ENTRIES + SLOTS);

-- Queries

function way_of(l: line_t; var w: way_t): boolean;
begin
  for x: way_t do
    if !isundefined(tags[x].line) then
      if tags[x].line = l then
        w := x;
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function slot_holds(l: line_t; s: sector_t): boolean;
begin
  return exists v: slot_t do
    slots[v].busy & slots[v].line = l & slots[v].sectors[s] != V_NONE
  endexists;
end;

function has_dirty(w: way_t): boolean;
begin
  return exists s: sector_t do tags[w].state[s] = DIRTY endexists;
end;

function eligible(w: way_t): boolean;
begin
  if exists s: sector_t do tags[w].state[s] = PENDING endexists then
    return false;
  endif;
  if RULE4_SKIP_DRAINING then
    if exists v: slot_t do
      slots[v].busy & slots[v].way = w &
      exists s: sector_t do slots[v].sectors[s] != V_NONE endexists
    endexists then
      return false;
    endif;
  endif;
  return true;
end;

-- rule 2: the location still holds a victim's sector not yet read out
function location_undrained(w: way_t; s: sector_t): boolean;
begin
  return exists v: slot_t do
    slots[v].busy & slots[v].way = w & (slots[v].sectors[s] = V_DIRTY | slots[v].sectors[s] = V_DRAIN)
  endexists;
end;

function slot_free(): boolean;
begin
  return exists v: slot_t do !slots[v].busy endexists;
end;

function entry_free(): boolean;
begin
  return exists e: entry_t do entries[e].state = E_FREE endexists;
end;

function live(e: entry_t): boolean;
begin
  return entries[e].state != E_FREE;
end;

-- an entry that holds a sector for rule 1
function holds(e: entry_t; l: line_t; s: sector_t): boolean;
begin
  if !live(e) then
    return false;
  endif;
  if !RULE1_YOUNGEST & (entries[e].state = E_LINK | entries[e].state = E_LOOKUP) then
    return false;
  endif;
  return req[entries[e].request].line = l & req[entries[e].request].sector = s;
end;

function sector_held(l: line_t; s: sector_t): boolean;
begin
  return exists e: entry_t do holds(e, l, s) endexists;
end;

function youngest(l: line_t; s: sector_t): entry_t;
var
  best: entry_t;
  found: boolean;
begin
  found := false;
  for e: entry_t do
    if holds(e, l, s) then
      if !found then
        best := e;
        found := true;
      elsif entries[e].request > entries[best].request then
        best := e;
      endif;
    endif;
  endfor;
  assert found "youngest of an unheld sector";
  return best;
end;

function old_commands(): boolean;
begin
  return (exists e: entry_t do dc_entry[e].stale | mc_entry[e].stale endexists) |
         (exists v: slot_t do dc_slot[v].stale | mc_slot[v].stale endexists);
end;

-- value that the slice's state names as the current copy of a location
function location_value(w: way_t; s: sector_t): data_t;
var
  d: data_t;
begin
  d := dc_data[w][s];
  for i: 0..DC_QUEUE_DEPTH - 1 do
    if i < dc_queue.count then
      if dc_queue.item[i].kind = K_DEMAND_WRITE & dc_queue.item[i].way = w & dc_queue.item[i].sector = s then
        d := dc_queue.item[i].data;
      endif;
    endif;
  endfor;
  for i: 0..REQUESTS - 1 do
    if i < demand.count then
      if demand.item[i].kind = K_DEMAND_WRITE & demand.item[i].way = w & demand.item[i].sector = s then
        d := demand.item[i].data;
      endif;
    endif;
  endfor;
  return d;
end;

-- value that the slice's state names as the current copy of a sector
function held_value(l: line_t; s: sector_t): data_t;
var
  w: way_t;
begin
  if way_of(l, w) then
    if tags[w].state[s] = CLEAN | tags[w].state[s] = DIRTY then
      return location_value(w, s);
    endif;
  endif;
  for v: slot_t do
    if slots[v].busy & slots[v].line = l & slots[v].sectors[s] != V_NONE then
      switch slots[v].sectors[s]
      case V_DIRTY:
        return location_value(slots[v].way, s);
      case V_DRAIN:
        if dc_slot[v].state = C_SENT then
          return location_value(slots[v].way, s);
        endif;
        return dc_slot[v].data;
      case V_READ:
        return slots[v].data[s];
      case V_WRITE:
        if mc_slot[v].state = C_SENT then
          return mc_slot[v].data;
        endif;
        return memory[l][s];
      endswitch;
    endif;
  endfor;
  for v: slot_t do
    if mc_slot[v].state = C_SENT & mc_slot[v].line = l & mc_slot[v].sector = s then
      return mc_slot[v].data;
    endif;
  endfor;
  return memory[l][s];
end;

function current(l: line_t; s: sector_t): boolean;
var
  d: data_t;
begin
  d := held_value(l, s);
  return d = latest[l][s];
end;

-- Actions

procedure send_demand(k: kind_t; w: way_t; s: sector_t; d: data_t);
begin
  demand.item[demand.count].kind := k;
  demand.item[demand.count].way := w;
  demand.item[demand.count].sector := s;
  demand.item[demand.count].data := d;
  demand.count := demand.count + 1;
end;

procedure dc_queue_push(item: dc_command);
begin
  assert dc_queue.count < DC_QUEUE_DEPTH "DRAM-cache queue overflow";
  dc_queue.item[dc_queue.count] := item;
  dc_queue.count := dc_queue.count + 1;
end;

procedure dc_queue_remove(i: 0..DC_QUEUE_DEPTH - 1);
begin
  for j: 0..DC_QUEUE_DEPTH - 2 do
    if j >= i & j + 1 < dc_queue.count then
      dc_queue.item[j] := dc_queue.item[j + 1];
    endif;
  endfor;
  undefine dc_queue.item[dc_queue.count - 1];
  dc_queue.count := dc_queue.count - 1;
end;

procedure respond(r: req_t);
var
  l: line_t;
  s: sector_t;
begin
  l := req[r].line;
  s := req[r].sector;

  -- acceptance order per sector
  for r2: req_t do
    if r2 < r & (req[r2].state = R_QUEUED | req[r2].state = R_ENTRY) then
      if req[r2].line = l & req[r2].sector = s then
        error "requests to one sector respond out of acceptance order";
      endif;
    endif;
  endfor;

  req[r].state := R_DONE;
  undefine req[r].line;
  undefine req[r].sector;
  undefine req[r].op;
end;

-- a probe or invalidate that reports the sector absent leaves memory current
procedure respond_absent(r: req_t);
begin
  if memory[req[r].line][req[r].sector] != latest[req[r].line][req[r].sector] then
    error "sector reported absent while memory is stale";
  endif;
  respond(r);
end;

procedure free_entry(e: entry_t; fill_done: boolean);
var
  waiters: 0..ENTRIES;
begin
  waiters := 0;
  for x: entry_t do
    if entries[x].state = E_LINK then
      if entries[x].link = e then
        entries[x].state := E_LOOKUP;
        undefine entries[x].link;
        waiters := waiters + 1;
      endif;
    endif;
  endfor;
  if RULE1_YOUNGEST then
    assert waiters <= 1 "two entries linked to one";
  endif;
  if fill_done then
    for x: entry_t do
      if entries[x].state = E_WAY then
        entries[x].state := E_LOOKUP;
      endif;
    endfor;
  endif;
  undefine entries[e];
  entries[e].state := E_FREE;
end;

function classify(r: req_t; is_new: boolean; victim_way: way_t): outcome_t;
var
  l: line_t;
  s: sector_t;
  w: way_t;
begin
  l := req[r].line;
  s := req[r].sector;
  if is_new & sector_held(l, s) then
    return O_LINK;
  endif;

  if way_of(l, w) then
    if tags[w].state[s] = PENDING then
      error "lookup finds its sector fill pending";
    endif;
    if tags[w].state[s] = CLEAN | tags[w].state[s] = DIRTY then
      switch req[r].op
      case READ: return O_HIT_READ;
      case WRITE: return O_HIT_WRITE;
      case PROBE: return O_PROBE_HIT;
      case INVALIDATE:
        if tags[w].state[s] = CLEAN then
          return O_INVALIDATE_CLEAN;
        elsif slot_free() | !RULE5_SLOT_WAIT then
          return O_INVALIDATE_DIRTY;
        else
          return O_WAIT_SLOT;
        endif;
      endswitch;
    endif;
  endif;

  if req[r].op = PROBE | req[r].op = INVALIDATE then
    if slot_holds(l, s) & PROBE_WAITS_DRAIN then
      return O_WAIT_DRAIN;
    endif;
    return O_MISS;
  endif;

  if way_of(l, w) then
    if victim_way != w then
      return O_NONE;
    endif;
    return O_ALLOC;
  endif;

  if !exists x: way_t do eligible(x) endexists then
    return O_WAIT_WAY;
  endif;
  if !eligible(victim_way) then
    return O_NONE;
  endif;
  if has_dirty(victim_way) & !slot_free() & RULE5_SLOT_WAIT then
    return O_WAIT_SLOT;
  endif;
  return O_EVICT;
end;

function needs_entry(o: outcome_t): boolean;
begin
  return o = O_LINK | o = O_INVALIDATE_DIRTY | o = O_WAIT_SLOT | o = O_WAIT_DRAIN |
         o = O_WAIT_WAY | o = O_ALLOC | o = O_EVICT;
end;

procedure start_fill(e: entry_t; w: way_t);
begin
  entries[e].state := E_FILL;
  entries[e].way := w;
  entries[e].memory_read := A_WAIT;
  entries[e].fill := A_WAIT;
end;

procedure take_slot(w: way_t; l: line_t; var v: slot_t);
var
  found: boolean;
begin
  found := false;
  for x: slot_t do
    if !found & !slots[x].busy then
      v := x;
      found := true;
    endif;
  endfor;
  assert found "no free victim slot";
  slots[v].busy := true;
  slots[v].way := w;
  slots[v].line := l;
  for s: sector_t do
    slots[v].sectors[s] := V_NONE;
  endfor;
end;

procedure apply(r: req_t; e: entry_t; o: outcome_t; victim_way: way_t);
var
  l: line_t;
  s: sector_t;
  w: way_t;
  v: slot_t;
  d: data_t;
  dirty: boolean;
  took: boolean;
begin
  l := req[r].line;
  s := req[r].sector;
  if needs_entry(o) then
    entries[e].request := r;
    req[r].state := R_ENTRY;
  endif;

  switch o
  case O_LINK:
    entries[e].link := youngest(l, s);
    entries[e].state := E_LINK;

  case O_HIT_READ:
    if !way_of(l, w) then error "hit without a way"; endif;
    send_demand(K_DEMAND_READ, w, s, latest[l][s]);
    respond(r);

  case O_HIT_WRITE:
    if !way_of(l, w) then error "hit without a way"; endif;
    tags[w].state[s] := DIRTY;
    d := latest[l][s];
    d.version := d.version + 1;
    latest[l][s] := d;
    send_demand(K_DEMAND_WRITE, w, s, d);
    respond(r);

  case O_PROBE_HIT:
    respond(r);

  case O_INVALIDATE_CLEAN:
    if !way_of(l, w) then error "hit without a way"; endif;
    tags[w].state[s] := INVALID;
    respond(r);

  case O_INVALIDATE_DIRTY:
    if !way_of(l, w) then error "hit without a way"; endif;
    tags[w].state[s] := INVALID;
    if RULE5_SLOT_WAIT | slot_free() then
      take_slot(w, l, v);
      slots[v].sectors[s] := V_DIRTY;
    endif;
    entries[e].state := E_DRAIN;
    entries[e].found := true;

  case O_WAIT_SLOT:
    entries[e].state := E_SLOT;

  case O_WAIT_DRAIN:
    entries[e].state := E_DRAIN;
    entries[e].found := false;

  case O_MISS:
    respond_absent(r);

  case O_WAIT_WAY:
    entries[e].state := E_WAY;

  case O_ALLOC:
    tags[victim_way].state[s] := PENDING;
    start_fill(e, victim_way);

  case O_EVICT:
    dirty := has_dirty(victim_way);
    took := dirty & (RULE5_SLOT_WAIT | slot_free());
    if took then
      take_slot(victim_way, tags[victim_way].line, v);
      for x: sector_t do
        if tags[victim_way].state[x] = DIRTY then
          slots[v].sectors[x] := V_DIRTY;
        endif;
      endfor;
    endif;
    start_fill(e, victim_way);
    if took & tags[victim_way].state[s] = DIRTY & !RULE2_BY_LOCATION then
      entries[e].victim := v;
    endif;
    tags[victim_way].line := l;
    for x: sector_t do
      tags[victim_way].state[x] := INVALID;
    endfor;
    tags[victim_way].state[s] := PENDING;

  else
    error "unexpected lookup outcome";
  endswitch;
end;

procedure drop_everything();
begin
  for r: req_t do
    if req[r].state = R_QUEUED | req[r].state = R_ENTRY then
      req[r].state := R_DROPPED;
      undefine req[r].line;
      undefine req[r].sector;
      undefine req[r].op;
    endif;
  endfor;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := E_FREE;
    dc_entry[e].stale := dc_entry[e].state != C_IDLE;
    mc_entry[e].stale := mc_entry[e].state != C_IDLE;
  endfor;
  for v: slot_t do
    undefine slots[v];
    slots[v].busy := false;
    dc_slot[v].stale := dc_slot[v].state != C_IDLE;
    mc_slot[v].stale := mc_slot[v].state != C_IDLE;
  endfor;
  undefine demand;
  demand.count := 0;
  for w: way_t do
    undefine tags[w];
    for s: sector_t do
      tags[w].state[s] := INVALID;
    endfor;
  endfor;
end;

-- Start: any set contents, no request yet

ruleset l0: line_t; code: 0..8 do
startstate "set holds one line or none"
var
  k: 0..8;
  placed: boolean;
begin
  for l: line_t do
    for s: sector_t do
      memory[l][s].line := l;
      memory[l][s].version := 0;
      latest[l][s] := memory[l][s];
    endfor;
  endfor;

  for w: way_t do
    undefine tags[w];
    for s: sector_t do
      tags[w].state[s] := INVALID;
      undefine dc_data[w][s];
    endfor;
  endfor;

  -- code gives each sector of line l0 invalid, clean or dirty; 0 leaves the set empty
  placed := false;
  for w: way_t do
    if !placed & code != 0 then
      placed := true;
      tags[w].line := l0;
      k := code;
      for s: sector_t do
        switch k % 3
        case 0:
          tags[w].state[s] := INVALID;
        case 1:
          tags[w].state[s] := CLEAN;
          dc_data[w][s] := memory[l0][s];
        case 2:
          tags[w].state[s] := DIRTY;
          dc_data[w][s] := memory[l0][s];
          dc_data[w][s].version := 1;
          latest[l0][s] := dc_data[w][s];
        endswitch;
        k := k / 3;
      endfor;
    endif;
  endfor;

  for r: req_t do
    undefine req[r];
    req[r].state := R_IDLE;
  endfor;
  accepted := 0;
  resets := 0;
  undefine reset_accepted;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := E_FREE;
    undefine dc_entry[e];
    dc_entry[e].state := C_IDLE;
    dc_entry[e].stale := false;
    undefine mc_entry[e];
    mc_entry[e].state := C_IDLE;
    mc_entry[e].stale := false;
    undefine fill_buffer[e];
    fill_buffer_valid[e] := false;
  endfor;
  for v: slot_t do
    undefine slots[v];
    slots[v].busy := false;
    undefine dc_slot[v];
    dc_slot[v].state := C_IDLE;
    dc_slot[v].stale := false;
    undefine mc_slot[v];
    mc_slot[v].state := C_IDLE;
    mc_slot[v].stale := false;
  endfor;
  undefine dc_queue;
  dc_queue.count := 0;
  undefine demand;
  demand.count := 0;
  stale_completions := 0;
end;
end;

-- Mesh requests

ruleset l: line_t; s: sector_t; op: op_t do
rule "accept request"
  accepted < REQUESTS & (!READY_AFTER_OLD | !old_commands())
==>
begin
  req[accepted].state := R_QUEUED;
  req[accepted].line := l;
  req[accepted].sector := s;
  req[accepted].op := op;
  accepted := accepted + 1;
end;
end;

-- Lookups, one at a time in the order of the bank input queue

function queued(): boolean;
begin
  return exists r: req_t do req[r].state = R_QUEUED endexists;
end;

function head(): req_t;
begin
  for r: req_t do
    if req[r].state = R_QUEUED then
      return r;
    endif;
  endfor;
  error "empty bank input queue";
end;

ruleset victim_way: way_t; e: entry_t do
rule "lookup new request"
  queued() &
  classify(head(), true, victim_way) != O_NONE &
  (!needs_entry(classify(head(), true, victim_way)) | entries[e].state = E_FREE)
==>
begin
  apply(head(), e, classify(head(), true, victim_way), victim_way);
end;
end;

ruleset victim_way: way_t; e: entry_t do
rule "repeat lookup of a woken entry"
  entries[e].state = E_LOOKUP & classify(entries[e].request, false, victim_way) != O_NONE
==>
var
  o: outcome_t;
begin
  o := classify(entries[e].request, false, victim_way);
  if needs_entry(o) then
    apply(entries[e].request, e, o, victim_way);
  else
    apply(entries[e].request, e, o, victim_way);
    free_entry(e, false);
  endif;
end;
end;

ruleset e: entry_t do
rule "tag update"
  entries[e].state = E_FILL & entries[e].memory_read = A_DONE & entries[e].fill = A_DONE
==>
var
  r: req_t;
  l: line_t;
  s: sector_t;
  w: way_t;
  d: data_t;
begin
  r := entries[e].request;
  l := req[r].line;
  s := req[r].sector;
  w := entries[e].way;
  assert tags[w].line = l & tags[w].state[s] = PENDING "tag update finds its sector changed";
  if req[r].op = READ then
    tags[w].state[s] := CLEAN;
    send_demand(K_DEMAND_READ, w, s, latest[l][s]);
  else
    tags[w].state[s] := DIRTY;
    d := latest[l][s];
    d.version := d.version + 1;
    latest[l][s] := d;
    send_demand(K_DEMAND_WRITE, w, s, d);
  endif;
  respond(r);
  free_entry(e, RULE4_WAKE_ON_UPDATE);
end;
end;

-- Commands out of the slice

ruleset e: entry_t do
rule "send memory read"
  entries[e].state = E_FILL & entries[e].memory_read = A_WAIT & mc_entry[e].state = C_IDLE &
  (!RULE3_READ_WAITS | !slot_holds(req[entries[e].request].line, req[entries[e].request].sector))
==>
begin
  mc_entry[e].state := C_SENT;
  mc_entry[e].write := false;
  mc_entry[e].line := req[entries[e].request].line;
  mc_entry[e].sector := req[entries[e].request].sector;
  entries[e].memory_read := A_SENT;
end;
end;

ruleset e: entry_t do
rule "send fill"
  entries[e].state = E_FILL & entries[e].fill = A_WAIT & dc_entry[e].state = C_IDLE &
  (!FILL_AFTER_DEMAND | demand.count = 0) &
  (RULE2_BY_LOCATION -> !location_undrained(entries[e].way, req[entries[e].request].sector)) &
  isundefined(entries[e].victim) &
  (!FILL_AFTER_READ | entries[e].memory_read = A_DONE)
==>
var
  item: dc_command;
begin
  undefine item;
  item.kind := K_FILL;
  item.entry := e;
  item.way := entries[e].way;
  item.sector := req[entries[e].request].sector;
  dc_queue_push(item);
  dc_entry[e].state := C_SENT;
  entries[e].fill := A_SENT;
end;
end;

ruleset v: slot_t; s: sector_t do
rule "send drain read"
  slots[v].busy & slots[v].sectors[s] = V_DIRTY & dc_slot[v].state = C_IDLE &
  (!FILL_AFTER_DEMAND | demand.count = 0)
==>
var
  item: dc_command;
begin
  undefine item;
  item.kind := K_DRAIN;
  item.slot := v;
  item.way := slots[v].way;
  item.sector := s;
  dc_queue_push(item);
  dc_slot[v].state := C_SENT;
  dc_slot[v].sector := s;
  slots[v].sectors[s] := V_DRAIN;
end;
end;

ruleset v: slot_t; s: sector_t do
rule "send memory write"
  slots[v].busy & slots[v].sectors[s] = V_READ & mc_slot[v].state = C_IDLE
==>
begin
  mc_slot[v].state := C_SENT;
  mc_slot[v].write := true;
  mc_slot[v].line := slots[v].line;
  mc_slot[v].sector := s;
  mc_slot[v].data := slots[v].data[s];
  undefine slots[v].data[s];
  slots[v].sectors[s] := V_WRITE;
end;
end;

rule "send demand command"
  demand.count > 0
==>
begin
  dc_queue_push(demand.item[0]);
  for i: 0..REQUESTS - 2 do
    if i + 1 < demand.count then
      demand.item[i] := demand.item[i + 1];
    endif;
  endfor;
  undefine demand.item[demand.count - 1];
  demand.count := demand.count - 1;
end;

-- DRAM-cache controller: commands to one location in acceptance order

ruleset i: 0..DC_QUEUE_DEPTH - 1 do
rule "DRAM-cache controller carries out a command"
  i < dc_queue.count &
  !exists j: 0..DC_QUEUE_DEPTH - 1 do
    j < i & dc_queue.item[j].way = dc_queue.item[i].way & dc_queue.item[j].sector = dc_queue.item[i].sector
  endexists &
  (dc_queue.item[i].kind != K_FILL | fill_buffer_valid[dc_queue.item[i].entry])
==>
var
  w: way_t;
  s: sector_t;
begin
  w := dc_queue.item[i].way;
  s := dc_queue.item[i].sector;
  switch dc_queue.item[i].kind
  case K_FILL:
    dc_data[w][s] := fill_buffer[dc_queue.item[i].entry];
    fill_buffer_valid[dc_queue.item[i].entry] := false;
    undefine fill_buffer[dc_queue.item[i].entry];
    dc_entry[dc_queue.item[i].entry].state := C_DONE;
  case K_DRAIN:
    dc_slot[dc_queue.item[i].slot].data := dc_data[w][s];
    dc_slot[dc_queue.item[i].slot].state := C_DONE;
  case K_DEMAND_READ:
    if isundefined(dc_data[w][s].line) then
      error "demand read of a location never filled";
    endif;
    if dc_data[w][s] != dc_queue.item[i].data then
      error "read returns data other than the latest written";
    endif;
  case K_DEMAND_WRITE:
    dc_data[w][s] := dc_queue.item[i].data;
  endswitch;
  dc_queue_remove(i);
end;
end;

-- Memory controller: no order at all

ruleset e: entry_t do
rule "memory controller reads a sector"
  mc_entry[e].state = C_SENT
==>
begin
  fill_buffer[e] := memory[mc_entry[e].line][mc_entry[e].sector];
  fill_buffer_valid[e] := true;
  mc_entry[e].state := C_DONE;
end;
end;

ruleset v: slot_t do
rule "memory controller writes a sector"
  mc_slot[v].state = C_SENT
==>
begin
  memory[mc_slot[v].line][mc_slot[v].sector] := mc_slot[v].data;
  mc_slot[v].state := C_DONE;
end;
end;

-- Completions, in any order

procedure count_stale();
begin
  if stale_completions < 2 * (ENTRIES + SLOTS) then
    stale_completions := stale_completions + 1;
  endif;
end;

ruleset e: entry_t do
rule "fill completion"
  dc_entry[e].state = C_DONE
==>
begin
  dc_entry[e].state := C_IDLE;
  if dc_entry[e].stale then
    dc_entry[e].stale := false;
    count_stale();
  elsif entries[e].state = E_FILL & entries[e].fill = A_SENT then
    entries[e].fill := A_DONE;
    if !RULE4_WAKE_ON_UPDATE then
      for x: entry_t do
        if entries[x].state = E_WAY then
          entries[x].state := E_LOOKUP;
        endif;
      endfor;
    endif;
  else
    error "fill completion that no entry expects";
  endif;
end;
end;

ruleset e: entry_t do
rule "memory read completion"
  mc_entry[e].state = C_DONE
==>
begin
  mc_entry[e].state := C_IDLE;
  undefine mc_entry[e].line;
  undefine mc_entry[e].sector;
  undefine mc_entry[e].write;
  if mc_entry[e].stale then
    mc_entry[e].stale := false;
    count_stale();
  elsif entries[e].state = E_FILL & entries[e].memory_read = A_SENT then
    entries[e].memory_read := A_DONE;
  else
    error "memory read completion that no entry expects";
  endif;
end;
end;

ruleset v: slot_t do
rule "drain read completion"
  dc_slot[v].state = C_DONE
==>
var
  s: sector_t;
begin
  s := dc_slot[v].sector;
  dc_slot[v].state := C_IDLE;
  if dc_slot[v].stale then
    dc_slot[v].stale := false;
    count_stale();
  elsif slots[v].busy & slots[v].sectors[s] = V_DRAIN then
    slots[v].sectors[s] := V_READ;
    slots[v].data[s] := dc_slot[v].data;
    -- rule 2: a fill into this location may now go
    for e: entry_t do
      if entries[e].state = E_FILL then
        if !isundefined(entries[e].victim) then
          if entries[e].victim = v & req[entries[e].request].sector = s then
            undefine entries[e].victim;
          endif;
        endif;
      endif;
    endfor;
  else
    error "drain read completion that no slot expects";
  endif;
  undefine dc_slot[v].sector;
  undefine dc_slot[v].data;
end;
end;

ruleset v: slot_t do
rule "memory write completion"
  mc_slot[v].state = C_DONE
==>
var
  s: sector_t;
  l: line_t;
begin
  s := mc_slot[v].sector;
  l := mc_slot[v].line;
  mc_slot[v].state := C_IDLE;
  undefine mc_slot[v].line;
  undefine mc_slot[v].sector;
  undefine mc_slot[v].data;
  undefine mc_slot[v].write;
  if mc_slot[v].stale then
    mc_slot[v].stale := false;
    count_stale();
  elsif slots[v].busy & slots[v].sectors[s] = V_WRITE then
    slots[v].sectors[s] := V_NONE;

    -- an invalidate that handed this sector over responds from its own lookup,
    -- and a probe or invalidate that missed looks up again
    for e: entry_t do
      if entries[e].state = E_DRAIN then
        if req[entries[e].request].line = l & req[entries[e].request].sector = s & !slot_holds(l, s) then
          if entries[e].found then
            respond_absent(entries[e].request);
            free_entry(e, false);
          else
            entries[e].state := E_LOOKUP;
            undefine entries[e].found;
          endif;
        endif;
      endif;
    endfor;

    -- slot free: rule 4 and rule 5 waiters repeat
    if forall x: sector_t do slots[v].sectors[x] = V_NONE endforall then
      undefine slots[v];
      slots[v].busy := false;
      for e: entry_t do
        if entries[e].state = E_SLOT | entries[e].state = E_WAY then
          entries[e].state := E_LOOKUP;
        endif;
      endfor;
    endif;
  else
    error "memory write completion that no slot expects";
  endif;
end;
end;

-- Core reset: commands already accepted still complete

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  reset_accepted := accepted;
  drop_everything();
  -- dirty data in the DRAM cache is lost with its tags; what memory will hold is current
  for l: line_t do
    for s: sector_t do
      latest[l][s] := held_value(l, s);
    endfor;
  endfor;
end;

-- Properties

invariant "one copy of each sector is current"
  forall l: line_t do forall s: sector_t do
    current(l, s)
  endforall endforall;

invariant "a clean sector matches memory"
  forall w: way_t do forall s: sector_t do
    tags[w].state[s] = CLEAN -> memory[tags[w].line][s] = latest[tags[w].line][s]
  endforall endforall;

invariant "a line is held by one way"
  forall w: way_t do forall x: way_t do
    (w != x & !isundefined(tags[w].line) & !isundefined(tags[x].line)) ->
      tags[w].line != tags[x].line
  endforall endforall;

invariant "a sector is undrained in one slot"
  forall v: slot_t do forall x: slot_t do forall s: sector_t do
    (v != x & slots[v].busy & slots[x].busy & slots[v].sectors[s] != V_NONE & slots[x].sectors[s] != V_NONE) ->
      (slots[v].line != slots[x].line & slots[v].way != slots[x].way)
  endforall endforall endforall;

invariant "a waiting entry links to a live entry"
  forall e: entry_t do
    entries[e].state = E_LINK -> live(entries[e].link)
  endforall;

-- Every other rule moves the state forward, so the state graph has no cycles.
-- A state where no rule can fire is then a deadlock unless it is this one.
function quiescent(): boolean;
begin
  return accepted = REQUESTS &
    (forall r: req_t do req[r].state != R_QUEUED & req[r].state != R_ENTRY endforall) &
    dc_queue.count = 0 & demand.count = 0 &
    (forall e: entry_t do dc_entry[e].state = C_IDLE & mc_entry[e].state = C_IDLE endforall) &
    (forall v: slot_t do !slots[v].busy & dc_slot[v].state = C_IDLE & mc_slot[v].state = C_IDLE endforall);
end;

rule "every request answered, every command completed, every slot drained"
  quiescent()
==>
begin
end;

-- Cases that must be reached

cover "three requests to one sector outstanding"
  exists r: req_t do exists x: req_t do exists y: req_t do
    r < x & x < y &
    req[r].state = R_ENTRY & req[x].state = R_ENTRY & req[y].state = R_QUEUED &
    req[r].line = req[x].line & req[x].line = req[y].line &
    req[r].sector = req[x].sector & req[x].sector = req[y].sector
  endexists endexists endexists;

cover "invalidate of a dirty sector waits for its memory write"
  exists e: entry_t do entries[e].state = E_DRAIN & entries[e].found endexists;

cover "probe or invalidate miss waits for a drain"
  exists e: entry_t do entries[e].state = E_DRAIN & !entries[e].found endexists;

cover "rule 2, fill waits for a drain read"
  exists e: entry_t do
    entries[e].state = E_FILL & entries[e].fill = A_WAIT & entries[e].memory_read = A_DONE &
    location_undrained(entries[e].way, req[entries[e].request].sector)
  endexists;

-- rule 3 needs a second way and rule 4 a third line, so each is covered at one of the two sizes
cover "rule 3, memory read waits for a memory write"
  WAYS = 1 |
  exists e: entry_t do
    entries[e].state = E_FILL & entries[e].memory_read = A_WAIT &
    slot_holds(req[entries[e].request].line, req[entries[e].request].sector)
  endexists;

cover "rule 4, no way can be evicted"
  LINES <= WAYS + 1 |
  exists e: entry_t do entries[e].state = E_WAY endexists;

cover "rule 5, all victim slots busy"
  exists e: entry_t do entries[e].state = E_SLOT endexists;

cover "fill held behind a demand command"
  exists e: entry_t do
    entries[e].state = E_FILL & entries[e].fill = A_WAIT & entries[e].memory_read = A_DONE & demand.count > 0
  endexists;

cover "queue full with a request waiting at the head"
  queued() & !entry_free();

cover "stale completion dropped after a core reset"
  stale_completions > 0;

cover "request accepted after a core reset with old commands done"
  resets = RESETS & accepted > reset_accepted & dc_queue.count = 0;

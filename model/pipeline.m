-- Europa-TAG bank pipeline, cycle by cycle, one bank

const
  SETS: 2;
  REQUESTS: 4;
  ENTRIES: 2;
  HISTORY: 2;
  MAX_VERSION: 3 * REQUESTS;
  QUEUE_DEPTH: REQUESTS + ENTRIES;

  -- Both true in the design. The hole runs set one false at a time and
  -- expect the checker to fail.
  REPLAY_TO_ENTRIES: true;
  FORWARD_ERROR_CLASS: true;

type
  set_t: scalarset(SETS);
  entry_t: scalarset(ENTRIES);
  req_t: 0..REQUESTS - 1;
  count_t: 0..REQUESTS;
  version_t: 0..MAX_VERSION;
  stage_t: 1..6;
  history_t: 0..HISTORY - 1;

  -- stored set: a write count and the ECC outcome that a read of it finds
  ecc_t: enum {OK, SINGLE, DOUBLE};
  word_t: record
    version: version_t;
    ecc: ecc_t;
  end;

  -- what a new request finds in a set without errors
  class_t: enum {HIT, PROBE, MISS};
  kind_t: enum {NEW, WOKEN, UPDATE};

  pass_rec: record
    kind: kind_t;
    request: req_t;
    entry: entry_t;
    set: set_t;
    read: word_t;
    writes: boolean;
    word: word_t;
  end;

  stage_rec: record
    valid: boolean;
    pass: pass_rec;
  end;

  history_rec: record
    valid: boolean;
    set: set_t;
    word: word_t;
  end;

  history_array: array [history_t] of history_rec;

  req_rec: record
    state: enum {R_IDLE, R_QUEUED, R_ISSUED, R_ENTRY, R_DONE};
    set: set_t;
    class: class_t;
  end;

  entry_rec: record
    state: enum {E_FREE, E_FILL, E_UPDATE, E_LINK, E_WOKEN, E_ISSUED};
    request: req_t;
    link: entry_t;
  end;

  queue_item: record
    kind: kind_t;
    request: req_t;
    entry: entry_t;
  end;

  replay_t: array [0..4] of queue_item;

var
  array_word: array [set_t] of word_t;
  reference: array [set_t] of word_t;
  stage: array [stage_t] of stage_rec;
  history: history_array;
  req: array [req_t] of req_rec;
  accepted: count_t;
  arrived: boolean;
  entries: array [entry_t] of entry_rec;
  -- bank input queue, head at 0
  queue: record
    count: 0..QUEUE_DEPTH;
    item: array [0..QUEUE_DEPTH - 1] of queue_item;
  end;
  head_waits: boolean;
  replayed_new: 0..5;
  inject_armed: boolean;
  inject_ecc: ecc_t;
  injected: boolean;

-- Queries

function entry_free(): boolean;
begin
  return exists e: entry_t do entries[e].state = E_FREE endexists;
end;

function entry_ready(e: entry_t): boolean;
begin
  return entries[e].state = E_UPDATE | entries[e].state = E_WOKEN;
end;

function any_entry_ready(): boolean;
begin
  return exists e: entry_t do entry_ready(e) endexists;
end;

-- rule 1: a live entry holds the set (one sector per set here)
function set_held(s: set_t): boolean;
begin
  return exists e: entry_t do
    entries[e].state != E_FREE & req[entries[e].request].set = s
  endexists;
end;

function youngest(s: set_t): entry_t;
var
  best: entry_t;
  found: boolean;
begin
  found := false;
  for e: entry_t do
    if entries[e].state != E_FREE then
      if req[entries[e].request].set = s then
        if !found then
          best := e;
          found := true;
        elsif entries[e].request > entries[best].request then
          best := e;
        endif;
      endif;
    endif;
  endfor;
  assert found "youngest of an unheld set";
  return best;
end;

-- the word that edge 5 of a pass uses: forwarded from an older pass, else the one read
function forwarded(p: pass_rec; lookup_result: stage_rec; lookup_result_word: word_t; write_back: stage_rec; history_before: history_array): word_t;
var
  w: word_t;
begin
  w := p.read;
  for h: history_t do
    if history_before[HISTORY - 1 - h].valid then
      if history_before[HISTORY - 1 - h].set = p.set then
        w := history_before[HISTORY - 1 - h].word;
      endif;
    endif;
  endfor;
  if write_back.valid then
    if write_back.pass.writes & write_back.pass.set = p.set then
      w := write_back.pass.word;
    endif;
  endif;
  if lookup_result.valid then
    if lookup_result.pass.writes & lookup_result.pass.set = p.set then
      w := lookup_result_word;
    endif;
  endif;
  return w;
end;

-- Actions

procedure queue_push_back(item: queue_item);
begin
  assert queue.count < QUEUE_DEPTH "bank input queue overflow";
  queue.item[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure queue_pop();
begin
  for i: 0..QUEUE_DEPTH - 2 do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    endif;
  endfor;
  undefine queue.item[queue.count - 1];
  queue.count := queue.count - 1;
end;

-- cancelled passes, oldest first, go back ahead of everything queued
procedure queue_push_front(items: replay_t; count: 0..5);
var
  i: 0..QUEUE_DEPTH;
begin
  assert queue.count + count <= QUEUE_DEPTH "bank input queue overflow on replay";
  for k: 0..QUEUE_DEPTH - 1 do
    i := QUEUE_DEPTH - 1 - k;
    if i >= count & i - count < queue.count then
      queue.item[i] := queue.item[i - count];
    endif;
  endfor;
  for k: 0..4 do
    if k < count then
      queue.item[k] := items[k];
    endif;
  endfor;
  queue.count := queue.count + count;
end;

procedure respond(r: req_t; is_new: boolean);
begin
  -- new lookups that respond keep acceptance order
  if is_new then
    for x: req_t do
      if x < r & (req[x].state = R_QUEUED | req[x].state = R_ISSUED) then
        error "a lookup responds ahead of an older request of its bank";
      endif;
    endfor;
  endif;
  req[r].state := R_DONE;
  undefine req[r].set;
  undefine req[r].class;
end;

procedure free_entry(e: entry_t);
begin
  for x: entry_t do
    if entries[x].state = E_LINK then
      if entries[x].link = e then
        entries[x].state := E_WOKEN;
        undefine entries[x].link;
      endif;
    endif;
  endfor;
  undefine entries[e];
  entries[e].state := E_FREE;
end;

function take_entry(): entry_t;
begin
  for e: entry_t do
    if entries[e].state = E_FREE then
      return e;
    endif;
  endfor;
  error "no free entry";
end;

-- Start: arrays cleared, pipeline empty

startstate "arrays cleared"
begin
  for s: set_t do
    array_word[s].version := 0;
    array_word[s].ecc := OK;
    reference[s] := array_word[s];
  endfor;
  for k: stage_t do
    undefine stage[k];
    stage[k].valid := false;
  endfor;
  for h: history_t do
    undefine history[h];
    history[h].valid := false;
  endfor;
  for r: req_t do
    undefine req[r];
    req[r].state := R_IDLE;
  endfor;
  accepted := 0;
  arrived := false;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := E_FREE;
  endfor;
  undefine queue;
  queue.count := 0;
  head_waits := false;
  replayed_new := 0;
  inject_armed := false;
  undefine inject_ecc;
  injected := false;
end;

-- Environment: at most one request a cycle, completions at any time

ruleset s: set_t; c: class_t do
rule "request arrives"
  accepted < REQUESTS & !arrived
==>
var
  item: queue_item;
begin
  req[accepted].state := R_QUEUED;
  req[accepted].set := s;
  req[accepted].class := c;
  undefine item;
  item.kind := NEW;
  item.request := accepted;
  queue_push_back(item);
  accepted := accepted + 1;
  arrived := true;
end;
end;

ruleset e: entry_t do
rule "memory read and fill complete"
  entries[e].state = E_FILL
==>
begin
  entries[e].state := E_UPDATE;
end;
end;

ruleset x: ecc_t do
rule "error injection armed"
  !injected & x != OK
==>
begin
  injected := true;
  inject_armed := true;
  inject_ecc := x;
end;
end;

-- One clock edge of the bank

ruleset pick: entry_t; woken_hit: boolean do
rule "clock edge"
  !any_entry_ready() | entry_ready(pick)
==>
var
  old: array [stage_t] of stage_rec;
  old_history: history_array;
  p: pass_rec;
  view: word_t;
  lookup_result_word: word_t;
  cancel: boolean;
  needs: boolean;
  responds: boolean;
  e: entry_t;
  items: replay_t;
  count: 0..5;
  item: queue_item;
  issue: boolean;
  write_next: boolean;
begin
  old := stage;
  old_history := history;

  -- edge 7: write the set
  assert !(old[6].valid & old[6].pass.writes & old[1].valid) "read and write of one bank at one edge";
  for h: history_t do
    if h > 0 then
      history[h] := old_history[h - 1];
    endif;
  endfor;
  undefine history[0];
  history[0].valid := false;
  if old[6].valid then
    if old[6].pass.writes then
      array_word[old[6].pass.set] := old[6].pass.word;
      history[0].valid := true;
      history[0].set := old[6].pass.set;
      history[0].word := old[6].pass.word;
    endif;
  endif;

  -- edge 6: write-back flops, injected bits go in here
  stage[6] := old[5];
  undefine lookup_result_word;
  if old[5].valid then
    if old[5].pass.writes then
      lookup_result_word := old[5].pass.word;
      if inject_armed then
        stage[6].pass.word.ecc := inject_ecc;
        inject_armed := false;
        undefine inject_ecc;
        if FORWARD_ERROR_CLASS then
          lookup_result_word := stage[6].pass.word;
        endif;
      endif;
      reference[old[5].pass.set] := stage[6].pass.word;
    endif;
  endif;

  -- edge 5: lookup result
  cancel := false;
  undefine stage[5];
  stage[5].valid := false;
  if old[4].valid then
    p := old[4].pass;
    view := forwarded(p, old[5], lookup_result_word, old[6], old_history);
    if view != reference[p.set] then
      error "lookup uses a set other than the one written last";
    endif;

    responds := false;
    needs := false;
    p.writes := false;
    if view.ecc = DOUBLE then
      -- uncorrectable: nothing written or allocated, the pass responds, even
      -- ahead of an older entry of its set
      responds := true;
    elsif p.kind = NEW & set_held(p.set) then
      needs := true;
      p.writes := view.ecc = SINGLE;
    else
      p.writes := view.ecc = SINGLE;
      switch p.kind
      case NEW:
        switch req[p.request].class
        case HIT:
          p.writes := true;
          responds := true;
        case PROBE:
          responds := true;
        case MISS:
          needs := true;
          p.writes := true;
        endswitch;
      case WOKEN:
        p.writes := true;
        responds := woken_hit;
      case UPDATE:
        p.writes := true;
        responds := true;
      endswitch;
    endif;

    if needs & !entry_free() then
      cancel := true;
    else
      if p.writes then
        p.word.version := view.version + 1;
        p.word.ecc := OK;
      endif;
      if needs then
        e := take_entry();
        entries[e].request := p.request;
        req[p.request].state := R_ENTRY;
        if set_held(p.set) then
          entries[e].link := youngest(p.set);
          entries[e].state := E_LINK;
        else
          entries[e].state := E_FILL;
        endif;
      elsif p.kind = WOKEN & !responds then
        entries[p.entry].state := E_FILL;
      endif;
      if responds then
        if p.kind != NEW then
          free_entry(p.entry);
        endif;
        respond(p.request, p.kind = NEW);
      endif;
      stage[5].valid := true;
      stage[5].pass := p;
    endif;
  endif;

  -- edges 2 to 4: read, read register, correction
  stage[4] := old[3];
  stage[3] := old[2];
  stage[2] := old[1];
  if old[1].valid then
    stage[2].pass.read := array_word[old[1].pass.set];
  endif;

  -- edge 1: issue, woken lookups and tag updates first
  undefine stage[1];
  stage[1].valid := false;
  -- port schedule: no read at the edge where the pass now entering edge 6 writes
  write_next := old[5].valid & old[5].pass.writes;
  issue := !write_next;
  if head_waits & entry_free() then
    head_waits := false;
  endif;
  if issue then
    undefine p;
    if any_entry_ready() then
      if entry_ready(pick) then
        p.entry := pick;
        p.request := entries[pick].request;
        if entries[pick].state = E_UPDATE then
          p.kind := UPDATE;
        else
          p.kind := WOKEN;
        endif;
        entries[pick].state := E_ISSUED;
      else
        issue := false;
      endif;
    elsif queue.count > 0 & !head_waits then
      item := queue.item[0];
      queue_pop();
      p.kind := item.kind;
      p.request := item.request;
      if item.kind = NEW then
        req[item.request].state := R_ISSUED;
      else
        p.entry := item.entry;
        entries[item.entry].state := E_ISSUED;
      endif;
    else
      issue := false;
    endif;
    if issue then
      p.set := req[p.request].set;
      stage[1].valid := true;
      stage[1].pass := p;
    endif;
  endif;

  -- replay: the miss and every younger pass go back, the miss first
  if cancel then
    count := 0;
    undefine items;
    for k: 0..4 do
      -- oldest first: the miss at edge 5, then edges 4, 3, 2 and the new issue
      if k = 0 then
        p := old[4].pass;
      elsif stage[5 - k].valid then
        p := stage[5 - k].pass;
      endif;
      if k = 0 | stage[5 - k].valid then
        if p.kind = NEW | !REPLAY_TO_ENTRIES then
          undefine item;
          item.kind := p.kind;
          item.request := p.request;
          if p.kind = NEW then
            req[p.request].state := R_QUEUED;
          else
            item.entry := p.entry;
          endif;
          items[count] := item;
          count := count + 1;
        elsif p.kind = UPDATE then
          entries[p.entry].state := E_UPDATE;
        else
          entries[p.entry].state := E_WOKEN;
        endif;
      endif;
    endfor;
    for k: 1..4 do
      undefine stage[k];
      stage[k].valid := false;
    endfor;
    queue_push_front(items, count);
    head_waits := true;
    replayed_new := 0;
    for k: 0..4 do
      if k < count then
        if items[k].kind = NEW then
          replayed_new := replayed_new + 1;
        endif;
      endif;
    endfor;
  endif;

  arrived := false;
end;
end;

-- Properties

invariant "the array holds the set written last"
  forall s: set_t do
    (stage[6].valid & stage[6].pass.writes & stage[6].pass.set = s) |
    array_word[s] = reference[s]
  endforall;

liveness "every request responds"
  forall r: req_t do req[r].state = R_IDLE | req[r].state = R_DONE endforall;

-- Cases that must be reached

cover "forwarding from the lookup-result register"
  stage[5].valid & stage[4].valid & stage[5].pass.writes &
  stage[5].pass.set = stage[4].pass.set;

cover "forwarding from the write-back flops"
  stage[6].valid & stage[4].valid & stage[6].pass.writes &
  stage[6].pass.set = stage[4].pass.set;

cover "forwarding from the oldest write-back history"
  history[HISTORY - 1].valid & stage[4].valid &
  history[HISTORY - 1].set = stage[4].pass.set &
  !(stage[5].valid & stage[5].pass.set = stage[4].pass.set) &
  !(stage[6].valid & stage[6].pass.set = stage[4].pass.set) &
  !(history[0].valid & history[0].set = stage[4].pass.set);

cover "tag update behind a miss that finds the queue full"
  !entry_free() & head_waits & exists e: entry_t do entries[e].state = E_UPDATE endexists;

cover "a miss and a younger new request replayed together"
  replayed_new >= 2;

cover "injected double error in the array with a lookup of its set in flight"
  exists s: set_t do
    array_word[s].ecc = DOUBLE &
    exists k: stage_t do stage[k].valid & stage[k].pass.set = s endexists
  endexists;

cover "uncorrectable lookup responds ahead of an older entry of its set"
  stage[5].valid & stage[5].pass.kind = NEW &
  req[stage[5].pass.request].state = R_DONE & set_held(stage[5].pass.set);

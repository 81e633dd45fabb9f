-- ============================================================================
-- atu_pipeline.m: cycle model of the lookup pipeline and its tables
-- ============================================================================

-- One rule firing is one core cycle, and its parameters are that cycle's
-- inputs. Everything registered is computed from the state at the start of
-- the cycle. A flit carries two store slots, issued at cycles 3 and 4 after
-- its last row. The lookup of slot k reads the macros k + 1 cycles after
-- row 0, and samples the valid and pending bits in the same cycle. Epochs
-- and the fresh bit of a lookup are checking state with no hardware behind
-- them.

-- The sizes are cut to finish within five minutes. Left out are a third
-- store slot, a second page per window (so no way is ever evicted), more
-- than one shared walk entry and more than one east credit. Core reset, the
-- fence, faults, status flits and slot returns are left to the message
-- model. The host sends a store only when the queue has room for it,
-- walk_req_ready is held high, and at most one walk response or east credit
-- arrives in a cycle.

const
  WINDOWS : 2;
  PAGES   : 1;
  WAYS    : 2;
  ENTRIES : 2;
  QUEUE   : 2;
  CREDITS : 1;
  FLITS   : 2;
  CREDIT  : ENTRIES;
  EPOCHS  : 8;

type
  window_t : scalarset(WINDOWS);
  page_t   : scalarset(PAGES);
  way_t    : 0..WAYS - 1;
  entry_t  : 0..ENTRIES - 1;
  index_t  : 0..QUEUE - 1;
  credit_t : 0..CREDITS;
  epoch_t  : 0..EPOCHS;
  count_t  : 0..QUEUE;
  slot_t   : 0..1;
  flit_index_t : 0..FLITS - 1;

  -- lookup of one store slot
  lookup_t : record
    valid  : boolean;
    window : window_t;
    page   : page_t;
    read   : boolean;
    hit    : boolean;
    kill   : boolean;
    fresh  : boolean;
  end;

  flit_kind_t : enum { FLIT_STORE, FLIT_INVALIDATE, FLIT_FLUSH };

  -- flit between row 0 and the issue of its last slot
  flit_t : record
    used   : boolean;
    kind   : flit_kind_t;
    window : window_t;
    rows   : 1..4;
    decode : 0..3;
    timer  : 0..4;
    lost   : boolean;
    slots  : array [slot_t] of lookup_t;
  end;

  way_state_t : record
    valid  : boolean;
    window : window_t;
    page   : page_t;
    epoch  : epoch_t;
  end;

  queued_kind_t : enum { QUEUED_HIT, QUEUED_MISS, QUEUED_WAIT };
  queued_t : record
    kind   : queued_kind_t;
    window : window_t;
    page   : page_t;
    epoch  : epoch_t;
    entry  : entry_t;
  end;

  walk_state_t : enum { WALK_FREE, WALK_REQUEST, WALK_OUT, WALK_DONE };
  walk_t : record
    state   : walk_state_t;
    window  : window_t;
    page    : page_t;
    stale   : boolean;
    waiters : count_t;
    install : boolean;
    epoch   : epoch_t;
  end;

  -- install engine: reads the set, then writes the way it chose
  install_t : record
    busy  : boolean;
    entry : entry_t;
    way   : way_t;
  end;

  verdict_t : enum { GOOD, BAD_CRC, GAP };

  -- walk response for an entry, an east credit, or nothing
  event_t : 0..ENTRIES + 1;

var
  flits         : array [flit_index_t] of flit_t;
  cache         : array [way_t] of way_state_t;
  lru           : way_t;
  pending_next  : array [window_t] of boolean;
  pending_sweep : array [window_t] of boolean;
  sweeping      : boolean;
  walks         : array [entry_t] of walk_t;
  installer     : install_t;
  host_slots    : 0..QUEUE;
  queue         : array [index_t] of queued_t;
  queue_count   : 0..QUEUE;
  occupancy     : array [window_t] of count_t;
  east_credits  : credit_t;

  -- checking state
  epoch         : array [window_t] of epoch_t;
  draining      : boolean;

-- ============================================================================
-- Checking state
-- ============================================================================

function epoch_used(w : window_t; v : epoch_t) : boolean;
begin
  return (exists i : index_t do
            i < queue_count & queue[i].kind != QUEUED_HIT & queue[i].window = w & queue[i].epoch = v
          end)
       | (exists e : entry_t do
            walks[e].state != WALK_FREE & walks[e].window = w & walks[e].epoch = v
          end)
       | (exists k : way_t do
            cache[k].valid & cache[k].window = w & cache[k].epoch = v
          end);
end;

procedure lower_epochs(w : window_t; v : epoch_t);
begin
  for i : index_t do
    if i < queue_count & queue[i].kind != QUEUED_HIT then
      if queue[i].window = w & queue[i].epoch > v then
        queue[i].epoch := queue[i].epoch - 1;
      end;
    end;
  end;
  for e : entry_t do
    if walks[e].state != WALK_FREE then
      if walks[e].window = w & walks[e].epoch > v then
        walks[e].epoch := walks[e].epoch - 1;
      end;
    end;
  end;
  for k : way_t do
    if cache[k].valid then
      if cache[k].window = w & cache[k].epoch > v then
        cache[k].epoch := cache[k].epoch - 1;
      end;
    end;
  end;
  epoch[w] := epoch[w] - 1;
end;

-- renumber epochs without gaps
procedure settle();
var
  again : boolean;
begin
  for w : window_t do
    again := true;
    while again do
      again := false;
      for v : epoch_t do
        if !again & v < epoch[w] & !epoch_used(w, v) then
          lower_epochs(w, v);
          again := true;
        end;
      end;
    end;
  end;
end;

-- A lookup result is fresh while no invalidation of its window has taken
-- effect since the translation it read was requested.
procedure bump_epoch(w : window_t);
begin
  assert epoch[w] < EPOCHS "epoch range too small";
  epoch[w] := epoch[w] + 1;
  for f : flit_index_t do
    if flits[f].used then
      for k : slot_t do
        if flits[f].slots[k].valid & flits[f].slots[k].read then
          if flits[f].slots[k].window = w then
            flits[f].slots[k].fresh := false;
          end;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Tables
-- ============================================================================

function waiting_without_entry() : boolean;
begin
  return exists i : index_t do i < queue_count & queue[i].kind = QUEUED_WAIT end;
end;

function count_in_queue(w : window_t) : count_t;
var
  n : count_t;
begin
  n := 0;
  for i : index_t do
    if i < queue_count then
      if queue[i].window = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function waiters_of(e : entry_t) : count_t;
var
  n : count_t;
begin
  n := 0;
  for i : index_t do
    if i < queue_count & queue[i].kind = QUEUED_MISS then
      if queue[i].entry = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure free_walk_if_done(e : entry_t);
begin
  if walks[e].state = WALK_DONE & walks[e].waiters = 0 & !walks[e].install then
    assert !(installer.busy & installer.entry = e) "entry freed before its install";
    undefine walks[e];
    walks[e].state := WALK_FREE;
  end;
end;

procedure start_walk(e : entry_t; w : window_t; p : page_t);
begin
  assert walks[e].state = WALK_FREE "walk entry reused while busy";
  undefine walks[e];
  walks[e].state   := WALK_REQUEST;
  walks[e].window  := w;
  walks[e].page    := p;
  walks[e].stale   := false;
  walks[e].waiters := 1;
  walks[e].install := false;
  walks[e].epoch   := epoch[w];
end;

procedure clear_way(k : way_t);
begin
  undefine cache[k];
  cache[k].valid := false;
end;

procedure kill_lookups(w : window_t; every : boolean);
begin
  for f : flit_index_t do
    if flits[f].used then
      for k : slot_t do
        if flits[f].slots[k].valid & flits[f].slots[k].read then
          if every | flits[f].slots[k].window = w then
            flits[f].slots[k].kill := true;
          end;
        end;
      end;
    end;
  end;
end;

procedure invalidate(w : window_t);
begin
  pending_next[w] := true;
  for e : entry_t do
    if walks[e].state != WALK_FREE then
      if walks[e].window = w then
        walks[e].stale := true;
      end;
    end;
  end;
  kill_lookups(w, false);
  bump_epoch(w);
end;

procedure flush(w : window_t);
begin
  for k : way_t do
    clear_way(k);
  end;
  for v : window_t do
    pending_next[v]  := false;
    pending_sweep[v] := false;
    bump_epoch(v);
  end;
  sweeping := false;
  for e : entry_t do
    if walks[e].state != WALK_FREE then
      walks[e].stale := true;
    end;
  end;
  kill_lookups(w, true);
end;

procedure push_queue(q : queued_t);
begin
  assert queue_count < QUEUE "queue overflow";
  queue[queue_count] := q;
  queue_count := queue_count + 1;
  occupancy[q.window] := occupancy[q.window] + 1;
end;

procedure pop_queue();
var
  w : window_t;
begin
  w := queue[0].window;
  for i : 0..QUEUE - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE - 1];
  queue_count := queue_count - 1;
  occupancy[w] := occupancy[w] - 1;
end;

-- ============================================================================
-- Issue of one store slot
-- ============================================================================

procedure issue(l : lookup_t; var sent : boolean);
var
  q     : queued_t;
  e     : entry_t;
  found : boolean;
begin
  undefine q;
  q.window := l.window;
  q.page   := l.page;

  -- hit
  if l.hit & !l.kill then
    assert l.fresh "hit on a translation from before an invalidate of the window";
    if occupancy[l.window] = 0 & east_credits > 0 then
      assert count_in_queue(l.window) = 0 "store passes an older store of its window";
      east_credits := east_credits - 1;
      host_slots := host_slots + 1;
      sent := true;
      return;
    end;
    q.kind := QUEUED_HIT;
    push_queue(q);
    return;
  end;

  -- join a walk of the same page
  q.epoch := epoch[l.window];
  found := false;
  for k : entry_t do
    if !found & k < ENTRIES - 1 & walks[k].state != WALK_FREE then
      if walks[k].window = l.window & walks[k].page = l.page & !walks[k].stale then
        found := true;
        e := k;
      end;
    end;
  end;
  if found then
    assert walks[e].epoch >= q.epoch "store joins a walk from before an invalidate";
    walks[e].waiters := walks[e].waiters + 1;
    q.kind  := QUEUED_MISS;
    q.entry := e;
    push_queue(q);
    return;
  end;

  -- fresh walk in the lowest free entry
  if !waiting_without_entry() then
    for k : entry_t do
      if !found & k < ENTRIES - 1 & walks[k].state = WALK_FREE then
        found := true;
        e := k;
      end;
    end;
  end;
  if found then
    start_walk(e, l.window, l.page);
    q.kind  := QUEUED_MISS;
    q.entry := e;
  else
    q.kind := QUEUED_WAIT;
  end;
  push_queue(q);
end;

function stores_of(f : flit_index_t) : count_t;
begin
  return (flits[f].slots[0].valid ? 1 : 0) + (flits[f].slots[1].valid ? 1 : 0);
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

-- lookup read in the cycle its address register is loaded
procedure lookup_read(f : flit_index_t; k : slot_t);
var
  w : window_t;
begin
  w := flits[f].slots[k].window;
  flits[f].slots[k].read  := true;
  flits[f].slots[k].kill  := false;
  flits[f].slots[k].hit   := false;
  flits[f].slots[k].fresh := false;
  if !pending_next[w] & !pending_sweep[w] then
    for j : way_t do
      if cache[j].valid then
        if cache[j].window = w & cache[j].page = flits[f].slots[k].page then
          flits[f].slots[k].hit   := true;
          flits[f].slots[k].fresh := cache[j].epoch >= epoch[w];
          lru := 1 - j;
        end;
      end;
    end;
  end;
end;

-- install engine and sweep in a free macro cycle
procedure free_cycle();
var
  e     : entry_t;
  found : boolean;
  way   : way_t;
begin
  -- install write
  if installer.busy then
    e := installer.entry;
    if !walks[e].stale then
      cache[installer.way].valid  := true;
      cache[installer.way].window := walks[e].window;
      cache[installer.way].page   := walks[e].page;
      cache[installer.way].epoch  := walks[e].epoch;
      lru := 1 - installer.way;
    end;
    walks[e].install := false;
    undefine installer;
    installer.busy := false;
    free_walk_if_done(e);
    return;
  end;

  -- install read: same tag, else lowest invalid, else LRU
  found := false;
  for k : entry_t do
    if !found & walks[k].state = WALK_DONE & walks[k].install then
      found := true;
      e := k;
    end;
  end;
  if found then
    found := false;
    for j : way_t do
      if !found & cache[j].valid then
        if cache[j].window = walks[e].window & cache[j].page = walks[e].page then
          found := true;
          way := j;
        end;
      end;
    end;
    for j : way_t do
      if !found & !cache[j].valid then
        found := true;
        way := j;
      end;
    end;
    if !found then
      way := lru;
    end;
    installer.busy  := true;
    installer.entry := e;
    installer.way   := way;
    return;
  end;

  -- sweep read of the only set, which ends the sweep
  if sweeping then
    for j : way_t do
      if cache[j].valid then
        if pending_sweep[cache[j].window] then
          clear_way(j);
        end;
      end;
    end;
    for w : window_t do
      pending_sweep[w] := false;
    end;
    sweeping := false;
  end;
end;

procedure head_leaves();
var
  e : entry_t;
begin
  switch queue[0].kind
  case QUEUED_HIT:
    east_credits := east_credits - 1;
    host_slots := host_slots + 1;
    pop_queue();
  case QUEUED_MISS:
    e := queue[0].entry;
    assert walks[e].window = queue[0].window & walks[e].page = queue[0].page
      "store waits on an entry of another page";
    assert walks[e].epoch >= queue[0].epoch "translation from before an invalidate of the window";
    east_credits := east_credits - 1;
    host_slots := host_slots + 1;
    walks[e].waiters := walks[e].waiters - 1;
    pop_queue();
    free_walk_if_done(e);
  end;
end;

function head_ready() : boolean;
begin
  return queue_count > 0
       & (queue[0].kind = QUEUED_HIT
          | (queue[0].kind = QUEUED_MISS & walks[queue[0].entry].state = WALK_DONE));
end;

procedure grant_entry();
var
  i     : index_t;
  done  : boolean;
  e     : entry_t;
  found : boolean;
begin
  done := false;
  for k : index_t do
    if !done & k < queue_count & queue[k].kind = QUEUED_WAIT then
      i := k;
      done := true;
    end;
  end;
  if !done then
    return;
  end;
  found := false;
  for k : entry_t do
    if !found & k < ENTRIES - 1 & walks[k].state = WALK_FREE then
      found := true;
      e := k;
    end;
  end;
  if !found & i = 0 & walks[ENTRIES - 1].state = WALK_FREE then
    found := true;
    e := ENTRIES - 1;
  end;
  if found then
    start_walk(e, queue[i].window, queue[i].page);
    queue[i].kind  := QUEUED_MISS;
    queue[i].entry := e;
  end;
end;

-- Inputs of the cycle: a row or a bubble (with the content of a new flit
-- when the row is row 0), the CRC verdict of a flit at its cycle 2, and one
-- event from the north or east port: a walk response or an east credit.
-- walk_req_ready is held high.
procedure cycle(row : boolean; new_flit : flit_t; verdict : verdict_t; event : event_t);
var
  macro_busy : boolean;
  sent       : boolean;
  e          : entry_t;
  found      : boolean;
begin
  -- lookup reads take the macros first
  macro_busy := false;
  for f : flit_index_t do
    if flits[f].used then
      for k : slot_t do
        if flits[f].decode = k + 1 & flits[f].slots[k].valid then
          lookup_read(f, k);
          macro_busy := true;
        end;
      end;
    end;
  end;
  if !macro_busy then
    free_cycle();
  end;

  -- CRC verdict and the effect of the flit at cycle 2
  for f : flit_index_t do
    if flits[f].used & flits[f].rows = 4 & flits[f].timer = 2 then
      if verdict != GOOD then
        flush(flits[f].window);
      end;
      if verdict = BAD_CRC then
        flits[f].lost := true;
        host_slots := host_slots + stores_of(f);
      elsif flits[f].kind = FLIT_INVALIDATE then
        invalidate(flits[f].window);
      elsif flits[f].kind = FLIT_FLUSH then
        flush(flits[f].window);
      end;
    end;
  end;

  -- issue at cycles 3 and 4
  sent := false;
  for f : flit_index_t do
    if flits[f].used & flits[f].rows = 4 & flits[f].timer >= 3 & !flits[f].lost then
      if flits[f].slots[flits[f].timer - 3].valid then
        issue(flits[f].slots[flits[f].timer - 3], sent);
      end;
    end;
  end;

  -- replay head on a beat that no fresh store took
  if !sent & east_credits > 0 & head_ready() then
    head_leaves();
  end;

  grant_entry();

  -- walk request port
  found := false;
  for k : entry_t do
    if !found & walks[k].state = WALK_REQUEST then
      found := true;
      e := k;
    end;
  end;
  if found then
    walks[e].state := WALK_OUT;
  end;

  -- walk response
  if event < ENTRIES then
    e := event;
    assert walks[e].state = WALK_OUT "walk response for an entry with no walk outstanding";
    walks[e].state   := WALK_DONE;
    walks[e].install := !walks[e].stale;
    free_walk_if_done(e);
  end;

  if event = CREDIT & east_credits < CREDITS then
    east_credits := east_credits + 1;
  end;

  -- sweep start
  if !sweeping & exists w : window_t do pending_next[w] end then
    for w : window_t do
      pending_sweep[w] := pending_next[w];
      pending_next[w]  := false;
    end;
    sweeping := true;
  end;

  -- flit timers
  for f : flit_index_t do
    if flits[f].used then
      if flits[f].decode < 3 then
        flits[f].decode := flits[f].decode + 1;
      end;
      if flits[f].rows = 4 then
        if flits[f].timer = 4 then
          undefine flits[f];
          flits[f].used := false;
        else
          flits[f].timer := flits[f].timer + 1;
        end;
      end;
    end;
  end;
  if flits[0].used = false & flits[1].used then
    flits[0] := flits[1];
    undefine flits[1];
    flits[1].used := false;
  end;

  -- merge register
  if row then
    if flits[0].used & flits[0].rows < 4 then
      flits[0].rows := flits[0].rows + 1;
    elsif flits[1].used & flits[1].rows < 4 then
      flits[1].rows := flits[1].rows + 1;
    elsif !flits[0].used then
      flits[0] := new_flit;
    else
      flits[1] := new_flit;
    end;
  end;

  settle();
end;

-- ============================================================================
-- Rules
-- ============================================================================

function assembling() : boolean;
begin
  return exists f : flit_index_t do flits[f].used & flits[f].rows < 4 end;
end;

function verdict_due() : boolean;
begin
  return exists f : flit_index_t do flits[f].used & flits[f].rows = 4 & flits[f].timer = 2 end;
end;

function event_ok(v : event_t) : boolean;
begin
  return v >= ENTRIES | walks[v].state = WALK_OUT;
end;

function blank_flit() : flit_t;
var
  f : flit_t;
begin
  undefine f;
  f.used := false;
  return f;
end;

-- cycles with a bubble or with rows 1 to 3
ruleset row : boolean; verdict : verdict_t; event : event_t do
  rule "cycle"
    (verdict = GOOD | verdict_due()) & event_ok(event) & (!row | assembling())
  ==>
  begin
    cycle(row, blank_flit(), verdict, event);
  end;
end;

function new_flit_ok() : boolean;
begin
  return !draining & !assembling() & (!flits[1].used | flits[0].timer = 4);
end;

function store_flit(valid0 : boolean; w0 : window_t; p0 : page_t;
                    valid1 : boolean; w1 : window_t; p1 : page_t) : flit_t;
var
  f : flit_t;
begin
  undefine f;
  f.used   := true;
  f.kind   := FLIT_STORE;
  f.rows   := 1;
  f.decode := 0;
  f.timer  := 0;
  f.lost   := false;
  f.slots[0].valid := valid0;
  f.slots[1].valid := valid1;
  if valid0 then
    f.slots[0].window := w0;
    f.slots[0].page   := p0;
    f.slots[0].read   := false;
  end;
  if valid1 then
    f.slots[1].window := w1;
    f.slots[1].page   := p1;
    f.slots[1].read   := false;
  end;
  return f;
end;

-- cycles with row 0 of a store flit
ruleset valid0 : boolean; w0 : window_t; p0 : page_t; valid1 : boolean; w1 : window_t;
        p1 : page_t; verdict : verdict_t; event : event_t do
  rule "cycle with a store flit"
    (valid0 | valid1) & new_flit_ok()
    & host_slots >= (valid0 ? 1 : 0) + (valid1 ? 1 : 0)
    & (verdict = GOOD | verdict_due()) & event_ok(event)
  ==>
  begin
    host_slots := host_slots - ((valid0 ? 1 : 0) + (valid1 ? 1 : 0));
    cycle(true, store_flit(valid0, w0, p0, valid1, w1, p1), verdict, event);
  end;
end;

-- cycles with row 0 of an invalidate or flush flit
ruleset w : window_t; flush_flit : boolean; verdict : verdict_t; event : event_t do
  rule "cycle with an invalidate flit"
    new_flit_ok() & (verdict = GOOD | verdict_due()) & event_ok(event)
  ==>
  var
    f : flit_t;
  begin
    undefine f;
    f.used   := true;
    f.kind   := flush_flit ? FLIT_FLUSH : FLIT_INVALIDATE;
    f.window := w;
    f.rows   := 1;
    f.decode := 0;
    f.timer  := 0;
    f.lost   := false;
    f.slots[0].valid := false;
    f.slots[1].valid := false;
    cycle(true, f, verdict, event);
  end;
end;

startstate "after reset"
begin
  for f : flit_index_t do
    undefine flits[f];
    flits[f].used := false;
  end;
  for k : way_t do
    clear_way(k);
  end;
  lru := 0;
  for w : window_t do
    pending_next[w]  := false;
    pending_sweep[w] := false;
    occupancy[w] := 0;
    epoch[w] := 0;
  end;
  sweeping := false;
  for e : entry_t do
    undefine walks[e];
    walks[e].state := WALK_FREE;
  end;
  undefine installer;
  installer.busy := false;
  undefine queue;
  queue_count := 0;
  east_credits := 0;
  host_slots := QUEUE;
  draining := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function stores_in_flight() : 0..4;
var
  n : 0..4;
begin
  n := 0;
  for f : flit_index_t do
    if flits[f].used & !flits[f].lost then
      for k : slot_t do
        if flits[f].slots[k].valid & !(flits[f].rows = 4 & flits[f].timer > 3 + k) then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- The host sends a store only when it owns a slot for it, so the queue
-- never overflows.
invariant "every slot is held once"
  host_slots + stores_in_flight() + queue_count = QUEUE;

invariant "occupancy matches the queue"
  forall w : window_t do occupancy[w] = count_in_queue(w) end;

invariant "waiter count matches the queue"
  forall e : entry_t do
    walks[e].state = WALK_FREE | walks[e].waiters = waiters_of(e)
  end;

invariant "queued misses own a busy entry of their page"
  forall i : index_t do
    i >= queue_count | queue[i].kind != QUEUED_MISS
    | (walks[queue[i].entry].state != WALK_FREE
       & walks[queue[i].entry].window = queue[i].window
       & walks[queue[i].entry].page = queue[i].page)
  end;

invariant "the last entry serves only the head"
  forall i : index_t do
    i = 0 | i >= queue_count | queue[i].kind != QUEUED_MISS | queue[i].entry != ENTRIES - 1
  end;

invariant "an install in progress owns a busy entry"
  !installer.busy
  | (walks[installer.entry].state = WALK_DONE & walks[installer.entry].install);

-- Deadlock check. The host may stop sending at any time. From then on a
-- cycle that changes nothing whatever its inputs is reported as a deadlock
-- unless the block is empty, when the host resumes.
rule "host stops sending"
  !draining
==>
begin
  draining := true;
end;

rule "host resumes"
  draining & queue_count = 0 & !flits[0].used & !flits[1].used
==>
begin
  draining := false;
end;

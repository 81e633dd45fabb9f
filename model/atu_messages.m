-- ============================================================================
-- atu_messages.m: message model of translation, walks and replay
-- ============================================================================

-- Each rule is one message or one step of the block, taken atomically. Every
-- store flit holds one store, so a flit returns two slots when processed.
-- The old bit of a walk or a way is checking state with no hardware behind
-- it. It is set when an invalidation of the window applies after the walk
-- was requested, so a store must never take a translation whose old bit is
-- set when it arrives.

const
  WINDOWS : 2;
  PAGES   : 1;
  WAYS    : 2;
  ENTRIES : 2;
  QUEUE   : 2;
  SLOTS   : 4;
  CREDITS : 1;
  RESETS  : 1;

-- The host owns QUEUE + 2 slots, as 64 slots stand against 64 queue entries.
-- With fewer than three slots the host cannot send, so the queue can fill
-- exactly, and at most one flit is on the link.

-- The sizes are cut to finish within five minutes. Left out are a second
-- page per window (two tags fit the two ways, so no way is ever evicted),
-- more than one shared walk entry, more than one east credit, store flits
-- with more than one store, config flits and the cache enable, and the
-- read-only permission. A remap toggles a window between mapped and not
-- mapped.

type
  window_t : scalarset(WINDOWS);
  page_t   : scalarset(PAGES);
  way_t    : 0..WAYS - 1;
  entry_t  : 0..ENTRIES - 1;
  index_t  : 0..QUEUE - 1;
  slot_t   : 0..SLOTS;
  credit_t : 0..CREDITS;
  order_t  : 0..QUEUE;
  count_t  : 0..QUEUE;

  access_t : enum { READ_WRITE, NO_TRANSLATION };

  -- translation held by a way
  translation_t : record
    window : window_t;
    page   : page_t;
    access : access_t;
    old    : boolean;
    before : boolean;
  end;

  way_state_t : record
    valid       : boolean;
    translation : translation_t;
  end;

  -- flit on the link
  flit_kind_t : enum { FLIT_STORE, FLIT_INVALIDATE, FLIT_FLUSH, FLIT_STATUS };
  flit_t : record
    kind   : flit_kind_t;
    window : window_t;
    page   : page_t;
  end;

  -- store inside the block
  store_t : record
    window : window_t;
    page   : page_t;
    order  : order_t;
  end;

  -- replay queue entry
  queued_kind_t : enum { QUEUED_HIT, QUEUED_MISS, QUEUED_WAIT, QUEUED_STATUS };
  queued_t : record
    kind  : queued_kind_t;
    store : store_t;
    entry : entry_t;
  end;

  -- walk table entry
  walk_state_t : enum { WALK_FREE, WALK_REQUEST, WALK_OUT, WALK_DONE };
  walk_t : record
    state   : walk_state_t;
    window  : window_t;
    page    : page_t;
    stale   : boolean;
    waiters : count_t;
    install : boolean;
    old     : boolean;
    access  : access_t;
    before  : boolean;
  end;

  fence_t : enum { FENCE_SEND, FENCE_WAIT, FENCE_DONE };

var
  -- host and link
  host_slots    : slot_t;
  table         : array [window_t] of access_t;
  remap_allowed : array [window_t] of boolean;
  channel       : flit_t;
  channel_full  : boolean;
  gap           : 0..1;
  resets_left   : 0..RESETS;
  east_credits  : credit_t;

  -- requests held by the host interface, from after and from before a reset
  host_request  : array [entry_t] of boolean;
  host_old      : array [entry_t] of boolean;
  host_fence    : boolean;

  -- block
  cache         : array [way_t] of way_state_t;
  lru           : way_t;
  pending_next  : array [window_t] of boolean;
  pending_sweep : array [window_t] of boolean;
  sweeping      : boolean;
  walks         : array [entry_t] of walk_t;
  queue         : array [index_t] of queued_t;
  queue_count   : 0..QUEUE;
  fence         : fence_t;

  -- checking state
  live          : array [window_t] of order_t;
  draining      : boolean;

-- ============================================================================
-- Checking state
-- ============================================================================

-- remove a store from the stream order of its window
procedure retire_order(s : store_t);
begin
  for i : index_t do
    if i < queue_count & queue[i].kind != QUEUED_STATUS then
      if queue[i].store.window = s.window & queue[i].store.order > s.order then
        queue[i].store.order := queue[i].store.order - 1;
      end;
    end;
  end;
  live[s.window] := live[s.window] - 1;
end;

-- data check, made when a store takes its translation
procedure check_translation(s : store_t; w : window_t; p : page_t; old : boolean; before : boolean);
begin
  assert !before "translation answered for a request from before the reset";
  assert w = s.window & p = s.page "translation of another page";
  assert !old "translation from before an invalidate of the window";
end;

-- ============================================================================
-- Helpers
-- ============================================================================

function window_queued(w : window_t) : boolean;
begin
  return exists i : index_t do
    i < queue_count & queue[i].kind != QUEUED_STATUS & queue[i].store.window = w
  end;
end;

function waiting_without_entry() : boolean;
begin
  return exists i : index_t do
    i < queue_count & queue[i].kind = QUEUED_WAIT
  end;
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

procedure return_slots(n : slot_t);
begin
  assert host_slots + n <= SLOTS "more slots returned than the host sent";
  host_slots := host_slots + n;
end;

procedure send_east(s : store_t);
begin
  assert east_credits > 0 "east beat without a credit";
  assert s.order = 0 "store leaves ahead of an older store of its window";
  east_credits := east_credits - 1;
  retire_order(s);
  return_slots(1);
end;

procedure drop_store(s : store_t);
begin
  retire_order(s);
  return_slots(1);
end;

procedure pop_queue();
begin
  for i : 0..QUEUE - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE - 1];
  queue_count := queue_count - 1;
end;

procedure push_queue(q : queued_t);
begin
  assert queue_count < QUEUE "queue overflow with the slot rule kept";
  queue[queue_count] := q;
  queue_count := queue_count + 1;
end;

procedure free_walk_if_done(e : entry_t);
begin
  if walks[e].state = WALK_DONE & walks[e].waiters = 0 & !walks[e].install then
    undefine walks[e];
    walks[e].state := WALK_FREE;
  end;
end;

procedure send_request(e : entry_t);
begin
  assert !host_request[e] "two requests outstanding for one entry";
  host_request[e] := true;
  walks[e].state := WALK_OUT;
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
  walks[e].old     := false;
  if fence = FENCE_DONE then
    send_request(e);
  end;
end;

function oldest_waiting() : index_t;
var
  i    : index_t;
  done : boolean;
begin
  done := false;
  for k : index_t do
    if !done & k < queue_count & queue[k].kind = QUEUED_WAIT then
      i := k;
      done := true;
    end;
  end;
  return i;
end;

function free_shared_entry() : boolean;
begin
  return exists k : entry_t do k < ENTRIES - 1 & walks[k].state = WALK_FREE end;
end;

-- Entries below the last go to the oldest waiting store, as soon as one is
-- free. The last entry goes only to the head, and takes no joiners.
procedure grant_entries();
var
  i     : index_t;
  found : boolean;
  e     : entry_t;
begin
  while waiting_without_entry()
        & (free_shared_entry()
           | (queue[0].kind = QUEUED_WAIT & walks[ENTRIES - 1].state = WALK_FREE)) do
    i := oldest_waiting();
    found := false;
    for k : entry_t do
      if !found & k < ENTRIES - 1 & walks[k].state = WALK_FREE then
        found := true;
        e := k;
      end;
    end;
    if !found then
      e := ENTRIES - 1;
    end;
    start_walk(e, queue[i].store.window, queue[i].store.page);
    queue[i].kind  := QUEUED_MISS;
    queue[i].entry := e;
  end;
end;

procedure clear_way(k : way_t);
begin
  undefine cache[k];
  cache[k].valid := false;
end;

-- flush and lost flush
procedure flush();
begin
  for k : way_t do
    clear_way(k);
  end;
  for w : window_t do
    pending_next[w]  := false;
    pending_sweep[w] := false;
  end;
  sweeping := false;
  for e : entry_t do
    if walks[e].state != WALK_FREE then
      walks[e].stale := true;
      walks[e].old   := true;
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
        walks[e].old   := true;
      end;
    end;
  end;
  for k : way_t do
    if cache[k].valid then
      if cache[k].translation.window = w then
        cache[k].translation.old := true;
      end;
    end;
  end;
end;

procedure show_gap();
begin
  flush();
  return_slots(3 * gap);
  gap := 0;
end;

-- ============================================================================
-- Store arrival
-- ============================================================================

procedure take_store(f : flit_t);
var
  s     : store_t;
  q     : queued_t;
  hit   : boolean;
  way   : way_t;
  e     : entry_t;
  found : boolean;
begin
  s.window := f.window;
  s.page   := f.page;
  s.order  := live[f.window];
  live[f.window] := live[f.window] + 1;
  undefine q;

  -- lookup
  hit := false;
  if !pending_next[s.window] & !pending_sweep[s.window] then
    for k : way_t do
      if cache[k].valid then
        if cache[k].translation.window = s.window & cache[k].translation.page = s.page then
          hit := true;
          way := k;
        end;
      end;
    end;
  end;

  -- hit, sent at once or queued with its header
  if hit then
    lru := 1 - way;
    check_translation(s, cache[way].translation.window, cache[way].translation.page,
                      cache[way].translation.old, cache[way].translation.before);
    if window_queued(s.window) | east_credits = 0 then
      q.kind  := QUEUED_HIT;
      q.store := s;
      push_queue(q);
    else
      send_east(s);
    end;
    return;
  end;

  -- join a walk of the same page
  found := false;
  for k : entry_t do
    if !found & k < ENTRIES - 1 & walks[k].state != WALK_FREE then
      if walks[k].window = s.window & walks[k].page = s.page & !walks[k].stale then
        found := true;
        e := k;
      end;
    end;
  end;
  if found then
    assert !walks[e].old "store joins a walk from before an invalidate of the window";
    walks[e].waiters := walks[e].waiters + 1;
    q.kind  := QUEUED_MISS;
    q.store := s;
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
  q.store := s;
  if found then
    start_walk(e, s.window, s.page);
    q.kind  := QUEUED_MISS;
    q.entry := e;
  else
    q.kind := QUEUED_WAIT;
  end;
  push_queue(q);
end;

procedure take_status();
var
  q : queued_t;
begin
  if queue_count = 0 & east_credits > 0 then
    east_credits := east_credits - 1;
    return_slots(1);
  else
    undefine q;
    q.kind := QUEUED_STATUS;
    push_queue(q);
  end;
end;

-- ============================================================================
-- Host and link
-- ============================================================================

function host_can_send() : boolean;
begin
  return host_slots >= 3 & !channel_full & !draining;
end;

procedure host_send(f : flit_t);
begin
  host_slots := host_slots - 3;
  channel := f;
  channel_full := true;
end;

ruleset w : window_t; p : page_t do
  rule "host sends a store"
    host_can_send()
  ==>
  var
    f : flit_t;
  begin
    f.kind   := FLIT_STORE;
    f.window := w;
    f.page   := p;
    host_send(f);
  end;
end;

ruleset w : window_t do
  rule "host sends an invalidate"
    host_can_send()
  ==>
  var
    f : flit_t;
  begin
    undefine f;
    f.kind   := FLIT_INVALIDATE;
    f.window := w;
    host_send(f);
    remap_allowed[w] := true;
  end;
end;

rule "host sends a flush"
  host_can_send()
==>
var
  f : flit_t;
begin
  undefine f;
  f.kind := FLIT_FLUSH;
  host_send(f);
  for w : window_t do
    remap_allowed[w] := true;
  end;
end;

rule "host sends a status flit"
  host_can_send()
==>
var
  f : flit_t;
begin
  undefine f;
  f.kind := FLIT_STATUS;
  host_send(f);
end;

-- The host changes a translation only after it has sent an invalidate of
-- its window. A remap changes both pages of the window.
ruleset w : window_t do
  rule "host remaps a window"
    remap_allowed[w] & !draining
  ==>
  begin
    if table[w] = READ_WRITE then
      table[w] := NO_TRANSLATION;
    else
      table[w] := READ_WRITE;
    end;
    remap_allowed[w] := false;
  end;
end;

-- A flit with a bad CRC is a lost flush at once. Every lost flit leaves a
-- sequence gap, which returns its slots when a later flit shows it.
ruleset bad_crc : boolean do
  rule "link loses a flit"
    channel_full
  ==>
  begin
    undefine channel;
    channel_full := false;
    gap := gap + 1;
    if bad_crc then
      flush();
    end;
  end;
end;

rule "fabric grants an east credit"
  east_credits < CREDITS
==>
begin
  east_credits := east_credits + 1;
end;

-- ============================================================================
-- Flit processing
-- ============================================================================

rule "block takes a flit"
  channel_full
==>
var
  f : flit_t;
begin
  f := channel;
  undefine channel;
  channel_full := false;

  if gap > 0 then
    show_gap();
  end;

  switch f.kind
  case FLIT_STORE:
    return_slots(2);
    take_store(f);
  case FLIT_INVALIDATE:
    return_slots(3);
    invalidate(f.window);
  case FLIT_FLUSH:
    return_slots(3);
    flush();
  case FLIT_STATUS:
    return_slots(2);
    take_status();
  end;
  grant_entries();
end;

-- Idle flits carry the next sequence number, so they show a gap once the
-- link has nothing else to send.
rule "idle flit shows a gap"
  gap > 0 & !channel_full
==>
begin
  show_gap();
end;

-- ============================================================================
-- Walks
-- ============================================================================

rule "block sends the fence request"
  fence = FENCE_SEND
==>
begin
  assert !host_fence "second fence outstanding";
  host_fence := true;
  fence := FENCE_WAIT;
end;

-- The answer to the fence follows every answer to the requests sent
-- before it.
rule "host answers the fence"
  host_fence & forall e : entry_t do !host_old[e] end
==>
begin
  host_fence := false;
  if fence != FENCE_WAIT then
    error "fence answer with no fence outstanding";
  end;
  fence := FENCE_DONE;
  for e : entry_t do
    if walks[e].state = WALK_REQUEST then
      send_request(e);
    end;
  end;
  grant_entries();
end;

procedure take_response(e : entry_t; before : boolean);
begin
  if walks[e].state != WALK_OUT then
    error "walk response for an entry with no walk outstanding";
  end;
  walks[e].state   := WALK_DONE;
  walks[e].access  := table[walks[e].window];
  walks[e].before  := before;
  walks[e].install := !walks[e].stale & walks[e].access != NO_TRANSLATION;
  free_walk_if_done(e);
end;

-- The host answers in any order and reads its table when it answers.
ruleset e : entry_t do
  rule "host answers a walk"
    host_request[e]
  ==>
  begin
    host_request[e] := false;
    take_response(e, false);
    grant_entries();
  end;

  -- responses to requests from before a core reset
  rule "host answers a walk from before the reset"
    host_old[e]
  ==>
  begin
    host_old[e] := false;
    if fence = FENCE_DONE then
      take_response(e, true);
    end;
    grant_entries();
  end;
end;

-- The stale bit is read again when the install is written, because an
-- invalidate can arrive between the response and the write.
ruleset e : entry_t do
  rule "install writes the cache"
    walks[e].state = WALK_DONE & walks[e].install
  ==>
  var
    way   : way_t;
    found : boolean;
  begin
    walks[e].install := false;
    if !walks[e].stale then

      -- same tag, else lowest invalid, else LRU
      found := false;
      for k : way_t do
        if !found & cache[k].valid then
          if cache[k].translation.window = walks[e].window & cache[k].translation.page = walks[e].page then
            found := true;
            way := k;
          end;
        end;
      end;
      for k : way_t do
        if !found & !cache[k].valid then
          found := true;
          way := k;
        end;
      end;
      if !found then
        way := lru;
      end;

      cache[way].valid              := true;
      cache[way].translation.window := walks[e].window;
      cache[way].translation.page   := walks[e].page;
      cache[way].translation.access := walks[e].access;
      cache[way].translation.old    := walks[e].old;
      cache[way].translation.before := walks[e].before;
      lru := 1 - way;
    end;
    free_walk_if_done(e);
    grant_entries();
  end;
end;

-- ============================================================================
-- Replay queue
-- ============================================================================

function head_can_leave() : boolean;
begin
  if queue_count = 0 then
    return false;
  end;
  switch queue[0].kind
  case QUEUED_HIT, QUEUED_STATUS:
    return east_credits > 0;
  case QUEUED_MISS:
    return walks[queue[0].entry].state = WALK_DONE
         & (east_credits > 0 | walks[queue[0].entry].access != READ_WRITE);
  else
    return false;
  end;
end;

-- A head whose walk faults is dropped without an east credit.
rule "queue head leaves"
  head_can_leave()
==>
var
  q : queued_t;
  e : entry_t;
begin
  q := queue[0];
  switch q.kind
  case QUEUED_HIT:
    send_east(q.store);
  case QUEUED_STATUS:
    east_credits := east_credits - 1;
    return_slots(1);
  case QUEUED_MISS:
    e := q.entry;
    assert walks[e].window = q.store.window & walks[e].page = q.store.page
      "store waits on an entry of another page";
    if walks[e].access = READ_WRITE then
      assert !walks[e].before "translation answered for a request from before the reset";
      send_east(q.store);
    else
      drop_store(q.store);
    end;
    walks[e].waiters := walks[e].waiters - 1;
  end;
  pop_queue();
  if q.kind = QUEUED_MISS then
    free_walk_if_done(q.entry);
  end;
  grant_entries();
end;

-- ============================================================================
-- Sweep
-- ============================================================================

-- One set, so the sweep reads it once. A window invalidated after the read
-- goes to pending_next and stays pending until the next sweep ends.
rule "sweep reads the set"
  !sweeping & exists w : window_t do pending_next[w] end
==>
begin
  for w : window_t do
    pending_sweep[w] := pending_next[w];
    pending_next[w]  := false;
  end;
  for k : way_t do
    if cache[k].valid then
      if pending_sweep[cache[k].translation.window] then
        clear_way(k);
      end;
    end;
  end;
  sweeping := true;
end;

rule "sweep ends"
  sweeping
==>
begin
  for w : window_t do
    pending_sweep[w] := false;
  end;
  sweeping := false;
end;

-- ============================================================================
-- Core reset
-- ============================================================================

procedure clear_block();
begin
  for k : way_t do
    clear_way(k);
  end;
  lru := 0;
  for w : window_t do
    pending_next[w]  := false;
    pending_sweep[w] := false;
    live[w] := 0;
  end;
  sweeping := false;
  for e : entry_t do
    undefine walks[e];
    walks[e].state := WALK_FREE;
  end;
  undefine queue;
  queue_count := 0;
  east_credits := 0;
end;

-- The host restarts with every slot and a start flit when the ready bit
-- rises, and flits still on the link are discarded before the start flit.
-- Requests held by the host interface survive the reset.
rule "core reset"
  resets_left > 0 & !draining
==>
begin
  resets_left := resets_left - 1;
  clear_block();
  for e : entry_t do
    host_old[e] := host_old[e] | host_request[e];
    host_request[e] := false;
  end;
  fence := FENCE_SEND;
  host_slots := SLOTS;
  undefine channel;
  channel_full := false;
  gap := 0;
end;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate "after the start flit"
begin
  host_slots := SLOTS;
  for w : window_t do
    table[w] := READ_WRITE;
    remap_allowed[w] := false;
  end;
  undefine channel;
  channel_full := false;
  gap := 0;
  resets_left := RESETS;
  for e : entry_t do
    host_request[e] := false;
    host_old[e] := false;
  end;
  host_fence := false;
  clear_block();
  fence := FENCE_DONE;
  draining := false;
end;

-- credit conservation
invariant "every slot is held once"
  host_slots + 3 * ((channel_full ? 1 : 0) + gap) + queue_count = SLOTS;

-- walk ownership
invariant "waiter count matches the queue"
  forall e : entry_t do
    walks[e].state = WALK_FREE | walks[e].waiters = waiters_of(e)
  end;

invariant "queued misses own a busy entry of their page"
  forall i : index_t do
    i >= queue_count | queue[i].kind != QUEUED_MISS
    | (walks[queue[i].entry].state != WALK_FREE
       & walks[queue[i].entry].window = queue[i].store.window
       & walks[queue[i].entry].page = queue[i].store.page)
  end;

invariant "the last entry serves only the head"
  forall i : index_t do
    i = 0 | i >= queue_count | queue[i].kind != QUEUED_MISS | queue[i].entry != ENTRIES - 1
  end;

invariant "a request is outstanding only for a walk that sent one"
  forall e : entry_t do
    host_request[e] = (walks[e].state = WALK_OUT) | fence != FENCE_DONE
  end;

-- Deadlock check. The host may stop sending at any time. From then on
-- every rule makes progress, so a state with stores left and no rule
-- enabled is reported as a deadlock. Once the queue is empty the host
-- resumes.
rule "host stops sending"
  !draining
==>
begin
  draining := true;
end;

rule "host resumes"
  draining & queue_count = 0
==>
begin
  draining := false;
end;

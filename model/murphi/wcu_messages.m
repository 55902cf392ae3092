-- Washita-WCU ordering protocol at transaction level

-- One bucket of two ways holds the three pages, so FULL, replacement and slot
-- reuse at one location all occur. A commit decision acts on the table in one
-- step. A retire probe or a completion is issued to the retire requester and
-- decides in a later step, so commits can decide in between, as they can
-- between a grant and edge 6. The ring append and every port transfer are
-- separate steps too.

const
  PAGES: 3;
  SLOTS: 3;
  WAYS: 2;
  RING: 4;
  QUEUE: 2;
  FIFO: 2;
  SHORT: 1;

type
  page_t: scalarset(PAGES);
  slot_t: scalarset(SLOTS);
  way_t: 0..WAYS-1;
  ring_index_t: 0..RING-1;
  ring_count_t: 0..RING;
  queue_count_t: 0..QUEUE;
  fifo_count_t: 0..FIFO;

  way_state_t: enum { EMPTY, VALID, FLUSHING };
  retire_kind_t: enum { NONE, PROBE, RELEASE };
  descriptor_kind_t: enum { FD_FLUSH, FD_DUMP, FD_DUMP_END, FD_ERROR };
  stage_t: enum { RUN, FREEZE, DRAIN, WALK, SWEEP, FINISH, DONE };

  way_entry_t: record
    state: way_state_t;
    page: page_t;
    slot: slot_t;
  end;

  ring_entry_t: record
    bad: boolean;
    slot: slot_t;
    way: way_t;
  end;

  commit_t: record
    page: page_t;
    slot: slot_t;
  end;

  descriptor_t: record
    kind: descriptor_kind_t;
    page: page_t;
    slot: slot_t;
  end;

  retire_t: record
    kind: retire_kind_t;
    entry: ring_entry_t;
    page: page_t;
    slot: slot_t;
  end;

  retry_t: record
    pending: boolean;
    slot: slot_t;
  end;

  newest_t: record
    present: boolean;
    slot: slot_t;
    programmed: boolean;
  end;

var
  -- block
  table: array [way_t] of way_entry_t;
  ring: array [ring_index_t] of ring_entry_t;
  ring_count: ring_count_t;
  reserved: 0..QUEUE+1;
  append_valid: boolean;
  append: ring_entry_t;
  queue: array [0..QUEUE-1] of commit_t;
  queue_count: queue_count_t;
  fifo: array [0..FIFO-1] of descriptor_t;
  fifo_count: fifo_count_t;
  completion_valid: boolean;
  completion: commit_t;
  retire: retire_t;
  retire_enable: boolean;
  power_loss_allowed: boolean;
  full_pending: 0..RING+1;
  stage: stage_t;
  sweep_flag: boolean;
  sweep_way: way_t;
  injected: boolean;

  -- front end, with the newest committed copy of each page
  retry: array [page_t] of retry_t;
  newest: array [page_t] of newest_t;

  -- back end
  outstanding: array [page_t] of array [slot_t] of boolean;
  power_failed: boolean;
  seen_dump: boolean;
  seen_end: boolean;
  dumped: array [page_t] of array [slot_t] of boolean;
  owed: array [page_t] of array [slot_t] of boolean;

-- table lookups

function find_way(page: page_t): 0..WAYS;
begin
  for w: way_t do
    if table[w].state != EMPTY & table[w].page = page then
      return w;
    end;
  end;
  return WAYS;
end;

function ring_free(): 0..RING;
begin
  return RING - ring_count - reserved;
end;

-- front end slot ownership

-- A slot may be reused once no valid way, commit, retry or unfinished flush
-- refers to it. A flushing way whose completion has been sent does not hold
-- its slot, because the back end has already programmed the page.
function slot_in_use(slot: slot_t): boolean;
begin
  for w: way_t do
    if table[w].state = VALID & table[w].slot = slot then
      return true;
    end;
  end;
  for i: 0..QUEUE-1 do
    if i < queue_count & queue[i].slot = slot then
      return true;
    end;
  end;
  for p: page_t do
    if retry[p].pending & retry[p].slot = slot then
      return true;
    end;
    if outstanding[p][slot] then
      return true;
    end;
  end;
  for i: 0..FIFO-1 do
    if i < fifo_count & fifo[i].kind = FD_FLUSH & fifo[i].slot = slot then
      return true;
    end;
  end;
  return false;
end;

function commit_outstanding(page: page_t): boolean;
begin
  for i: 0..QUEUE-1 do
    if i < queue_count & queue[i].page = page then
      return true;
    end;
  end;
  return retry[page].pending;
end;

function completion_pending(): boolean;
begin
  return completion_valid | retire.kind = RELEASE;
end;

-- descriptor FIFO and ring

procedure push_descriptor(kind: descriptor_kind_t; page: page_t; slot: slot_t);
begin
  assert fifo_count < FIFO "descriptor FIFO overflow";
  fifo[fifo_count].kind := kind;
  fifo[fifo_count].page := page;
  fifo[fifo_count].slot := slot;
  fifo_count := fifo_count + 1;
end;

procedure push_marker(kind: descriptor_kind_t);
begin
  assert fifo_count < FIFO "descriptor FIFO overflow";
  fifo[fifo_count].kind := kind;
  undefine fifo[fifo_count].page;
  undefine fifo[fifo_count].slot;
  fifo_count := fifo_count + 1;
end;

procedure pop_ring();
begin
  for i: ring_index_t do
    if i + 1 < ring_count then
      ring[i] := ring[i + 1];
    end;
  end;
  undefine ring[ring_count - 1];
  ring_count := ring_count - 1;
end;

function entry_live(entry: ring_entry_t): boolean;
begin
  return table[entry.way].state = VALID & table[entry.way].slot = entry.slot;
end;

-- A page whose newest copy is programmed and gone from the table is no longer
-- tracked, so the states do not remember its old slot.
procedure forget(page: page_t);
begin
  newest[page].present := false;
  undefine newest[page].slot;
  undefine newest[page].programmed;
end;

-- start

procedure reset();
begin
  for w: way_t do
    table[w].state := EMPTY;
    undefine table[w].page;
    undefine table[w].slot;
  end;
  undefine ring;
  ring_count := 0;
  reserved := 0;
  append_valid := false;
  undefine append;
  undefine queue;
  queue_count := 0;
  undefine fifo;
  fifo_count := 0;
  completion_valid := false;
  undefine completion;
  retire.kind := NONE;
  undefine retire.entry;
  undefine retire.page;
  undefine retire.slot;
  full_pending := 0;
  stage := RUN;
  sweep_flag := false;
  sweep_way := 0;
  injected := false;
  for p: page_t do
    retry[p].pending := false;
    undefine retry[p].slot;
    forget(p);
  end;
  clear outstanding;
  power_failed := false;
  seen_dump := false;
  seen_end := false;
  clear dumped;
  clear owed;
end;

-- Safety is checked with the probe free to run at any time, which covers
-- every threshold. Retries after FULL are checked with the probe disabled,
-- so that only FULL or a short ring starts it, and without a power loss,
-- which would end the retries by itself.
startstate "probe enabled, power loss allowed"
begin
  reset();
  retire_enable := true;
  power_loss_allowed := true;
end;

startstate "probe disabled, no power loss"
begin
  reset();
  retire_enable := false;
  power_loss_allowed := false;
end;

-- commit port

-- Without a power loss, the front end sends nothing but the retry while a
-- FULL is outstanding, so that no other commit can fill the ring and start
-- the probe.
function retry_waiting(): boolean;
begin
  return !power_loss_allowed & exists p: page_t do retry[p].pending end;
end;

ruleset page: page_t; slot: slot_t do
  rule "commit request"
    stage = RUN & queue_count < QUEUE & ring_free() >= 1
    & !commit_outstanding(page) & !slot_in_use(slot) & !retry_waiting()
  ==>
  begin
    queue[queue_count].page := page;
    queue[queue_count].slot := slot;
    queue_count := queue_count + 1;
    reserved := reserved + 1;
  end;
end;

ruleset page: page_t do
  rule "commit retry after FULL"
    stage = RUN & queue_count < QUEUE & ring_free() >= 1 & retry[page].pending
  ==>
  begin
    queue[queue_count].page := page;
    queue[queue_count].slot := retry[page].slot;
    queue_count := queue_count + 1;
    reserved := reserved + 1;
    retry[page].pending := false;
    undefine retry[page].slot;
  end;
end;

-- A commit is held while a completion waits, because the front end may
-- reuse a slot for the same page once its completion is accepted. Had the
-- commit decided first, a probe could flush the page again with that slot,
-- and the old completion would then empty the way.
rule "commit decision"
  queue_count > 0 & !append_valid & !completion_pending()
==>
var
  page: page_t;
  slot: slot_t;
  w: 0..WAYS;
begin
  page := queue[0].page;
  slot := queue[0].slot;
  for i: 0..QUEUE-1 do
    if i + 1 < QUEUE then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE - 1];
  queue_count := queue_count - 1;

  w := find_way(page);
  if w = WAYS then
    for v: way_t do
      if w = WAYS & table[v].state = EMPTY then
        w := v;
      end;
    end;
  end;

  if w != WAYS & power_failed then
    if table[w].state != EMPTY then
      owed[page][table[w].slot] := false;
    end;
  end;

  if w = WAYS then
    -- FULL, retried by the front end
    reserved := reserved - 1;
    retry[page].pending := true;
    retry[page].slot := slot;
    full_pending := ring_count;
    if append_valid then
      full_pending := full_pending + 1;
    end;
  else
    table[w].state := VALID;
    table[w].page := page;
    table[w].slot := slot;
    newest[page].present := true;
    newest[page].slot := slot;
    newest[page].programmed := false;
    append_valid := true;
    append.bad := false;
    append.slot := slot;
    append.way := w;
  end;
end;

rule "ring append"
  append_valid
==>
begin
  assert ring_count < RING & reserved > 0 "append without a ring entry";
  ring[ring_count] := append;
  ring_count := ring_count + 1;
  reserved := reserved - 1;
  append_valid := false;
  undefine append;
end;

-- retire requester

function probe_allowed(): boolean;
begin
  return stage = RUN & ring_count > 0 & retire.kind = NONE & fifo_count < FIFO
         & (retire_enable | ring_free() < SHORT | full_pending > 0);
end;

procedure count_probe();
begin
  if full_pending > 0 then
    full_pending := full_pending - 1;
  end;
end;

rule "retire probe issue"
  probe_allowed() & !ring[0].bad
==>
begin
  retire.kind := PROBE;
  retire.entry := ring[0];
  pop_ring();
  count_probe();
end;

rule "retire bad ring word"
  probe_allowed() & ring[0].bad
==>
begin
  pop_ring();
  count_probe();
  push_marker(FD_ERROR);
  sweep_flag := true;
end;

rule "completion issue"
  completion_valid & retire.kind = NONE
==>
begin
  retire.kind := RELEASE;
  retire.page := completion.page;
  retire.slot := completion.slot;
  completion_valid := false;
  undefine completion;
end;

rule "retire decision"
  retire.kind != NONE
==>
var
  w: 0..WAYS;
  later: boolean;
begin
  if retire.kind = PROBE then
    if entry_live(retire.entry) then
      later := false;
      for i: ring_index_t do
        if i < ring_count then
          if !ring[i].bad & ring[i].slot = retire.entry.slot
             & ring[i].way = retire.entry.way then
            later := true;
          end;
        end;
      end;
      cover "page flushed early by an older ring entry" later;
      table[retire.entry.way].state := FLUSHING;
      push_descriptor(FD_FLUSH, table[retire.entry.way].page, retire.entry.slot);
      owed[table[retire.entry.way].page][retire.entry.slot] := false;
    end;
  else
    w := find_way(retire.page);
    if w != WAYS then
      if table[w].state = FLUSHING & table[w].slot = retire.slot then
        table[w].state := EMPTY;
        undefine table[w].page;
        undefine table[w].slot;
        if newest[retire.page].programmed then
          forget(retire.page);
        end;
      end;
    end;
  end;
  retire.kind := NONE;
  undefine retire.entry;
  undefine retire.page;
  undefine retire.slot;
end;

-- completion port

ruleset page: page_t; slot: slot_t do
  rule "flush completion"
    stage = RUN & outstanding[page][slot] & !completion_valid
  ==>
  begin
    outstanding[page][slot] := false;
    completion_valid := true;
    completion.page := page;
    completion.slot := slot;
    if newest[page].present then
      if newest[page].slot = slot then
        newest[page].programmed := true;
      end;
    end;
  end;
end;

-- read ports

-- A read is one lookup at any point between its request and its response,
-- so it is a single step. A miss is allowed only once the newest copy of the
-- page is programmed.
ruleset page: page_t do
  rule "read"
    true
  ==>
  var
    w: 0..WAYS;
  begin
    w := find_way(page);
    if w = WAYS then
      assert !newest[page].present | newest[page].programmed
        "read missed a page whose newest copy is not programmed";
    else
      assert newest[page].present & newest[page].slot = table[w].slot
        "read returned a slot that is not the newest";
      if power_failed & table[w].state = VALID then
        if !dumped[page][table[w].slot] then
          owed[page][table[w].slot] := true;
        end;
      end;
    end;
  end;
end;

-- ring word error

ruleset index: ring_index_t do
  rule "ring word uncorrectable"
    !injected & index < ring_count & power_loss_allowed
  ==>
  begin
    ring[index].bad := true;
    undefine ring[index].slot;
    undefine ring[index].way;
    injected := true;
  end;
end;

-- power loss

rule "power fail"
  stage = RUN & power_loss_allowed
==>
begin
  stage := FREEZE;
  power_failed := true;
  full_pending := 0;
  for p: page_t do
    retry[p].pending := false;
    undefine retry[p].slot;
  end;
end;

rule "freeze done"
  stage = FREEZE & queue_count = 0 & !completion_valid & retire.kind = NONE
==>
begin
  stage := DRAIN;
end;

rule "drain done"
  stage = DRAIN & !append_valid
==>
begin
  stage := WALK;
end;

rule "dump walk"
  stage = WALK & ring_count > 0 & fifo_count < FIFO
==>
var
  head: ring_entry_t;
begin
  head := ring[0];
  pop_ring();
  if head.bad then
    push_marker(FD_ERROR);
    sweep_flag := true;
  elsif entry_live(head) then
    push_descriptor(FD_DUMP, table[head.way].page, head.slot);
  end;
end;

rule "dump walk done"
  stage = WALK & ring_count = 0
==>
begin
  if sweep_flag then
    stage := SWEEP;
  else
    stage := FINISH;
  end;
end;

-- Flushing ways are skipped by the sweep because their FLUSH is already out.
rule "dump sweep"
  stage = SWEEP & fifo_count < FIFO
==>
begin
  if table[sweep_way].state = VALID then
    push_descriptor(FD_DUMP, table[sweep_way].page, table[sweep_way].slot);
  end;
  if sweep_way = WAYS - 1 then
    stage := FINISH;
    sweep_way := 0;
  else
    sweep_way := sweep_way + 1;
  end;
end;

rule "dump end"
  stage = FINISH & fifo_count < FIFO
==>
begin
  push_marker(FD_DUMP_END);
  stage := DONE;
end;

-- back end

rule "descriptor transfer"
  fifo_count > 0
==>
var
  head: descriptor_t;
begin
  head := fifo[0];
  for i: 0..FIFO-1 do
    if i + 1 < FIFO then
      fifo[i] := fifo[i + 1];
    end;
  end;
  undefine fifo[FIFO - 1];
  fifo_count := fifo_count - 1;

  assert !seen_end "descriptor after DUMP_END";
  switch head.kind
  case FD_FLUSH:
    assert !seen_dump "FLUSH after the first DUMP";
    assert !outstanding[head.page][head.slot] "second FLUSH of a page in flight";
    outstanding[head.page][head.slot] := true;
  case FD_DUMP:
    assert power_failed "DUMP without a power loss";
    cover "page dumped twice" dumped[head.page][head.slot];
    seen_dump := true;
    dumped[head.page][head.slot] := true;
    owed[head.page][head.slot] := false;
  case FD_ERROR:
    cover "ERROR descriptor" true;
  case FD_DUMP_END:
    assert power_failed "DUMP_END without a power loss";
    for w: way_t do
      if table[w].state = VALID then
        assert dumped[table[w].page][table[w].slot] "valid page missing from the dump";
      end;
    end;
    for p: page_t do
      for s: slot_t do
        assert !owed[p][s] "page read as hit after the freeze was not dumped";
      end;
    end;
    cover "dump after a ring word error" sweep_flag;
    seen_end := true;
  end;
end;

-- properties

invariant "one way per page"
  forall v: way_t do
    forall w: way_t do
      (v < w & table[v].state != EMPTY & table[w].state != EMPTY)
      -> table[v].page != table[w].page
    end
  end;

invariant "every valid way has a ring entry"
  (stage = RUN | stage = FREEZE | stage = DRAIN) ->
  forall w: way_t do
    table[w].state = VALID ->
      (sweep_flag
       | (append_valid & append.way = w & append.slot = table[w].slot)
       | (retire.kind = PROBE & retire.entry.way = w
          & retire.entry.slot = table[w].slot)
       | exists i: ring_index_t do
           i < ring_count & (ring[i].bad
             | (ring[i].way = w & ring[i].slot = table[w].slot))
         end)
  end;

invariant "reservations fit the ring"
  ring_count + reserved <= RING;

cover "FULL outcome" exists p: page_t do retry[p].pending end;

-- One goal serves both start states, because the checker proves each goal in
-- a separate pass. Power can fail in every state that has not yet failed, so
-- the dump is only asked to end from states after the power loss. A dump that
-- ends has answered every accepted commit.
liveness "the dump ends, or FULL retries succeed"
  (power_loss_allowed & (!power_failed | seen_end))
  | (!power_loss_allowed & queue_count = 0
     & forall p: page_t do !retry[p].pending end);

-- Washita-WCU bank pipeline, one rule per clock edge

-- One bucket in one bank stands for every bank, since requests to different
-- banks never share a buffer, a credit or a window record, so every request
-- here collides. The bucket contents are reduced to one bit that says whether
-- a copy includes a marked update. Any one write may be the marked one, and
-- every request decided after it must then see the bit set.

const
  BUFFER: 2;
  WINDOW: 4;
  WINDOW_FIRST: 1;
  RING: 4;
  MARGIN: 3;
  SHORT: 1;
  SKID: 2;

type
  requester_t: 0..3;
  stage_index_t: 1..5;
  window_index_t: 1..WINDOW;
  buffer_index_t: 0..BUFFER-1;

  op_t: enum { IDLE, DRAIN, READ, COMMIT, RETIRE };
  mode_t: enum { FREE, STREAM, STREAM_POWER_LOSS };

  stage_t: record
    op: op_t;
    marked: boolean;
  end;

  update_t: record
    valid: boolean;
    marked: boolean;
  end;

var
  -- bank
  sram_marked: boolean;

  -- stage[k] is loaded at edge k, counting the grant as edge 1, and window[k]
  -- holds the decision made k edges ago.
  stage: array [stage_index_t] of stage_t;
  window: array [window_index_t] of update_t;
  buffer: array [buffer_index_t] of boolean;
  buffer_count: 0..BUFFER;
  credits_used: 0..BUFFER;
  pointer: requester_t;

  -- requesters
  read_pending: array [0..1] of boolean;
  commit_valid: boolean;
  skid_count: 0..SKID;
  commit_room: boolean;
  commit_ready: boolean;
  retire_pending: boolean;

  -- ring
  ring_count: 0..RING;
  reserved: 0..RING;

  -- power loss and environment
  frozen: boolean;
  mode: mode_t;

  -- reference
  marked: boolean;

function ring_free(): 0..RING;
begin
  return RING - ring_count - reserved;
end;

function drains_claimed(): 0..2;
var
  count: 0..2;
begin
  count := 0;
  if stage[1].op = DRAIN then
    count := count + 1;
  end;
  if stage[2].op = DRAIN then
    count := count + 1;
  end;
  return count;
end;

procedure clear_stage(var entry: stage_t);
begin
  entry.op := IDLE;
  undefine entry.marked;
end;

procedure clear_update(var update: update_t);
begin
  update.valid := false;
  undefine update.marked;
end;

-- start

-- FREE has reads at will and a power loss at any time. STREAM keeps both read
-- ports requesting every cycle with no power loss, which would otherwise
-- drain the buffer by itself. STREAM_POWER_LOSS adds the power loss.
ruleset start_mode: mode_t do
  startstate "reset"
  begin
    sram_marked := false;
    for s: stage_index_t do
      clear_stage(stage[s]);
    end;
    for w: window_index_t do
      clear_update(window[w]);
    end;
    undefine buffer;
    buffer_count := 0;
    credits_used := 0;
    pointer := 0;
    read_pending[0] := false;
    read_pending[1] := false;
    commit_valid := false;
    skid_count := 0;
    commit_room := true;
    commit_ready := true;
    retire_pending := false;
    ring_count := 0;
    reserved := 0;
    frozen := false;
    mode := start_mode;
    marked := false;
  end;
end;

-- requests between edges

ruleset port: 0..1 do
  rule "read request"
    !read_pending[port]
  ==>
  begin
    read_pending[port] := true;
  end;
end;

rule "commit request"
  !commit_valid & !frozen
==>
begin
  commit_valid := true;
end;

-- A probe takes the ring head when it is issued. A flush completion uses the
-- same requester and writes the bucket the same way.
ruleset probe: boolean do
  rule "retire request"
    !retire_pending & !frozen & (!probe | ring_count > 0)
  ==>
  begin
    retire_pending := true;
    if probe then
      ring_count := ring_count - 1;
    end;
  end;
end;

rule "power fail"
  !frozen & mode != STREAM
==>
begin
  frozen := true;
  commit_valid := false;
end;

-- clock edge

-- Every decision reads the registers as they were before the edge, as the
-- hardware does, so a credit cannot be reused in the cycle it returns. The
-- outcome of the decision at edge 6 (writes or not) and the choice of the
-- marked update are rule parameters, since the bucket contents are abstract.
ruleset writes: boolean; mark: boolean do
  rule "clock"
    (mode = FREE | (read_pending[0] & read_pending[1]))
    & !(ring_free() < SHORT & ring_count > 0 & !retire_pending & !frozen)
  ==>
  var
    next: array [stage_index_t] of stage_t;
    next_window: array [window_index_t] of update_t;
    view: boolean;
    eligible: array [requester_t] of boolean;
    granted: 0..4;
    candidate: requester_t;
    unclaimed: 0..BUFFER;
    drain: boolean;
    old_credits: 0..BUFFER;
    old_free: 0..RING;
    old_room: boolean;
  begin
    old_credits := credits_used;
    old_free := ring_free();
    old_room := commit_room;

    -- arbiter: a forced drain, else round robin, else an idle-cycle drain
    eligible[0] := read_pending[0];
    eligible[1] := read_pending[1];
    eligible[2] := skid_count > 0 & old_credits < BUFFER;
    eligible[3] := retire_pending & old_credits < BUFFER;

    unclaimed := buffer_count - drains_claimed();
    drain := unclaimed > 0 & (old_credits = BUFFER | frozen);

    granted := 4;
    if !drain then
      for k: requester_t do
        candidate := (pointer + k) % 4;
        if granted = 4 & eligible[candidate] then
          granted := candidate;
        end;
      end;
      if granted = 4 & unclaimed > 0 then
        drain := true;
      end;
    end;

    -- edge 4: SRAM data through write-buffer forwarding, newest entry wins
    next[4] := stage[3];
    if stage[3].op != IDLE & buffer_count > 0 then
      next[4].marked := buffer[buffer_count - 1];
    end;

    -- edge 6: window compare and select, then the update decision
    clear_update(next_window[1]);
    if stage[5].op != IDLE then
      view := stage[5].marked;
      for w := WINDOW to WINDOW_FIRST by -1 do
        if window[w].valid then
          view := window[w].marked;
        end;
      end;
      assert view = marked "request missed an update granted before it";

      if stage[5].op != READ then
        if writes then
          marked := marked | mark;
          next_window[1].valid := true;
          next_window[1].marked := marked;
        else
          credits_used := credits_used - 1;
        end;
      end;

      if stage[5].op = COMMIT then
        assert reserved > 0 "commit decided without a ring reservation";
        reserved := reserved - 1;
        if writes then
          assert ring_count < RING "append without a ring entry";
          ring_count := ring_count + 1;
        end;
      end;
    end;

    for w: window_index_t do
      if w > 1 then
        next_window[w] := window[w - 1];
      end;
    end;

    -- edge 3: a drain writes the oldest buffered bucket, a request reads
    if stage[2].op = DRAIN then
      assert buffer_count > 0 "drain with an empty buffer";
      sram_marked := buffer[0];
      for b: buffer_index_t do
        if b + 1 < buffer_count then
          buffer[b] := buffer[b + 1];
        end;
      end;
      undefine buffer[buffer_count - 1];
      buffer_count := buffer_count - 1;
      credits_used := credits_used - 1;
      clear_stage(next[3]);
    else
      next[3] := stage[2];
      if stage[2].op != IDLE then
        next[3].marked := sram_marked;
      end;
    end;

    -- edge 8: the update decided two edges ago enters the write buffer
    if window[2].valid then
      assert buffer_count < BUFFER "write buffer full, update lost";
      buffer[buffer_count] := window[2].marked;
      buffer_count := buffer_count + 1;
    end;

    next[5] := stage[4];
    next[2] := stage[1];

    -- edge 1: grant register
    clear_stage(next[1]);
    if drain then
      next[1].op := DRAIN;
    elsif granted = 0 | granted = 1 then
      next[1].op := READ;
      read_pending[granted] := false;
    elsif granted = 2 then
      next[1].op := COMMIT;
      skid_count := skid_count - 1;
      credits_used := credits_used + 1;
    elsif granted = 3 then
      next[1].op := RETIRE;
      retire_pending := false;
      credits_used := credits_used + 1;
    end;
    if granted != 4 then
      pointer := (granted + 1) % 4;
    end;

    -- commit port transfer, which takes its ring reservation at once
    if commit_valid & commit_ready then
      assert ring_free() >= 1 "commit accepted without a free ring entry";
      assert skid_count < SKID "skid buffer overflow";
      skid_count := skid_count + 1;
      reserved := reserved + 1;
      commit_valid := false;
    end;

    -- The ring registers its room from its own counters and the port
    -- registers ready from that, so three transfers can follow one count.
    commit_room := old_free >= MARGIN;
    commit_ready := old_room & skid_count < SKID & !frozen;

    stage := next;
    window := next_window;
  end;
end;

-- properties

invariant "credits cover the write buffer"
  buffer_count <= credits_used;

invariant "reservations fit the ring"
  ring_count + reserved <= RING;

-- Under a read stream a commit in the skid buffer must still be granted, and
-- after a power loss every update must reach the SRAM while reads go on.
liveness "commits are granted and the power-loss drain ends"
  (mode = STREAM & skid_count = 0)
  | (mode != STREAM & frozen & skid_count = 0 & buffer_count = 0
     & !retire_pending
     & (forall s: stage_index_t do
          stage[s].op = IDLE | stage[s].op = READ
        end)
     & (forall w: window_index_t do !window[w].valid end));

cover "marked update forwarded from the write buffer"
  stage[4].op = READ & buffer_count > 0 & !sram_marked & stage[4].marked;

cover "commit waits for a credit under a read stream"
  skid_count > 0 & credits_used = BUFFER & mode = STREAM;

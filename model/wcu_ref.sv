// Transaction-level reference model of the write-cache unit, used by wcu_tb.

package wcu_ref;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Commit status and descriptor kinds
  localparam bit [1:0] CM_INSERTED = 2'd0;
  localparam bit [1:0] CM_REPLACED = 2'd1;
  localparam bit [1:0] CM_FULL = 2'd2;
  localparam bit [1:0] CM_ERROR = 2'd3;

  localparam bit [1:0] FD_FLUSH = 2'd0;
  localparam bit [1:0] FD_DUMP = 2'd1;
  localparam bit [1:0] FD_DUMP_END = 2'd2;
  localparam bit [1:0] FD_ERROR = 2'd3;

  // Way states
  localparam bit [1:0] WAY_EMPTY = 2'd0;
  localparam bit [1:0] WAY_VALID = 2'd1;
  localparam bit [1:0] WAY_FLUSHING = 2'd3;

  typedef struct {
    bit [31:0] lpn;
    bit [19:0] slot;
    bit [1:0] state;
    bit bad;
  } way_t;

  typedef struct {
    bit [31:0] lpn;
    bit [19:0] slot;
    int location;
    longint accepted;
    longint evidence;
  } free_t;

  typedef struct {
    bit hit;
    bit [19:0] slot;
    longint accepted;
    longint observed;
    int free_id;
  } page_event_t;

  typedef struct {
    bit [31:0] lpn;
    bit [19:0] slot;
    int location;
    int way;
    bit bad_word;
    bit maybe_stale;
  } ring_entry_t;

  function automatic string status_name(bit [1:0] status);
    case (status)
      CM_INSERTED: return "INSERTED";
      CM_REPLACED: return "REPLACED";
      CM_FULL: return "FULL";
      default: return "ERROR";
    endcase
  endfunction

  function automatic string kind_name(bit [1:0] kind);
    case (kind)
      FD_FLUSH: return "FLUSH";
      FD_DUMP: return "DUMP";
      FD_DUMP_END: return "DUMP_END";
      default: return "ERROR";
    endcase
  endfunction

  // One possible content of a bucket, with the completions that may still apply to it
  class bucket_state;
    way_t way[2];
    int pending[$];
    int applied[$];

    function bucket_state copy();
      bucket_state other = new();
      other.way = way;
      other.pending = pending;
      other.applied = applied;
      return other;
    endfunction

    function bit has_applied(int id);
      foreach (applied[i]) if (applied[i] == id) return 1;
      return 0;
    endfunction

    function bit has_pending(int id);
      foreach (pending[i]) if (pending[i] == id) return 1;
      return 0;
    endfunction

    // Merging two branches keeps every completion that either may have applied
    function void merge(bucket_state other);
      foreach (other.applied[i]) if (!has_applied(other.applied[i])) applied.push_back(other.applied[i]);
    endfunction

    function string key();
      string text;
      text = $sformatf("%h/%h/%h/%0d:%h/%h/%h/%0d", way[0].lpn, way[0].slot, way[0].state, way[0].bad,
                       way[1].lpn, way[1].slot, way[1].state, way[1].bad);
      foreach (pending[i]) text = {text, $sformatf(",%0d", pending[i])};
      return text;
    endfunction

    function bit holds(bit [31:0] lpn, output int found);
      for (int w = 0; w < 2; w++) begin
        if (!way[w].bad && way[w].state != WAY_EMPTY && way[w].lpn == lpn) begin
          found = w;
          return 1;
        end
      end
      found = -1;
      return 0;
    endfunction

    function bit any_bad();
      return way[0].bad || way[1].bad;
    endfunction
  endclass

  class wcu_model;
    int banks;
    int bank_bits;
    int location_bits;

    bucket_state buckets[int][$];
    free_t frees[int];
    int next_free_id;
    page_event_t history[bit [31:0]][$];

    // Ring entries from the oldest one not yet matched by a descriptor
    ring_entry_t ring[$];
    longint ring_base;

    int bucket_inject_bits;
    int ring_inject_bits;
    bit sweep_flag;

    bit frozen;
    bit walking;
    bit dump_ended;
    int sweep_left[string];
    int sweep_errors;

    // Quiet directed traffic: grant order follows acceptance order
    bit strict;

    bit failed;
    string message;

    function new(int banks_value);
      banks = banks_value;
      bank_bits = $clog2(banks_value);
      location_bits = bank_bits + 8;
      reset();
    endfunction

    function void reset();
      buckets.delete();
      frees.delete();
      history.delete();
      ring.delete();
      sweep_left.delete();
      next_free_id = 0;
      ring_base = 0;
      bucket_inject_bits = 0;
      ring_inject_bits = 0;
      sweep_flag = 0;
      sweep_errors = 0;
      frozen = 0;
      walking = 0;
      dump_ended = 0;
    endfunction

    function void fail(string text);
      if (!failed) begin
        failed = 1;
        message = text;
      end
    endfunction

    // Hash
    function int location(bit [31:0] lpn);
      bit [31:0] folded = 0;
      for (int shift = 0; shift < 32; shift += location_bits) folded ^= lpn >> shift;
      return int'(folded & ((32'd1 << location_bits) - 1));
    endfunction

    function int bank_of(int loc);
      return loc & (banks - 1);
    endfunction

    function int row_of(int loc);
      return loc >> bank_bits;
    endfunction

    // An LPN that lands on the given location, with random upper bits
    function bit [31:0] lpn_at(int loc);
      bit [31:0] upper;
      upper = $urandom() & ~((32'd1 << location_bits) - 1);
      return upper | 32'(location(upper) ^ loc);
    endfunction

    function void states_of(int loc, ref bucket_state result[$]);
      if (!buckets.exists(loc)) begin
        bucket_state empty = new();
        buckets[loc].push_back(empty);
      end
      result = buckets[loc];
    endfunction

    function bit free_applicable(bucket_state state, int id);
      free_t record = frees[id];
      for (int w = 0; w < 2; w++) begin
        if (!state.way[w].bad && state.way[w].state == WAY_FLUSHING && state.way[w].lpn == record.lpn &&
            state.way[w].slot == record.slot)
          return 1;
      end
      return 0;
    endfunction

    function void apply_free(bucket_state state, int id);
      free_t record = frees[id];
      for (int w = 0; w < 2; w++) begin
        if (!state.way[w].bad && state.way[w].state == WAY_FLUSHING && state.way[w].lpn == record.lpn &&
            state.way[w].slot == record.slot) begin
          state.way[w].state = WAY_EMPTY;
          state.way[w].lpn = 0;
          state.way[w].slot = 0;
        end
      end
    endfunction

    // Commit decision on one bucket content
    function void decide(bucket_state state, bit [31:0] lpn, bit [19:0] slot, output bit [1:0] status,
                         output bit [19:0] old_slot, output int way);
      int found;
      old_slot = 0;
      way = -1;
      if (state.holds(lpn, found)) begin
        status = CM_REPLACED;
        old_slot = state.way[found].slot;
        way = found;
      end else if (state.any_bad()) begin
        status = CM_ERROR;
      end else if (state.way[0].state == WAY_EMPTY) begin
        status = CM_INSERTED;
        way = 0;
      end else if (state.way[1].state == WAY_EMPTY) begin
        status = CM_INSERTED;
        way = 1;
      end else begin
        status = CM_FULL;
      end
      if (way >= 0) begin
        state.way[way].lpn = lpn;
        state.way[way].slot = slot;
        state.way[way].state = WAY_VALID;
      end
    endfunction

    function string describe(int loc);
      string text = "";
      bucket_state states[$];
      states_of(loc, states);
      foreach (states[i]) text = {text, " [", states[i].key(), "]"};
      return text;
    endfunction

    // A completion is settled once no branch can still apply it
    function void resolve_frees(ref bucket_state results[$], input longint now);
      int ids[$];
      foreach (results[r]) begin
        foreach (results[r].pending[p]) if (!(results[r].pending[p] inside {ids})) ids.push_back(results[r].pending[p]);
        foreach (results[r].applied[a]) if (!(results[r].applied[a] inside {ids})) ids.push_back(results[r].applied[a]);
      end
      foreach (ids[k]) begin
        int id = ids[k];
        bit still_pending = 0;
        bit applied_somewhere = 0;
        bit skipped_somewhere = 0;
        foreach (results[r]) begin
          if (results[r].has_pending(id)) still_pending = 1;
          if (results[r].has_applied(id)) applied_somewhere = 1;
          else skipped_somewhere = 1;
        end
        if (still_pending) continue;
        if (applied_somewhere && skipped_somewhere) continue;
        if (applied_somewhere) mark_free_observed(id, now);
        else drop_free(id);
        foreach (results[r]) begin
          for (int a = results[r].applied.size() - 1; a >= 0; a--) begin
            if (results[r].applied[a] == id) results[r].applied.delete(a);
          end
        end
      end
    endfunction

    // Reads are answered within a few hundred cycles, so of the events seen long ago only the newest matters
    function void prune(bit [31:0] lpn, longint now);
      page_event_t events[$];
      int newest_old = -1;
      events = history[lpn];
      if (events.size() < 32) return;
      foreach (events[k]) if (events[k].observed < now - 1000) newest_old = k;
      if (newest_old > 0) repeat (newest_old) void'(events.pop_front());
      history[lpn] = events;
    endfunction

    function void mark_free_observed(int id, longint now);
      bit [31:0] lpn = frees[id].lpn;
      page_event_t events[$];
      if (!history.exists(lpn)) return;
      events = history[lpn];
      foreach (events[i]) begin
        if (events[i].free_id == id && events[i].observed > now) events[i].observed = now;
      end
      history[lpn] = events;
    endfunction

    function void drop_free(int id);
      bit [31:0] lpn = frees[id].lpn;
      page_event_t events[$];
      if (!history.exists(lpn)) return;
      events = history[lpn];
      for (int i = events.size() - 1; i >= 0; i--) begin
        if (events[i].free_id == id) events.delete(i);
      end
      history[lpn] = events;
    endfunction

    // Commit response
    function void commit_response(bit [31:0] lpn, bit [19:0] slot, longint accepted, longint now,
                                  bit [1:0] status, bit [19:0] old_slot);
      int loc = location(lpn);
      bucket_state states[$];
      bucket_state results[$];
      int keys[string];
      int ways_seen[int];
      string expected = "";
      int way;

      if (walking) fail($sformatf("commit response for lpn %h after the dump walk started", lpn));
      states_of(loc, states);

      foreach (states[s]) begin
        int usable[$];
        foreach (states[s].pending[p]) begin
          if (free_applicable(states[s], states[s].pending[p])) usable.push_back(states[s].pending[p]);
        end
        for (int mask = 0; mask < (1 << usable.size()); mask++) begin
          bucket_state trial = states[s].copy();
          bit skip = 0;
          bit [1:0] got_status;
          bit [19:0] got_old;
          int got_way;
          trial.pending.delete();
          // A completion accepted before the commit decides ahead of it, since commits wait behind it
          foreach (usable[u]) begin
            if (mask[u]) begin
              apply_free(trial, usable[u]);
              trial.applied.push_back(usable[u]);
            end else if (frees[usable[u]].evidence <= accepted || frees[usable[u]].accepted < accepted) begin
              skip = 1;
            end else begin
              trial.pending.push_back(usable[u]);
            end
          end
          if (skip) continue;
          decide(trial, lpn, slot, got_status, got_old, got_way);
          expected = {expected, $sformatf(" %s/%h", status_name(got_status), got_old)};
          if (got_status != status || got_old != old_slot) continue;
          // Completions that no longer match anything are dropped in this branch
          for (int p = trial.pending.size() - 1; p >= 0; p--) begin
            if (!free_applicable(trial, trial.pending[p])) trial.pending.delete(p);
          end
          if (keys.exists(trial.key())) begin
            results[keys[trial.key()]].merge(trial);
            continue;
          end
          keys[trial.key()] = results.size();
          results.push_back(trial);
          ways_seen[got_way] = 1;
        end
      end

      if (results.size() == 0) begin
        fail($sformatf("commit lpn %h slot %h: got %s old %h, expected%s (bucket %0d:%0d%s)", lpn, slot,
                       status_name(status), old_slot, expected, bank_of(loc), row_of(loc), describe(loc)));
        return;
      end
      if (results.size() > 32) begin
        fail($sformatf("model lost track of bucket %0d (%0d states)", loc, results.size()));
        return;
      end

      resolve_frees(results, now);
      buckets[loc] = results;

      // Ring append, page history and injected bucket errors
      if (status == CM_INSERTED || status == CM_REPLACED) begin
        page_event_t event_record;
        ring_entry_t entry;
        if (ways_seen.num() == 1) void'(ways_seen.first(way));
        else way = -1;
        event_record.hit = 1;
        event_record.slot = slot;
        event_record.accepted = accepted;
        event_record.observed = now;
        event_record.free_id = -1;
        history[lpn].push_back(event_record);
        prune(lpn, now);

        foreach (ring[i]) begin
          if (ring[i].location == loc && (way < 0 || ring[i].way < 0 || ring[i].way == way)) ring[i].maybe_stale = 1;
        end
        entry.lpn = lpn;
        entry.slot = slot;
        entry.location = loc;
        entry.way = way;
        entry.bad_word = (ring_inject_bits == 2);
        entry.maybe_stale = 0;
        ring_inject_bits = 0;
        ring.push_back(entry);

        if (bucket_inject_bits == 2) begin
          bucket_state states[$];
          states = buckets[loc];
          foreach (states[s]) states[s].way[0].bad = 1;
          foreach (ring[i]) if (ring[i].location == loc) ring[i].maybe_stale = 1;
        end
        bucket_inject_bits = 0;
      end
    endfunction

    // Completion accepted on fd_done
    function void free_accept(bit [31:0] lpn, bit [19:0] slot, longint now);
      int loc = location(lpn);
      bucket_state states[$];
      bit usable = 0;
      free_t record;
      page_event_t event_record;
      int id;
      record.lpn = lpn;
      record.slot = slot;
      record.location = loc;
      record.accepted = now;
      record.evidence = NEVER;
      id = next_free_id++;
      frees[id] = record;
      states_of(loc, states);
      foreach (states[s]) begin
        if (free_applicable(states[s], id)) begin
          states[s].pending.push_back(id);
          usable = 1;
        end
      end
      if (!usable) return;
      event_record.hit = 0;
      event_record.slot = 0;
      event_record.accepted = now;
      event_record.observed = NEVER;
      event_record.free_id = id;
      history[lpn].push_back(event_record);
      foreach (ring[i]) if (ring[i].location == loc) ring[i].maybe_stale = 1;
    endfunction

    // Apply every completion still pending; used when the block has been idle
    function void settle(longint now);
      int locations[$];
      foreach (buckets[loc]) locations.push_back(loc);
      foreach (locations[l]) begin
        int keys[string];
        bucket_state states[$];
        bucket_state merged[$];
        states = buckets[locations[l]];
        foreach (states[s]) begin
          bucket_state state = states[s];
          foreach (state.pending[p]) begin
            if (free_applicable(state, state.pending[p])) begin
              apply_free(state, state.pending[p]);
              state.applied.push_back(state.pending[p]);
            end
          end
          state.pending.delete();
          if (keys.exists(state.key())) begin
            merged[keys[state.key()]].merge(state);
            continue;
          end
          keys[state.key()] = merged.size();
          merged.push_back(state);
        end
        resolve_frees(merged, now);
        buckets[locations[l]] = merged;
      end
    endfunction

    // Read response
    function void read_response(bit [31:0] lpn, longint accepted, longint now, bit hit, bit error,
                                bit [19:0] slot);
      int loc = location(lpn);
      bucket_state states[$];
      bit bad_bucket = 0;
      page_event_t events[$];
      int must;
      int may;
      longint earliest;
      string expected = "";
      int matched = -2;

      states_of(loc, states);
      foreach (states[s]) if (states[s].any_bad()) bad_bucket = 1;

      // Buckets with an uncorrectable way are only read in quiet directed cases
      if (bad_bucket) begin
        foreach (states[s]) begin
          int found;
          bit want_hit = states[s].holds(lpn, found);
          bit want_error = !want_hit && states[s].any_bad();
          bit [19:0] want_slot = want_hit ? states[s].way[found].slot : 20'd0;
          expected = {expected, $sformatf(" hit %0d error %0d slot %h", want_hit, want_error, want_slot)};
          if (hit == want_hit && error == want_error && slot == want_slot) return;
        end
        fail($sformatf("read lpn %h: got hit %0d error %0d slot %h, expected%s", lpn, hit, error, slot,
                       expected));
        return;
      end

      if (error) begin
        fail($sformatf("read lpn %h: error response on a bucket with no uncorrectable way", lpn));
        return;
      end
      if (!hit && slot != 0) begin
        fail($sformatf("read lpn %h: miss with nonzero slot %h", lpn, slot));
        return;
      end

      if (history.exists(lpn)) events = history[lpn];
      must = -1;
      may = -1;
      earliest = 0;
      foreach (events[k]) begin
        bit seen;
        if (events[k].accepted > earliest) earliest = events[k].accepted;
        if (strict && events[k].free_id < 0) seen = events[k].accepted < accepted;
        else seen = events[k].observed <= accepted;
        if (seen) must = k;
        if (strict && events[k].free_id < 0) begin
          if (earliest <= accepted) may = k;
        end else if (earliest <= now) begin
          may = k;
        end
      end
      if (may < must) may = must;

      for (int k = must; k <= may; k++) begin
        bit want_hit = (k < 0) ? 1'b0 : events[k].hit;
        bit [19:0] want_slot = (k < 0) ? 20'd0 : events[k].slot;
        expected = {expected, want_hit ? $sformatf(" hit %h", want_slot) : " miss"};
        if (hit == want_hit && (!hit || slot == want_slot) && matched == -2) matched = k;
      end
      if (matched == -2) begin
        fail($sformatf("read lpn %h accepted at %0d, answered at %0d: got %s, expected one of%s", lpn,
                       accepted, now, hit ? $sformatf("hit %h", slot) : "miss", expected));
        return;
      end

      // What this read saw had been granted before it answered
      for (int k = 0; k <= matched; k++) begin
        if (events[k].observed > now) begin
          events[k].observed = now;
          if (events[k].free_id >= 0) begin
            int id = events[k].free_id;
            if (frees[id].evidence > now) frees[id].evidence = now;
          end
        end
      end
      if (matched >= 0) history[lpn] = events;
    endfunction

    function void ring_inject(int bits);
      ring_inject_bits = bits;
    endfunction

    function void bucket_inject(int bits);
      bucket_inject_bits = bits;
    endfunction

    function bit way_bad(ring_entry_t entry);
      bucket_state states[$];
      states_of(entry.location, states);
      foreach (states[s]) begin
        if (entry.way >= 0 && states[s].way[entry.way].bad) return 1;
      end
      return 0;
    endfunction

    // Live in the final table: 1 in every state, 0 in none, 2 when the states disagree
    function int entry_live(ring_entry_t entry, output bit [31:0] lpn);
      bucket_state states[$];
      int live_count = 0;
      lpn = 0;
      states_of(entry.location, states);
      foreach (states[s]) begin
        for (int w = 0; w < 2; w++) begin
          if ((entry.way < 0 || entry.way == w) && !states[s].way[w].bad && states[s].way[w].state == WAY_VALID &&
              states[s].way[w].slot == entry.slot) begin
            live_count++;
            lpn = states[s].way[w].lpn;
            break;
          end
        end
      end
      if (live_count == 0) return 0;
      if (live_count == states.size()) return 1;
      return 2;
    endfunction

    function bit plausible_lpn(ring_entry_t entry, bit [31:0] lpn);
      bucket_state states[$];
      if (entry.lpn == lpn) return 1;
      states_of(entry.location, states);
      foreach (states[s]) begin
        for (int w = 0; w < 2; w++) begin
          if (states[s].way[w].lpn == lpn && states[s].way[w].slot == entry.slot && states[s].way[w].state != WAY_EMPTY)
            return 1;
        end
      end
      return 0;
    endfunction

    function void pop_ring(int count);
      repeat (count) begin
        void'(ring.pop_front());
        ring_base++;
      end
    endfunction

    function void mark_flushing(bit [31:0] lpn, bit [19:0] slot, int loc);
      bucket_state states[$];
      states_of(loc, states);
      foreach (states[s]) begin
        for (int w = 0; w < 2; w++) begin
          if (!states[s].way[w].bad && states[s].way[w].state == WAY_VALID && states[s].way[w].lpn == lpn &&
              states[s].way[w].slot == slot)
            states[s].way[w].state = WAY_FLUSHING;
        end
      end
    endfunction

    // In the sweep every VALID way of the final table gives DUMP and every uncorrectable way ERROR
    function void start_sweep();
      sweep_left.delete();
      sweep_errors = 0;
      foreach (buckets[loc]) begin
        bucket_state state = buckets[loc][0];
        for (int w = 0; w < 2; w++) begin
          if (state.way[w].bad) sweep_errors++;
          if (!state.way[w].bad && state.way[w].state == WAY_VALID) begin
            string name = $sformatf("%h/%h", state.way[w].lpn, state.way[w].slot);
            if (sweep_left.exists(name)) sweep_left[name]++;
            else sweep_left[name] = 1;
          end
        end
      end
    endfunction

    function void start_walk(longint now);
      settle(now);
      walking = 1;
      if (sweep_flag) start_sweep();
    endfunction

    function void power_fail();
      frozen = 1;
    endfunction

    // Descriptor accepted on fd
    function void descriptor(bit [1:0] kind, bit [31:0] lpn, bit [19:0] slot, longint now);
      int loc = location(lpn);
      string head = $sformatf("%s lpn %h slot %h", kind_name(kind), lpn, slot);

      if (dump_ended) begin
        fail({head, " after DUMP_END"});
        return;
      end

      if (kind == FD_DUMP || kind == FD_DUMP_END) begin
        if (!frozen) begin
          fail({head, " without a power fail"});
          return;
        end
        if (!walking) start_walk(now);
      end

      if (kind == FD_FLUSH) begin
        if (walking) begin
          fail({head, " after the first DUMP"});
          return;
        end
        for (int i = 0; i < ring.size(); i++) begin
          if (ring[i].slot == slot && ring[i].location == loc && !ring[i].bad_word && !way_bad(ring[i])) begin
            if (!plausible_lpn(ring[i], lpn)) begin
              fail($sformatf("%s: ring entry %0d at that location and slot holds lpn %h", head, ring_base + i,
                             ring[i].lpn));
              return;
            end
            mark_flushing(lpn, slot, loc);
            for (int k = i + 1; k < ring.size(); k++) begin
              if (ring[k].location == loc && ring[k].slot == slot) ring[k].maybe_stale = 1;
            end
            pop_ring(i + 1);
            return;
          end
          if (!ring[i].maybe_stale || ring[i].bad_word || way_bad(ring[i])) begin
            fail($sformatf("%s: ring entry %0d (lpn %h slot %h) was passed over while live", head, ring_base + i,
                           ring[i].lpn, ring[i].slot));
            return;
          end
        end
        fail({head, ": no ring entry of that slot and location waits for retirement"});
        return;
      end

      if (kind == FD_ERROR) begin
        if (lpn != 0) begin
          fail({head, ": ERROR descriptors carry lpn 0"});
          return;
        end
        for (int i = 0; i < ring.size(); i++) begin
          bit live_skip;
          bit [31:0] live_lpn;
          if (slot == 0 && ring[i].bad_word) begin
            if (!sweep_flag && walking) begin
              sweep_flag = 1;
              start_sweep();
            end
            sweep_flag = 1;
            pop_ring(i + 1);
            return;
          end
          if (slot != 0 && !ring[i].bad_word && ring[i].slot == slot && way_bad(ring[i])) begin
            pop_ring(i + 1);
            return;
          end
          if (walking) live_skip = entry_live(ring[i], live_lpn) != 1 && !ring[i].bad_word && !way_bad(ring[i]);
          else live_skip = ring[i].maybe_stale && !ring[i].bad_word && !way_bad(ring[i]);
          if (!live_skip) begin
            fail($sformatf("%s: ring entry %0d (lpn %h slot %h) not handled before it", head, ring_base + i,
                           ring[i].lpn, ring[i].slot));
            return;
          end
        end
        if (frozen && sweep_flag && slot == 0) begin
          if (!walking) start_walk(now);
          if (sweep_errors == 0) begin
            fail({head, ": more sweep ERROR descriptors than uncorrectable ways"});
            return;
          end
          sweep_errors--;
          pop_ring(ring.size());
          return;
        end
        fail({head, ": no ring entry explains it"});
        return;
      end

      if (kind == FD_DUMP) begin
        for (int i = 0; i < ring.size(); i++) begin
          bit [31:0] live_lpn;
          int live = entry_live(ring[i], live_lpn);
          if (ring[i].bad_word || way_bad(ring[i])) begin
            fail($sformatf("%s: ring entry %0d (slot %h) is uncorrectable and gave no ERROR", head, ring_base + i,
                           ring[i].slot));
            return;
          end
          if (live != 0 && live_lpn == lpn && ring[i].slot == slot) begin
            pop_ring(i + 1);
            return;
          end
          if (live == 1) begin
            fail($sformatf("%s: live ring entry %0d (lpn %h slot %h) missing from the dump", head, ring_base + i,
                           live_lpn, ring[i].slot));
            return;
          end
        end
        begin
          string name = $sformatf("%h/%h", lpn, slot);
          if (!sweep_flag) begin
            fail({head, ": no live ring entry left to dump"});
            return;
          end
          if (!sweep_left.exists(name)) begin
            fail({head, ": not a VALID way of the buckets (or dumped twice by the sweep)"});
            return;
          end
          sweep_left[name]--;
          if (sweep_left[name] == 0) sweep_left.delete(name);
        end
        pop_ring(ring.size());
        return;
      end

      if (kind == FD_DUMP_END) begin
        if (lpn != 0 || slot != 0) fail({head, ": DUMP_END carries lpn 0 and slot 0"});
        foreach (ring[i]) begin
          bit [31:0] live_lpn;
          if (ring[i].bad_word || way_bad(ring[i])) begin
            fail($sformatf("DUMP_END: ring entry %0d (slot %h) is uncorrectable and gave no ERROR", ring_base + i,
                           ring[i].slot));
            return;
          end
          if (entry_live(ring[i], live_lpn) == 1) begin
            fail($sformatf("DUMP_END: live ring entry %0d (lpn %h slot %h) was not dumped", ring_base + i, live_lpn,
                           ring[i].slot));
            return;
          end
        end
        if (sweep_flag && sweep_errors != 0) begin
          fail($sformatf("DUMP_END: %0d uncorrectable ways gave no ERROR in the sweep", sweep_errors));
          return;
        end
        if (sweep_flag && sweep_left.num() != 0) begin
          string name;
          void'(sweep_left.first(name));
          fail($sformatf("DUMP_END: %0d VALID ways missing from the sweep, first %s", sweep_left.num(), name));
          return;
        end
        pop_ring(ring.size());
        dump_ended = 1;
      end
    endfunction

    // Every page committed since the last core reset, for read-back
    function void pages(ref bit [31:0] result[$]);
      result.delete();
      foreach (history[lpn]) result.push_back(lpn);
    endfunction
  endclass

endpackage

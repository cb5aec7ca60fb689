// Transaction-level model of europa_tag that checks every response and command
package europa_tag_scoreboard_pkg;
  import europa_tag_tb_pkg::*;

  // Cycles after a memory-write completion during which a set's victim
  // eligibility and the count of busy slots are taken as unsettled.
  localparam int SETTLE_CYCLES = 16;

  // Cycles from a fill's memory read completion, after which only rule 2 holds
  // the fill, until its victim slot must read that sector out first. The miss
  // looked up before its memory read went out, so this covers only a drain read
  // chosen just before.
  localparam int NEED_CYCLES = 8;

  // Cycles after which a lookup has surely passed its bank, stalls included.
  localparam int LOOKUP_CYCLES = 200;

  class tag_scoreboard;
    longint now = 0;
    int errors = 0;
    int latency_limit = 0;
    int latency_max = 0;
    int latency_count = 0;
    bit trace = 0;

    // tag arrays and injected flips, by addr[20:10]
    set_data_t sets[int];
    codeword_t flips[int];

    // requests by ID, and the immediate hits of each bank in order
    tag_request requests[int];
    tag_request ordered_bank0[$];
    tag_request ordered_bank1[$];
    int retired[$];

    // miss-queue entries in age order, victim slots
    tag_entry entries[$];
    tag_slot slots[$];
    tag_slot slot_at[int];
    longint entry_age = 0;
    longint pass_number = 0;

    // commands that await completions, by tag
    tag_flight dc_flight[int];
    tag_flight mc_flight[int];

    // per-set ordering state
    int unresolved[int];
    int floating[int];
    longint settle_until[int];
    bit wanted[int];

    // expected register values
    int ecc_corrected = 0;
    int ecc_uncorrectable = 0;
    bit [31:0] ecc_last = '0;
    int stale_completions = 0;
    bit inject_armed = 0;
    codeword_t inject_mask = '0;

    // lookup peek results
    bit peek_needs_entry = 0;
    bit peek_needs_slot = 0;

    // statistics
    int count_hits = 0;
    int count_allocations = 0;
    int count_waits = 0;
    int count_victims = 0;
    int count_drains = 0;
    int count_responses = 0;
    int count_demands = 0;
    int count_stale = 0;

    bit [8:0] columns[184];

    function new();
      for (int index = 0; index < 184; index++) begin
        columns[index] = check_column(index);
      end
      latency_limit = 7;
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR cycle %0d: %s", now, text);
    endfunction

    function set_data_t set_of(int key);
      return sets.exists(key) ? sets[key] : '0;
    endfunction

    function bit [8:0] syndrome_of(codeword_t mask);
      bit [8:0] syndrome;
      syndrome = '0;
      for (int index = 0; index < 184; index++) begin
        if (mask[index]) syndrome ^= columns[index];
      end
      return syndrome;
    endfunction

    // 0 clean, 1 corrected, 2 uncorrectable
    function int classify(bit [8:0] syndrome);
      if (syndrome == 0) return 0;
      if ($countones(syndrome) == 1) return 1;
      for (int index = 0; index < 175; index++) begin
        if (columns[index] == syndrome) return 1;
      end
      return 2;
    endfunction

    // read a set as the bank does: count and record an error, report the outcome
    function int read_set(int key, bit commit);
      bit [8:0] syndrome;
      int kind;
      if (!flips.exists(key) || flips[key] == 0) return 0;
      syndrome = syndrome_of(flips[key]);
      kind = classify(syndrome);
      if (commit && kind != 0) begin
        if (kind == 1 && ecc_corrected < 16'hFFFF) ecc_corrected++;
        if (kind == 2 && ecc_uncorrectable < 16'hFFFF) ecc_uncorrectable++;
        ecc_last = '0;
        ecc_last[9:0] = 10'(key >> 1);
        ecc_last[10] = 1'(key & 1);
        ecc_last[19:11] = syndrome;
        ecc_last[20] = kind == 2;
        ecc_last[31] = 1'b1;
      end
      return kind;
    endfunction

    function void write_back(int key, set_data_t data);
      sets[key] = data;
      if (inject_armed) begin
        flips[key] = inject_mask;
        inject_armed = 1'b0;
      end else begin
        flips[key] = '0;
      end
    endfunction

    // entries
    function tag_entry youngest_live(bit [40:0] sector_address, tag_entry own);
      for (int index = entries.size() - 1; index >= 0; index--) begin
        if (own != null && entries[index].age >= own.age) continue;
        if (sector_address_of(entries[index].request.address) == sector_address) return entries[index];
      end
      return null;
    endfunction

    function tag_entry new_entry(tag_request request);
      tag_entry entry;
      entry = new();
      entry.request = request;
      entry.age = ++entry_age;
      entry.hardware_tag = -1;
      entry.link = null;
      entries.push_back(entry);
      return entry;
    endfunction

    function void remove_entry(tag_entry entry);
      for (int index = 0; index < entries.size(); index++) begin
        if (entries[index] == entry) begin
          entries.delete(index);
          return;
        end
      end
    endfunction

    function int live_entries(int bank);
      int count;
      count = 0;
      foreach (entries[index]) begin
        if (bank_of(entries[index].request.address) == bank) count++;
      end
      return count;
    endfunction

    function int entries_of_kind(int kind);
      int count;
      count = 0;
      foreach (entries[index]) begin
        if (entries[index].kind == kind) count++;
      end
      return count;
    endfunction

    // victim slots
    function bit slot_undrained_way(int key, int way);
      foreach (slots[index]) begin
        if ((slots[index].dirty & ~slots[index].write_done) != 0 && slots[index].set_key == key && slots[index].way == way) return 1'b1;
      end
      return 1'b0;
    endfunction

    function tag_slot slot_holding(bit [47:0] address);
      int key;
      int sector;
      key = set_key_of(address);
      sector = sector_of(address);
      foreach (slots[index]) begin
        if (!slots[index].freed && slots[index].set_key == key && slots[index].line == tag_of(address)
            && slots[index].dirty[sector] && !slots[index].write_done[sector]) return slots[index];
      end
      return null;
    endfunction

    // a fill not yet sent into this slot's location and sector
    function bit fill_waits_on(tag_slot slot, int sector);
      foreach (entries[index]) begin
        if (entries[index].kind == ENTRY_FILL && !entries[index].fill_sent && entries[index].way == slot.way
            && set_key_of(entries[index].request.address) == slot.set_key
            && sector_of(entries[index].request.address) == sector) return 1'b1;
      end
      return 1'b0;
    endfunction

    // since when a fill whose memory read has completed has waited on the sector, or -1
    function longint fill_needs_since(tag_slot slot, int sector);
      longint since;
      since = -1;
      foreach (entries[index]) begin
        if (entries[index].kind == ENTRY_FILL && !entries[index].fill_sent && entries[index].read_done
            && entries[index].way == slot.way && set_key_of(entries[index].request.address) == slot.set_key
            && sector_of(entries[index].request.address) == sector
            && (since < 0 || entries[index].read_done_at < since)) since = entries[index].read_done_at;
      end
      return since;
    endfunction

    function int busy_slots();
      int count;
      count = 0;
      foreach (slots[index]) begin
        if ((slots[index].dirty & ~slots[index].write_done) != 0) count++;
      end
      return count;
    endfunction

    // busy or freed so recently that the design may still count the slot
    function int busy_slots_settled();
      int count;
      count = 0;
      foreach (slots[index]) begin
        if (!slots[index].freed || slots[index].freed_at + SETTLE_CYCLES > now) count++;
      end
      return count;
    endfunction

    function void prune_slots();
      for (int index = slots.size() - 1; index >= 0; index--) begin
        if (slots[index].freed && slots[index].freed_at + SETTLE_CYCLES <= now) slots.delete(index);
      end
    endfunction

    // slots that requests may still claim: busy ones and waiters that may evict or invalidate
    function int slot_demand();
      int count;
      count = busy_slots_settled();
      foreach (entries[index]) begin
        if (entries[index].kind == ENTRY_WAIT_LINK && entries[index].request.op != OP_PROBE) count++;
        if (entries[index].kind == ENTRY_WAIT_WAY || entries[index].kind == ENTRY_WAIT_SLOT) count++;
      end
      return count;
    endfunction

    function tag_slot new_slot(int key, int way, bit [26:0] line, bit [7:0] dirty, int first, tag_entry owner, bit invalidation);
      tag_slot slot;
      slot = new();
      slot.set_key = key;
      slot.way = way;
      slot.line = line;
      slot.dirty = dirty;
      slot.hardware_index = -1;
      slot.first_sector = first;
      slot.owner = owner;
      slot.invalidation = invalidation;
      slot.allocated_sequence = pass_number;
      slots.push_back(slot);
      count_victims++;
      return slot;
    endfunction

    function int choose_victim(int key, set_data_t data);
      bit eligible[4];
      for (int way = 0; way < 4; way++) begin
        eligible[way] = !way_pending(data, way) && !slot_undrained_way(key, way);
      end
      for (int way = 0; way < 4; way++) begin
        if (eligible[way] && way_empty(data, way)) return way;
      end
      for (int position = 0; position < 4; position++) begin
        if (eligible[lru_order(lru_of(data), position)]) return lru_order(lru_of(data), position);
      end
      return -1;
    endfunction

    // resolution of passes that the ordering of a set depends on
    function void await_pass(tag_request request, int seen, bit is_floating);
      int key;
      key = set_key_of(request.address);
      request.seen = seen;
      request.floating = is_floating;
      if (seen == SEEN_NONE) return;
      if (is_floating) floating[key] = (floating.exists(key) ? floating[key] : 0) + 1;
      else unresolved[key] = (unresolved.exists(key) ? unresolved[key] : 0) + 1;
    endfunction

    function void resolve(tag_request request, int seen);
      int key;
      if (request == null || request.seen != seen) return;
      key = set_key_of(request.address);
      if (request.floating) floating[key]--;
      else unresolved[key]--;
      request.seen = SEEN_NONE;
    endfunction

    function bit sector_busy(bit [47:0] address);
      bit [40:0] sector_address;
      sector_address = sector_address_of(address);
      foreach (entries[index]) begin
        if (sector_address_of(entries[index].request.address) == sector_address) return 1'b1;
      end
      // a request that may have waited in the design can still hold the sector there
      foreach (requests[id]) begin
        if (sector_address_of(requests[id].address) != sector_address) continue;
        if (requests[id].seen != SEEN_NONE && requests[id].floating) return 1'b1;
        if (!requests[id].ordered && !requests[id].responded) return 1'b1;
      end
      return 1'b0;
    endfunction

    // An allocation whose memory read waits for a victim's memory write (rule 3) shows
    // nothing until that write completes, so once it has surely been looked up it keeps
    // its set unresolved no longer.
    function int blocked_passes(int key, bit is_floating);
      int count;
      count = 0;
      foreach (requests[id]) begin
        if (requests[id].seen == SEEN_COMMAND && requests[id].floating == is_floating && requests[id].read_blocked
            && now - requests[id].looked_at >= LOOKUP_CYCLES && set_key_of(requests[id].address) == key) count++;
      end
      return count;
    endfunction

    function bit set_settled(int key);
      return (!floating.exists(key) || floating[key] == blocked_passes(key, 1'b1))
             && (!settle_until.exists(key) || now >= settle_until[key]);
    endfunction

    // a completion on key may change the set: nothing of the set may be in flight
    function bit set_quiet(int key);
      return set_settled(key) && (!unresolved.exists(key) || unresolved[key] == blocked_passes(key, 1'b0));
    endfunction

    // whether a new request may be sent now without an order that the ports can't show
    function bit request_allowed(bit [47:0] address, int op);
      int key;
      int outcome;
      key = set_key_of(address);
      if (op > 3) return 1'b1;
      if (set_settled(key) && !(wanted.exists(key) && wanted[key])) return 1'b1;
      if (!sector_busy(address)) return 1'b0;
      if (wanted.exists(key) && wanted[key]) begin
        outcome = peek(address, op);
        return outcome == OUT_WAIT_LINK;
      end
      return 1'b1;
    endfunction

    function void finish(tag_request request, bit [23:0] response, tag_entry own);
      request.response = response;
      request.known = 1'b1;
      if (own != null) begin
        remove_entry(own);
        wake(own);
      end
    endfunction

    function void expect_demand(tag_request request, int key, int way, int sector);
      request.demand_expected = 1'b1;
      request.demand_sequence = pass_number;
      request.demand = make_dc_command(request.op == OP_WRITE ? DC_DEMAND_WRITE : DC_DEMAND_READ, 0, request.id,
                                       location_of(key, way, sector), tag_of(request.address));
    endfunction

    // One pass of a lookup through its bank. Without commit nothing changes and
    // the outcome alone is returned.
    function int evaluate(tag_request request, tag_entry own, bit commit);
      int key;
      int sector;
      bit [26:0] tag;
      tag_entry older;
      tag_entry entry;
      tag_slot slot;
      set_data_t data;
      set_data_t updated;
      int ecc;
      bit corrected;
      int hit_way;
      int tag_way;
      int way;
      int outcome;
      bit [7:0] dirty;
      bit [1:0] state;
      bit [23:0] response;

      key = set_key_of(request.address);
      sector = sector_of(request.address);
      tag = tag_of(request.address);
      peek_needs_entry = 1'b0;
      peek_needs_slot = 1'b0;
      hit_way = -1;
      tag_way = -1;
      way = 0;
      dirty = '0;
      state = STATE_INVALID;

      if (request.op > 3) begin
        if (commit) begin
          pass_number++;
          finish(request, make_response(request.id, 1'b0, 0, STATE_INVALID, STATUS_UNKNOWN_OP, 1'b0), own);
        end
        return OUT_UNKNOWN_OP;
      end

      ecc = read_set(key, commit);
      corrected = ecc == 1;
      if (ecc == 2) begin
        if (commit) begin
          pass_number++;
          finish(request, make_response(request.id, 1'b0, 0, STATE_INVALID, STATUS_UNCORRECTABLE, 1'b0), own);
        end
        return OUT_UNCORRECTABLE;
      end

      data = set_of(key);
      updated = data;
      older = youngest_live(sector_address_of(request.address), own);
      if (older != null) begin
        outcome = OUT_WAIT_LINK;
      end else begin
        for (int candidate = 0; candidate < 4; candidate++) begin
          if (!way_empty(data, candidate) && way_tag(data, candidate) == tag) begin
            tag_way = candidate;
            state = sector_state(data, candidate, sector);
            if (state == STATE_CLEAN || state == STATE_DIRTY) hit_way = candidate;
          end
        end
        if (tag_way >= 0 && state == STATE_PENDING && commit) begin
          error($sformatf("bench model: sector %h is fill pending without a live entry", request.address));
        end
        case (request.op)
          OP_READ, OP_WRITE: begin
            if (hit_way >= 0) begin
              if (request.op == OP_WRITE) updated = with_state(updated, hit_way, sector, STATE_DIRTY);
              updated = with_access(updated, hit_way);
              way = hit_way;
              outcome = OUT_HIT;
            end else if (tag_way >= 0) begin
              way = tag_way;
              updated = with_state(updated, way, sector, STATE_PENDING);
              updated = with_access(updated, way);
              outcome = OUT_ALLOCATE;
            end else begin
              way = choose_victim(key, data);
              if (way < 0) begin
                outcome = OUT_WAIT_WAY;
              end else begin
                dirty = way_empty(data, way) ? 8'h0 : way_dirty_mask(data, way);
                if (dirty != 0 && busy_slots() >= SLOT_COUNT) begin
                  outcome = OUT_WAIT_SLOT;
                end else begin
                  updated = with_line(updated, way, tag, sector);
                  updated = with_access(updated, way);
                  outcome = OUT_ALLOCATE;
                end
              end
            end
          end
          OP_PROBE: begin
            if (hit_way >= 0) begin
              way = hit_way;
              outcome = OUT_HIT;
            end else if (slot_holding(request.address) != null) begin
              outcome = OUT_WAIT_DRAIN;
            end else begin
              outcome = OUT_RESPOND;
            end
          end
          default: begin
            if (hit_way >= 0 && state == STATE_CLEAN) begin
              way = hit_way;
              updated = with_state(updated, way, sector, STATE_INVALID);
              outcome = OUT_HIT;
            end else if (hit_way >= 0) begin
              way = hit_way;
              if (busy_slots() >= SLOT_COUNT) begin
                outcome = OUT_WAIT_SLOT;
              end else begin
                updated = with_state(updated, way, sector, STATE_INVALID);
                outcome = OUT_INVALIDATE_DIRTY;
              end
            end else if (slot_holding(request.address) != null) begin
              outcome = OUT_WAIT_DRAIN;
            end else begin
              outcome = OUT_RESPOND;
            end
          end
        endcase
      end

      peek_needs_entry = own == null && outcome inside {OUT_ALLOCATE, OUT_INVALIDATE_DIRTY, OUT_WAIT_LINK, OUT_WAIT_WAY,
                                                        OUT_WAIT_SLOT, OUT_WAIT_DRAIN};
      peek_needs_slot = outcome == OUT_INVALIDATE_DIRTY || (outcome == OUT_ALLOCATE && dirty != 0);
      if (!commit) return outcome;

      pass_number++;
      if (trace) $display("%0d model: ID %0d op %0d address %h outcome %0d way %0d own %0d set %h", now, request.id, request.op,
                          request.address, outcome, way, own != null, data);
      if (updated != data || corrected) write_back(key, updated);

      case (outcome)
        OUT_HIT: begin
          count_hits++;
          response = make_response(request.id, 1'b1, way, sector_state(updated, way, sector), STATUS_DONE, corrected);
          if (request.op == OP_READ || request.op == OP_WRITE) expect_demand(request, key, way, sector);
          finish(request, response, own);
        end
        OUT_RESPOND: begin
          finish(request, make_response(request.id, 1'b0, 0, STATE_INVALID, STATUS_DONE, corrected), own);
        end
        OUT_ALLOCATE: begin
          count_allocations++;
          entry = own != null ? own : new_entry(request);
          entry.kind = ENTRY_FILL;
          entry.way = way;
          entry.read_sent = 1'b0;
          entry.read_done = 1'b0;
          entry.fill_sent = 1'b0;
          entry.fill_done = 1'b0;
          entry.allocated_sequence = pass_number;
          request.read_blocked = slot_holding(request.address) != null;
          request.looked_at = now;
          entry.request.response = make_response(request.id, 1'b0, way, request.op == OP_WRITE ? STATE_DIRTY : STATE_CLEAN,
                                                 STATUS_DONE, 1'b0);
          if (dirty != 0) slot = new_slot(key, way, way_tag(data, way), dirty, dirty[sector] ? sector : -1, entry, 1'b0);
        end
        OUT_INVALIDATE_DIRTY: begin
          entry = own != null ? own : new_entry(request);
          entry.kind = ENTRY_INVALIDATE;
          entry.way = way;
          entry.request.response = make_response(request.id, 1'b1, way, STATE_INVALID, STATUS_DONE, corrected);
          slot = new_slot(key, way, tag, 8'(1 << sector), sector, entry, 1'b1);
        end
        OUT_WAIT_DRAIN: begin
          entry = own != null ? own : new_entry(request);
          entry.kind = ENTRY_WAIT_DRAIN;
        end
        default: begin
          count_waits++;
          entry = own != null ? own : new_entry(request);
          entry.kind = outcome == OUT_WAIT_LINK ? ENTRY_WAIT_LINK : outcome == OUT_WAIT_WAY ? ENTRY_WAIT_WAY : ENTRY_WAIT_SLOT;
          entry.link = older;
        end
      endcase
      return outcome;
    endfunction

    function int peek(bit [47:0] address, int op);
      tag_request request;
      request = new();
      request.address = address;
      request.op = op;
      return evaluate(request, null, 1'b0);
    endfunction

    function int seen_for(int outcome);
      case (outcome)
        OUT_HIT, OUT_RESPOND, OUT_UNCORRECTABLE, OUT_UNKNOWN_OP: return SEEN_RESPONSE;
        OUT_ALLOCATE: return SEEN_COMMAND;
        OUT_INVALIDATE_DIRTY: return SEEN_DRAIN;
        default: return SEEN_NONE;
      endcase
    endfunction

    // the next waiter of a finished entry repeats its lookup
    function void wake(tag_entry done);
      foreach (entries[index]) begin
        if (entries[index].kind == ENTRY_WAIT_LINK && entries[index].link == done) begin
          relook(entries[index]);
          return;
        end
      end
    endfunction

    function void relook(tag_entry entry);
      tag_request request;
      int outcome;
      request = entry.request;
      outcome = evaluate(request, entry, 1'b1);
      await_pass(request, seen_for(outcome), 1'b1);
    endfunction

    // a new request, in order of acceptance
    function int accept(int id, bit [47:0] address, int op, bit measured);
      tag_request request;
      int outcome;
      bit busy;
      if (requests.exists(id)) error($sformatf("bench reused ID %0d before its response", id));
      request = new();
      request.id = id;
      request.address = address;
      request.op = op;
      request.accepted_at = now;
      request.measured = measured;
      busy = op <= 3 && sector_busy(address);
      requests[id] = request;
      outcome = evaluate(request, null, 1'b1);
      // hits, errors and unknown codes answer in order; a hit behind a busy sector may have waited
      request.ordered = (outcome == OUT_HIT && !busy) || outcome == OUT_UNKNOWN_OP || outcome == OUT_UNCORRECTABLE;
      request.pass_number = pass_number;
      if (request.ordered) begin
        if (bank_of(address) == 0) ordered_bank0.push_back(request);
        else ordered_bank1.push_back(request);
      end
      // behind a sector that was busy, the design may still be running the request's chain
      await_pass(request, seen_for(outcome), busy);
      return outcome;
    endfunction

    function void retire(tag_request request);
      if (!request.responded || (request.demand_expected && !request.demand_seen)) return;
      requests.delete(request.id);
      retired.push_back(request.id);
    endfunction

    // responses
    function void response(bit [23:0] data);
      tag_request request;
      int id;
      id = int'(data[7:0]);
      count_responses++;
      if (!requests.exists(id)) begin
        error($sformatf("response for ID %0d, which has no request outstanding: %s", id, response_text(data)));
        return;
      end
      request = requests[id];
      if (request.responded) begin
        error($sformatf("second response for ID %0d: %s", id, response_text(data)));
        return;
      end
      if (!request.known) begin
        error($sformatf("response for ID %0d (address %h op %0d) before its outcome can exist: %s",
                        id, request.address, request.op, response_text(data)));
        return;
      end
      if (data != request.response) begin
        error($sformatf("response for address %h op %0d: expected %s, seen %s", request.address, request.op,
                        response_text(request.response), response_text(data)));
      end
      if (request.ordered) begin
        if (bank_of(request.address) == 0) begin
          if (ordered_bank0.size() == 0 || ordered_bank0[0] != request) error($sformatf("hit ID %0d of bank 0 responded ahead of ID %0d",
                                                                                         id, ordered_bank0[0].id));
          else void'(ordered_bank0.pop_front());
        end else begin
          if (ordered_bank1.size() == 0 || ordered_bank1[0] != request) error($sformatf("hit ID %0d of bank 1 responded ahead of ID %0d",
                                                                                         id, ordered_bank1[0].id));
          else void'(ordered_bank1.pop_front());
        end
      end
      if (request.measured) begin
        latency_count++;
        if (now - request.accepted_at > latency_max) latency_max = int'(now - request.accepted_at);
        if (now - request.accepted_at > latency_limit) begin
          error($sformatf("uncontended hit ID %0d responded %0d cycles after acceptance", id, now - request.accepted_at));
        end
      end
      request.responded = 1'b1;
      resolve(request, SEEN_RESPONSE);
      retire(request);
    endfunction

    // the first cycle in which a response is offered on the mesh
    function void response_offered(bit [23:0] data, longint offered_at);
      int id;
      id = int'(data[7:0]);
      if (requests.exists(id) && requests[id].response_offered_at < 0) requests[id].response_offered_at = offered_at;
    endfunction

    // No fill or drain read while a demand command generated earlier still waits.
    // A lookup that responds with a way generates its demand command with the
    // response, which can wait in the response FIFO but never reaches the mesh
    // sooner. So a response offered no later than the fill or drain read marks a
    // demand command generated before that command was sent.
    function void check_demand_order(bit [63:0] data, longint pass_sequence, longint presented_at);
      string what;
      what = data[2:0] == DC_FILL ? "fill" : "drain read";
      foreach (requests[id]) begin
        if (!requests[id].demand_expected || requests[id].demand_seen) continue;
        if (requests[id].demand[31:16] == data[31:16] && requests[id].demand_sequence < pass_sequence) begin
          error($sformatf("%s sent ahead of the earlier demand command of ID %0d to the same location", what, id));
        end else if (requests[id].response_offered_at >= 0 && requests[id].response_offered_at <= presented_at) begin
          error($sformatf("%s tag %0d (bank %0d set %0d way %0d sector %0d) offered at cycle %0d and accepted while the demand command of ID %0d (bank %0d set %0d way %0d sector %0d), whose response was offered at cycle %0d, was unsent",
                          what, data[7:3], data[16], data[26:17], data[28:27], data[31:29], presented_at, id,
                          requests[id].demand[16], requests[id].demand[26:17], requests[id].demand[28:27],
                          requests[id].demand[31:29], requests[id].response_offered_at));
        end
      end
    endfunction

    function void check_tag(tag_entry entry, int tag, string what);
      int bank;
      bank = bank_of(entry.request.address);
      if (tag[4] != bank[0] || tag[3:0] >= MQ_DEPTH) error($sformatf("%s of bank %0d carries tag %0d", what, bank, tag));
      if (entry.hardware_tag >= 0 && entry.hardware_tag != tag) begin
        error($sformatf("%s carries tag %0d, its entry's other command tag %0d", what, tag, entry.hardware_tag));
      end
      if (entry.hardware_tag < 0) begin
        foreach (entries[index]) begin
          if (entries[index] != entry && entries[index].hardware_tag == tag) error($sformatf("%s carries tag %0d of another live entry", what, tag));
        end
        entry.hardware_tag = tag;
      end
    endfunction

    function tag_flight new_flight(int channel, int tag, int purpose);
      tag_flight flight;
      flight = new();
      flight.channel = channel;
      flight.tag = tag;
      flight.purpose = purpose;
      flight.sent_at = now;
      if (channel == CHANNEL_DC) begin
        if (dc_flight.exists(tag)) error($sformatf("DRAM-cache command reuses tag %0d before its completion", tag));
        dc_flight[tag] = flight;
      end else begin
        if (mc_flight.exists(tag)) error($sformatf("memory command reuses tag %0d before its completion", tag));
        mc_flight[tag] = flight;
      end
      return flight;
    endfunction

    // DRAM-cache commands
    function void dc_command(bit [63:0] data, longint presented_at);
      bit [2:0] kind;
      int tag;
      int key;
      int way;
      int sector;
      int id;
      tag_entry entry;
      tag_slot slot;
      tag_flight flight;
      kind = data[2:0];
      tag = int'(data[7:3]);
      id = int'(data[15:8]);
      key = int'({data[26:17], data[16]});
      way = int'(data[28:27]);
      sector = int'(data[31:29]);
      if (data[63:59] != 0) error($sformatf("DRAM-cache command with reserved bits set: %s", dc_text(data)));
      case (kind)
        DC_DEMAND_READ, DC_DEMAND_WRITE: begin
          count_demands++;
          if (!requests.exists(id) || !requests[id].demand_expected || requests[id].demand_seen) begin
            error($sformatf("demand command that no request expects: %s", dc_text(data)));
            return;
          end
          if (data != requests[id].demand) begin
            error($sformatf("demand command: expected %s, seen %s", dc_text(requests[id].demand), dc_text(data)));
          end
          requests[id].demand_seen = 1'b1;
          requests[id].demand_seen_at = now;
          retire(requests[id]);
        end
        DC_FILL: begin
          entry = null;
          foreach (entries[index]) begin
            if (entries[index].kind == ENTRY_FILL && !entries[index].fill_sent && set_key_of(entries[index].request.address) == key
                && entries[index].way == way && sector_of(entries[index].request.address) == sector
                && tag_of(entries[index].request.address) == data[58:32]) entry = entries[index];
          end
          if (entry == null) begin
            error($sformatf("fill that no miss expects: %s", dc_text(data)));
            return;
          end
          if (data[15:8] != 0) error($sformatf("fill carries a requester ID: %s", dc_text(data)));
          check_tag(entry, tag, "fill");
          if (!entry.read_done || entry.read_done_at >= presented_at) begin
            error($sformatf("fill of %h presented at cycle %0d before its memory read completed: %s", entry.request.address,
                            presented_at, dc_text(data)));
          end
          foreach (slots[index]) begin
            if (!slots[index].freed && slots[index].set_key == key && slots[index].way == way
                && slots[index].dirty[sector] && !slots[index].read_done[sector]) begin
              error($sformatf("fill into bank %0d set %0d way %0d sector %0d before the victim's copy was read out",
                              key & 1, key >> 1, way, sector));
            end
          end
          check_demand_order(data, entry.allocated_sequence, presented_at);
          entry.fill_sent = 1'b1;
          flight = new_flight(CHANNEL_DC, tag, FOR_FILL);
          flight.entry = entry;
          flight.sector_address = sector_address_of(entry.request.address);
          resolve(entry.request, SEEN_COMMAND);
        end
        DC_DRAIN_READ: begin
          count_drains++;
          if (tag < SLOT_TAG_BASE || tag >= SLOT_TAG_BASE + SLOT_COUNT) begin
            error($sformatf("drain read with a tag that names no slot: %s", dc_text(data)));
            return;
          end
          if (data[15:8] != 0) error($sformatf("drain read carries a requester ID: %s", dc_text(data)));
          slot = slot_at.exists(tag - SLOT_TAG_BASE) ? slot_at[tag - SLOT_TAG_BASE] : null;
          if (slot == null) begin
            foreach (slots[index]) begin
              if (slot == null && !slots[index].freed && slots[index].hardware_index < 0 && slots[index].set_key == key
                  && slots[index].way == way && slots[index].line == data[58:32] && slots[index].dirty[sector]
                  && !slots[index].read_sent[sector]) slot = slots[index];
            end
            if (slot == null) begin
              error($sformatf("drain read that no victim expects: %s", dc_text(data)));
              return;
            end
            slot.hardware_index = tag - SLOT_TAG_BASE;
            slot_at[slot.hardware_index] = slot;
          end
          if (slot.set_key != key || slot.way != way || slot.line != data[58:32] || !slot.dirty[sector] || slot.read_sent[sector]) begin
            error($sformatf("drain read of slot %0d does not match its victim (bank %0d set %0d way %0d line %h dirty %b read %b): %s",
                            slot.hardware_index, slot.set_key & 1, slot.set_key >> 1, slot.way, slot.line, slot.dirty,
                            slot.read_sent, dc_text(data)));
            return;
          end
          // a sector that a waiting fill needs may go ahead of the rest
          if (!fill_waits_on(slot, sector)) begin
            if (slot.first_sector >= 0 && !slot.read_sent[slot.first_sector]) begin
              if (sector != slot.first_sector) error($sformatf("drain read of sector %0d ahead of sector %0d, which the fill needs",
                                                               sector, slot.first_sector));
            end else begin
              if (!slot.invalidation && slot.owner != null && !slot.owner.fill_sent) begin
                error($sformatf("drain read of sector %0d before the demand fill", sector));
              end
              for (int lower = 0; lower < sector; lower++) begin
                if (slot.dirty[lower] && !slot.read_sent[lower] && !fill_waits_on(slot, lower)) begin
                  error($sformatf("drain read of sector %0d ahead of lower sector %0d", sector, lower));
                end
              end
            end
            for (int other = 0; other < 8; other++) begin
              if (slot.dirty[other] && !slot.read_sent[other] && fill_needs_since(slot, other) >= 0
                  && fill_needs_since(slot, other) + NEED_CYCLES <= presented_at) begin
                error($sformatf("drain read of bank %0d set %0d way %0d sector %0d ahead of sector %0d, which a fill has waited on since its memory read completed at cycle %0d",
                                key & 1, key >> 1, way, sector, other, fill_needs_since(slot, other)));
              end
            end
          end
          check_demand_order(data, slot.allocated_sequence, presented_at);
          slot.read_sent[sector] = 1'b1;
          flight = new_flight(CHANNEL_DC, tag, FOR_DRAIN_READ);
          flight.slot = slot;
          flight.sector = sector;
          flight.sector_address = {slot.line, 10'(slot.set_key >> 1), 1'(slot.set_key & 1), 3'(sector)};
          if (slot.owner != null) begin
            resolve(slot.owner.request, SEEN_COMMAND);
            resolve(slot.owner.request, SEEN_DRAIN);
          end
        end
        default: error($sformatf("DRAM-cache command of unknown kind: %s", dc_text(data)));
      endcase
    endfunction

    // memory commands
    function void mc_command(bit [63:0] data);
      bit [2:0] kind;
      int tag;
      bit [40:0] sector_address;
      bit [47:0] address;
      tag_entry entry;
      tag_slot slot;
      tag_flight flight;
      int sector;
      kind = data[2:0];
      tag = int'(data[7:3]);
      sector_address = data[48:8];
      address = {sector_address, 7'h0};
      if (data[63:49] != 0) error($sformatf("memory command with reserved bits set: %s", mc_text(data)));
      case (kind)
        MC_READ: begin
          entry = null;
          foreach (entries[index]) begin
            if (entries[index].kind == ENTRY_FILL && !entries[index].read_sent
                && sector_address_of(entries[index].request.address) == sector_address) entry = entries[index];
          end
          if (entry == null) begin
            error($sformatf("memory read that no miss expects: %s", mc_text(data)));
            return;
          end
          check_tag(entry, tag, "memory read");
          slot = slot_holding(address);
          if (slot != null) error($sformatf("memory read of %h before the memory write of its victim copy completed", address));
          entry.read_sent = 1'b1;
          flight = new_flight(CHANNEL_MC, tag, FOR_MEMORY_READ);
          flight.entry = entry;
          flight.sector_address = sector_address;
          resolve(entry.request, SEEN_COMMAND);
        end
        MC_WRITE: begin
          if (tag < SLOT_TAG_BASE || tag >= SLOT_TAG_BASE + SLOT_COUNT || !slot_at.exists(tag - SLOT_TAG_BASE)) begin
            error($sformatf("memory write with a tag that names no draining slot: %s", mc_text(data)));
            return;
          end
          slot = slot_at[tag - SLOT_TAG_BASE];
          sector = sector_of(address);
          if (tag_of(address) != slot.line || set_key_of(address) != slot.set_key || !slot.read_done[sector] || slot.write_sent[sector]) begin
            error($sformatf("memory write of slot %0d (line %h bank %0d set %0d, read out %b, written %b): %s", tag - SLOT_TAG_BASE,
                            slot.line, slot.set_key & 1, slot.set_key >> 1, slot.read_done, slot.write_sent, mc_text(data)));
            return;
          end
          slot.write_sent[sector] = 1'b1;
          flight = new_flight(CHANNEL_MC, tag, FOR_MEMORY_WRITE);
          flight.slot = slot;
          flight.sector = sector;
          flight.sector_address = sector_address;
        end
        default: error($sformatf("memory command of unknown kind: %s", mc_text(data)));
      endcase
    endfunction

    // the other completion of the same entry is on its channel now
    function bit partner_presented(tag_flight flight);
      if (flight.purpose == FOR_MEMORY_READ) begin
        foreach (dc_flight[tag]) if (dc_flight[tag].entry == flight.entry && dc_flight[tag].presented) return 1'b1;
      end else begin
        foreach (mc_flight[tag]) if (mc_flight[tag].entry == flight.entry && mc_flight[tag].presented) return 1'b1;
      end
      return 1'b0;
    endfunction

    // sets whose order a completion can change, if it is delivered now
    function void trigger_keys(tag_flight flight, ref int keys[$]);
      tag_slot slot;
      keys.delete();
      if (flight.stale) return;
      case (flight.purpose)
        FOR_MEMORY_READ: if (flight.entry.fill_done || partner_presented(flight)) keys.push_back(set_key_of(flight.entry.request.address));
        FOR_FILL: if (flight.entry.read_done || partner_presented(flight)) keys.push_back(set_key_of(flight.entry.request.address));
        FOR_MEMORY_WRITE: begin
          slot = flight.slot;
          keys.push_back(slot.set_key);
          if ((slot.write_done | (8'h1 << flight.sector)) == slot.dirty) begin
            foreach (entries[index]) begin
              if (entries[index].kind == ENTRY_WAIT_SLOT) keys.push_back(set_key_of(entries[index].request.address));
            end
          end
        end
        default: ;
      endcase
    endfunction

    // completions
    function void completion(int channel, int tag);
      tag_flight flight;
      int key;
      if (channel == CHANNEL_DC ? !dc_flight.exists(tag) : !mc_flight.exists(tag)) begin
        error($sformatf("bench completed tag %0d on channel %0d with no command in flight", tag, channel));
        return;
      end
      flight = channel == CHANNEL_DC ? dc_flight[tag] : mc_flight[tag];
      if (channel == CHANNEL_DC) dc_flight.delete(tag);
      else mc_flight.delete(tag);
      if (flight.stale) begin
        count_stale++;
        if (stale_completions < 16'hFFFF) stale_completions++;
        return;
      end
      case (flight.purpose)
        FOR_MEMORY_READ, FOR_FILL: begin
          if (flight.purpose == FOR_MEMORY_READ) begin
            flight.entry.read_done = 1'b1;
            flight.entry.read_done_at = now;
          end else begin
            flight.entry.fill_done = 1'b1;
          end
          if (flight.entry.read_done && flight.entry.fill_done) begin
            key = set_key_of(flight.entry.request.address);
            tag_update(flight.entry);
            retry_waiting(key, ENTRY_WAIT_WAY);
          end
        end
        FOR_DRAIN_READ: flight.slot.read_done[flight.sector] = 1'b1;
        default: begin
          key = flight.slot.set_key;
          flight.slot.write_done[flight.sector] = 1'b1;
          settle_until[key] = now + SETTLE_CYCLES;
          drained(flight.slot, flight.sector);
          retry_waiting(key, ENTRY_WAIT_WAY);
        end
      endcase
    endfunction

    function void tag_update(tag_entry entry);
      tag_request request;
      int key;
      int sector;
      int ecc;
      set_data_t data;
      bit [1:0] state;
      request = entry.request;
      key = set_key_of(request.address);
      sector = sector_of(request.address);
      ecc = read_set(key, 1'b1);
      if (ecc == 2) error($sformatf("bench model: tag update of %h reads an uncorrectable set", request.address));
      data = set_of(key);
      if (sector_state(data, entry.way, sector) != STATE_PENDING || way_tag(data, entry.way) != tag_of(request.address)) begin
        error($sformatf("bench model: tag update of %h finds way %0d not fill pending", request.address, entry.way));
      end
      state = request.op == OP_WRITE ? STATE_DIRTY : STATE_CLEAN;
      pass_number++;
      if (trace) $display("%0d model: tag update ID %0d address %h way %0d", now, request.id, request.address, entry.way);
      write_back(key, with_state(data, entry.way, sector, state));
      request.response = make_response(request.id, 1'b0, entry.way, state, STATUS_DONE, ecc == 1);
      expect_demand(request, key, entry.way, sector);
      finish(request, request.response, entry);
      await_pass(request, SEEN_RESPONSE, 1'b1);
    endfunction

    // a sector's memory write completed
    function void drained(tag_slot slot, int sector);
      bit [40:0] sector_address;
      tag_entry entry;
      sector_address = {slot.line, 10'(slot.set_key >> 1), 1'(slot.set_key & 1), 3'(sector)};
      entry = null;
      foreach (entries[index]) begin
        if ((entries[index].kind == ENTRY_INVALIDATE || entries[index].kind == ENTRY_WAIT_DRAIN)
            && sector_address_of(entries[index].request.address) == sector_address && entry == null) entry = entries[index];
      end
      if (slot.write_done == slot.dirty) begin
        slot.freed = 1'b1;
        slot.freed_at = now;
        if (slot.hardware_index >= 0) slot_at.delete(slot.hardware_index);
      end
      // a waiting probe or invalidate repeats its lookup, which may find a new error
      if (entry != null && entry.kind == ENTRY_WAIT_DRAIN) begin
        relook(entry);
      end else if (entry != null) begin
        pass_number++;
        finish(entry.request, entry.request.response, entry);
        await_pass(entry.request, SEEN_RESPONSE, 1'b1);
      end
      if (slot.freed) retry_waiting(-1, ENTRY_WAIT_SLOT);
    endfunction

    // Waiters on a free way or a free slot repeat their lookups, oldest first in each
    // bank. Slot waiters of both banks repeat together, and bank 0 wins the last slot.
    function void retry_waiting(int key, int kind);
      tag_entry waiting[$];
      for (int bank = 0; bank < 2; bank++) begin
        foreach (entries[index]) begin
          if (entries[index].kind == kind && bank_of(entries[index].request.address) == bank
              && (key < 0 || set_key_of(entries[index].request.address) == key)) waiting.push_back(entries[index]);
        end
      end
      foreach (waiting[index]) begin
        if (waiting[index].kind == kind) relook(waiting[index]);
      end
    endfunction

    // core reset or BIST entry: everything but the record of tags in flight goes
    function void core_reset(bit keep_registers);
      foreach (requests[id]) retired.push_back(id);
      requests.delete();
      ordered_bank0.delete();
      ordered_bank1.delete();
      entries.delete();
      slots.delete();
      slot_at.delete();
      sets.delete();
      flips.delete();
      unresolved.delete();
      floating.delete();
      settle_until.delete();
      wanted.delete();
      foreach (dc_flight[tag]) begin
        dc_flight[tag].stale = 1'b1;
        dc_flight[tag].presented = 1'b0;
      end
      foreach (mc_flight[tag]) begin
        mc_flight[tag].stale = 1'b1;
        mc_flight[tag].presented = 1'b0;
      end
      if (!keep_registers) begin
        ecc_corrected = 0;
        ecc_uncorrectable = 0;
        ecc_last = '0;
        stale_completions = 0;
        inject_armed = 1'b0;
      end
    endfunction

    function int stale_in_flight();
      int count;
      count = 0;
      foreach (dc_flight[tag]) if (dc_flight[tag].stale) count++;
      foreach (mc_flight[tag]) if (mc_flight[tag].stale) count++;
      return count;
    endfunction

    function bit idle();
      return requests.size() == 0 && entries.size() == 0 && busy_slots() == 0 && dc_flight.size() == 0 && mc_flight.size() == 0;
    endfunction

    function bit [31:0] occupancy();
      bit [31:0] value;
      value = '0;
      value[3:0] = 4'(live_entries(0));
      value[11:8] = 4'(live_entries(1));
      value[18:16] = 3'(busy_slots());
      return value;
    endfunction

    function void describe();
      $display("model: %0d requests, %0d entries, %0d slots, %0d DRAM-cache and %0d memory commands in flight",
               requests.size(), entries.size(), busy_slots(), dc_flight.size(), mc_flight.size());
      foreach (requests[id]) begin
        $display("  ID %0d address %h op %0d accepted %0d known %0d responded %0d demand %0d/%0d awaiting %0d",
                 id, requests[id].address, requests[id].op, requests[id].accepted_at, requests[id].known, requests[id].responded,
                 requests[id].demand_expected, requests[id].demand_seen, requests[id].seen);
      end
      foreach (entries[index]) begin
        $display("  entry of ID %0d kind %0d way %0d tag %0d read %0d/%0d fill %0d/%0d", entries[index].request.id, entries[index].kind,
                 entries[index].way, entries[index].hardware_tag, entries[index].read_sent, entries[index].read_done,
                 entries[index].fill_sent, entries[index].fill_done);
      end
      foreach (slots[index]) begin
        if (!slots[index].freed) $display("  slot %0d bank %0d set %0d way %0d dirty %b read %b/%b written %b/%b", slots[index].hardware_index,
                                          slots[index].set_key & 1, slots[index].set_key >> 1, slots[index].way, slots[index].dirty,
                                          slots[index].read_sent, slots[index].read_done, slots[index].write_sent, slots[index].write_done);
      end
    endfunction

  endclass

endpackage

// One bank: issue, array port, read, correction, lookup and write-back.
// A pass reads its set at edge 2 and writes it back at edge 7, and every
// stage from the lookup on holds the new set it computed, so a younger pass
// to the same set takes the newest copy from the lookup result, the
// write-back flops or the two-deep history in place of the stale word it read.
// Miss-queue entries and victim slots are taken at stage 5; a new request
// that finds no free entry, or a pass that finds no free victim slot, is
// undone there together with every younger pass, which then replays.
module tag_bank
  import tag_pkg::*;
#(
  parameter logic BANK = 1'b0
) (
  input  logic                           clk,
  input  logic                           hold,
  input  logic                           scan_mode,
  output logic                           clearing,

  input  logic                           new_valid,
  input  request_t                       new_request,
  output logic                           new_issue,
  output logic                           new_retire,
  output logic                           flush,

  input  logic                           credit_ok,
  output logic [2:0]                     inflight,

  input  logic                           queue_valid,
  input  pass_t                          queue_pass,
  output logic                           queue_issue,
  input  logic                           queue_full,
  input  logic [ENTRY_BITS-1:0]          queue_free_index,
  output request_t                       match_request,
  input  logic                           match_any,
  input  logic [ENTRY_BITS-1:0]          match_tail,
  output queue_event_t                   queue_event,

  input  slot_status_t [SLOTS-1:0]       slots,
  input  logic                           slot_ok,
  input  logic [SLOT_BITS-1:0]           slot_index,
  output logic                           slot_need,
  output logic                           slot_allocate,
  output victim_request_t                slot_request,

  output logic [ROWS-1:0]                row_ce,
  output logic                           row_we,
  output logic [ROW_ADDR_BITS-1:0]       row_addr,
  output logic [WORD_BITS-1:0]           row_wdata,
  input  logic [ROWS-1:0][WORD_BITS-1:0] row_rdata,

  output logic                           rsp_valid,
  output response_t                      rsp,
  output logic                           demand_valid,
  output dc_command_t                    demand,

  input  logic                           inject_armed,
  input  logic                           inject_allow,
  input  logic [7:0]                     inject_bit0,
  input  logic [7:0]                     inject_bit1,
  input  logic                           inject_en0,
  input  logic                           inject_en1,
  output logic                           inject_applied,
  output logic                           write_back,
  output logic                           ecc_corrected,
  output logic                           ecc_uncorrectable,
  output logic [SET_BITS-1:0]            ecc_set,
  output logic [CHECK_BITS-1:0]          ecc_syndrome
);

  // Where a miss-queue entry finds the victim slot it waits on
  typedef enum logic [1:0] {
    SLOT_NONE = 2'd0,
    SLOT_OWN = 2'd1,
    SLOT_PREVIOUS = 2'd2,
    SLOT_MATCHED = 2'd3
  } slot_source_e;

  typedef struct packed {
    logic                  forward_ok;
    logic                  write_back;
    logic                  responds;
    response_t             response;
    logic                  demand;
    logic                  demand_write;
    logic [1:0]            demand_way;
    logic                  needs_entry;
    logic                  frees;
    logic                  retry;
    phase_e                phase;
    logic [1:0]            entry_way;
    logic                  respond_after;
    logic                  entry_hit;
    logic                  link_previous;
    logic [ENTRY_BITS-1:0] link;
    logic                  needs_slot;
    logic [1:0]            victim_way;
    logic [TAG_BITS-1:0]   victim_tag;
    logic [SECTORS-1:0]    victim_dirty;
    logic                  victim_first;
    slot_source_e          wait_source;
    logic [SLOT_BITS-1:0]  wait_slot;
    slot_source_e          read_source;
    logic [SLOT_BITS-1:0]  read_slot;
    logic                  ecc_corrected;
    logic                  ecc_uncorrectable;
    logic [CHECK_BITS-1:0] syndrome;
  } result_t;

  // Responses of entries and unknown operations leave the array alone
  function automatic logic uses_array(input pass_kind_e kind, input logic [1:0] op_high);
    return (kind != PASS_RESPOND) && !((kind == PASS_NEW) && (op_high != 2'b00));
  endfunction

  // Tree LRU after an access to a way
  function automatic logic [2:0] lru_touch(input logic [2:0] lru, input logic [1:0] way);
    logic [2:0] result;
    result = lru;
    result[0] = ~way[1];
    if (way[1]) begin
      result[2] = ~way[0];
    end else begin
      result[1] = ~way[0];
    end
    return result;
  endfunction

  // Set fields are written only at constant positions. A write at a computed
  // position becomes a shift by a negative amount in the synthesized netlist,
  // and netlist simulation reads that shift differently from the RTL.
  function automatic logic [DATA_BITS-1:0] set_state(
    input logic [DATA_BITS-1:0]   set,
    input logic [1:0]             way,
    input logic [SECTOR_BITS-1:0] sector,
    input logic [1:0]             state
  );
    logic [DATA_BITS-1:0] result;
    result = set;
    for (int way_index = 0; way_index < WAYS; way_index++) begin
      for (int sector_index = 0; sector_index < SECTORS; sector_index++) begin
        if ((way == 2'(way_index)) && (sector == SECTOR_BITS'(sector_index))) begin
          result[way_index * WAY_FIELD + TAG_BITS + 2 * sector_index +: 2] = state;
        end
      end
    end
    return result;
  endfunction

  // New line with only the requested sector fill pending
  function automatic logic [DATA_BITS-1:0] set_line(
    input logic [DATA_BITS-1:0]   set,
    input logic [1:0]             way,
    input logic [TAG_BITS-1:0]    tag,
    input logic [SECTOR_BITS-1:0] sector
  );
    logic [DATA_BITS-1:0]    result;
    logic [SECTORS-1:0][1:0] line_states;
    result = set;
    for (int sector_index = 0; sector_index < SECTORS; sector_index++) begin
      line_states[sector_index] = (sector == SECTOR_BITS'(sector_index)) ? STATE_PENDING : STATE_INVALID;
    end
    for (int way_index = 0; way_index < WAYS; way_index++) begin
      if (way == 2'(way_index)) begin
        result[way_index * WAY_FIELD +: WAY_FIELD] = {line_states, tag};
      end
    end
    return result;
  endfunction

  function automatic logic [SLOT_BITS-1:0] first_slot(input logic [SLOTS-1:0] match);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (match[slot]) begin
        index = SLOT_BITS'(slot);
      end
    end
    return index;
  endfunction

  // Stage registers
  logic                   stage1_valid;
  logic                   stage2_valid;
  logic                   stage3_valid;
  logic                   stage4_valid;
  logic                   stage5_valid;
  logic                   stage1_array;
  logic                   stage2_array;
  logic                   stage3_array;
  logic                   stage4_array;
  pass_t                  stage1_pass;
  pass_t                  stage2_pass;
  pass_t                  stage3_pass;
  pass_t                  stage4_pass;
  pass_t                  stage5_pass;
  logic [WORD_BITS-1:0]   read_word;
  logic [DATA_BITS-1:0]   stage4_set;
  logic [3:0]             stage4_forward;
  logic                   stage4_corrected;
  logic                   stage4_uncorrectable;
  logic [CHECK_BITS-1:0]  stage4_syndrome;
  logic [DATA_BITS-1:0]   stage5_set;
  result_t                stage5_result;
  logic                   stage6_valid;
  logic [SET_BITS-1:0]    stage6_index;
  logic [DATA_BITS-1:0]   stage6_set;
  logic [ENTRY_BITS-1:0]  stage6_entry;
  logic [SLOT_BITS-1:0]   stage6_slot;
  logic                   history1_valid;
  logic [SET_BITS-1:0]    history1_index;
  logic [DATA_BITS-1:0]   history1_set;
  logic [DATA_BITS-1:0]   history2_set;

  // Stage-5 outcome
  logic cancel;
  logic slot_short;
  logic late_wait;
  logic commit;
  logic write_now;
  logic entry_wait;

  // Array clear
  logic [SET_BITS-1:0] clear_index;

  always_ff @(posedge clk) begin
    if (hold) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (&clear_index) begin
        clearing <= 1'b0;
      end
    end
  end

  // Issue, miss-queue passes first
  logic  array_busy;
  logic  issue_open;
  logic  issue;
  logic  issue_read;
  pass_t new_pass;
  pass_t issue_pass;

  always_comb begin
    new_pass = '0;
    new_pass.kind = PASS_NEW;
    new_pass.request = new_request;
  end

  // The write-back of the pass now at stage 5 owns the port at the next edge
  assign array_busy = stage5_valid & stage5_result.write_back;
  assign issue_open = ~clearing & ~flush & credit_ok;
  assign queue_issue = issue_open & queue_valid & ~(array_busy & uses_array(queue_pass.kind, queue_pass.request.op[3:2]));
  assign new_issue = issue_open & ~queue_valid & ~entry_wait & new_valid
                     & ~(array_busy & uses_array(new_pass.kind, new_pass.request.op[3:2]));
  assign issue = queue_issue | new_issue;
  assign issue_pass = queue_valid ? queue_pass : new_pass;
  assign issue_read = issue & uses_array(issue_pass.kind, issue_pass.request.op[3:2]);

  // Array port
  logic [SET_BITS-1:0]  port_set;
  logic [WORD_BITS-1:0] write_word;

  assign port_set = clearing ? clear_index
                  : write_now ? stage5_pass.request.set
                  : issue_pass.request.set;
  assign row_we = clearing | write_now;
  assign row_addr = port_set[ROW_ADDR_BITS-1:0];
  assign row_wdata = clearing ? '0 : write_word;

  for (genvar row = 0; row < ROWS; row++) begin : g_row_ce
    assign row_ce[row] = (clearing | write_now | issue_read)
                         & (port_set[SET_BITS-1:ROW_ADDR_BITS] == 2'(row));
  end

  // Pass registers
  always_ff @(posedge clk) begin
    if (hold) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid & ~flush;
      stage3_valid <= stage2_valid & ~flush;
      stage4_valid <= stage3_valid & ~flush;
      stage5_valid <= stage4_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    stage1_array <= issue_read;
    stage2_array <= stage1_array;
    stage3_array <= stage2_array;
    stage4_array <= stage3_array;
    stage1_pass <= issue_pass;
    stage2_pass <= stage1_pass;
    stage3_pass <= stage2_pass;
    stage4_pass <= stage3_pass;
    stage5_pass <= stage4_pass;
  end

  // Passes from issue to stage 5 hold response and demand places
  always_ff @(posedge clk) begin
    if (hold || flush) begin
      inflight <= '0;
    end else begin
      inflight <= 3'(issue) + 3'(stage1_valid) + 3'(stage2_valid) + 3'(stage3_valid) + 3'(stage4_valid);
    end
  end

  // Read register at edge 3, from the row read at edge 2 only
  logic [ROWS-1:0]      read_rows;
  logic [WORD_BITS-1:0] read_mux;
  logic                 read_clk;

  always_comb begin
    read_mux = '0;
    for (int row = 0; row < ROWS; row++) begin
      read_rows[row] = stage2_valid & stage2_array
                       & (stage2_pass.request.set[SET_BITS-1:ROW_ADDR_BITS] == 2'(row));
      read_mux = read_mux | (row_rdata[row] & {WORD_BITS{read_rows[row]}});
    end
  end

  tag_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (|read_rows),
    .test_enable (scan_mode),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_mux;
  end

  // Correction (edge 4)
  logic [CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0]  flip;
  logic                  check_error;
  logic                  raw_corrected;
  logic                  raw_uncorrectable;
  logic [3:0]            forward_match;
  logic [3:0]            forward_next;
  logic                  correct_clk;

  assign syndrome = read_word[WORD_BITS-1:DATA_BITS] ^ ecc_encode(read_word[DATA_BITS-1:0]);

  always_comb begin
    for (int index = 0; index < DATA_BITS; index++) begin
      flip[index] = syndrome == ECC_COLUMNS[index];
    end
  end

  assign check_error = (syndrome != '0) && ((syndrome & (syndrome - 1'b1)) == '0);
  assign raw_corrected = (|flip) | check_error;
  assign raw_uncorrectable = (syndrome != '0) & ~raw_corrected;

  // Youngest older pass to the same set, by where it will be at the lookup
  assign forward_match[0] = stage4_valid & stage4_array & ~stage4_uncorrectable
                            & (stage4_pass.request.set == stage3_pass.request.set);
  assign forward_match[1] = stage5_valid & stage5_result.forward_ok
                            & (stage5_pass.request.set == stage3_pass.request.set);
  assign forward_match[2] = stage6_valid & (stage6_index == stage3_pass.request.set);
  assign forward_match[3] = history1_valid & (history1_index == stage3_pass.request.set);

  always_comb begin
    forward_next = '0;
    if (stage3_array) begin
      if (forward_match[0]) begin
        forward_next[0] = 1'b1;
      end else if (forward_match[1]) begin
        forward_next[1] = 1'b1;
      end else if (forward_match[2]) begin
        forward_next[2] = 1'b1;
      end else if (forward_match[3]) begin
        forward_next[3] = 1'b1;
      end
    end
  end

  tag_clock_gate u_correct_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_mode),
    .gclk        (correct_clk)
  );

  always_ff @(posedge correct_clk) begin
    stage4_set <= read_word[DATA_BITS-1:0] ^ flip;
    stage4_syndrome <= syndrome;
  end

  always_ff @(posedge clk) begin
    stage4_forward <= forward_next;
    stage4_corrected <= stage3_array & raw_corrected & (forward_next == '0);
    stage4_uncorrectable <= stage3_array & raw_uncorrectable & (forward_next == '0);
  end

  // Lookup (edge 5)
  request_t                             request;
  logic [DATA_BITS-1:0]                 lookup_set;
  logic [WAYS-1:0][TAG_BITS-1:0]        tags;
  logic [WAYS-1:0][SECTORS-1:0][1:0]    states;
  logic [2:0]                           lru;
  logic [WAYS-1:0]                      way_valid;
  logic [WAYS-1:0]                      way_match;
  logic [WAYS-1:0]                      way_pending;
  logic [WAYS-1:0]                      way_draining;
  logic [WAYS-1:0]                      way_eligible;
  logic [WAYS-1:0]                      way_empty;
  logic                                 tag_hit;
  logic [1:0]                           hit_way;
  logic [1:0]                           sector_state;
  logic                                 sector_hit;
  logic                                 victim_found;
  logic [1:0]                           victim_way;
  logic [1:0]                           pointed_way;
  logic [1:0]                           other_way;
  logic [SECTORS-1:0]                   victim_dirty;
  logic                                 previous_slot;
  logic                                 previous_sector;
  logic                                 sector_live;
  logic [SLOTS-1:0]                     address_match;
  logic                                 address_undrained;
  logic                                 address_previous;
  logic [SLOTS-1:0][WAYS-1:0]           location_match;
  logic [WAYS-1:0]                      location_previous;
  logic                                 location_unread;
  logic [SLOTS-1:0]                     location_hit_way;
  logic [DATA_BITS-1:0]                 new_set;
  result_t                              result;

  assign request = stage4_pass.request;
  assign match_request = request;

  always_comb begin
    lookup_set = stage4_set & {DATA_BITS{stage4_forward == '0}};
    lookup_set = lookup_set | (stage5_set & {DATA_BITS{stage4_forward[0]}});
    lookup_set = lookup_set | (stage6_set & {DATA_BITS{stage4_forward[1]}});
    lookup_set = lookup_set | (history1_set & {DATA_BITS{stage4_forward[2]}});
    lookup_set = lookup_set | (history2_set & {DATA_BITS{stage4_forward[3]}});
  end

  // Way compare and sector state
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tags[way] = way_tag(lookup_set, way);
      states[way] = way_states(lookup_set, way);
      way_valid[way] = |states[way];
      way_match[way] = way_valid[way] & (tags[way] == request.tag);
      way_pending[way] = 1'b0;
      for (int sector = 0; sector < SECTORS; sector++) begin
        way_pending[way] = way_pending[way] | (states[way][sector] == STATE_PENDING);
      end
    end
    lru = lookup_set[LRU_LSB +: 3];
    tag_hit = |way_match;
    hit_way = 2'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_match[way]) begin
        hit_way = 2'(way);
      end
    end
    sector_state = states[hit_way][request.sector];
    sector_hit = tag_hit & ((sector_state == STATE_CLEAN) | (sector_state == STATE_DIRTY));
  end

  // The pass one ahead, if it is to this set, takes its victim slot only at
  // the end of this cycle, so its slot is matched from its own result
  assign previous_slot = stage4_forward[0] & stage5_result.needs_slot;
  assign previous_sector = stage5_valid & stage5_result.needs_entry
                           & (stage5_pass.request.tag == request.tag)
                           & (stage5_pass.request.set == request.set)
                           & (stage5_pass.request.sector == request.sector);
  assign sector_live = match_any | previous_sector;

  // Victim slot matches
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic here;
      here = slots[slot].valid & (slots[slot].bank == BANK) & (slots[slot].set == request.set);
      address_match[slot] = here & (slots[slot].tag == request.tag)
                            & slots[slot].dirty[request.sector] & ~slots[slot].written[request.sector];
      for (int way = 0; way < WAYS; way++) begin
        location_match[slot][way] = here & (slots[slot].way == 2'(way))
                                    & slots[slot].dirty[request.sector]
                                    & ~slots[slot].read_done[request.sector];
      end
      location_hit_way[slot] = location_match[slot][hit_way];
    end
    address_previous = previous_slot & (stage5_result.victim_tag == request.tag)
                       & stage5_result.victim_dirty[request.sector];
    address_undrained = (|address_match) | address_previous;
    for (int way = 0; way < WAYS; way++) begin
      location_previous[way] = previous_slot & (stage5_result.victim_way == 2'(way))
                               & stage5_result.victim_dirty[request.sector];
      way_draining[way] = previous_slot & (stage5_result.victim_way == 2'(way));
      for (int slot = 0; slot < SLOTS; slot++) begin
        way_draining[way] = way_draining[way]
                            | (slots[slot].valid & (slots[slot].bank == BANK)
                               & (slots[slot].set == request.set) & (slots[slot].way == 2'(way)));
      end
    end
    location_unread = (|location_hit_way) | location_previous[hit_way];
  end

  // Victim choice by empty way, then by the LRU bits
  always_comb begin
    way_eligible = ~way_pending & ~way_draining;
    way_empty = ~way_valid & way_eligible;
    pointed_way = {lru[0], lru[0] ? lru[2] : lru[1]};
    other_way = {~lru[0], lru[0] ? lru[1] : lru[2]};
    victim_found = |way_eligible;
    victim_way = pointed_way;
    if (way_empty != '0) begin
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (way_empty[way]) begin
          victim_way = 2'(way);
        end
      end
    end else if (way_eligible[pointed_way]) begin
      victim_way = pointed_way;
    end else if (way_eligible[pointed_way ^ 2'd1]) begin
      victim_way = pointed_way ^ 2'd1;
    end else if (way_eligible[other_way]) begin
      victim_way = other_way;
    end else begin
      victim_way = other_way ^ 2'd1;
    end
    for (int sector = 0; sector < SECTORS; sector++) begin
      victim_dirty[sector] = states[victim_way][sector] == STATE_DIRTY;
    end
  end

  // Outcome of the pass and its new set
  always_comb begin
    logic       owned;
    logic       write;
    logic [2:0] touched;
    logic [1:0] new_state;

    owned = stage4_pass.kind != PASS_NEW;
    write = request.op == OP_WRITE;
    new_set = lookup_set;
    touched = lru;
    new_state = sector_state;

    result = '0;
    result.forward_ok = stage4_array & ~stage4_uncorrectable;
    result.response.id = request.id;
    result.response.status = STATUS_DONE;
    result.response.corrected = stage4_corrected;
    result.phase = PHASE_LOOKUP;
    result.entry_way = hit_way;
    result.link_previous = previous_sector;
    result.link = match_tail;
    result.victim_way = victim_way;
    result.victim_tag = tags[victim_way];
    result.victim_dirty = victim_dirty;
    result.victim_first = victim_dirty[request.sector];
    result.ecc_corrected = stage4_corrected;
    result.ecc_uncorrectable = stage4_uncorrectable;
    result.syndrome = stage4_syndrome;
    result.write_back = stage4_corrected;

    if (!stage4_array) begin
      result.write_back = 1'b0;
      result.responds = 1'b1;
      result.response.corrected = 1'b0;
      if (stage4_pass.kind == PASS_RESPOND) begin
        result.response.hit = stage4_pass.hit;
        result.response.way = stage4_pass.way;
        result.response.corrected = stage4_pass.corrected;
        result.frees = 1'b1;
      end else begin
        result.response.status = STATUS_UNKNOWN_OP;
      end
    end else if (stage4_uncorrectable) begin
      result.write_back = 1'b0;
      result.responds = 1'b1;
      result.response.status = STATUS_UNCORRECTABLE;
      result.frees = owned;
    end else if (stage4_pass.kind == PASS_UPDATE) begin
      new_state = write ? STATE_DIRTY : STATE_CLEAN;
      new_set = set_state(new_set, stage4_pass.way, request.sector, new_state);
      result.write_back = 1'b1;
      result.responds = 1'b1;
      result.response.way = stage4_pass.way;
      result.response.state = new_state;
      result.demand = 1'b1;
      result.demand_write = write;
      result.demand_way = stage4_pass.way;
      result.frees = 1'b1;
      result.retry = 1'b1;
    end else if (!owned && sector_live) begin
      result.needs_entry = 1'b1;
      result.phase = PHASE_WAIT_LINK;
    end else begin
      unique case (request.op)
        OP_READ, OP_WRITE: begin
          if (sector_hit) begin
            touched = lru_touch(lru, hit_way);
            new_state = write ? STATE_DIRTY : sector_state;
            new_set = set_state(new_set, hit_way, request.sector, new_state);
            new_set[LRU_LSB +: 3] = touched;
            result.write_back = stage4_corrected | (touched != lru) | (new_state != sector_state);
            result.responds = 1'b1;
            result.response.hit = 1'b1;
            result.response.way = hit_way;
            result.response.state = new_state;
            result.demand = 1'b1;
            result.demand_write = write;
            result.demand_way = hit_way;
            result.frees = owned;
          end else if (tag_hit) begin
            // Sector miss: the way keeps its line
            new_set = set_state(new_set, hit_way, request.sector, STATE_PENDING);
            new_set[LRU_LSB +: 3] = lru_touch(lru, hit_way);
            result.write_back = 1'b1;
            result.needs_entry = ~owned;
            result.phase = PHASE_FILL;
            result.entry_way = hit_way;
            result.wait_source = location_previous[hit_way] ? SLOT_PREVIOUS
                               : location_unread ? SLOT_MATCHED : SLOT_NONE;
            result.wait_slot = first_slot(location_hit_way);
            result.read_source = address_previous ? SLOT_PREVIOUS
                               : address_undrained ? SLOT_MATCHED : SLOT_NONE;
            result.read_slot = first_slot(address_match);
          end else if (victim_found) begin
            // Tag miss: the victim way takes the new line
            new_set = set_line(new_set, victim_way, request.tag, request.sector);
            new_set[LRU_LSB +: 3] = lru_touch(lru, victim_way);
            result.write_back = 1'b1;
            result.needs_slot = |victim_dirty;
            result.needs_entry = ~owned;
            result.phase = PHASE_FILL;
            result.entry_way = victim_way;
            result.wait_source = victim_dirty[request.sector] ? SLOT_OWN : SLOT_NONE;
            result.read_source = address_previous ? SLOT_PREVIOUS
                               : address_undrained ? SLOT_MATCHED : SLOT_NONE;
            result.read_slot = first_slot(address_match);
          end else begin
            result.needs_entry = ~owned;
            result.phase = PHASE_WAIT_RETRY;
          end
        end

        OP_PROBE: begin
          if (sector_hit) begin
            result.responds = 1'b1;
            result.response.hit = 1'b1;
            result.response.way = hit_way;
            result.response.state = sector_state;
            result.frees = owned;
          end else if (address_undrained) begin
            result.needs_entry = ~owned;
            result.phase = PHASE_WAIT_VICTIM;
            result.wait_source = address_previous ? SLOT_PREVIOUS : SLOT_MATCHED;
            result.wait_slot = first_slot(address_match);
          end else begin
            result.responds = 1'b1;
            result.frees = owned;
          end
        end

        OP_INVALIDATE: begin
          if (sector_hit) begin
            new_set = set_state(new_set, hit_way, request.sector, STATE_INVALID);
            result.write_back = 1'b1;
            if (sector_state == STATE_DIRTY) begin
              // The dirty sector leaves as a one-sector victim
              result.needs_slot = 1'b1;
              result.victim_way = hit_way;
              result.victim_tag = request.tag;
              result.victim_dirty = SECTORS'(1) << request.sector;
              result.victim_first = 1'b0;
              result.needs_entry = ~owned;
              result.phase = PHASE_WAIT_VICTIM;
              result.respond_after = 1'b1;
              result.entry_way = hit_way;
              result.entry_hit = 1'b1;
              result.wait_source = SLOT_OWN;
            end else begin
              result.responds = 1'b1;
              result.response.hit = 1'b1;
              result.response.way = hit_way;
              result.frees = owned;
            end
          end else if (address_undrained) begin
            result.needs_entry = ~owned;
            result.phase = PHASE_WAIT_VICTIM;
            result.wait_source = address_previous ? SLOT_PREVIOUS : SLOT_MATCHED;
            result.wait_slot = first_slot(address_match);
          end else begin
            result.responds = 1'b1;
            result.frees = owned;
          end
        end

        // Unknown operations never reach the lookup
        default: begin
        end
      endcase
    end
  end

  logic result_clk;

  tag_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage4_valid),
    .test_enable (scan_mode),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    stage5_set <= new_set;
  end

  always_ff @(posedge clk) begin
    stage5_result <= result;
  end

  // Stage 5 takes an entry and a slot, or undoes the pass
  logic [SLOT_BITS-1:0] wait_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 owned_pass;

  assign owned_pass = stage5_pass.kind != PASS_NEW;
  assign cancel = stage5_valid & stage5_result.needs_entry & queue_full;
  assign slot_short = stage5_valid & stage5_result.needs_slot & ~slot_ok;
  assign late_wait = slot_short & ~cancel;
  assign flush = cancel | late_wait;
  assign commit = stage5_valid & ~cancel;
  assign write_now = commit & stage5_result.write_back & ~slot_short;
  assign write_back = write_now;

  always_ff @(posedge clk) begin
    if (hold) begin
      entry_wait <= 1'b0;
    end else if (cancel) begin
      entry_wait <= 1'b1;
    end else if (!queue_full) begin
      entry_wait <= 1'b0;
    end
  end

  always_comb begin
    unique case (stage5_result.wait_source)
      SLOT_OWN:      wait_slot = slot_index;
      SLOT_PREVIOUS: wait_slot = stage6_slot;
      default:       wait_slot = stage5_result.wait_slot;
    endcase
    read_slot = (stage5_result.read_source == SLOT_PREVIOUS) ? stage6_slot : stage5_result.read_slot;
  end

  always_comb begin
    queue_event = '0;
    queue_event.allocate = commit & stage5_result.needs_entry;
    queue_event.update = commit & owned_pass & ~stage5_result.frees;
    queue_event.free = commit & owned_pass & stage5_result.frees;
    queue_event.retry = commit & stage5_result.retry;
    queue_event.entry = stage5_pass.entry;
    queue_event.request = stage5_pass.request;
    queue_event.way = stage5_result.entry_way;
    queue_event.phase = slot_short ? PHASE_WAIT_SLOT : stage5_result.phase;
    queue_event.link = stage5_result.link_previous ? stage6_entry : stage5_result.link;
    queue_event.respond_after = stage5_result.respond_after;
    queue_event.fill_wait = stage5_result.wait_source != SLOT_NONE;
    queue_event.read_wait = stage5_result.read_source != SLOT_NONE;
    queue_event.victim_slot = wait_slot;
    queue_event.read_slot = read_slot;
    queue_event.hit = stage5_result.entry_hit;
    queue_event.corrected = stage5_result.ecc_corrected;
  end

  assign new_retire = commit & ~owned_pass;
  assign slot_need = stage5_valid & stage5_result.needs_slot;
  assign slot_allocate = commit & stage5_result.needs_slot & slot_ok;

  always_comb begin
    slot_request.set = stage5_pass.request.set;
    slot_request.way = stage5_result.victim_way;
    slot_request.tag = stage5_result.victim_tag;
    slot_request.dirty = stage5_result.victim_dirty;
    slot_request.first_valid = stage5_result.victim_first;
    slot_request.first_sector = stage5_pass.request.sector;
    slot_request.after_fill = stage5_result.phase == PHASE_FILL;
    slot_request.owner = {BANK, owned_pass ? stage5_pass.entry : queue_free_index};
  end

  // A pass that needs an entry or a slot never responds at once, so the
  // response and the demand command leave straight from stage 5
  assign rsp_valid = stage5_valid & stage5_result.responds;
  assign rsp = stage5_result.response;
  assign demand_valid = stage5_valid & stage5_result.demand;

  always_comb begin
    demand = '0;
    demand.kind = stage5_result.demand_write ? DC_DEMAND_WRITE : DC_DEMAND_READ;
    demand.id = stage5_pass.request.id;
    demand.bank = BANK;
    demand.set = stage5_pass.request.set;
    demand.way = stage5_result.demand_way;
    demand.sector = stage5_pass.request.sector;
    demand.line_tag = stage5_pass.request.tag;
  end

  assign ecc_corrected = commit & stage5_result.ecc_corrected;
  assign ecc_uncorrectable = commit & stage5_result.ecc_uncorrectable;
  assign ecc_set = stage5_pass.request.set;
  assign ecc_syndrome = stage5_result.syndrome;

  // Write-back word with check bits and any injected flips
  logic [WORD_BITS-1:0] inject_mask;

  always_comb begin
    for (int index = 0; index < WORD_BITS; index++) begin
      inject_mask[index] = (inject_en0 & (inject_bit0 == 8'(index)))
                           | (inject_en1 & (inject_bit1 == 8'(index)));
    end
  end

  assign inject_applied = write_now & inject_armed & inject_allow;
  assign write_word = {ecc_encode(stage5_set), stage5_set}
                      ^ (inject_mask & {WORD_BITS{inject_applied}});

  // Write-back flops and history, kept for forwarding
  logic stage6_clk;
  logic history1_clk;
  logic history2_clk;

  always_ff @(posedge clk) begin
    if (hold) begin
      stage6_valid <= 1'b0;
      history1_valid <= 1'b0;
    end else begin
      stage6_valid <= commit & stage5_result.forward_ok & ~slot_short;
      history1_valid <= stage6_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage6_index <= stage5_pass.request.set;
    stage6_entry <= queue_free_index;
    stage6_slot <= slot_index;
    history1_index <= stage6_index;
  end

  tag_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (stage5_valid),
    .test_enable (scan_mode),
    .gclk        (stage6_clk)
  );

  tag_clock_gate u_history1_gate (
    .clk         (clk),
    .enable      (stage6_valid),
    .test_enable (scan_mode),
    .gclk        (history1_clk)
  );

  tag_clock_gate u_history2_gate (
    .clk         (clk),
    .enable      (history1_valid),
    .test_enable (scan_mode),
    .gclk        (history2_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_set <= stage5_set;
  end

  always_ff @(posedge history1_clk) begin
    history1_set <= stage6_set;
  end

  always_ff @(posedge history2_clk) begin
    history2_set <= history1_set;
  end

endmodule

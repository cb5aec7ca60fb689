// Miss queue of one bank. An entry holds one request that could not finish at
// its lookup, in one phase at a time: waiting (on an older entry of its sector,
// a free victim slot, a way to evict or a victim's write to memory), ready to
// pass the bank again, or filling with its memory read and DRAM-cache fill as
// independent actions: the fill follows the memory read's completion. Waits are
// checked as levels against the entries and the victim slots, so an event that
// falls between a lookup and its entry is not lost. Entries of one sector form
// a chain in order of arrival, and each waits on the one before it.
module tag_miss_queue
  import tag_pkg::*;
#(
  parameter int   MQ_DEPTH = 8,
  parameter logic BANK = 1'b0
) (
  input  logic                            clk,
  input  logic                            hold,
  input  logic                            scan_mode,

  output logic                            issue_valid,
  output pass_t                           issue_pass,
  input  logic                            issue_taken,
  input  logic                            flush,
  output logic                            full,
  output logic [ENTRY_BITS-1:0]           free_index,

  input  request_t                        match_request,
  output logic                            match_any,
  output logic [ENTRY_BITS-1:0]           match_tail,

  input  queue_event_t                    queue_event,

  input  slot_status_t [SLOTS-1:0]        slots,
  input  logic                            slot_free_any,
  input  logic                            slot_freed,
  output logic [SLOTS-1:0][SECTORS-1:0]   fill_need,

  output logic                            fill_valid,
  output dc_command_t                     fill_command,
  input  logic                            fill_taken,
  output logic                            read_valid,
  output mc_command_t                     read_command,
  input  logic                            read_taken,
  input  logic [MQ_DEPTH-1:0]             dc_tag_busy,
  input  logic [MQ_DEPTH-1:0]             mc_tag_busy,
  input  logic                            fill_done,
  input  logic                            read_done,
  input  logic [ENTRY_BITS-1:0]           done_entry_dc,
  input  logic [ENTRY_BITS-1:0]           done_entry_mc,

  output logic [3:0]                      occupancy,
  output logic                            live
);

  // Entry control
  logic [MQ_DEPTH-1:0]   valid;
  logic [MQ_DEPTH-1:0]   in_pipe;
  logic [MQ_DEPTH-1:0]   tail;
  phase_e                phase [MQ_DEPTH];
  logic [ENTRY_BITS-1:0] link [MQ_DEPTH];
  logic [1:0]            way [MQ_DEPTH];
  logic [MQ_DEPTH-1:0]   respond_after;
  logic [MQ_DEPTH-1:0]   fill_wait;
  logic [MQ_DEPTH-1:0]   read_wait;
  logic [SLOT_BITS-1:0]  victim_slot [MQ_DEPTH];
  logic [SLOT_BITS-1:0]  read_slot [MQ_DEPTH];
  logic [MQ_DEPTH-1:0]   fill_sent;
  logic [MQ_DEPTH-1:0]   read_sent;
  logic [MQ_DEPTH-1:0]   fill_complete;
  logic [MQ_DEPTH-1:0]   read_complete;
  logic [MQ_DEPTH-1:0]   hit;
  logic [MQ_DEPTH-1:0]   corrected;

  // Entry payload, written at allocation
  request_t              request [MQ_DEPTH];

  // Candidate registers, one bit per entry, so that no read can pass the last
  // entry at a depth that is not a power of two
  logic [MQ_DEPTH-1:0]   issue_select;
  logic [MQ_DEPTH-1:0]   fill_select;
  logic [MQ_DEPTH-1:0]   read_select;

  // Free entry for the next allocation
  logic [MQ_DEPTH-1:0] free;

  assign free = ~valid;
  assign full = free == '0;

  always_comb begin
    free_index = '0;
    for (int entry = MQ_DEPTH - 1; entry >= 0; entry--) begin
      if (free[entry]) begin
        free_index = ENTRY_BITS'(entry);
      end
    end
  end

  // Sector match for new requests
  logic [MQ_DEPTH-1:0] match;

  always_comb begin
    match_tail = '0;
    for (int entry = 0; entry < MQ_DEPTH; entry++) begin
      match[entry] = valid[entry]
                     & (request[entry].tag == match_request.tag)
                     & (request[entry].set == match_request.set)
                     & (request[entry].sector == match_request.sector);
    end
    for (int entry = MQ_DEPTH - 1; entry >= 0; entry--) begin
      if (match[entry] & tail[entry]) begin
        match_tail = ENTRY_BITS'(entry);
      end
    end
  end

  assign match_any = |match;

  // Victim slot conditions of each entry
  logic [MQ_DEPTH-1:0] victim_undrained;
  logic [MQ_DEPTH-1:0] victim_unread;
  logic [MQ_DEPTH-1:0] read_blocked;

  always_comb begin
    for (int entry = 0; entry < MQ_DEPTH; entry++) begin
      slot_status_t victim;
      slot_status_t reader;
      logic [SECTOR_BITS-1:0] sector;
      victim = slots[victim_slot[entry]];
      reader = slots[read_slot[entry]];
      sector = request[entry].sector;
      victim_undrained[entry] = victim.valid & victim.dirty[sector] & ~victim.written[sector];
      victim_unread[entry] = victim.valid & victim.dirty[sector] & ~victim.read_done[sector];
      read_blocked[entry] = reader.valid & reader.dirty[sector] & ~reader.written[sector];
    end
  end

  // Victim sectors that a waiting fill needs, so the slot reads them out first
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int sector = 0; sector < SECTORS; sector++) begin
        fill_need[slot][sector] = 1'b0;
        for (int entry = 0; entry < MQ_DEPTH; entry++) begin
          fill_need[slot][sector] = fill_need[slot][sector]
                                    | (valid[entry] & (phase[entry] == PHASE_FILL)
                                       & fill_wait[entry] & victim_unread[entry]
                                       & (victim_slot[entry] == SLOT_BITS'(slot))
                                       & (request[entry].sector == SECTOR_BITS'(sector)));
        end
      end
    end
  end

  // A way may have become free between a lookup and its entry
  logic slot_freed_before;
  logic retry_now;

  always_ff @(posedge clk) begin
    if (hold) begin
      slot_freed_before <= 1'b0;
    end else begin
      slot_freed_before <= slot_freed;
    end
  end

  assign retry_now = queue_event.retry | slot_freed;

  // Phase an allocated or updated entry starts in
  logic   link_live;
  phase_e start_phase;

  always_comb begin
    link_live = 1'b0;
    for (int entry = 0; entry < MQ_DEPTH; entry++) begin
      link_live = link_live | (valid[entry] & (queue_event.link == ENTRY_BITS'(entry)));
    end
  end

  always_comb begin
    start_phase = queue_event.phase;
    if ((queue_event.phase == PHASE_WAIT_LINK) && !link_live) begin
      start_phase = PHASE_LOOKUP;
    end
    if ((queue_event.phase == PHASE_WAIT_RETRY) && (slot_freed | slot_freed_before)) begin
      start_phase = PHASE_LOOKUP;
    end
  end

  // Entries
  for (genvar entry = 0; entry < MQ_DEPTH; entry++) begin : g_entry
    logic allocate;
    logic update;
    logic release_entry;
    logic link_freed;
    logic linked_to;
    logic payload_clk;
    request_t payload;

    assign allocate = queue_event.allocate & (free_index == ENTRY_BITS'(entry));
    assign update = queue_event.update & (queue_event.entry == ENTRY_BITS'(entry));
    assign release_entry = queue_event.free & (queue_event.entry == ENTRY_BITS'(entry));
    assign link_freed = queue_event.free & (queue_event.entry == link[entry]);
    assign linked_to = queue_event.allocate & (start_phase == PHASE_WAIT_LINK)
                       & (queue_event.link == ENTRY_BITS'(entry));

    always_ff @(posedge clk) begin
      if (hold) begin
        valid[entry] <= 1'b0;
        in_pipe[entry] <= 1'b0;
      end else if (allocate || update) begin
        valid[entry] <= 1'b1;
        in_pipe[entry] <= 1'b0;
      end else if (release_entry) begin
        valid[entry] <= 1'b0;
        in_pipe[entry] <= 1'b0;
      end else if (flush) begin
        in_pipe[entry] <= 1'b0;
      end else if (issue_taken && issue_select[entry]) begin
        in_pipe[entry] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate || update) begin
        phase[entry] <= start_phase;
        way[entry] <= queue_event.way;
        respond_after[entry] <= queue_event.respond_after;
        fill_wait[entry] <= queue_event.fill_wait;
        read_wait[entry] <= queue_event.read_wait;
        victim_slot[entry] <= queue_event.victim_slot;
        read_slot[entry] <= queue_event.read_slot;
        fill_sent[entry] <= 1'b0;
        read_sent[entry] <= 1'b0;
        fill_complete[entry] <= 1'b0;
        read_complete[entry] <= 1'b0;
        hit[entry] <= queue_event.hit;
        corrected[entry] <= queue_event.corrected;
      end else begin
        // Waits end on levels
        unique case (phase[entry])
          PHASE_WAIT_LINK: begin
            if (link_freed) begin
              phase[entry] <= PHASE_LOOKUP;
            end
          end
          PHASE_WAIT_SLOT: begin
            if (slot_free_any) begin
              phase[entry] <= PHASE_LOOKUP;
            end
          end
          PHASE_WAIT_RETRY: begin
            if (retry_now) begin
              phase[entry] <= PHASE_LOOKUP;
            end
          end
          PHASE_WAIT_VICTIM: begin
            if (!victim_undrained[entry]) begin
              phase[entry] <= respond_after[entry] ? PHASE_RESPOND : PHASE_LOOKUP;
            end
          end
          PHASE_FILL: begin
            if (fill_complete[entry]) begin
              phase[entry] <= PHASE_UPDATE;
            end
          end
          default: begin
          end
        endcase

        if (!victim_unread[entry]) begin
          fill_wait[entry] <= 1'b0;
        end
        if (!read_blocked[entry]) begin
          read_wait[entry] <= 1'b0;
        end
        if (fill_taken && fill_select[entry]) begin
          fill_sent[entry] <= 1'b1;
        end
        if (read_taken && read_select[entry]) begin
          read_sent[entry] <= 1'b1;
        end
        if (fill_done && (done_entry_dc == ENTRY_BITS'(entry))) begin
          fill_complete[entry] <= 1'b1;
        end
        if (read_done && (done_entry_mc == ENTRY_BITS'(entry))) begin
          read_complete[entry] <= 1'b1;
        end
      end
    end

    // The youngest entry of a sector has no follower
    always_ff @(posedge clk) begin
      if (allocate) begin
        tail[entry] <= 1'b1;
        link[entry] <= queue_event.link;
      end else if (linked_to) begin
        tail[entry] <= 1'b0;
      end
    end

    tag_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (scan_mode),
      .gclk        (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      payload <= queue_event.request;
    end

    assign request[entry] = payload;
  end

  // Passes ready for the bank, tag updates and responses before lookups
  logic [MQ_DEPTH-1:0] ready_finish;
  logic [MQ_DEPTH-1:0] ready_lookup;
  logic [MQ_DEPTH-1:0] ready_fill;
  logic [MQ_DEPTH-1:0] ready_read;

  always_comb begin
    for (int entry = 0; entry < MQ_DEPTH; entry++) begin
      ready_finish[entry] = valid[entry] & ~in_pipe[entry]
                            & ((phase[entry] == PHASE_UPDATE) | (phase[entry] == PHASE_RESPOND));
      ready_lookup[entry] = valid[entry] & ~in_pipe[entry] & (phase[entry] == PHASE_LOOKUP);
      ready_fill[entry] = valid[entry] & (phase[entry] == PHASE_FILL) & ~fill_sent[entry]
                          & read_complete[entry] & ~(fill_wait[entry] & victim_unread[entry])
                          & ~dc_tag_busy[entry];
      ready_read[entry] = valid[entry] & (phase[entry] == PHASE_FILL) & ~read_sent[entry]
                          & ~(read_wait[entry] & read_blocked[entry]) & ~mc_tag_busy[entry];
    end
  end

  function automatic logic [MQ_DEPTH-1:0] lowest(input logic [MQ_DEPTH-1:0] ready);
    logic [MQ_DEPTH-1:0] pick;
    logic                below;
    pick = '0;
    below = 1'b0;
    for (int entry = 0; entry < MQ_DEPTH; entry++) begin
      pick[entry] = ready[entry] & ~below;
      below = below | ready[entry];
    end
    return pick;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [MQ_DEPTH-1:0] select);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int entry = 0; entry < MQ_DEPTH; entry++) begin
      index = index | (ENTRY_BITS'(entry) & {ENTRY_BITS{select[entry]}});
    end
    return index;
  endfunction

  // Each candidate register rests for one cycle after it is taken, while the
  // taken entry's state catches up
  logic [MQ_DEPTH-1:0] issue_next;
  logic [MQ_DEPTH-1:0] fill_next;
  logic [MQ_DEPTH-1:0] read_next;

  assign issue_next = (ready_finish != '0) ? lowest(ready_finish) : lowest(ready_lookup);
  assign fill_next = lowest(ready_fill);
  assign read_next = lowest(ready_read);

  always_ff @(posedge clk) begin
    if (hold || issue_taken || flush) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= (ready_finish != '0) | (ready_lookup != '0);
    end
    if (hold || fill_taken) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= ready_fill != '0;
    end
    if (hold || read_taken) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= ready_read != '0;
    end
  end

  always_ff @(posedge clk) begin
    issue_select <= issue_next;
    fill_select <= fill_next;
    read_select <= read_next;
  end

  // Candidate fields by AND-OR over the entries
  logic [MQ_DEPTH-1:0] phase_update;
  logic [MQ_DEPTH-1:0] phase_respond;
  request_t            issue_request;
  logic [1:0]          issue_way;
  request_t            fill_request;
  logic [1:0]          fill_way;
  request_t            read_request;

  always_comb begin
    issue_request = '0;
    issue_way = '0;
    fill_request = '0;
    fill_way = '0;
    read_request = '0;
    for (int entry = 0; entry < MQ_DEPTH; entry++) begin
      phase_update[entry] = phase[entry] == PHASE_UPDATE;
      phase_respond[entry] = phase[entry] == PHASE_RESPOND;
      issue_request = issue_request | (request[entry] & {$bits(request_t){issue_select[entry]}});
      issue_way = issue_way | (way[entry] & {2{issue_select[entry]}});
      fill_request = fill_request | (request[entry] & {$bits(request_t){fill_select[entry]}});
      fill_way = fill_way | (way[entry] & {2{fill_select[entry]}});
      read_request = read_request | (request[entry] & {$bits(request_t){read_select[entry]}});
    end
  end

  always_comb begin
    issue_pass = '0;
    if ((issue_select & phase_update) != '0) begin
      issue_pass.kind = PASS_UPDATE;
    end else if ((issue_select & phase_respond) != '0) begin
      issue_pass.kind = PASS_RESPOND;
    end else begin
      issue_pass.kind = PASS_LOOKUP;
    end
    issue_pass.request = issue_request;
    issue_pass.entry = encode(issue_select);
    issue_pass.way = issue_way;
    issue_pass.hit = (issue_select & hit) != '0;
    issue_pass.corrected = (issue_select & corrected) != '0;
  end

  always_comb begin
    fill_command = '0;
    fill_command.kind = DC_FILL;
    fill_command.tag = {BANK, encode(fill_select)};
    fill_command.bank = BANK;
    fill_command.set = fill_request.set;
    fill_command.way = fill_way;
    fill_command.sector = fill_request.sector;
    fill_command.line_tag = fill_request.tag;
  end

  always_comb begin
    read_command = '0;
    read_command.kind = MC_READ;
    read_command.tag = {BANK, encode(read_select)};
    read_command.line_tag = read_request.tag;
    read_command.set = read_request.set;
    read_command.bank = BANK;
    read_command.sector = read_request.sector;
  end

  // Occupancy
  always_comb begin
    occupancy = '0;
    for (int entry = 0; entry < MQ_DEPTH; entry++) begin
      occupancy = occupancy + 4'(valid[entry]);
    end
  end

  assign live = valid != '0;

endmodule

// Victim engine: four slots shared by both banks. A slot takes an evicted line
// (or one invalidated dirty sector) from a bank's stage 5 and drains each dirty
// sector with a drain read on the DRAM-cache channel and, once that completes,
// a memory write. Sectors that waiting fills need are read out first, the
// evicting miss's own sector and any that a later sector miss into the way
// waits on; the rest wait for the demand fill. A slot has at most one command
// in flight on each channel, since both carry the slot's own tag, and frees
// when its last dirty sector is written.
module tag_victim
  import tag_pkg::*;
(
  input  logic                            clk,
  input  logic                            hold,
  input  logic                            scan_mode,

  input  logic [1:0]                      allocate,
  input  victim_request_t [1:0]           allocate_request,
  input  logic                            bank0_need,
  input  logic [SLOTS-1:0][SECTORS-1:0]   fill_need,
  output logic [1:0]                      grant_ok,
  output logic [1:0][SLOT_BITS-1:0]       grant_index,

  output slot_status_t [SLOTS-1:0]        slots,
  output logic                            free_any,
  output logic                            freed,
  output logic [2:0]                      busy_count,

  output logic                            drain_valid,
  output logic                            drain_urgent,
  output dc_command_t                     drain_command,
  input  logic                            drain_taken,
  output logic                            write_valid,
  output mc_command_t                     write_command,
  input  logic                            write_taken,
  input  logic [SLOTS-1:0]                dc_tag_busy,
  input  logic [SLOTS-1:0]                mc_tag_busy,
  input  logic                            fill_sent,
  input  logic [4:0]                      fill_sent_tag,
  input  logic                            drain_done,
  input  logic                            write_done,
  input  logic [SLOT_BITS-1:0]            drain_done_slot,
  input  logic [SLOT_BITS-1:0]            write_done_slot
);

  logic [SLOTS-1:0]                   valid;
  logic [SLOTS-1:0]                   bank;
  logic [SLOTS-1:0][SET_BITS-1:0]     set;
  logic [SLOTS-1:0][1:0]              way;
  logic [SLOTS-1:0][TAG_BITS-1:0]     tag;
  logic [SLOTS-1:0][SECTORS-1:0]      dirty;
  logic [SLOTS-1:0][SECTORS-1:0]      read_done;
  logic [SLOTS-1:0][SECTORS-1:0]      written;
  logic [SLOTS-1:0]                   drain_busy;
  logic [SLOTS-1:0][SECTOR_BITS-1:0]  drain_sector;
  logic [SLOTS-1:0]                   write_busy;
  logic [SLOTS-1:0][SECTOR_BITS-1:0]  write_sector;
  logic [SLOTS-1:0]                   first_valid;
  logic [SLOTS-1:0][SECTOR_BITS-1:0]  first_sector;
  logic [SLOTS-1:0]                   after_fill;
  logic [SLOTS-1:0][4:0]              owner;

  // Command candidates
  logic [SLOTS-1:0]                  drain_ready;
  logic [SLOTS-1:0]                  drain_first;
  logic [SLOTS-1:0][SECTOR_BITS-1:0] drain_choice;
  logic [SLOTS-1:0]                  write_ready;
  logic [SLOTS-1:0][SECTOR_BITS-1:0] write_choice;
  logic [SLOT_BITS-1:0]              drain_pick;
  logic [SLOT_BITS-1:0]              write_pick;
  logic [SECTOR_BITS-1:0]            drain_pick_sector;
  logic [SECTOR_BITS-1:0]            write_pick_sector;
  logic [SLOT_BITS-1:0]              drain_slot;
  logic [SLOT_BITS-1:0]              write_slot;
  logic [SECTOR_BITS-1:0]            drain_candidate_sector;
  logic [SECTOR_BITS-1:0]            write_candidate_sector;

  // A bank's stage 5 takes a slot for the victim that its lookup chose one
  // cycle before. A slot that frees at the edge between the two still held
  // its way at that lookup, so it is granted only from the next cycle on:
  // the grant then rests on the slot state that the victim choice saw, and a
  // pass that saw every slot busy waits for a slot and repeats its lookup.
  // Bank 0 is granted the lowest such slot and bank 1 the highest, so they
  // differ whenever two are free.
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] slot_freed;
  logic [SLOTS-1:0] freed_last;
  logic [SLOTS-1:0] grantable;
  logic [2:0]       free_count;
  logic [2:0]       grantable_count;

  always_ff @(posedge clk) begin
    if (hold) begin
      freed_last <= '0;
    end else begin
      freed_last <= slot_freed;
    end
  end

  assign free = ~valid;
  assign free_any = free != '0;
  assign grantable = free & ~freed_last;

  always_comb begin
    free_count = '0;
    grantable_count = '0;
    grant_index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_count = free_count + 3'(free[slot]);
      grantable_count = grantable_count + 3'(grantable[slot]);
      if (grantable[slot]) begin
        grant_index[1] = SLOT_BITS'(slot);
      end
    end
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (grantable[slot]) begin
        grant_index[0] = SLOT_BITS'(slot);
      end
    end
  end

  assign grant_ok[0] = grantable != '0;
  assign grant_ok[1] = (grantable_count >= 3'd2) | ((grantable != '0) & ~bank0_need);
  assign busy_count = 3'(SLOTS) - free_count;

  // Slot state

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [1:0] take;
    logic       taken;
    logic       take_bank;
    logic       payload_clk;
    logic                bank_stored;
    logic [SET_BITS-1:0] set_stored;
    logic [1:0]          way_stored;
    logic [TAG_BITS-1:0] tag_stored;
    logic [SECTORS-1:0] written_next;

    assign take[0] = allocate[0] & (grant_index[0] == SLOT_BITS'(slot));
    assign take[1] = allocate[1] & (grant_index[1] == SLOT_BITS'(slot));
    assign taken = |take;
    assign take_bank = take[1];

    assign written_next = written[slot]
                          | ((write_done && (write_done_slot == SLOT_BITS'(slot)))
                             ? (SECTORS'(1) << write_sector[slot]) : '0);
    assign slot_freed[slot] = valid[slot] & (written_next == dirty[slot]);

    always_ff @(posedge clk) begin
      if (hold) begin
        valid[slot] <= 1'b0;
        drain_busy[slot] <= 1'b0;
        write_busy[slot] <= 1'b0;
      end else if (taken) begin
        valid[slot] <= 1'b1;
        drain_busy[slot] <= 1'b0;
        write_busy[slot] <= 1'b0;
      end else begin
        if (slot_freed[slot]) begin
          valid[slot] <= 1'b0;
        end
        if (drain_taken && (drain_slot == SLOT_BITS'(slot))) begin
          drain_busy[slot] <= 1'b1;
        end else if (drain_done && (drain_done_slot == SLOT_BITS'(slot))) begin
          drain_busy[slot] <= 1'b0;
        end
        if (write_taken && (write_slot == SLOT_BITS'(slot))) begin
          write_busy[slot] <= 1'b1;
        end else if (write_done && (write_done_slot == SLOT_BITS'(slot))) begin
          write_busy[slot] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (taken) begin
        dirty[slot] <= allocate_request[take_bank].dirty;
        read_done[slot] <= '0;
        written[slot] <= '0;
        first_valid[slot] <= allocate_request[take_bank].first_valid;
        first_sector[slot] <= allocate_request[take_bank].first_sector;
        after_fill[slot] <= allocate_request[take_bank].after_fill;
        owner[slot] <= allocate_request[take_bank].owner;
      end else begin
        if (fill_sent && (fill_sent_tag == owner[slot])) begin
          after_fill[slot] <= 1'b0;
        end
        written[slot] <= written_next;
        if (drain_done && (drain_done_slot == SLOT_BITS'(slot))) begin
          read_done[slot][drain_sector[slot]] <= 1'b1;
        end
        if (read_done[slot][first_sector[slot]]) begin
          first_valid[slot] <= 1'b0;
        end
      end
      if (drain_taken && (drain_slot == SLOT_BITS'(slot))) begin
        drain_sector[slot] <= drain_candidate_sector;
      end
      if (write_taken && (write_slot == SLOT_BITS'(slot))) begin
        write_sector[slot] <= write_candidate_sector;
      end
    end

    tag_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (taken),
      .test_enable (scan_mode),
      .gclk        (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      bank_stored <= take_bank;
      set_stored <= allocate_request[take_bank].set;
      way_stored <= allocate_request[take_bank].way;
      tag_stored <= allocate_request[take_bank].tag;
    end

    assign bank[slot] = bank_stored;
    assign set[slot] = set_stored;
    assign way[slot] = way_stored;
    assign tag[slot] = tag_stored;

  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slots[slot].valid = valid[slot];
      slots[slot].bank = bank[slot];
      slots[slot].set = set[slot];
      slots[slot].way = way[slot];
      slots[slot].tag = tag[slot];
      slots[slot].dirty = dirty[slot];
      slots[slot].read_done = read_done[slot];
      slots[slot].written = written[slot];
    end
  end

  assign freed = slot_freed != '0;

  function automatic logic [SECTOR_BITS-1:0] lowest_sector(input logic [SECTORS-1:0] pending);
    logic [SECTOR_BITS-1:0] index;
    index = '0;
    for (int sector = SECTORS - 1; sector >= 0; sector--) begin
      if (pending[sector]) begin
        index = SECTOR_BITS'(sector);
      end
    end
    return index;
  endfunction

  // Sectors that waiting fills need, taken one cycle late to keep the miss
  // queues off the drain choice path. A need that is stale by then is for a
  // sector already read, which the read_done bits mask.
  logic [SLOTS-1:0][SECTORS-1:0] need_seen;

  always_ff @(posedge clk) begin
    need_seen <= fill_need;
  end

  // Next drain read, a sector that a fill waits on first, else the lowest
  // slot's lowest sector

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [SECTORS-1:0] unread;
      logic [SECTORS-1:0] needed;
      logic [SECTORS-1:0] unwritten;
      unread = dirty[slot] & ~read_done[slot];
      needed = unread & (need_seen[slot] | (first_valid[slot] ? (SECTORS'(1) << first_sector[slot]) : '0));
      unwritten = read_done[slot] & ~written[slot];
      drain_first[slot] = valid[slot] & ~drain_busy[slot] & ~dc_tag_busy[slot] & (needed != '0);
      // The rest of an evicted line waits for the demand fill to go out
      drain_ready[slot] = drain_first[slot]
                          | (valid[slot] & ~drain_busy[slot] & ~dc_tag_busy[slot] & ~after_fill[slot]
                             & (unread != '0));
      drain_choice[slot] = drain_first[slot] ? lowest_sector(needed) : lowest_sector(unread);
      write_ready[slot] = valid[slot] & ~write_busy[slot] & ~mc_tag_busy[slot] & (unwritten != '0);
      write_choice[slot] = lowest_sector(unwritten);
    end
    drain_pick = '0;
    write_pick = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (drain_ready[slot]) begin
        drain_pick = SLOT_BITS'(slot);
      end
      if (write_ready[slot]) begin
        write_pick = SLOT_BITS'(slot);
      end
    end
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (drain_first[slot]) begin
        drain_pick = SLOT_BITS'(slot);
      end
    end
    drain_pick_sector = drain_choice[drain_pick];
    write_pick_sector = write_choice[write_pick];
  end

  // Candidate registers, resting one cycle after each is taken

  always_ff @(posedge clk) begin
    if (hold || drain_taken) begin
      drain_valid <= 1'b0;
      drain_urgent <= 1'b0;
    end else begin
      drain_valid <= drain_ready != '0;
      drain_urgent <= drain_first != '0;
    end
    if (hold || write_taken) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_ready != '0;
    end
  end

  always_ff @(posedge clk) begin
    drain_slot <= drain_pick;
    drain_candidate_sector <= drain_pick_sector;
    write_slot <= write_pick;
    write_candidate_sector <= write_pick_sector;
  end

  always_comb begin
    drain_command = '0;
    drain_command.kind = DC_DRAIN_READ;
    drain_command.tag = {SLOT_TAG_PREFIX, drain_slot};
    drain_command.bank = bank[drain_slot];
    drain_command.set = set[drain_slot];
    drain_command.way = way[drain_slot];
    drain_command.sector = drain_candidate_sector;
    drain_command.line_tag = tag[drain_slot];
  end

  always_comb begin
    write_command = '0;
    write_command.kind = MC_WRITE;
    write_command.tag = {SLOT_TAG_PREFIX, write_slot};
    write_command.line_tag = tag[write_slot];
    write_command.set = set[write_slot];
    write_command.bank = bank[write_slot];
    write_command.sector = write_candidate_sector;
  end

endmodule

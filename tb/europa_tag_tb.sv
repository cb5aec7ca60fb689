// Self-checking testbench of europa_tag, written from the Europa-TAG interface
module automatic europa_tag_tb;
  import europa_tag_tb_pkg::*;
  import europa_tag_scoreboard_pkg::*;

  // Edges from a reset pin or mbist_en to the logic behind it: two
  // synchronizer flops and the register that then resets.
  localparam int RESET_EDGES = 4;
  localparam int CLEAR_CYCLES = 1024;

  // ---------------------------------------------------------------------------
  // clocks

  real period_ns;
  logic clk;
  logic axi_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) axi_clk = ~axi_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // design

  logic rst_n;
  logic axi_rst_n;
  logic mbist_en;
  logic mbist_start;
  logic mbist_done;
  logic mbist_fail;
  logic scan_mode;
  logic scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  logic mesh_req_valid;
  logic mesh_req_ready;
  logic [47:0] mesh_req_addr;
  logic [3:0] mesh_req_op;
  logic [7:0] mesh_req_id;
  logic mesh_rsp_valid;
  logic mesh_rsp_ready;
  logic [23:0] mesh_rsp_data;

  logic dc_cmd_valid;
  logic dc_cmd_ready;
  logic [63:0] dc_cmd_data;
  logic dc_cpl_valid;
  logic dc_cpl_ready;
  logic [15:0] dc_cpl_data;
  logic mc_cmd_valid;
  logic mc_cmd_ready;
  logic [63:0] mc_cmd_data;
  logic mc_cpl_valid;
  logic mc_cpl_ready;
  logic [15:0] mc_cpl_data;

  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  europa_tag dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .mesh_req_valid (mesh_req_valid),
    .mesh_req_ready (mesh_req_ready),
    .mesh_req_addr  (mesh_req_addr),
    .mesh_req_op    (mesh_req_op),
    .mesh_req_id    (mesh_req_id),
    .mesh_rsp_valid (mesh_rsp_valid),
    .mesh_rsp_ready (mesh_rsp_ready),
    .mesh_rsp_data  (mesh_rsp_data),
    .dc_cmd_valid   (dc_cmd_valid),
    .dc_cmd_ready   (dc_cmd_ready),
    .dc_cmd_data    (dc_cmd_data),
    .dc_cpl_valid   (dc_cpl_valid),
    .dc_cpl_ready   (dc_cpl_ready),
    .dc_cpl_data    (dc_cpl_data),
    .mc_cmd_valid   (mc_cmd_valid),
    .mc_cmd_ready   (mc_cmd_ready),
    .mc_cmd_data    (mc_cmd_data),
    .mc_cpl_valid   (mc_cpl_valid),
    .mc_cpl_ready   (mc_cpl_ready),
    .mc_cpl_data    (mc_cpl_data),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .mbist_en       (mbist_en),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // run state

  typedef struct {
    bit [47:0] address;
    int op;
    bit measured;
  } stimulus_t;

  typedef struct {
    int purpose;
    bit [40:0] sector_address;
    bit any_address;
    int bank;
  } hold_t;

  tag_scoreboard sb;
  bit trace;
  string test;
  int seed;
  longint cycle;
  longint run_limit;
  longint last_progress;
  bit checking;

  // resets as the bench drives them, counted in edges of their own clock
  int reset_low_edges;
  int reset_high_edges;
  int bist_high_edges;
  int bist_low_edges;
  int axi_low_edges;
  bit [1:0] core_low_history;
  bit [1:0] core_low_axi_history;
  bit [1:0] axi_low_history;
  longint core_release_at;
  longint ready_rose_at;
  bit awaiting_ready;
  bit accept_disabled;

  // request stimulus
  stimulus_t directed[$];
  bit random_traffic;
  bit workload_traffic;
  bit sweep_traffic;
  int sweep_next;
  int entry_cap;
  bit id_busy[256];
  int presented_id;
  bit presented_measured;
  int accepted_count;
  longint last_accept_at;
  longint directed_not_before;
  int write_trigger_delay;
  longint write_done_at;

  // random pools
  int pool_keys[$];
  bit [26:0] pool_tags[$];
  int pool_sectors;

  // workload streams and throughput window
  int workload_keys[$];
  int stream_left[2];
  bit [47:0] stream_address[2];
  int stream_op[2];
  int next_bank;
  bit window_open;
  longint window_start;
  longint window_end;
  int window_accepts;
  int window_misses;

  // readies and completions
  int rsp_ready_percent;
  bit rsp_hold;
  int dc_ready_percent;
  int mc_ready_percent;
  bit dc_hold;
  int dc_release_delay;
  longint dc_release_at;
  longint last_drain_read_at;
  int cpl_delay_min;
  int cpl_delay_max;
  bit hold_all;
  hold_t holds[$];
  tag_flight released[$];
  bit presented_keys[int];
  int dc_presented_tag;
  int mc_presented_tag;

  // output protocol tracking
  logic previous_rsp_valid;
  logic previous_rsp_ready;
  logic [23:0] previous_rsp_data;
  logic previous_dc_valid;
  logic previous_dc_ready;
  logic [63:0] previous_dc_data;
  logic previous_mc_valid;
  logic previous_mc_ready;
  logic [63:0] previous_mc_data;
  longint dc_presented_at;

  // register values that the bench wrote
  bit [31:0] config_value;
  bit [31:0] inject_written;

  // BIST timing
  longint bist_start_at;
  longint bist_done_at;
  bit bist_counting;
  int bist_cycles_max;

  // ---------------------------------------------------------------------------
  // reporting

  task automatic stop_run(string reason);
    $display("ERROR cycle %0d: %s", cycle, reason);
    sb.describe();
    $display("BENCH FAIL");
    $finish;
  endtask

  function void check(bit condition, string text);
    if (!condition) sb.error(text);
  endfunction

  // ---------------------------------------------------------------------------
  // completion holds

  function bit held(tag_flight flight);
    foreach (released[index]) if (released[index] == flight) return 1'b0;
    if (hold_all) return 1'b1;
    foreach (holds[index]) begin
      if (holds[index].purpose >= 0 && holds[index].purpose != flight.purpose) continue;
      if (holds[index].bank >= 0 && holds[index].bank != int'(flight.sector_address[3])) continue;
      if (!holds[index].any_address && holds[index].sector_address != flight.sector_address) continue;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function void hold(int purpose, bit [47:0] address);
    hold_t entry;
    entry.purpose = purpose;
    entry.sector_address = sector_address_of(address);
    entry.any_address = 1'b0;
    entry.bank = -1;
    holds.push_back(entry);
  endfunction

  function void hold_bank(int purpose, int bank);
    hold_t entry;
    entry.purpose = purpose;
    entry.sector_address = '0;
    entry.any_address = 1'b1;
    entry.bank = bank;
    holds.push_back(entry);
  endfunction

  function void release_hold(int purpose, bit [47:0] address);
    for (int index = holds.size() - 1; index >= 0; index--) begin
      if (holds[index].purpose == purpose && !holds[index].any_address
          && holds[index].sector_address == sector_address_of(address)) holds.delete(index);
    end
  endfunction

  function void release_all_holds();
    holds.delete();
    released.delete();
    hold_all = 1'b0;
  endfunction

  // let one held completion through: the first in flight with this purpose, or of this sector
  function bit release_one(int purpose, bit [47:0] address, bit any_address);
    foreach (sb.dc_flight[tag]) begin
      if (sb.dc_flight[tag].purpose == purpose && (any_address || sb.dc_flight[tag].sector_address == sector_address_of(address))) begin
        released.push_back(sb.dc_flight[tag]);
        return 1'b1;
      end
    end
    foreach (sb.mc_flight[tag]) begin
      if (sb.mc_flight[tag].purpose == purpose && (any_address || sb.mc_flight[tag].sector_address == sector_address_of(address))) begin
        released.push_back(sb.mc_flight[tag]);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // completion scheduler: random delays, any order, and an order of triggers
  // that the model can follow

  function bit deliverable(tag_flight flight);
    int keys[$];
    bit ready;
    sb.trigger_keys(flight, keys);
    ready = 1'b1;
    foreach (keys[index]) begin
      if (!sb.set_quiet(keys[index]) || presented_keys.exists(keys[index])) ready = 1'b0;
      if (mesh_req_valid && set_key_of(mesh_req_addr) == keys[index]) ready = 1'b0;
    end
    if (!ready) begin
      foreach (keys[index]) sb.wanted[keys[index]] = 1'b1;
    end
    return ready;
  endfunction

  function void mark_wanted(tag_flight flight);
    int keys[$];
    sb.trigger_keys(flight, keys);
    foreach (keys[index]) begin
      sb.wanted[keys[index]] = 1'b1;
      presented_keys[keys[index]] = 1'b1;
    end
  endfunction

  function tag_flight pick_completion(int channel);
    tag_flight candidates[$];
    if (channel == CHANNEL_DC) begin
      foreach (sb.dc_flight[tag]) begin
        if (sb.dc_flight[tag].due_at == 0) sb.dc_flight[tag].due_at = cycle + longint'($urandom_range(cpl_delay_max, cpl_delay_min));
        if (!sb.dc_flight[tag].presented && sb.dc_flight[tag].due_at <= cycle && !held(sb.dc_flight[tag])
            && deliverable(sb.dc_flight[tag])) candidates.push_back(sb.dc_flight[tag]);
      end
    end else begin
      foreach (sb.mc_flight[tag]) begin
        if (sb.mc_flight[tag].due_at == 0) sb.mc_flight[tag].due_at = cycle + longint'($urandom_range(cpl_delay_max, cpl_delay_min));
        if (!sb.mc_flight[tag].presented && sb.mc_flight[tag].due_at <= cycle && !held(sb.mc_flight[tag])
            && deliverable(sb.mc_flight[tag])) candidates.push_back(sb.mc_flight[tag]);
      end
    end
    if (candidates.size() == 0) return null;
    return candidates[$urandom_range(candidates.size() - 1, 0)];
  endfunction

  // ---------------------------------------------------------------------------
  // request stimulus

  function int free_id();
    int start;
    start = $urandom_range(255, 0);
    for (int step = 0; step < 256; step++) begin
      if (!id_busy[(start + step) % 256]) return (start + step) % 256;
    end
    return -1;
  endfunction

  function bit [47:0] with_low_bits(bit [47:0] address);
    address[6:0] = 7'($urandom_range(127, 0));
    return address;
  endfunction

  // a candidate that the model can follow and that keeps queues and slots short of full
  function bit acceptable(bit [47:0] address, int op, bit strict);
    int outcome;
    int key;
    int eligible;
    set_data_t data;
    if (!sb.request_allowed(address, op)) return 1'b0;
    if (op > 3) return 1'b1;
    outcome = sb.peek(address, op);
    if (sb.peek_needs_entry && sb.live_entries(bank_of(address)) >= entry_cap) return 1'b0;
    if (!strict) return 1'b1;
    if (outcome == OUT_WAIT_WAY || outcome == OUT_WAIT_SLOT) return 1'b0;
    if ((sb.peek_needs_slot || (outcome == OUT_WAIT_LINK && op != OP_PROBE)) && sb.slot_demand() + 1 > SLOT_COUNT) return 1'b0;
    if (outcome == OUT_ALLOCATE || outcome == OUT_WAIT_LINK) begin
      key = set_key_of(address);
      data = sb.set_of(key);
      eligible = 0;
      for (int way = 0; way < 4; way++) begin
        if (!way_pending(data, way) && !sb.slot_undrained_way(key, way)) eligible++;
      end
      if (eligible <= 1) return 1'b0;
    end
    return 1'b1;
  endfunction

  function bit next_random(output bit [47:0] address, output int op);
    int pick;
    for (int attempt = 0; attempt < 8; attempt++) begin
      pick = pool_keys[$urandom_range(pool_keys.size() - 1, 0)];
      address = with_low_bits(make_address(pick & 1, pick >> 1, pool_tags[$urandom_range(pool_tags.size() - 1, 0)],
                                           $urandom_range(pool_sectors - 1, 0)));
      pick = $urandom_range(99, 0);
      op = pick < 35 ? OP_READ : pick < 65 ? OP_WRITE : pick < 80 ? OP_PROBE : pick < 96 ? OP_INVALIDATE : $urandom_range(15, 4);
      if (acceptable(address, op, 1'b1)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // hit streams: alternate banks, walk the valid sectors of one line per stream
  function bit next_workload(output bit [47:0] address, output int op);
    int bank;
    int key;
    int way;
    set_data_t data;
    bank = next_bank;
    if (stream_left[bank] == 0) begin
      for (int attempt = 0; attempt < 16 && stream_left[bank] == 0; attempt++) begin
        key = workload_keys[$urandom_range(workload_keys.size() - 1, 0)];
        if ((key & 1) != bank) continue;
        data = sb.set_of(key);
        way = $urandom_range(3, 0);
        if (way_empty(data, way) || way_pending(data, way)) continue;
        stream_address[bank] = make_address(bank, key >> 1, way_tag(data, way), 0);
        stream_left[bank] = $urandom_range(4, 1);
        stream_op[bank] = $urandom_range(3, 0) == 0 ? OP_WRITE : OP_READ;
      end
      if (stream_left[bank] == 0) return 1'b0;
    end
    address = with_low_bits(stream_address[bank]);
    address[9:7] = 3'(4 - stream_left[bank]);
    op = stream_op[bank];
    stream_left[bank]--;
    next_bank = 1 - bank;
    return 1'b1;
  endfunction

  function bit next_sweep(output bit [47:0] address, output int op);
    if (sweep_next >= 2048) return 1'b0;
    address = with_low_bits(make_address(sweep_next & 1, sweep_next >> 1, 27'($urandom()), $urandom_range(7, 0)));
    op = OP_PROBE;
    if (!sb.request_allowed(address, op) || sb.sector_busy(address)) return 1'b0;
    sweep_next++;
    return 1'b1;
  endfunction

  // choose what to present next; the chosen request is held until accepted
  task automatic present_next();
    bit [47:0] address;
    int op;
    bit measured;
    bit found;
    int id;
    found = 1'b0;
    measured = 1'b0;
    id = free_id();
    if (id < 0) begin
      mesh_req_valid <= 1'b0;
      return;
    end
    if (directed.size() > 0) begin
      if (write_trigger_delay < 0 && cycle >= directed_not_before && acceptable(directed[0].address, directed[0].op, 1'b0)) begin
        address = directed[0].address;
        op = directed[0].op;
        measured = directed[0].measured;
        void'(directed.pop_front());
        found = 1'b1;
      end
    end else if (sweep_traffic) begin
      found = next_sweep(address, op);
    end else if (workload_traffic) begin
      found = next_workload(address, op);
    end else if (random_traffic) begin
      found = next_random(address, op);
    end
    if (!found) begin
      mesh_req_valid <= 1'b0;
      return;
    end
    id_busy[id] = 1'b1;
    presented_id = id;
    presented_measured = measured;
    mesh_req_valid <= 1'b1;
    mesh_req_addr <= address;
    mesh_req_op <= 4'(op);
    mesh_req_id <= 8'(id);
  endtask

  // ---------------------------------------------------------------------------
  // the main clocked process: sample, check, then drive

  always @(posedge clk) begin
    bit rsp_fire;
    bit dc_fire;
    bit mc_fire;
    bit req_fire;
    bit dc_cpl_fire;
    bit mc_cpl_fire;
    bit in_reset;
    bit reset_effective;
    int outcome;
    tag_flight flight;
    logic [15:0] completion_word;

    cycle++;
    sb.now = cycle;

    // reset and mode tracking
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else begin
      if (reset_low_edges > 0) core_release_at = cycle;
      reset_low_edges = 0;
      reset_high_edges++;
    end
    if (mbist_en) begin
      bist_high_edges++;
      bist_low_edges = 0;
    end else begin
      if (bist_high_edges > 0) core_release_at = cycle;
      bist_high_edges = 0;
      bist_low_edges++;
    end
    in_reset = reset_low_edges >= RESET_EDGES || bist_high_edges >= RESET_EDGES;
    reset_effective = reset_low_edges == RESET_EDGES || bist_high_edges == RESET_EDGES;
    if (reset_effective && checking) begin
      sb.core_reset(bist_high_edges == RESET_EDGES && rst_n);
      awaiting_ready = 1'b1;
      dc_presented_tag = -1;
      mc_presented_tag = -1;
      dc_cpl_valid <= 1'b0;
      mc_cpl_valid <= 1'b0;
    end
    if (reset_effective && !checking && reset_low_edges == RESET_EDGES) begin
      checking = 1'b1;
      awaiting_ready = 1'b1;
    end
    while (sb.retired.size() > 0) id_busy[sb.retired.pop_front()] = 1'b0;

    rsp_fire = mesh_rsp_valid && mesh_rsp_ready;
    dc_fire = dc_cmd_valid && dc_cmd_ready;
    mc_fire = mc_cmd_valid && mc_cmd_ready;
    req_fire = mesh_req_valid && mesh_req_ready;
    dc_cpl_fire = dc_cpl_valid && dc_cpl_ready;
    mc_cpl_fire = mc_cpl_valid && mc_cpl_ready;

    // The core is in reset at every edge two after one with the pin low, and its
    // readies are closed from the first such edge.
    if (checking && core_low_history[1]) begin
      check(!mesh_req_ready, "mesh_req_ready high while the core is in reset");
      check(!dc_cpl_ready, "dc_cpl_ready high while the core is in reset");
      check(!mc_cpl_ready, "mc_cpl_ready high while the core is in reset");
    end
    core_low_history = {core_low_history[0], !rst_n};

    if (checking) begin
      if (in_reset) begin
        check(!mesh_req_ready, "mesh_req_ready high while the core is in reset or BIST mode");
        check(!mesh_rsp_valid, "mesh_rsp_valid high while the core is in reset or BIST mode");
        check(!dc_cmd_valid, "dc_cmd_valid high while the core is in reset or BIST mode");
        check(!mc_cmd_valid, "mc_cmd_valid high while the core is in reset or BIST mode");
        check(!dc_cpl_ready, "dc_cpl_ready high while the core is in reset or BIST mode");
        check(!mc_cpl_ready, "mc_cpl_ready high while the core is in reset or BIST mode");
      end else begin
        if (reset_high_edges > RESET_EDGES && bist_low_edges > RESET_EDGES) begin
          check(dc_cpl_ready, "dc_cpl_ready low outside reset");
          check(mc_cpl_ready, "mc_cpl_ready low outside reset");
        end

        // outputs of the design first, then what it accepted
        if (trace && rsp_fire) $display("%0d rsp %s", cycle, response_text(mesh_rsp_data));
        if (trace && dc_fire) $display("%0d dc %s", cycle, dc_text(dc_cmd_data));
        if (trace && mc_fire) $display("%0d mc %s", cycle, mc_text(mc_cmd_data));
        if (trace && req_fire) $display("%0d req id %0d addr %h op %0d", cycle, presented_id, mesh_req_addr, mesh_req_op);
        if (mesh_rsp_valid && (!previous_rsp_valid || previous_rsp_ready)) sb.response_offered(mesh_rsp_data, cycle);
        if (rsp_fire) sb.response(mesh_rsp_data);
        if (dc_cmd_valid && (!previous_dc_valid || previous_dc_ready)) dc_presented_at = cycle;
        if (dc_fire) sb.dc_command(dc_cmd_data, dc_presented_at);
        if (dc_fire && dc_cmd_data[2:0] == DC_DRAIN_READ) last_drain_read_at = cycle;
        if (mc_fire) sb.mc_command(mc_cmd_data);

        // mesh_req_ready after a reset: the clear and every old completion first
        if (mesh_req_ready && awaiting_ready && core_release_at > 0) begin
          ready_rose_at = cycle;
          check(cycle - core_release_at >= CLEAR_CYCLES,
                $sformatf("mesh_req_ready rose %0d cycles after the reset ended, before the array clear", cycle - core_release_at));
          check(sb.stale_in_flight() == 0,
                $sformatf("mesh_req_ready rose while %0d completions of commands sent before the reset were outstanding", sb.stale_in_flight()));
          awaiting_ready = 1'b0;
        end
        if (mesh_req_ready && accept_disabled) sb.error("mesh_req_ready high while CONFIG.accept is 0");

        if (req_fire) begin
          outcome = sb.accept(presented_id, mesh_req_addr, int'(mesh_req_op), presented_measured);
          accepted_count++;
          last_accept_at = cycle;
          if (dc_release_delay >= 0) begin
            dc_release_at = cycle + dc_release_delay;
            dc_release_delay = -1;
          end
          if (window_open && cycle >= window_start && cycle < window_end) begin
            window_accepts++;
            if (outcome != OUT_HIT) window_misses++;
          end
        end
        if (trace && (dc_cpl_fire || mc_cpl_fire)) $display("%0d cpl dc %0d %0d mc %0d %0d", cycle, dc_cpl_fire, dc_cpl_data[4:0], mc_cpl_fire, mc_cpl_data[4:0]);
        if (dc_cpl_fire) sb.completion(CHANNEL_DC, int'(dc_cpl_data[4:0]));
        if (mc_cpl_fire && write_trigger_delay >= 0 && sb.mc_flight.exists(int'(mc_cpl_data[4:0]))) begin
          if (sb.mc_flight[int'(mc_cpl_data[4:0])].purpose == FOR_MEMORY_WRITE && !sb.mc_flight[int'(mc_cpl_data[4:0])].stale) begin
            write_done_at = cycle;
            directed_not_before = cycle + write_trigger_delay;
            write_trigger_delay = -1;
          end
        end
        if (mc_cpl_fire) sb.completion(CHANNEL_MC, int'(mc_cpl_data[4:0]));
      end

      // handshakes hold until they complete
      if (!in_reset && reset_low_edges == 0 && bist_high_edges == 0) begin
        if (previous_rsp_valid && !previous_rsp_ready) begin
          check(mesh_rsp_valid && mesh_rsp_data == previous_rsp_data, "mesh response withdrawn or changed before its transfer");
        end
        if (previous_dc_valid && !previous_dc_ready) begin
          check(dc_cmd_valid && dc_cmd_data == previous_dc_data, "DRAM-cache command withdrawn or changed before its transfer");
        end
        if (previous_mc_valid && !previous_mc_ready) begin
          check(mc_cmd_valid && mc_cmd_data == previous_mc_data, "memory command withdrawn or changed before its transfer");
        end
      end
      if (rsp_fire || dc_fire || mc_fire || req_fire || dc_cpl_fire || mc_cpl_fire) last_progress = cycle;
    end
    previous_rsp_valid = mesh_rsp_valid;
    previous_rsp_ready = mesh_rsp_ready;
    previous_rsp_data = mesh_rsp_data;
    previous_dc_valid = dc_cmd_valid;
    previous_dc_ready = dc_cmd_ready;
    previous_dc_data = dc_cmd_data;
    previous_mc_valid = mc_cmd_valid;
    previous_mc_ready = mc_cmd_ready;
    previous_mc_data = mc_cmd_data;
    sb.prune_slots();

    // BIST timing from the pin
    if (bist_counting && mbist_done && bist_done_at == 0) bist_done_at = cycle;

    // drive: readies
    if (dc_release_at > 0 && cycle >= dc_release_at) begin
      dc_hold = 1'b0;
      dc_release_at = 0;
    end
    mesh_rsp_ready <= !rsp_hold && $urandom_range(99, 0) < rsp_ready_percent;
    dc_cmd_ready <= !dc_hold && $urandom_range(99, 0) < dc_ready_percent;
    mc_cmd_ready <= $urandom_range(99, 0) < mc_ready_percent;

    // drive: completions, one per channel at a time
    sb.wanted.delete();
    presented_keys.delete();
    if (dc_cpl_fire) dc_presented_tag = -1;
    if (mc_cpl_fire) mc_presented_tag = -1;
    if (dc_presented_tag >= 0 && sb.dc_flight.exists(dc_presented_tag)) mark_wanted(sb.dc_flight[dc_presented_tag]);
    if (mc_presented_tag >= 0 && sb.mc_flight.exists(mc_presented_tag)) mark_wanted(sb.mc_flight[mc_presented_tag]);
    if (dc_presented_tag < 0 && checking) begin
      flight = pick_completion(CHANNEL_DC);
      if (flight != null) begin
        if (trace) $display("%0d present dc tag %0d stale %0d", cycle, flight.tag, flight.stale);
        flight.presented = 1'b1;
        dc_presented_tag = flight.tag;
        mark_wanted(flight);
        completion_word = 16'(flight.tag) | (16'($urandom()) & 16'hFFE0);
        dc_cpl_valid <= 1'b1;
        dc_cpl_data <= completion_word;
      end else begin
        dc_cpl_valid <= 1'b0;
      end
    end
    if (mc_presented_tag < 0 && checking) begin
      flight = pick_completion(CHANNEL_MC);
      if (flight != null) begin
        flight.presented = 1'b1;
        mc_presented_tag = flight.tag;
        mark_wanted(flight);
        completion_word = 16'(flight.tag) | (16'($urandom()) & 16'hFFE0);
        mc_cpl_valid <= 1'b1;
        mc_cpl_data <= completion_word;
      end else begin
        mc_cpl_valid <= 1'b0;
      end
    end

    // drive: requests
    if (req_fire && checking && !in_reset) begin
      present_next();
    end else if (!mesh_req_valid && checking) begin
      present_next();
    end
  end

  // ---------------------------------------------------------------------------
  // watchdog

  always @(posedge clk) begin
    if (cycle > run_limit) stop_run($sformatf("run exceeded its limit of %0d cycles", run_limit));
    if (checking && !sb.idle() && cycle - last_progress > 40000 && !hold_all && holds.size() == 0) begin
      stop_run("no transfer on any channel for 40000 cycles while work was outstanding");
    end
    if (sb.errors >= 20) stop_run("too many errors");
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master on axi_clk

  bit axi_busy;
  bit axi_abort;
  longint axi_write_done_at;
  bit axi_in_reset;

  // the slave's open transfer, as its handshakes show it
  bit axi_address_taken;
  bit axi_data_taken;
  bit axi_read_taken;
  logic axi_previous_bvalid;
  logic axi_previous_bready;
  logic [1:0] axi_previous_bresp;
  logic axi_previous_rvalid;
  logic axi_previous_rready;
  logic [31:0] axi_previous_rdata;
  logic [1:0] axi_previous_rresp;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_low_edges++;
    end else begin
      axi_low_edges = 0;
    end
    // The AXI4-Lite logic is in reset at every edge two after one with its pin low. The
    // readies close for a core reset one axi_clk edge after the core is in reset.
    axi_in_reset = axi_low_history[1];
    if (checking && axi_in_reset) begin
      check(!s_axi_awready && !s_axi_wready && !s_axi_arready, "AXI4-Lite ready high while its logic is in reset");
    end
    if (checking && core_low_axi_history[1]) begin
      check(!s_axi_awready && !s_axi_wready && !s_axi_arready, "AXI4-Lite ready high in a core reset");
    end
    axi_low_history = {axi_low_history[0], !axi_rst_n};
    core_low_axi_history = {core_low_axi_history[0], !rst_n};
    if (checking && axi_low_edges >= RESET_EDGES) begin
      check(!s_axi_bvalid && !s_axi_rvalid, "AXI4-Lite response valid while the AXI4-Lite logic is in reset");
    end

    // one transfer at a time, and a response held until it is taken
    if (!axi_rst_n || axi_low_edges > 0) begin
      axi_address_taken = 1'b0;
      axi_data_taken = 1'b0;
      axi_read_taken = 1'b0;
    end else if (checking) begin
      if (s_axi_awvalid && s_axi_awready && (axi_address_taken || axi_read_taken)) begin
        sb.error("AXI4-Lite write address taken while another transfer was open");
      end
      if (s_axi_wvalid && s_axi_wready && (axi_data_taken || axi_read_taken)) begin
        sb.error("AXI4-Lite write data taken while another transfer was open");
      end
      if (s_axi_arvalid && s_axi_arready && (axi_address_taken || axi_data_taken || axi_read_taken)) begin
        sb.error("AXI4-Lite read address taken while another transfer was open");
      end
      if (s_axi_bvalid && !(axi_address_taken && axi_data_taken)) sb.error("AXI4-Lite write response without its address and data");
      if (s_axi_rvalid && !axi_read_taken) sb.error("AXI4-Lite read data without its address");
      if (axi_previous_bvalid && !axi_previous_bready) begin
        check(s_axi_bvalid && s_axi_bresp == axi_previous_bresp, "AXI4-Lite write response withdrawn or changed before its transfer");
      end
      if (axi_previous_rvalid && !axi_previous_rready) begin
        check(s_axi_rvalid && s_axi_rdata == axi_previous_rdata && s_axi_rresp == axi_previous_rresp,
              "AXI4-Lite read data withdrawn or changed before its transfer");
      end
      if (s_axi_awvalid && s_axi_awready) axi_address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready) axi_data_taken = 1'b1;
      if (s_axi_arvalid && s_axi_arready) axi_read_taken = 1'b1;
      if (s_axi_bvalid && s_axi_bready) begin
        axi_address_taken = 1'b0;
        axi_data_taken = 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) axi_read_taken = 1'b0;
    end
    axi_previous_bvalid = s_axi_bvalid && axi_rst_n;
    axi_previous_bready = s_axi_bready;
    axi_previous_bresp = s_axi_bresp;
    axi_previous_rvalid = s_axi_rvalid && axi_rst_n;
    axi_previous_rready = s_axi_rready;
    axi_previous_rdata = s_axi_rdata;
    axi_previous_rresp = s_axi_rresp;
  end

  task automatic axi_wait_free();
    while (axi_busy) @(posedge axi_clk);
    axi_busy = 1'b1;
  endtask

  // order 0: address and data together, 1: address first, 2: data first
  // Inputs driven from sequences change a quarter period after the edge, since
  // the simulator runs nonblocking assignments of initial blocks as blocking ones.
  task automatic drive_point();
    #(period_ns / 4.0);
  endtask

  // order 0: address and data together, 1: address first, 2: data first
  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, input int order,
                           output bit [1:0] response, output bit aborted);
    bit address_done;
    bit data_done;
    bit finished;
    int waited;
    axi_wait_free();
    aborted = 1'b0;
    response = 2'b11;
    address_done = 1'b0;
    data_done = 1'b0;
    finished = 1'b0;
    @(posedge axi_clk);
    drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = order != 2;
    s_axi_wvalid = order != 1;
    s_axi_bready = 1'b0;
    waited = 0;
    while (!finished) begin
      @(posedge axi_clk);
      waited++;
      if (trace) $display("%0d axi write aw %0d/%0d w %0d/%0d b %0d/%0d", cycle, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready,
                          s_axi_bvalid, s_axi_bready);
      if (s_axi_bvalid && !(address_done && data_done)) sb.error("AXI4-Lite write response before its address and data");
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        finished = 1'b1;
      end
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
      if (address_done && data_done && axi_write_done_at == 0) axi_write_done_at = cycle;
      if (axi_abort || waited > 4000) begin
        if (!axi_abort) sb.error($sformatf("AXI4-Lite write of %h did not complete", address));
        aborted = 1'b1;
        finished = 1'b1;
      end
      drive_point();
      s_axi_awvalid = !finished && !address_done && (order != 2 || data_done);
      s_axi_wvalid = !finished && !data_done && (order != 1 || address_done);
      s_axi_bready = !finished && address_done && data_done && $urandom_range(2, 0) != 0;
    end
    axi_busy = 1'b0;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response, output bit aborted);
    bit address_done;
    bit finished;
    int waited;
    axi_wait_free();
    aborted = 1'b0;
    data = '0;
    response = 2'b11;
    address_done = 1'b0;
    finished = 1'b0;
    @(posedge axi_clk);
    drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    waited = 0;
    while (!finished) begin
      @(posedge axi_clk);
      waited++;
      if (s_axi_rvalid && !address_done) sb.error("AXI4-Lite read data before its address");
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        finished = 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready) address_done = 1'b1;
      if (axi_abort || waited > 4000) begin
        if (!axi_abort) sb.error($sformatf("AXI4-Lite read of %h did not complete", address));
        aborted = 1'b1;
        finished = 1'b1;
      end
      drive_point();
      s_axi_arvalid = !finished && !address_done;
      s_axi_rready = !finished && address_done && $urandom_range(2, 0) != 0;
    end
    axi_busy = 1'b0;
  endtask

  task automatic write_reg(input bit [11:0] address, input bit [31:0] data);
    bit [1:0] response;
    bit aborted;
    axi_write(address, data, 4'hF, $urandom_range(2, 0), response, aborted);
    check(response == 2'b00, $sformatf("register write to %h responded %0d", address, response));
  endtask

  task automatic read_reg(input bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit aborted;
    axi_read(address, data, response, aborted);
    check(response == 2'b00, $sformatf("register read of %h responded %0d", address, response));
  endtask

  task automatic check_reg(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask, input string what);
    bit [31:0] data;
    read_reg(address, data);
    check((data & mask) == (expected & mask), $sformatf("%s reads %h, expected %h (mask %h)", what, data, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // sequencing helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(bit [47:0] address, int op);
    stimulus_t item;
    item.address = with_low_bits(address);
    item.op = op;
    item.measured = 1'b0;
    directed.push_back(item);
  endtask

  task automatic send_measured(bit [47:0] address, int op);
    stimulus_t item;
    item.address = with_low_bits(address);
    item.op = op;
    item.measured = 1'b1;
    directed.push_back(item);
  endtask

  // every directed request accepted
  task automatic wait_sent(int limit = 20000);
    int waited;
    waited = 0;
    while (directed.size() > 0 || mesh_req_valid) begin
      @(posedge clk);
      if (++waited > limit) stop_run("directed requests were not accepted");
    end
  endtask

  // every accepted request answered, nothing of the model in flight that a hold does not keep
  task automatic wait_answered(int limit = 40000);
    int waited;
    wait_sent(limit);
    waited = 0;
    while (sb.requests.size() > 0) begin
      @(posedge clk);
      if (++waited > limit) stop_run("requests were not answered");
    end
  endtask

  task automatic wait_quiet(int limit = 60000);
    int waited;
    wait_answered(limit);
    waited = 0;
    while (!sb.idle() || sb.busy_slots_settled() > 0) begin
      @(posedge clk);
      if (++waited > limit) stop_run("the design did not become idle");
    end
    wait_cycles(8);
  endtask

  function bit [47:0] line(int bank, int set_index, bit [26:0] tag, int sector);
    return make_address(bank, set_index, tag, sector);
  endfunction

  function bit [26:0] random_tag();
    return 27'($urandom());
  endfunction

  // the design is ready after a reset: clear done and old completions back
  task automatic wait_ready(int limit = 20000);
    int waited;
    waited = 0;
    while (!mesh_req_ready) begin
      @(posedge clk);
      if (++waited > limit) stop_run("mesh_req_ready did not rise after the reset");
    end
  endtask

  function int flights_of(int purpose, int bank);
    int count;
    count = 0;
    foreach (sb.dc_flight[tag]) begin
      if (sb.dc_flight[tag].purpose == purpose && !sb.dc_flight[tag].stale
          && int'(sb.dc_flight[tag].sector_address[3]) == bank) count++;
    end
    foreach (sb.mc_flight[tag]) begin
      if (sb.mc_flight[tag].purpose == purpose && !sb.mc_flight[tag].stale
          && int'(sb.mc_flight[tag].sector_address[3]) == bank) count++;
    end
    return count;
  endfunction

  task automatic wait_flights(int purpose, int bank, int count, string what, int limit = 2000);
    int waited;
    waited = 0;
    while (flights_of(purpose, bank) < count) begin
      @(posedge clk);
      if (++waited > limit) begin
        stop_run($sformatf("%s: %0d of %0d commands in flight after %0d cycles", what, flights_of(purpose, bank), count, limit));
      end
    end
  endtask

  // a held miss finishes: its memory read completes, then its fill once the fill is sent
  task automatic complete_miss(bit [47:0] address);
    int waited;
    check(release_one(FOR_MEMORY_READ, address, 1'b0), $sformatf("bench: no memory read of %h in flight", address));
    waited = 0;
    while (!release_one(FOR_FILL, address, 1'b0)) begin
      @(posedge clk);
      if (++waited > 2000) stop_run($sformatf("the fill of %h was not sent after its memory read completed", address));
    end
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(12);
    drive_point();
    axi_rst_n = 1'b1;
    wait_cycles(4);
    drive_point();
    rst_n = 1'b1;
    wait_cycles(RESET_EDGES + 2);
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    drive_point();
    rst_n = 1'b0;
    wait_cycles(length);
    drive_point();
    rst_n = 1'b1;
  endtask

  // the registers that the model predicts, in a quiet moment
  task automatic check_counters(string when);
    check_reg(REG_ECC_CORRECTED, 32'(sb.ecc_corrected), 32'hFFFF_FFFF, {"ECC_CORRECTED ", when});
    check_reg(REG_ECC_UNCORRECTABLE, 32'(sb.ecc_uncorrectable), 32'hFFFF_FFFF, {"ECC_UNCORRECTABLE ", when});
    check_reg(REG_ECC_LAST, sb.ecc_last, 32'hFFFF_FFFF, {"ECC_LAST ", when});
    check_reg(REG_STALE_CPL, 32'(sb.stale_completions), 32'hFFFF_FFFF, {"STALE_CPL ", when});
  endtask

  task automatic check_occupancy(string when);
    check_reg(REG_MQ_OCCUPANCY, sb.occupancy(), 32'hFFFF_FFFF, {"MQ_OCCUPANCY ", when});
  endtask

  // release everything, wait until the model is idle, check the registers and finish
  task automatic finish_run();
    random_traffic = 1'b0;
    workload_traffic = 1'b0;
    sweep_traffic = 1'b0;
    release_all_holds();
    rsp_hold = 1'b0;
    dc_hold = 1'b0;
    wait_quiet();
    check_occupancy("when idle");
    check_reg(REG_STATUS, 32'h0, 32'hF, "STATUS when idle");
    check_counters("at the end");
    wait_cycles(8);
    $display("run %s: %0d requests, %0d hits, %0d allocations, %0d waits, %0d victims, %0d drain reads, %0d demand commands, %0d stale completions, %0d cycles",
             test, accepted_count, sb.count_hits, sb.count_allocations, sb.count_waits, sb.count_victims, sb.count_drains,
             sb.count_demands, sb.count_stale, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (sb.errors > 0) begin
      $display("%0d errors", sb.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // warm lines: read or write misses that fill the sets, completions prompt

  task automatic warm(int keys[$], int ways, int sectors, int write_percent);
    for (int sector = 0; sector < sectors; sector++) begin
      foreach (keys[index]) begin
        for (int way = 0; way < ways; way++) begin
          send(line(keys[index] & 1, keys[index] >> 1, 27'(32'h0100_0000 + keys[index] * 8 + way), sector),
               $urandom_range(99, 0) < write_percent ? OP_WRITE : OP_READ);
        end
      end
    end
    wait_quiet();
  endtask

  function bit [26:0] warm_tag(int key, int way);
    return 27'(32'h0100_0000 + key * 8 + way);
  endfunction

  // ---------------------------------------------------------------------------
  // run 1: sustained address-interleaved hits

  task automatic run_workload();
    int keys[$];
    int key;
    power_on();
    wait_ready();
    for (int index = 0; index < 12; index++) begin
      key = $urandom_range(2047, 0) & ~1;
      keys.push_back(key);
      keys.push_back(key | 1);
    end
    warm(keys, 4, 4, 25);
    workload_keys = keys;
    stream_left[0] = 0;
    stream_left[1] = 0;
    window_start = cycle + 300;
    window_end = window_start + 4000;
    window_open = 1'b1;
    workload_traffic = 1'b1;
    while (cycle < window_end) @(posedge clk);
    workload_traffic = 1'b0;
    window_open = 1'b0;
    wait_quiet();
    check(window_misses == 0, $sformatf("%0d requests of the hit window missed", window_misses));
    $display("FIGURE lookups_per_kcycle %0d", window_accepts * 1000 / (window_end - window_start));
    check(window_accepts * 3 >= (window_end - window_start) * 2,
          $sformatf("%0d hits accepted in %0d cycles, under two in three", window_accepts, window_end - window_start));
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // ECC injection into the next write-back, made by a read hit that moves LRU

  task automatic inject_and_write(int key, int first, int second, bit two);
    bit [31:0] value;
    set_data_t data;
    int way;
    value = 32'h8000_0000 | 32'(first) | (32'(second) << 8) | 32'h0001_0000 | (two ? 32'h0002_0000 : 32'h0);
    write_reg(REG_ECC_INJECT, value);
    inject_written = value & 32'h7FFF_FFFF;
    sb.inject_armed = 1'b1;
    sb.inject_mask = '0;
    if (first < 184) sb.inject_mask[first] = 1'b1;
    if (two && second < 184) sb.inject_mask[second] = 1'b1;
    // a read hit that moves LRU, so that it writes the set back
    data = sb.set_of(key);
    way = lru_order(lru_of(data), 0);
    send(line(key & 1, key >> 1, way_tag(data, way), 0), OP_READ);
    wait_answered();
    wait_cycles(8);
    check(!sb.inject_armed, "bench: the injection found no write-back");
    check_reg(REG_ECC_INJECT, 32'h0, 32'h8000_0000, "ECC_INJECT.armed after the write-back");
  endtask

  // ---------------------------------------------------------------------------
  // run 2: uncontended hit latency, also with a full miss queue

  // one hit at a time into an idle pipeline; requests held by withheld completions stay outstanding
  task automatic isolated_hits(int keys[$], int count);
    int key;
    int way;
    int op;
    int waited;
    int held_requests;
    set_data_t data;
    held_requests = sb.requests.size();
    for (int index = 0; index < count; index++) begin
      key = keys[$urandom_range(keys.size() - 1, 0)];
      data = sb.set_of(key);
      way = $urandom_range(3, 0);
      if (way_empty(data, way)) continue;
      op = $urandom_range(2, 0);
      wait_cycles(12);
      send_measured(line(key & 1, key >> 1, way_tag(data, way), $urandom_range(1, 0)), op);
      wait_sent();
      waited = 0;
      while (sb.requests.size() > held_requests) begin
        @(posedge clk);
        if (++waited > 2000) stop_run("an isolated hit was not answered");
      end
    end
  endtask

  task automatic run_latency();
    int keys[$];
    int full[$];
    int key;
    bit [47:0] address;
    power_on();
    wait_ready();
    for (int index = 0; index < 4; index++) begin
      key = $urandom_range(2047, 0) & ~1;
      keys.push_back(key);
      keys.push_back(key | 1);
    end
    warm(keys, 4, 2, 30);
    isolated_hits(keys, 40);

    // hits that correct a single-bit error
    for (int index = 0; index < 6; index++) begin
      key = keys[index];
      inject_and_write(key, $urandom_range(183, 0), 0, 1'b0);
      wait_cycles(12);
      send_measured(line(key & 1, key >> 1, warm_tag(key, (index + 2) % 4), 0), OP_PROBE);
      wait_answered();
    end
    check_counters("after corrected hits");

    // bank 0 holds a full queue of misses whose completions are withheld
    entry_cap = MQ_DEPTH;
    hold_bank(FOR_MEMORY_READ, 0);
    hold_bank(FOR_FILL, 0);
    for (int index = 0; index < MQ_DEPTH; index++) begin
      key = ($urandom_range(1023, 0) << 1);
      while (sb.sets.exists(key)) key = ($urandom_range(1023, 0) << 1);
      full.push_back(key);
      send(line(0, key >> 1, random_tag(), 0), OP_READ);
    end
    wait_sent();
    wait_flights(FOR_MEMORY_READ, 0, MQ_DEPTH, "misses filling bank 0");
    wait_cycles(16);
    check_occupancy("with a full queue in bank 0");
    check_reg(REG_STATUS, 32'h8, 32'hF, "STATUS with entries live");
    isolated_hits(keys, 30);
    release_all_holds();
    entry_cap = 6;
    wait_quiet();

    $display("FIGURE uncontended_hit_latency_cycles %0d", sb.latency_max);
    $display("measured %0d uncontended hits", sb.latency_count);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // run 3: memory BIST

  task automatic bist_run_by_pin(output int cycles);
    int waited;
    bit [31:0] value;
    bist_done_at = 0;
    @(posedge clk);
    drive_point();
    mbist_start = 1'b1;
    bist_start_at = cycle + 1;
    bist_counting = 1'b1;
    wait_cycles(4);
    drive_point();
    mbist_start = 1'b0;
    waited = 0;
    while (bist_done_at == 0) begin
      @(posedge clk);
      if (++waited > 20000) stop_run("mbist_done did not rise");
    end
    bist_counting = 1'b0;
    check(!mbist_fail, "mbist_fail high on good macros");
    read_reg(REG_MBIST_CYCLES, value);
    cycles = int'(value[15:0]);
    check(int'(bist_done_at - bist_start_at) >= cycles - 2 && int'(bist_done_at - bist_start_at) <= cycles + 8,
          $sformatf("MBIST_CYCLES %0d against %0d cycles counted from start to done", cycles, bist_done_at - bist_start_at));
  endtask

  task automatic run_mbist();
    int keys[$];
    int key;
    int cycles;
    bit [31:0] value;
    power_on();
    wait_ready();
    check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    check_reg(REG_MBIST_STATUS, 32'h0, 32'h7, "MBIST_STATUS after power-on");
    check_reg(REG_MBIST_FAIL, 32'h0, 32'hFFFF, "MBIST_FAIL after power-on");

    // a start outside BIST mode does nothing
    write_reg(REG_MBIST_CTRL, 32'h1);
    wait_cycles(40);
    check_reg(REG_MBIST_STATUS, 32'h0, 32'h7, "MBIST_STATUS after a start in functional mode");
    check(!mbist_done, "mbist_done high after a start in functional mode");

    // traffic, then BIST mode while misses are outstanding
    for (int index = 0; index < 4; index++) begin
      key = $urandom_range(2047, 0);
      keys.push_back(key);
    end
    warm(keys, 2, 1, 50);
    pool_keys = keys;
    pool_tags.delete();
    for (int index = 0; index < 6; index++) pool_tags.push_back(index < 2 ? warm_tag(keys[0], index) : random_tag());
    pool_sectors = 4;
    hold_bank(FOR_MEMORY_WRITE, 0);
    hold_bank(FOR_MEMORY_WRITE, 1);
    hold_bank(FOR_FILL, 0);
    random_traffic = 1'b1;
    wait_cycles(300);
    random_traffic = 1'b0;
    hold_all = 1'b1;
    @(posedge clk);
    drive_point();
    mbist_en = 1'b1;
    wait_cycles(RESET_EDGES + 4);
    check_reg(REG_STATUS, 32'h2, 32'h2, "STATUS in BIST mode");

    // a run started by the pin, then one by the register
    bist_run_by_pin(cycles);
    if (cycles > bist_cycles_max) bist_cycles_max = cycles;
    check_reg(REG_MBIST_STATUS, 32'h2, 32'h7, "MBIST_STATUS after a passing run");
    check_reg(REG_MBIST_FAIL, 32'h0, 32'hFFFF, "MBIST_FAIL after a passing run");
    wait_cycles(50);
    check(mbist_done, "mbist_done fell before the next start");

    axi_write_done_at = 0;
    write_reg(REG_MBIST_CTRL, 32'h1);
    bist_start_at = axi_write_done_at;
    wait_cycles(8);
    check(!mbist_done, "mbist_done still high after a new start");
    bist_done_at = 0;
    bist_counting = 1'b1;
    check_reg(REG_MBIST_STATUS, 32'h1, 32'h7, "MBIST_STATUS while running");
    check_reg(REG_MBIST_CTRL, 32'h0, 32'h1, "MBIST_CTRL.start");
    while (bist_done_at == 0) begin
      @(posedge clk);
      if (cycle - bist_start_at > 20000) stop_run("mbist_done did not rise after a register start");
    end
    bist_counting = 1'b0;
    read_reg(REG_MBIST_CYCLES, value);
    check(int'(bist_done_at - bist_start_at) >= int'(value[15:0]) - 2 && int'(bist_done_at - bist_start_at) <= int'(value[15:0]) + 12,
          $sformatf("MBIST_CYCLES %0d against %0d cycles counted from the register write", value[15:0], bist_done_at - bist_start_at));
    if (int'(value[15:0]) > bist_cycles_max) bist_cycles_max = int'(value[15:0]);
    check(!mbist_fail, "mbist_fail high on good macros");
    check_reg(REG_MBIST_STATUS, 32'h2, 32'h7, "MBIST_STATUS after the register run");

    // a run cut short by leaving BIST mode, old completions held past the clear
    @(posedge clk);
    drive_point();
    mbist_start = 1'b1;
    wait_cycles(4);
    drive_point();
    mbist_start = 1'b0;
    wait_cycles(700);
    check(!mbist_done, "mbist_done high in the middle of a run");
    @(posedge clk);
    drive_point();
    mbist_en = 1'b0;
    wait_cycles(RESET_EDGES + 4);
    check(!mbist_done, "mbist_done high after BIST mode ended");
    wait_cycles(CLEAR_CYCLES + 200);
    check(!mesh_req_ready || sb.stale_in_flight() == 0, "mesh_req_ready high with old completions outstanding");
    hold_all = 1'b0;
    release_all_holds();
    wait_ready();
    wait_cycles(20);
    check(sb.count_stale > 0, "bench: no completion was outstanding across BIST mode");
    check_reg(REG_STALE_CPL, 32'(sb.stale_completions), 32'hFFFF, "STALE_CPL after BIST mode");
    check_reg(REG_STATUS, 32'h0, 32'h7, "STATUS after BIST mode");

    // the arrays read as empty: the lines held before miss everywhere
    foreach (keys[index]) begin
      send(line(keys[index] & 1, keys[index] >> 1, warm_tag(keys[index], 0), 0), OP_PROBE);
      send(line(keys[index] & 1, keys[index] >> 1, warm_tag(keys[index], 1), 0), OP_READ);
    end
    wait_quiet();
    $display("FIGURE mbist_cycles %0d", bist_cycles_max);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // run 4: misses, victims, drains and the ordering cases

  function tag_entry entry_for(bit [47:0] address);
    foreach (sb.entries[index]) begin
      if (sector_address_of(sb.entries[index].request.address) == sector_address_of(address)) return sb.entries[index];
    end
    return null;
  endfunction

  function bit outstanding(bit [47:0] address, int op);
    foreach (sb.requests[id]) begin
      if (sector_address_of(sb.requests[id].address) == sector_address_of(address) && sb.requests[id].op == op
          && !sb.requests[id].responded) return 1'b1;
    end
    return 1'b0;
  endfunction

  function bit [47:0] dirty_line(int key);
    set_data_t data;
    data = sb.set_of(key);
    for (int way = 0; way < 4; way++) begin
      for (int sector = 0; sector < 8; sector++) begin
        if (sector_state(data, way, sector) == STATE_DIRTY) return line(key & 1, key >> 1, way_tag(data, way), sector);
      end
    end
    return '0;
  endfunction

  task automatic fill_set(int key, bit [26:0] tags[4], int sector, int op);
    for (int way = 0; way < 4; way++) send(line(key & 1, key >> 1, tags[way], sector), op);
  endtask

  function string list_text(longint values[$]);
    string text;
    text = "";
    foreach (values[index]) text = {text, index > 0 ? ", " : "", $sformatf("%0d", values[index])};
    return text;
  endfunction

  function tag_request request_of(bit [47:0] address, int op);
    foreach (sb.requests[id]) begin
      if (sector_address_of(sb.requests[id].address) == sector_address_of(address) && sb.requests[id].op == op) return sb.requests[id];
    end
    return null;
  endfunction

  // The demand command of a first hit holds the DRAM-cache port, which is not ready, while a
  // fill gets ready behind it. The port opens a given number of cycles after a second hit is
  // accepted, and over the sweep it opens in the very cycle in which the second hit generates
  // its demand command. That command is then older than the fill and must go out first. With
  // drain set, the miss evicts a line dirty in the sector it reads, so a drain read that the
  // fill needs waits behind the port instead.
  task automatic demand_meets_command(bit drain);
    int hit_keys[$];
    int key;
    int bank;
    int hit_bank;
    bit [26:0] tags[4];
    bit [47:0] miss;
    bit [47:0] first_hit;
    bit [47:0] second_hit;
    tag_request first;
    tag_request second;
    string command;
    longint met[$];
    int waited;
    command = drain ? "drain read" : "fill";
    hit_keys.push_back(fresh_key(0));
    hit_keys.push_back(fresh_key(1));
    warm(hit_keys, 1, 2, 0);
    for (int delay = 2; delay <= 9; delay++) begin
      bank = delay % 2;
      hit_bank = (delay / 2) % 2;
      if (drain) begin
        dirty_victim_set(bank, delay % 4, 8'b0000_0001, key, tags);
        miss = line(bank, key >> 1, random_tag(), 0);
      end else begin
        miss = line(bank, fresh_key(bank) >> 1, random_tag(), delay % 8);
      end
      first_hit = line(hit_bank, hit_keys[hit_bank] >> 1, warm_tag(hit_keys[hit_bank], 0), 0);
      second_hit = line(hit_bank, hit_keys[hit_bank] >> 1, warm_tag(hit_keys[hit_bank], 0), 1);

      dc_hold = 1'b1;
      send(first_hit, OP_READ);
      wait_sent();
      first = request_of(first_hit, OP_READ);
      waited = 0;
      while (!dc_cmd_valid) begin
        @(posedge clk);
        if (++waited > 100) stop_run("bench: the first hit's demand command was not offered");
      end
      send(miss, OP_READ);
      wait_sent();
      waited = 0;
      while (entry_for(miss) == null || !entry_for(miss).read_done) begin
        @(posedge clk);
        if (++waited > 600) stop_run($sformatf("bench: the memory read of %h did not complete", miss));
      end
      wait_cycles(30);

      dc_release_delay = delay;
      send(second_hit, OP_READ);
      wait_sent();
      second = request_of(second_hit, OP_READ);
      wait_quiet();
      if (first.demand_seen_at + 1 == second.response_offered_at) met.push_back(delay);
    end
    check(met.size() > 0, $sformatf("bench: the DRAM-cache port never opened in the cycle of a hit's demand command with a %s ready",
                                    command));
    $display("misses: the DRAM-cache port opened in the cycle of a hit's demand command, with a %s ready, %s cycles after the hit",
             command, list_text(met));
  endtask

  task automatic run_misses();
    int key;
    int keys[$];
    bit [26:0] tags[4];
    bit [26:0] other[4];
    bit [47:0] x;
    bit [47:0] address;
    int count;
    int accepted_before;
    bit [47:0] full[$];
    set_data_t data;
    power_on();
    wait_ready();

    // same-set passes at every distance: each sees the set, LRU bits included, that the one before left
    key = $urandom_range(1023, 0) << 1;
    for (int way = 0; way < 4; way++) tags[way] = random_tag();
    fill_set(key, tags, 0, OP_READ);
    wait_quiet();
    for (int gap = 0; gap < 10; gap++) begin
      send(line(0, key >> 1, tags[gap % 4], 0), gap % 3 == 0 ? OP_WRITE : OP_READ);
      wait_sent();
      wait_cycles(gap);
      send(line(0, key >> 1, tags[(gap + 2) % 4], 0), OP_READ);
      wait_sent();
      wait_cycles(gap);
      x = line(0, key >> 1, random_tag(), 1);
      send(x, OP_READ);
      wait_sent();
      wait_cycles(gap);
      send(line(0, key >> 1, random_tag(), 2), OP_READ);
      wait_quiet();
      data = sb.set_of(key);
      for (int way = 0; way < 4; way++) tags[way] = way_tag(data, way);
    end

    // clean and dirty victims, the needed sector drained first, the rest after the fill
    key = $urandom_range(1023, 0) << 1;
    for (int way = 0; way < 4; way++) tags[way] = random_tag();
    fill_set(key, tags, 0, OP_READ);
    wait_quiet();
    send(line(0, key >> 1, tags[0], 1), OP_WRITE);
    send(line(0, key >> 1, tags[0], 2), OP_WRITE);
    send(line(0, key >> 1, tags[0], 5), OP_WRITE);
    send(line(0, key >> 1, tags[0], 0), OP_WRITE);
    wait_quiet();
    for (int way = 1; way < 4; way++) send(line(0, key >> 1, tags[way], 0), OP_READ);
    wait_quiet();
    send(line(0, key >> 1, random_tag(), 2), OP_READ);
    wait_quiet();
    send(line(0, key >> 1, random_tag(), 3), OP_WRITE);
    wait_quiet();

    // rule 3: a read of a sector whose victim copy is still being written waits for that write
    key = ($urandom_range(1023, 0) << 1) | 1;
    for (int way = 0; way < 4; way++) tags[way] = random_tag();
    fill_set(key, tags, 4, OP_WRITE);
    wait_quiet();
    x = line(1, key >> 1, tags[0], 4);
    for (int way = 1; way < 4; way++) send(line(1, key >> 1, tags[way], 4), OP_PROBE);
    send(line(1, key >> 1, tags[1], 4), OP_READ);
    send(line(1, key >> 1, tags[2], 4), OP_READ);
    send(line(1, key >> 1, tags[3], 4), OP_READ);
    wait_quiet();
    hold(FOR_MEMORY_WRITE, x);
    send(line(1, key >> 1, random_tag(), 6), OP_READ);
    wait_answered();
    send(x, OP_READ);
    wait_cycles(300);
    check(sb.requests.size() == 1, "the read of a sector still being drained finished before its memory write");
    release_hold(FOR_MEMORY_WRITE, x);
    wait_quiet();

    // fix 2: a probe and an invalidate of sectors still held in a victim slot wait for their writes
    key = $urandom_range(1023, 0) << 1;
    for (int way = 0; way < 4; way++) tags[way] = random_tag();
    fill_set(key, tags, 1, OP_WRITE);
    wait_quiet();
    send(line(0, key >> 1, tags[0], 3), OP_WRITE);
    wait_quiet();
    for (int way = 1; way < 4; way++) send(line(0, key >> 1, tags[way], 1), OP_READ);
    wait_quiet();
    hold(FOR_MEMORY_WRITE, line(0, key >> 1, tags[0], 1));
    hold(FOR_MEMORY_WRITE, line(0, key >> 1, tags[0], 3));
    send(line(0, key >> 1, random_tag(), 0), OP_READ);
    wait_answered();
    send(line(0, key >> 1, tags[0], 1), OP_PROBE);
    send(line(0, key >> 1, tags[0], 3), OP_INVALIDATE);
    send(line(0, key >> 1, tags[0], 2), OP_PROBE);
    wait_sent();
    wait_cycles(200);
    check(sb.requests.size() == 2, "a probe or invalidate of a sector held by a victim slot answered before its memory write");
    // the slot writes its sectors one at a time under its one tag, lowest first
    release_hold(FOR_MEMORY_WRITE, line(0, key >> 1, tags[0], 1));
    wait_cycles(200);
    check(sb.requests.size() == 1 && outstanding(line(0, key >> 1, tags[0], 3), OP_INVALIDATE),
          "the probe did not answer after its sector's memory write");
    release_hold(FOR_MEMORY_WRITE, line(0, key >> 1, tags[0], 3));
    wait_quiet();

    // R3: invalidate of a dirty sector, then a write and a read of it
    key = ($urandom_range(1023, 0) << 1) | 1;
    for (int way = 0; way < 4; way++) tags[way] = random_tag();
    fill_set(key, tags, 2, OP_WRITE);
    wait_quiet();
    send(line(1, key >> 1, tags[1], 5), OP_READ);
    wait_quiet();
    x = line(1, key >> 1, tags[1], 2);
    hold(FOR_MEMORY_WRITE, x);
    send(x, OP_INVALIDATE);
    send(x, OP_WRITE);
    send(x, OP_READ);
    wait_sent();
    wait_cycles(200);
    check(sb.requests.size() == 3, "requests behind an invalidate of a dirty sector answered before its memory write");
    release_hold(FOR_MEMORY_WRITE, x);
    wait_quiet();
    // the same with the way left empty, so that the write misses on its tag
    x = line(1, key >> 1, tags[2], 2);
    hold(FOR_MEMORY_WRITE, x);
    send(x, OP_INVALIDATE);
    send(x, OP_WRITE);
    send(x, OP_PROBE);
    wait_sent();
    wait_cycles(100);
    release_hold(FOR_MEMORY_WRITE, x);
    wait_quiet();

    // R5: three requests to one sector, the third sent as the first one's update passes
    key = $urandom_range(1023, 0) << 1;
    x = line(0, key >> 1, random_tag(), 6);
    hold(FOR_FILL, x);
    send(x, OP_READ);
    send(x, OP_WRITE);
    wait_sent();
    while (entry_for(x) == null || !entry_for(x).read_done || !entry_for(x).fill_sent) @(posedge clk);
    wait_cycles(20);
    check(outstanding(x, OP_READ) && outstanding(x, OP_WRITE), "a request to a sector answered before the sector's fill completed");
    release_hold(FOR_FILL, x);
    while (entry_for(x) != null && entry_for(x).kind == ENTRY_FILL) @(posedge clk);
    send(x, OP_READ);
    wait_quiet();

    // R4: four dirty victims hold every slot, a fifth dirty eviction and then a dirty invalidate wait
    keys.delete();
    for (int index = 0; index < 5; index++) begin
      key = ($urandom_range(1023, 0) << 1) | (index & 1);
      while (sb.sets.exists(key)) key = ($urandom_range(1023, 0) << 1) | (index & 1);
      keys.push_back(key);
      for (int way = 0; way < 4; way++) send(line(key & 1, key >> 1, warm_tag(key, way), 0), OP_WRITE);
    end
    wait_quiet();
    hold_bank(FOR_MEMORY_WRITE, 0);
    hold_bank(FOR_MEMORY_WRITE, 1);
    for (int index = 0; index < 4; index++) send(line(keys[index] & 1, keys[index] >> 1, random_tag(), 0), OP_READ);
    wait_answered();
    wait_cycles(40);
    check_occupancy("with four busy victim slots");
    x = line(keys[4] & 1, keys[4] >> 1, random_tag(), 1);
    send(x, OP_READ);
    wait_sent();
    wait_cycles(100);
    check(sb.entries_of_kind(ENTRY_WAIT_SLOT) == 1, "bench: the wait for a victim slot was not predicted");
    check(outstanding(x, OP_READ) && sb.mc_flight.size() == 4, "a dirty eviction went ahead with every victim slot busy");
    check(release_one(FOR_MEMORY_WRITE, '0, 1'b1), "bench: no memory write in flight");
    wait_answered();
    wait_cycles(40);
    address = dirty_line(keys[4]);
    send(address, OP_INVALIDATE);
    wait_sent();
    wait_cycles(100);
    check(sb.entries_of_kind(ENTRY_WAIT_SLOT) == 1, "bench: the wait of an invalidate for a victim slot was not predicted");
    check(outstanding(address, OP_INVALIDATE), "a dirty invalidate went ahead with every victim slot busy");
    check(release_one(FOR_MEMORY_WRITE, '0, 1'b1), "bench: no memory write in flight");
    count = 0;
    while (sb.entries_of_kind(ENTRY_WAIT_SLOT) != 0) begin
      @(posedge clk);
      if (++count > 2000) stop_run("the dirty invalidate did not take the freed slot");
    end
    wait_cycles(100);
    release_all_holds();
    wait_quiet();

    // R6: a way whose old line still drains is skipped although LRU points at it
    key = ($urandom_range(1023, 0) << 1) | 1;
    for (int way = 0; way < 4; way++) tags[way] = random_tag();
    fill_set(key, tags, 0, OP_WRITE);
    wait_quiet();
    for (int way = 1; way < 4; way++) send(line(1, key >> 1, tags[way], 0), OP_READ);
    wait_quiet();
    hold(FOR_MEMORY_WRITE, line(1, key >> 1, tags[0], 0));
    other[0] = random_tag();
    send(line(1, key >> 1, other[0], 1), OP_READ);
    wait_answered();
    send(line(1, key >> 1, tags[2], 0), OP_READ);
    send(line(1, key >> 1, tags[1], 0), OP_READ);
    send(line(1, key >> 1, tags[3], 0), OP_READ);
    wait_answered();
    send(line(1, key >> 1, random_tag(), 1), OP_READ);
    wait_answered();
    release_all_holds();
    wait_quiet();

    // rule 4: every way fill pending, a fifth line waits for a way
    key = $urandom_range(1023, 0) << 1;
    for (int way = 0; way < 4; way++) tags[way] = random_tag();
    for (int way = 0; way < 4; way++) hold(FOR_FILL, line(0, key >> 1, tags[way], 0));
    fill_set(key, tags, 0, OP_READ);
    wait_sent();
    x = line(0, key >> 1, random_tag(), 0);
    send(x, OP_WRITE);
    wait_sent();
    wait_cycles(100);
    check(sb.entries_of_kind(ENTRY_WAIT_WAY) == 1, "bench: the wait for a way was not predicted");
    release_hold(FOR_FILL, line(0, key >> 1, tags[2], 0));
    wait_cycles(200);
    release_all_holds();
    wait_quiet();

    // fix 3: demand commands go ahead of later drain reads and fills of their location
    key = ($urandom_range(1023, 0) << 1) | 1;
    for (int way = 0; way < 4; way++) tags[way] = random_tag();
    fill_set(key, tags, 0, OP_READ);
    wait_quiet();
    dc_hold = 1'b1;
    send(line(1, key >> 1, tags[0], 0), OP_WRITE);
    send(line(1, key >> 1, tags[1], 0), OP_READ);
    send(line(1, key >> 1, tags[2], 0), OP_READ);
    send(line(1, key >> 1, tags[3], 0), OP_READ);
    send(line(1, key >> 1, random_tag(), 0), OP_READ);
    send(line(1, key >> 1, random_tag(), 0), OP_READ);
    wait_sent();
    wait_cycles(60);
    dc_hold = 1'b0;
    wait_quiet();

    // response FIFO full under mesh_rsp_ready low
    keys.delete();
    for (int index = 0; index < 4; index++) keys.push_back(($urandom_range(1023, 0) << 1) | (index & 1));
    warm(keys, 4, 1, 0);
    rsp_hold = 1'b1;
    accepted_before = accepted_count;
    for (int index = 0; index < 40; index++) begin
      key = keys[index % 4];
      send(line(key & 1, key >> 1, warm_tag(key, $urandom_range(3, 0)), 0), $urandom_range(2, 0));
    end
    wait_cycles(300);
    count = accepted_count - accepted_before;
    $display("accepted %0d of 40 hits while mesh_rsp_ready was low", count);
    check(count < 40, "the slice kept accepting with its response port stalled");
    rsp_hold = 1'b0;
    wait_quiet();

    // basic operations: probes, invalidates, unknown codes
    key = ($urandom_range(1023, 0) << 1) | 1;
    x = line(1, key >> 1, random_tag(), 3);
    send(x, OP_PROBE);
    send(x, OP_INVALIDATE);
    send(x, 5);
    send(x, 15);
    send(x, OP_WRITE);
    wait_quiet();
    send(x, OP_PROBE);
    send(x, 9);
    send(x, OP_READ);
    send(x, OP_INVALIDATE);
    send(line(1, key >> 1, tags[0], 3), OP_INVALIDATE);
    wait_quiet();

    // miss queue full: a blocked head, hits behind it, and a tag update that must pass it
    entry_cap = MQ_DEPTH + 1;
    keys.delete();
    for (int index = 0; index < 2; index++) keys.push_back(($urandom_range(1023, 0) << 1) | index);
    warm(keys, 2, 1, 0);
    hold_bank(FOR_FILL, 0);
    hold_bank(FOR_MEMORY_READ, 0);
    other[0] = random_tag();
    full.delete();
    for (int index = 0; index < MQ_DEPTH; index++) begin
      key = $urandom_range(1023, 0) << 1;
      while (sb.sets.exists(key) || key == keys[0]) key = $urandom_range(1023, 0) << 1;
      full.push_back(line(0, key >> 1, other[0], index));
      send(full[index], OP_READ);
    end
    wait_sent();
    wait_flights(FOR_MEMORY_READ, 0, MQ_DEPTH, "misses filling bank 0");
    wait_cycles(16);
    check_occupancy("with the bank 0 miss queue full");
    key = $urandom_range(1023, 0) << 1;
    while (sb.sets.exists(key)) key = $urandom_range(1023, 0) << 1;
    x = line(0, key >> 1, random_tag(), 0);
    send(x, OP_READ);
    send(line(0, keys[0] >> 1, warm_tag(keys[0], 0), 0), OP_READ);
    send(line(1, keys[1] >> 1, warm_tag(keys[1], 1), 0), OP_PROBE);
    wait_sent();
    wait_cycles(100);
    check(sb.mc_flight.size() == MQ_DEPTH, "a miss of bank 0 sent its memory read with the queue full");
    check(!outstanding(line(1, keys[1] >> 1, warm_tag(keys[1], 1), 0), OP_PROBE), "a bank 1 hit waited behind bank 0's blocked head");
    complete_miss(full[0]);
    count = 0;
    while (outstanding(full[0], OP_READ)) begin
      @(posedge clk);
      if (++count > 2000) stop_run("the tag update that frees an entry did not pass the blocked head");
    end
    wait_cycles(100);
    check(entry_for(x) != null && entry_for(x).read_sent, "the blocked miss did not go ahead when an entry freed");
    release_all_holds();
    entry_cap = 6;
    wait_quiet();

    demand_meets_command(1'b0);
    demand_meets_command(1'b1);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // run 5: ECC injection and correction

  // Every bit number of one injection field, each flip in its own write-back. The read hit
  // that carries the next flip also reads and corrects the one before.
  task automatic inject_sweep(int key, int field, int first, int last);
    bit [31:0] value;
    set_data_t data;
    int way;
    for (int bit_index = first; bit_index <= last; bit_index++) begin
      value = 32'h8000_0000 | (field == 0 ? 32'(bit_index) | 32'h0001_0000 : (32'(bit_index) << 8) | 32'h0002_0000);
      write_reg(REG_ECC_INJECT, value);
      inject_written = value & 32'h7FFF_FFFF;
      sb.inject_armed = 1'b1;
      sb.inject_mask = '0;
      if (bit_index < 184) sb.inject_mask[bit_index] = 1'b1;
      data = sb.set_of(key);
      way = lru_order(lru_of(data), 0);
      send(line(key & 1, key >> 1, way_tag(data, way), 0), OP_READ);
      wait_answered();
      if (bit_index % 16 == 15) begin
        check_reg(REG_ECC_LAST, sb.ecc_last, 32'hFFFF_FFFF, $sformatf("ECC_LAST after a flip of bit %0d by field %0d", bit_index - 1, field));
      end
    end
    data = sb.set_of(key);
    send(line(key & 1, key >> 1, way_tag(data, 0), 0), OP_PROBE);
    wait_answered();
    check_counters($sformatf("after flips of bits %0d to %0d by field %0d", first, last, field));
  endtask

  // Double-bit errors stay, since such a lookup writes nothing back, so one set counts many.
  // Lookups of one set are kept apart, so that each reads the array.
  task automatic count_uncorrectable(int keys[$], int count);
    int key;
    int op;
    int marks[$];
    write_reg(REG_ECC_UNCORRECTABLE, 32'h0);
    sb.ecc_uncorrectable = 0;
    marks = '{120, 128, 250};
    for (int index = 0; index < count; index++) begin
      key = keys[index % keys.size()];
      op = index % 9 == 8 ? $urandom_range(15, 4) : index % 4;
      send(line(key & 1, key >> 1, index % 3 == 0 ? random_tag() : warm_tag(key, index % 4), index % 8), op);
      if (index % keys.size() == keys.size() - 1) begin
        wait_answered();
        if (marks.size() > 0 && sb.ecc_uncorrectable >= marks[0]) begin
          check_reg(REG_ECC_UNCORRECTABLE, 32'(sb.ecc_uncorrectable), 32'hFFFF, $sformatf("ECC_UNCORRECTABLE at %0d or more", marks[0]));
          void'(marks.pop_front());
        end
      end
    end
    wait_answered();
    check_counters($sformatf("after %0d uncorrectable lookups", sb.ecc_uncorrectable));
  endtask

  task automatic run_ecc();
    int keys[$];
    int key;
    int bits[$];
    set_data_t data;
    power_on();
    wait_ready();
    for (int index = 0; index < 2; index++) keys.push_back(($urandom_range(1023, 0) << 1) | index);
    warm(keys, 4, 2, 30);

    // each injection field at every bit number, in each bank, and numbers past the codeword
    inject_sweep(keys[0], 0, 0, 191);
    inject_sweep(keys[1], 1, 0, 191);
    inject_sweep(keys[1], 0, 248, 255);
    inject_sweep(keys[0], 1, 248, 255);

    // one bit of every field: tags and states of each way, LRU, check bits
    for (int way = 0; way < 4; way++) begin
      bits.push_back(43 * way + $urandom_range(26, 0));
      bits.push_back(43 * way + 27 + $urandom_range(15, 0));
    end
    bits.push_back(172);
    bits.push_back(173);
    bits.push_back(174);
    bits.push_back(175);
    bits.push_back(179);
    bits.push_back(183);
    foreach (bits[index]) begin
      key = keys[index % 2];
      inject_and_write(key, bits[index], 0, 1'b0);
      data = sb.set_of(key);
      send(line(key & 1, key >> 1, way_tag(data, index % 4), 1), index % 3 == 0 ? OP_READ : OP_PROBE);
      wait_answered();
      send(line(key & 1, key >> 1, way_tag(data, (index + 1) % 4), 0), OP_PROBE);
      wait_answered();
      check_counters($sformatf("after a single-bit error in bit %0d", bits[index]));
    end
    // a bit number past the codeword flips nothing
    inject_and_write(keys[0], 200, 0, 1'b0);
    send(line(keys[0] & 1, keys[0] >> 1, warm_tag(keys[0], 1), 0), OP_PROBE);
    wait_answered();
    check_counters("after an injection past the codeword");

    // a miss into a set with a corrected error allocates normally
    inject_and_write(keys[1], 60, 0, 1'b0);
    send(line(keys[1] & 1, keys[1] >> 1, random_tag(), 6), OP_READ);
    wait_quiet();
    check_counters("after a miss that corrected an error");

    // ECC_LAST and ECC_CORRECTED each clear on a write to their own address
    write_reg(REG_ECC_LAST, 32'h0);
    sb.ecc_last[31] = 1'b0;
    check_counters("after a write to ECC_LAST");
    write_reg(REG_ECC_CORRECTED, 32'h5A5A);
    sb.ecc_corrected = 0;
    check_counters("after a write to ECC_CORRECTED");

    // lookups right behind one that corrects an error take its scrubbed set and count nothing
    inject_and_write(keys[1], $urandom_range(174, 0), 0, 1'b0);
    data = sb.set_of(keys[1]);
    send(line(keys[1] & 1, keys[1] >> 1, way_tag(data, 1), 1), OP_PROBE);
    send(line(keys[1] & 1, keys[1] >> 1, way_tag(data, 2), 0), OP_READ);
    send(line(keys[1] & 1, keys[1] >> 1, way_tag(data, 3), 1), OP_PROBE);
    wait_answered();
    check_counters("after lookups behind a corrected one");

    // double-bit errors: status 1, nothing written back, the error stays, no allocation
    inject_and_write(keys[0], 10, 100, 1'b1);
    data = sb.set_of(keys[0]);
    send(line(keys[0] & 1, keys[0] >> 1, way_tag(data, 0), 0), OP_READ);
    wait_answered();
    send(line(keys[0] & 1, keys[0] >> 1, way_tag(data, 1), 0), OP_WRITE);
    wait_answered();
    send(line(keys[0] & 1, keys[0] >> 1, random_tag(), 0), OP_READ);
    wait_answered();
    send(line(keys[0] & 1, keys[0] >> 1, way_tag(data, 2), 1), OP_INVALIDATE);
    wait_quiet();
    check_counters("after double-bit errors");
    inject_and_write(keys[1], 50, 180, 1'b1);
    send(line(keys[1] & 1, keys[1] >> 1, way_tag(data, 3), 0), OP_PROBE);
    wait_answered();
    send(line(keys[1] & 1, keys[1] >> 1, random_tag(), 2), OP_WRITE);
    wait_quiet();
    check_counters("after a data and check bit error");
    write_reg(REG_ECC_UNCORRECTABLE, 32'h1234);
    sb.ecc_uncorrectable = 0;
    check_counters("after clearing the uncorrectable count");

    // past 127 and 255 uncorrectable lookups, unknown codes among them counting nothing
    count_uncorrectable(keys, 300);

    // waits for memory writes end with a repeated lookup, which sees an error taken meanwhile
    drain_wait_error(0, 1'b1);
    drain_wait_error(1, 1'b1);
    drain_wait_error(1, 1'b0);
    drain_wait_error(0, 1'b0);

    // a core reset clears the arrays, and the registers return to reset
    core_reset(8);
    wait_ready();
    check_counters("after a core reset");
    send(line(keys[0] & 1, keys[0] >> 1, way_tag(data, 0), 0), OP_PROBE);
    wait_quiet();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // runs 6 and 8: random traffic over a few sets and tags

  task automatic random_pools(int set_count, int tag_count, int sectors);
    int key;
    pool_keys.delete();
    pool_tags.delete();
    for (int index = 0; index < set_count; index++) begin
      key = $urandom_range(2047, 0);
      pool_keys.push_back(key);
    end
    for (int index = 0; index < tag_count; index++) pool_tags.push_back(random_tag());
    pool_sectors = sectors;
  endtask

  task automatic run_random(bit backpressure);
    power_on();
    wait_ready();

    // every value of addr[20:10] once
    if (!backpressure) begin
      sweep_next = 0;
      sweep_traffic = 1'b1;
      while (sweep_next < 2048) @(posedge clk);
      sweep_traffic = 1'b0;
      wait_quiet();
    end

    random_pools(backpressure ? 6 : 4, 7, 4);
    cpl_delay_min = 1;
    cpl_delay_max = 40;
    if (backpressure) begin
      rsp_ready_percent = 60;
      dc_ready_percent = 50;
      mc_ready_percent = 50;
    end
    random_traffic = 1'b1;
    for (int phase = 0; phase < 8; phase++) begin
      wait_cycles(2500);
      if (backpressure) begin
        rsp_hold = 1'b1;
        wait_cycles($urandom_range(120, 20));
        rsp_hold = 1'b0;
        dc_hold = 1'b1;
        wait_cycles($urandom_range(60, 10));
        dc_hold = 1'b0;
      end else if (phase == 3) begin
        random_pools(3, 6, 8);
      end
    end
    random_traffic = 1'b0;
    rsp_ready_percent = 100;
    dc_ready_percent = 100;
    mc_ready_percent = 100;
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // run 7: resets

  // A register access offered at the first axi_clk edge at which the core is in reset, while
  // the readies may still be open. Whether it is taken then and held, or taken after the
  // reset, it is carried out after the reset: a read of CONFIG returns the reset value 1
  // where it was 0 before, and a write of 0 to CONFIG replaces the reset value.
  task automatic held_across_reset(bit write);
    bit [31:0] value;
    bit [1:0] response;
    if (!write) begin
      write_reg(REG_CONFIG, 32'h0);
      wait_cycles(8);
      accept_disabled = 1'b1;
    end
    axi_claim();
    rst_n = 1'b0;
    accept_disabled = 1'b0;
    fork
      axi_offer_address(write, REG_CONFIG, 1);
      if (write) axi_offer_data(32'h0, 4'hF, 1);
      axi_take_response(write, 0, value, response);
      begin
        wait_cycles(30);
        drive_point();
        rst_n = 1'b1;
      end
    join
    axi_busy = 1'b0;
    check(response == 2'b00, $sformatf("register %s across a core reset responded %0d", write ? "write" : "read", response));
    if (!write) check(value == 32'h1, $sformatf("CONFIG read across a core reset returned %h, not its reset value", value));
    if (write) begin
      wait_cycles(8);
      accept_disabled = 1'b1;
      check_reg(REG_CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG after a write across a core reset");
      wait_cycles(CLEAR_CYCLES + 100);
      accept_disabled = 1'b0;
      write_reg(REG_CONFIG, 32'h1);
    end
    send(line(1, 12, random_tag(), 4), OP_READ);
    wait_ready();
    wait_quiet();
  endtask

  task automatic run_resets();
    bit [31:0] value;
    bit [1:0] response;
    bit aborted;
    int stale_expected;
    int keys[$];

    // power-on with a request and a register read waiting at the port
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(6);
    send(line(0, 5, random_tag(), 0), OP_READ);
    fork
      begin
        axi_read(REG_ID, value, response, aborted);
        check(value == ID_VALUE && response == 0, $sformatf("first register read after power-on returned %h", value));
      end
      begin
        wait_cycles(10);
        drive_point();
        axi_rst_n = 1'b1;
        wait_cycles(6);
        drive_point();
        rst_n = 1'b1;
      end
    join
    wait_sent();
    check(last_accept_at == ready_rose_at, "the request waiting through power-on was not taken in the first ready cycle");
    wait_quiet();
    check_reg(REG_CONFIG, 32'h1, 32'hFFFF_FFFF, "CONFIG after power-on");
    check_reg(REG_STATUS, 32'h0, 32'hF, "STATUS after power-on");

    // registers: wstrb, unlisted addresses, read-only writes, CONFIG.accept
    begin
      axi_write(12'h044, 32'h1, 4'hF, 0, response, aborted);
      check(response == 2'b10, "write to an unlisted address did not respond SLVERR");
      axi_read(12'h048, value, response, aborted);
      check(response == 2'b10 && value == 0, "read of an unlisted address did not respond SLVERR with zero");
      axi_read(12'h00C, value, response, aborted);
      check(response == 2'b10 && value == 0, "read of 0x00C did not respond SLVERR with zero");
      axi_write(REG_ID, 32'h0, 4'hF, 1, response, aborted);
      check(response == 2'b00, "write to ID did not respond OKAY");
      check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
      axi_write(REG_CONFIG, 32'h0, 4'h2, 2, response, aborted);
      check_reg(REG_CONFIG, 32'h1, 32'hFFFF_FFFF, "CONFIG after a write with byte 0 not enabled");
      write_reg(REG_CONFIG, 32'h0);
      wait_cycles(8);
      accept_disabled = 1'b1;
      send(line(1, 9, random_tag(), 0), OP_PROBE);
      wait_cycles(100);
      accept_disabled = 1'b0;
      write_reg(REG_CONFIG, 32'h1);
      wait_quiet();
    end

    // core reset alone in mid-traffic, completions returned after it
    keys.push_back($urandom_range(2047, 0));
    keys.push_back($urandom_range(2047, 0));
    warm(keys, 3, 1, 50);
    pool_keys = keys;
    pool_tags.delete();
    for (int index = 0; index < 6; index++) pool_tags.push_back(index < 3 ? warm_tag(keys[0], index) : random_tag());
    pool_sectors = 4;
    hold_bank(FOR_FILL, 1);
    random_traffic = 1'b1;
    wait_cycles(400);
    random_traffic = 1'b0;
    hold_all = 1'b1;
    begin
      fork
        begin
          // a register read waiting through the reset
          wait_cycles(3);
          axi_read(REG_CONFIG, value, response, aborted);
          check(value == 32'h1, "CONFIG read across a core reset");
        end
        begin
          // an old completion waits at its port through the reset and goes in its first ready cycle
          wait_cycles(RESET_EDGES + 2);
          check(release_one(FOR_FILL, '0, 1'b1), "bench: no fill in flight at the reset");
        end
        core_reset(30);
      join
    end
    send(line(0, 7, random_tag(), 2), OP_WRITE);
    wait_cycles(20);
    check_reg(REG_STATUS, 32'h1, 32'h1, "STATUS.clear just after a core reset");
    wait_cycles(CLEAR_CYCLES + 100);
    check(!mesh_req_ready || sb.stale_in_flight() == 0, "mesh_req_ready high while old completions were outstanding");
    stale_expected = sb.stale_in_flight();
    check_reg(REG_STATUS, stale_expected > 0 ? 32'h4 : 32'h0, 32'h7, "STATUS while old completions are outstanding");
    release_all_holds();
    wait_ready();
    wait_sent();
    check(last_accept_at == ready_rose_at, "the request waiting through the core reset was not taken in the first ready cycle");
    wait_quiet();
    check(stale_expected > 0, "bench: no completion was outstanding across the core reset");
    check_reg(REG_STALE_CPL, 32'(sb.stale_completions), 32'hFFFF, "STALE_CPL after a core reset");
    write_reg(REG_STALE_CPL, 32'h0);
    sb.stale_completions = 0;

    // AXI4-Lite reset alone in mid-transfer, traffic running on
    random_traffic = 1'b1;
    fork
      begin
        axi_write(REG_CONFIG, 32'h1, 4'hF, 1, response, aborted);
      end
      begin
        wait_cycles(3);
        axi_abort = 1'b1;
        @(posedge axi_clk);
        drive_point();
        axi_rst_n = 1'b0;
      end
    join
    axi_abort = 1'b0;
    wait_cycles(40);
    fork
      begin
        axi_read(REG_CONFIG, value, response, aborted);
        check(value == 32'h1 && response == 0, "first register read after the AXI4-Lite reset");
      end
      begin
        wait_cycles(20);
        @(posedge axi_clk);
        drive_point();
        axi_rst_n = 1'b1;
      end
    join
    random_traffic = 1'b0;
    wait_quiet();
    check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the AXI4-Lite reset");
    check_counters("after the AXI4-Lite reset");

    // a read whose data waits when the AXI4-Lite reset comes
    fork
      begin
        axi_read(REG_ID, value, response, aborted);
      end
      begin
        while (!(s_axi_arvalid && s_axi_arready)) @(posedge axi_clk);
        axi_abort = 1'b1;
        @(posedge axi_clk);
        drive_point();
        axi_rst_n = 1'b0;
      end
    join
    axi_abort = 1'b0;
    wait_cycles(20);
    drive_point();
    axi_rst_n = 1'b1;
    wait_cycles(10);
    check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a read cut by the AXI4-Lite reset");

    // register accesses offered as a core reset begins
    held_across_reset(1'b0);
    held_across_reset(1'b1);

    // a short core reset, then traffic at once
    core_reset(RESET_EDGES + 1);
    send(line(1, 3, random_tag(), 1), OP_READ);
    wait_ready();
    wait_quiet();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // run 9: AXI4-Lite channel order and the register map

  // one address channel, raised after a delay and held until its handshake
  task automatic axi_offer_address(bit write, bit [11:0] address, int delay);
    int waited;
    repeat (delay) @(posedge axi_clk);
    if (delay > 0) drive_point();
    if (write) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (++waited > 4000) stop_run($sformatf("AXI4-Lite address %h was not taken", address));
    end while (!(write ? s_axi_awready : s_axi_arready));
    drive_point();
    if (write) s_axi_awvalid = 1'b0;
    else s_axi_arvalid = 1'b0;
  endtask

  task automatic axi_offer_data(bit [31:0] data, bit [3:0] strobe, int delay);
    int waited;
    repeat (delay) @(posedge axi_clk);
    if (delay > 0) drive_point();
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (++waited > 4000) stop_run($sformatf("AXI4-Lite write data %h was not taken", data));
    end while (!s_axi_wready);
    drive_point();
    s_axi_wvalid = 1'b0;
  endtask

  // take a response after it has waited the given number of cycles
  task automatic axi_take_response(bit write, int delay, output bit [31:0] data, output bit [1:0] response);
    int seen;
    int waited;
    seen = 0;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (write && s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        data = '0;
        break;
      end
      if (!write && s_axi_rvalid && s_axi_rready) begin
        response = s_axi_rresp;
        data = s_axi_rdata;
        break;
      end
      if (++waited > 4000) stop_run("AXI4-Lite response did not come");
      if (write ? s_axi_bvalid : s_axi_rvalid) seen++;
      drive_point();
      if (write) s_axi_bready = seen > delay;
      else s_axi_rready = seen > delay;
    end
    drive_point();
    if (write) s_axi_bready = 1'b0;
    else s_axi_rready = 1'b0;
  endtask

  task automatic axi_claim();
    axi_wait_free();
    @(posedge axi_clk);
    drive_point();
  endtask

  // a write whose address and data come after their own delays
  task automatic axi_write_skewed(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, int address_delay, int data_delay,
                                  int response_delay, string what);
    bit [31:0] unused;
    bit [1:0] response;
    axi_claim();
    fork
      axi_offer_address(1'b1, address, address_delay);
      axi_offer_data(data, strobe, data_delay);
      axi_take_response(1'b1, response_delay, unused, response);
    join
    check(response == 2'b00, $sformatf("%s: write to %h responded %0d", what, address, response));
    axi_busy = 1'b0;
  endtask

  // ECC_INJECT holds what is written, armed aside, so it shows where each byte landed
  localparam bit [31:0] INJECT_FIELDS = 32'h0003_FFFF;

  function bit [31:0] merge_bytes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) old_value[8 * lane +: 8] = data[8 * lane +: 8];
    end
    return old_value;
  endfunction

  task automatic axi_channel_order();
    bit [31:0] inject_value;
    bit [31:0] value;
    bit [31:0] data;
    bit [31:0] unused;
    bit [1:0] response;
    bit [1:0] second_response;
    bit [3:0] strobe;

    inject_value = '0;

    // data ahead of the address, address ahead of the data, each by one to four cycles
    for (int delay = 0; delay <= 4; delay++) begin
      value = $urandom() & INJECT_FIELDS;
      axi_write_skewed(REG_ECC_INJECT, value, 4'hF, delay, 0, delay % 3, $sformatf("data %0d cycles ahead", delay));
      inject_value = value;
      check_reg(REG_ECC_INJECT, inject_value, INJECT_FIELDS | 32'h8000_0000, $sformatf("ECC_INJECT after data %0d cycles ahead", delay));
      value = $urandom() & INJECT_FIELDS;
      strobe = 4'($urandom_range(15, 1));
      axi_write_skewed(REG_ECC_INJECT, value, strobe, 0, delay, 2 - delay % 3, $sformatf("address %0d cycles ahead", delay));
      inject_value = merge_bytes(inject_value, value, strobe) & INJECT_FIELDS;
      check_reg(REG_ECC_INJECT, inject_value, INJECT_FIELDS | 32'h8000_0000,
                $sformatf("ECC_INJECT after address %0d cycles ahead, strobes %b", delay, strobe));
    end

    // back to back: the next write's data, then address, offered while the response waits
    for (int delay = 1; delay <= 3; delay++) begin
      axi_claim();
      value = $urandom() & INJECT_FIELDS;
      data = $urandom() & INJECT_FIELDS;
      strobe = 4'($urandom_range(15, 1));
      fork
        axi_offer_address(1'b1, REG_ECC_INJECT, 0);
        axi_offer_data(value, 4'hF, 0);
      join
      fork
        axi_take_response(1'b1, 2 + delay, unused, response);
        axi_offer_data(data, strobe, 0);
        axi_offer_address(1'b1, REG_ECC_INJECT, delay);
      join
      axi_take_response(1'b1, delay - 1, unused, second_response);
      check(response == 2'b00 && second_response == 2'b00, "back-to-back writes did not respond OKAY");
      axi_busy = 1'b0;
      inject_value = merge_bytes(value, data, strobe) & INJECT_FIELDS;
      check_reg(REG_ECC_INJECT, inject_value, INJECT_FIELDS | 32'h8000_0000, $sformatf("ECC_INJECT after back-to-back writes, strobes %b", strobe));
    end

    // write data offered while a read waits for its data to be taken, the address after the read
    for (int delay = 0; delay <= 3; delay++) begin
      axi_claim();
      value = $urandom() & INJECT_FIELDS;
      fork
        axi_offer_address(1'b0, REG_ECC_INJECT, 0);
        axi_take_response(1'b0, delay, data, response);
        begin
          do @(posedge axi_clk); while (!(s_axi_arvalid && s_axi_arready));
          drive_point();
          axi_offer_data(value, 4'hF, 0);
        end
      join
      check(response == 2'b00 && (data & INJECT_FIELDS) == inject_value, $sformatf("read of ECC_INJECT with write data waiting gave %h", data));
      fork
        axi_offer_address(1'b1, REG_ECC_INJECT, delay);
        axi_take_response(1'b1, 0, unused, response);
      join
      check(response == 2'b00, "write whose data waited through a read did not respond OKAY");
      axi_busy = 1'b0;
      inject_value = value;
      check_reg(REG_ECC_INJECT, inject_value, INJECT_FIELDS | 32'h8000_0000, "ECC_INJECT after a write whose data waited through a read");
    end

    // a read and a write offered together, both channels of the write at once or the data late
    for (int delay = 0; delay <= 2; delay++) begin
      axi_claim();
      value = $urandom() & INJECT_FIELDS;
      fork
        axi_offer_address(1'b0, REG_ID, 0);
        axi_take_response(1'b0, delay, data, response);
        axi_offer_address(1'b1, REG_ECC_INJECT, 0);
        axi_offer_data(value, 4'hF, delay);
        axi_take_response(1'b1, 1, unused, second_response);
      join
      check(response == 2'b00 && data == ID_VALUE, $sformatf("read of ID beside a write gave %h", data));
      check(second_response == 2'b00, "write beside a read did not respond OKAY");
      axi_busy = 1'b0;
      inject_value = value;
      check_reg(REG_ECC_INJECT, inject_value, INJECT_FIELDS | 32'h8000_0000, "ECC_INJECT after a write beside a read");
    end
    write_reg(REG_ECC_INJECT, 32'h0);
    inject_written = '0;
  endtask

  // what a read of a listed address shows now, as value and mask of its fields

  function bit register_expected(bit [11:0] address, output bit [31:0] value, output bit [31:0] mask);
    value = '0;
    mask = 32'hFFFF_FFFF;
    case (address)
      REG_ID: value = ID_VALUE;
      REG_CONFIG: begin
        value = config_value;
        mask = 32'h1;
      end
      REG_STATUS: mask = 32'hF;
      REG_ECC_CORRECTED: begin
        value = 32'(sb.ecc_corrected);
        mask = 32'hFFFF;
      end
      REG_ECC_UNCORRECTABLE: begin
        value = 32'(sb.ecc_uncorrectable);
        mask = 32'hFFFF;
      end
      REG_ECC_LAST: begin
        value = sb.ecc_last;
        mask = 32'h801F_FFFF;
      end
      REG_ECC_INJECT: begin
        value = inject_written;
        mask = 32'h8003_FFFF;
      end
      REG_MQ_OCCUPANCY: begin
        value = sb.occupancy();
        mask = 32'h0007_0F0F;
      end
      REG_STALE_CPL: begin
        value = 32'(sb.stale_completions);
        mask = 32'hFFFF;
      end
      REG_MBIST_CTRL: mask = 32'h1;
      REG_MBIST_STATUS: mask = 32'h7;
      REG_MBIST_FAIL: mask = 32'hFFFF;
      REG_MBIST_CYCLES: mask = 32'hFFFF;
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // listed addresses and every address one address bit away from them
  function void register_neighbours(ref bit [11:0] addresses[$]);
    bit [11:0] listed[13];
    bit seen[bit [11:0]];
    listed = '{REG_ID, REG_CONFIG, REG_STATUS, REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE, REG_ECC_LAST, REG_ECC_INJECT,
               REG_MQ_OCCUPANCY, REG_STALE_CPL, REG_MBIST_CTRL, REG_MBIST_STATUS, REG_MBIST_FAIL, REG_MBIST_CYCLES};
    addresses.delete();
    foreach (listed[index]) begin
      for (int flip = 1; flip < 12; flip++) begin
        bit [11:0] address;
        address = flip < 2 ? listed[index] : listed[index] ^ (12'h1 << flip);
        if (!seen.exists(address)) addresses.push_back(address);
        seen[address] = 1'b1;
      end
    end
  endfunction

  task automatic check_register_map(string when);
    bit [11:0] addresses[$];
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] mask;
    bit [1:0] response;
    bit aborted;
    register_neighbours(addresses);
    foreach (addresses[index]) begin
      axi_read(addresses[index], value, response, aborted);
      if (register_expected(addresses[index], expected, mask)) begin
        check(response == 2'b00 && (value & mask) == (expected & mask),
              $sformatf("read of %h %s gave %h response %0d, expected %h (mask %h)", addresses[index], when, value, response, expected, mask));
      end else begin
        check(response == 2'b10 && value == 0, $sformatf("read of unlisted %h %s gave %h response %0d", addresses[index], when, value, response));
      end
    end
  endtask

  task automatic check_listed(string when);
    bit [11:0] listed[13];
    bit [31:0] expected;
    bit [31:0] mask;
    listed = '{REG_ID, REG_CONFIG, REG_STATUS, REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE, REG_ECC_LAST, REG_ECC_INJECT,
               REG_MQ_OCCUPANCY, REG_STALE_CPL, REG_MBIST_CTRL, REG_MBIST_STATUS, REG_MBIST_FAIL, REG_MBIST_CYCLES};
    foreach (listed[index]) begin
      void'(register_expected(listed[index], expected, mask));
      check_reg(listed[index], expected, mask, $sformatf("register %h %s", listed[index], when));
    end
  endtask

  // a write to one address, which must change only what its register says
  task automatic write_one(bit [11:0] address, bit [31:0] data, string when);
    bit [31:0] expected;
    bit [31:0] mask;
    bit [1:0] response;
    bit aborted;
    axi_write(address, data, 4'hF, $urandom_range(2, 0), response, aborted);
    if (register_expected(address, expected, mask)) begin
      check(response == 2'b00, $sformatf("write to %h %s responded %0d", address, when, response));
    end else begin
      check(response == 2'b10, $sformatf("write to unlisted %h %s responded %0d", address, when, response));
    end
  endtask

  task automatic run_registers();
    int keys[$];
    bit [11:0] addresses[$];
    bit [31:0] expected;
    bit [31:0] mask;
    power_on();
    wait_ready();
    config_value = 32'h1;
    inject_written = '0;
    check_register_map("after power-on");
    axi_channel_order();

    // counters that a stray write would clear: corrected, uncorrectable and the last error
    for (int index = 0; index < 2; index++) keys.push_back(($urandom_range(1023, 0) << 1) | index);
    warm(keys, 4, 1, 0);
    inject_and_write(keys[0], $urandom_range(174, 0), 0, 1'b0);
    send(line(keys[0] & 1, keys[0] >> 1, warm_tag(keys[0], 1), 0), OP_PROBE);
    wait_answered();
    inject_and_write(keys[1], $urandom_range(100, 0), $urandom_range(183, 101), 1'b1);
    for (int index = 0; index < 3; index++) begin
      send(line(keys[1] & 1, keys[1] >> 1, warm_tag(keys[1], index), 0), index == 0 ? OP_READ : OP_PROBE);
      wait_answered();
    end
    inject_and_write(keys[0], 175 + $urandom_range(8, 0), 0, 1'b0);
    send(line(keys[0] & 1, keys[0] >> 1, warm_tag(keys[0], 2), 0), OP_PROBE);
    wait_answered();
    check(sb.ecc_corrected == 2 && sb.ecc_uncorrectable == 3, "bench: the error counts were not made");
    check_register_map("with errors counted");

    // writes to unlisted addresses respond SLVERR and change nothing
    register_neighbours(addresses);
    foreach (addresses[index]) begin
      if (!register_expected(addresses[index], expected, mask)) write_one(addresses[index], $urandom(), "with errors counted");
    end
    check_listed("after writes to unlisted addresses");

    // read-only registers take writes and keep their values
    write_one(REG_ID, 32'hFFFF_FFFF, "");
    write_one(REG_STATUS, 32'hFFFF_FFFF, "");
    write_one(REG_MQ_OCCUPANCY, 32'hFFFF_FFFF, "");
    write_one(REG_MBIST_STATUS, 32'hFFFF_FFFF, "");
    write_one(REG_MBIST_FAIL, 32'hFFFF_FFFF, "");
    write_one(REG_MBIST_CYCLES, 32'hFFFF_FFFF, "");
    write_one(REG_MBIST_CTRL, 32'h0, "");
    check_listed("after writes to read-only registers");

    // each clearing write reaches its own register alone
    write_one(REG_ECC_LAST, 32'h0, "");
    sb.ecc_last[31] = 1'b0;
    check_listed("after a write to ECC_LAST");
    write_one(REG_ECC_UNCORRECTABLE, $urandom(), "");
    sb.ecc_uncorrectable = 0;
    check_listed("after a write to ECC_UNCORRECTABLE");
    write_one(REG_STALE_CPL, $urandom(), "");
    sb.stale_completions = 0;
    check_listed("after a write to STALE_CPL");
    write_one(REG_ECC_CORRECTED, $urandom(), "");
    sb.ecc_corrected = 0;
    check_listed("after a write to ECC_CORRECTED");
    write_one(REG_CONFIG, 32'hFFFF_FFFE, "");
    config_value = 32'h0;
    wait_cycles(8);
    accept_disabled = 1'b1;
    check_listed("with CONFIG.accept 0");
    accept_disabled = 1'b0;
    write_one(REG_CONFIG, 32'h1, "");
    config_value = 32'h1;
    check_register_map("at the end");
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // run 10: full queues, sector chains, waits for a way and victim locations

  bit used_keys[int];

  function int fresh_key(int bank);
    int key;
    key = ($urandom_range(1023, 0) << 1) | bank;
    while (sb.sets.exists(key) || used_keys.exists(key)) key = ($urandom_range(1023, 0) << 1) | bank;
    used_keys[key] = 1'b1;
    return key;
  endfunction

  function int valid_sector(set_data_t data, int way);
    for (int sector = 0; sector < 8; sector++) begin
      if (sector_state(data, way, sector) == STATE_CLEAN || sector_state(data, way, sector) == STATE_DIRTY) return sector;
    end
    return -1;
  endfunction

  // read hits on the sibling and then the other pair, so that the LRU bits point at the way
  task automatic point_lru(int key, int way);
    int order[3];
    set_data_t data;
    order = '{way ^ 1, way < 2 ? 2 : 0, way < 2 ? 3 : 1};
    data = sb.set_of(key);
    foreach (order[index]) begin
      check(valid_sector(data, order[index]) >= 0, "bench: no valid sector to hit in the way");
      send(line(key & 1, key >> 1, way_tag(data, order[index]), valid_sector(data, order[index])), OP_READ);
    end
    wait_answered();
    check(lru_order(lru_of(sb.set_of(key)), 0) == way, $sformatf("bench: the LRU bits do not point at way %0d", way));
  endtask

  // a fresh set with four lines at sector 0, the line in the given way dirty in the given
  // sectors, and the LRU bits pointing at that way
  task automatic dirty_victim_set(int bank, int victim_way, bit [7:0] dirty, output int key, output bit [26:0] tags[4]);
    key = fresh_key(bank);
    for (int way = 0; way < 4; way++) begin
      tags[way] = random_tag();
      send(line(bank, key >> 1, tags[way], 0), way == victim_way && dirty[0] ? OP_WRITE : OP_READ);
    end
    wait_quiet();
    for (int sector = 1; sector < 8; sector++) begin
      if (dirty[sector]) send(line(bank, key >> 1, tags[victim_way], sector), OP_WRITE);
    end
    wait_quiet();
    point_lru(key, victim_way);
  endtask

  task automatic wait_fill_sent(bit [47:0] address, int limit, string what);
    int waited;
    waited = 0;
    // an entry that is gone has had its fill
    while (entry_for(address) != null && !entry_for(address).fill_sent) begin
      @(posedge clk);
      if (++waited > limit) begin
        sb.error($sformatf("%s: the fill of %h was not sent within %0d cycles", what, address, limit));
        return;
      end
    end
  endtask

  task automatic wait_read_sent(bit [47:0] address, int limit, string what);
    int waited;
    waited = 0;
    while (entry_for(address) != null && !entry_for(address).read_sent) begin
      @(posedge clk);
      if (++waited > limit) begin
        sb.error($sformatf("%s: the memory read of %h was not sent within %0d cycles", what, address, limit));
        return;
      end
    end
  endtask

  task automatic wait_answer(bit [47:0] address, int op, int limit, string what);
    int waited;
    waited = 0;
    while (outstanding(address, op)) begin
      @(posedge clk);
      if (++waited > limit) begin
        sb.error($sformatf("%s: op %0d to %h was not answered within %0d cycles", what, op, address, limit));
        return;
      end
    end
  endtask

  // one bank's queue at each occupancy, then misses that find it full among hits of both banks
  task automatic queue_limits(int bank);
    int hit_keys[$];
    int warm_keys[$];
    int error_key;
    int key;
    bit [47:0] full[$];
    bit [47:0] blocked[$];
    bit [31:0] occupancy;
    entry_cap = MQ_DEPTH + 4;
    hit_keys.push_back(fresh_key(bank));
    hit_keys.push_back(fresh_key(bank));
    hit_keys.push_back(fresh_key(1 - bank));
    error_key = fresh_key(bank);
    warm_keys = hit_keys;
    warm_keys.push_back(error_key);
    warm(warm_keys, 4, 2, 0);
    // the first blocked miss reads a corrected error, which counts once, when it repeats
    inject_and_write(error_key, $urandom_range(174, 0), 0, 1'b0);

    hold_bank(FOR_MEMORY_READ, bank);
    hold_bank(FOR_FILL, bank);
    for (int index = 0; index < MQ_DEPTH; index++) begin
      key = fresh_key(bank);
      full.push_back(line(bank, key >> 1, random_tag(), index % 8));
      send(full[index], index % 3 == 1 ? OP_WRITE : OP_READ);
      wait_sent();
      wait_flights(FOR_MEMORY_READ, bank, index + 1, $sformatf("misses filling bank %0d", bank));
      wait_cycles(4);
      check_occupancy($sformatf("with %0d misses in bank %0d", index + 1, bank));
    end
    isolated_hits(hit_keys, 12);

    // misses among hits: each miss finds the queue full, goes back with the passes behind it and waits
    rsp_ready_percent = 60;
    blocked.push_back(line(bank, error_key >> 1, random_tag(), 3));
    blocked.push_back(line(bank, fresh_key(bank) >> 1, random_tag(), 1));
    blocked.push_back(line(bank, fresh_key(bank) >> 1, random_tag(), 6));
    for (int index = 0; index < 3; index++) begin
      send(blocked[index], index == 1 ? OP_WRITE : OP_READ);
      for (int follower = 0; follower <= index; follower++) begin
        key = hit_keys[follower % 2];
        send(line(bank, key >> 1, warm_tag(key, (index + follower) % 4), 0), follower == 1 ? OP_PROBE : OP_READ);
        send(line(1 - bank, hit_keys[2] >> 1, warm_tag(hit_keys[2], follower), 0), OP_READ);
      end
      send(line(bank, hit_keys[1] >> 1, warm_tag(hit_keys[1], index), 0), 4 + index);
    end
    wait_cycles(150);
    foreach (blocked[index]) begin
      check(entry_for(blocked[index]) == null || !entry_for(blocked[index]).read_sent,
            $sformatf("a miss of bank %0d sent its memory read with the queue full", bank));
    end
    occupancy = '0;
    occupancy[8 * bank +: 4] = 4'(MQ_DEPTH);
    check_reg(REG_MQ_OCCUPANCY, occupancy, 32'h0007_0F0F, $sformatf("MQ_OCCUPANCY with bank %0d full and misses waiting", bank));

    // entries free one at a time, and each waiting miss takes the next
    for (int index = 0; index < MQ_DEPTH; index++) begin
      complete_miss(full[index]);
      if (index < 3) wait_read_sent(blocked[index], 600, $sformatf("waiting miss %0d of bank %0d taking a freed entry", index, bank));
      wait_cycles(20);
    end
    release_all_holds();
    rsp_ready_percent = 100;
    wait_quiet();
    check_occupancy($sformatf("after bank %0d emptied", bank));
    check_counters($sformatf("after misses of bank %0d repeated", bank));
    entry_cap = 6;
  endtask

  // one sector, every operation behind a held fill, and an unknown code that no entry holds
  task automatic sector_chain(int bank);
    bit [47:0] x;
    int unknown;
    x = line(bank, fresh_key(bank) >> 1, random_tag(), $urandom_range(7, 0));
    unknown = $urandom_range(15, 4);
    entry_cap = MQ_DEPTH;
    hold(FOR_FILL, x);
    send(x, OP_READ);
    send(x, OP_WRITE);
    send(x, OP_PROBE);
    send(x, OP_READ);
    send(x, OP_INVALIDATE);
    send(x, OP_WRITE);
    send(x, OP_PROBE);
    send(x, unknown);
    wait_sent();
    wait_fill_sent(x, 400, "first of a sector chain");
    wait_answer(x, unknown, 40, "unknown code behind a sector chain");
    wait_cycles(40);
    check(sb.entries.size() == 7, $sformatf("bench: %0d entries behind a held fill, expected 7", sb.entries.size()));
    check(sb.requests.size() == 7, "a request of a sector chain answered before the fill of its first request");
    release_hold(FOR_FILL, x);
    wait_quiet();
    entry_cap = 6;
  endtask

  // All four ways fill pending, way w at sector (round + w) mod 8, in a fresh set of each bank.
  // A fifth line must wait until a tag update of its set completes and then take that way.
  task automatic way_waits();
    int keys[2];
    bit [47:0] lines[2][4];
    bit [47:0] fifth[2];
    int fifth_op[2];
    for (int round = 0; round < 8; round++) begin
      for (int bank = 0; bank < 2; bank++) begin
        keys[bank] = fresh_key(bank);
        for (int way = 0; way < 4; way++) begin
          lines[bank][way] = line(bank, keys[bank] >> 1, random_tag(), (round + way) % 8);
          hold(FOR_FILL, lines[bank][way]);
          send(lines[bank][way], (round + way + bank) % 3 == 0 ? OP_WRITE : OP_READ);
        end
      end
      wait_sent();
      wait_flights(FOR_FILL, 0, 4, "fills of four new lines in bank 0");
      wait_flights(FOR_FILL, 1, 4, "fills of four new lines in bank 1");
      for (int bank = 0; bank < 2; bank++) begin
        fifth[bank] = line(bank, keys[bank] >> 1, random_tag(), $urandom_range(7, 0));
        fifth_op[bank] = $urandom_range(1, 0);
        send(fifth[bank], fifth_op[bank]);
      end
      wait_sent();
      wait_cycles(60);
      check(sb.entries_of_kind(ENTRY_WAIT_WAY) == 2, "bench: the waits for a way were not predicted");
      for (int bank = 0; bank < 2; bank++) begin
        check(outstanding(fifth[bank], fifth_op[bank]), $sformatf("a miss in bank %0d went ahead with every way fill pending", bank));
      end
      if (round % 2 == 0) begin
        // one way's update frees it, the others stay pending
        for (int bank = 0; bank < 2; bank++) release_hold(FOR_FILL, lines[bank][(round / 2 + bank) % 4]);
        for (int bank = 0; bank < 2; bank++) wait_answer(fifth[bank], fifth_op[bank], 600, "a miss waiting for a way");
      end
      release_all_holds();
      wait_quiet();
    end
  endtask

  // A line with dirty sectors 1 and 3 is evicted by a read of line B, and requests right
  // behind the eviction meet its victim copy before the slot is registered. The drain read
  // of sector 1 and the memory write of sector 3 are held, so the slot stays busy.
  // variant 0: B sector 2 right behind (no dirty copy at that location), then B sector 1
  // variant 1: B sector 1 right behind (must wait for the drain read), then B sector 2
  // variant 2: the evicted line's sector 1 right behind (its memory read waits for the write), then its sector 2
  // variant 3: B sector 3 right behind, with B sector 0's memory read held, so that the drain read
  // of sector 3, which that fill needs, must go ahead of sector 1 and of the demand fill
  // With a slot given, held victims of the other bank keep the other slots busy, so that the
  // victim takes that one.
  task automatic victim_follow(int bank, int victim_way, int variant, int slot = -1);
    int key;
    bit [26:0] tags[4];
    bit [26:0] new_tag;
    bit [47:0] evicted_dirty;
    bit [47:0] evicted_late;
    bit [47:0] first;
    bit [47:0] second;
    bit [47:0] third;
    bit [47:0] free_fill;
    tag_slot victim;
    int reached;
    dirty_victim_set(bank, victim_way, 8'b0000_1010, key, tags);
    if (slot >= 0) leave_slot_free(bank, slot);

    new_tag = random_tag();
    evicted_dirty = line(bank, key >> 1, tags[victim_way], 1);
    evicted_late = line(bank, key >> 1, tags[victim_way], 3);
    first = line(bank, key >> 1, new_tag, 0);
    case (variant)
      0: begin
        second = line(bank, key >> 1, new_tag, 2);
        third = line(bank, key >> 1, new_tag, 1);
        free_fill = second;
      end
      1: begin
        second = line(bank, key >> 1, new_tag, 1);
        third = line(bank, key >> 1, new_tag, 2);
        free_fill = third;
      end
      2: begin
        second = evicted_dirty;
        third = line(bank, key >> 1, tags[victim_way], 2);
        free_fill = third;
      end
      default: begin
        second = evicted_late;
        second[47:21] = new_tag;
        third = line(bank, key >> 1, new_tag, 2);
        free_fill = third;
      end
    endcase
    if (variant == 3) begin
      hold(FOR_MEMORY_READ, first);
    end else begin
      hold(FOR_DRAIN_READ, evicted_dirty);
      hold(FOR_MEMORY_WRITE, evicted_late);
    end
    send(first, OP_READ);
    send(second, variant == 1 ? OP_WRITE : OP_READ);
    send(third, OP_READ);
    wait_sent();
    victim = slot_of(key);
    if (variant == 3) begin
      wait_fill_sent(second, 400, "a fill whose victim sector is not the lowest");
      release_all_holds();
    end
    wait_fill_sent(first, 400, "the evicting miss");
    wait_fill_sent(free_fill, 400, "a fill with no dirty victim copy at its location");
    wait_cycles(40);
    release_all_holds();
    wait_quiet();
    if (slot >= 0) begin
      reached = check_slot(victim, slot, "a victim followed by a fill that needs its sector 3");
      $display("queues: bank %0d, a victim followed by a fill that needs its sector 3 in slot %0d", bank, reached);
    end
  endtask

  // Line A, dirty in sector 2 only, is evicted by a write of line B sector 0, and the drain read
  // of A's sector 2 is held. B sector 1 is read so that the way stays in use after the
  // invalidate. Once B sector 0 is dirty, an invalidate of it makes a one-sector
  // victim, and a read of B sector 2 right behind it must still wait for A's copy of that location.
  task automatic invalidate_then_location(int bank, int victim_way);
    int key;
    bit [26:0] tags[4];
    bit [26:0] new_tag;
    bit [47:0] held_copy;
    bit [47:0] written;
    bit [47:0] follower;
    dirty_victim_set(bank, victim_way, 8'b0000_0100, key, tags);
    new_tag = random_tag();
    held_copy = line(bank, key >> 1, tags[victim_way], 2);
    written = line(bank, key >> 1, new_tag, 0);
    follower = line(bank, key >> 1, new_tag, 2);
    hold(FOR_DRAIN_READ, held_copy);
    send(written, OP_WRITE);
    send(line(bank, key >> 1, new_tag, 1), OP_READ);
    wait_sent();
    wait_answer(written, OP_WRITE, 600, "a write that evicts a dirty line");
    wait_answer(line(bank, key >> 1, new_tag, 1), OP_READ, 600, "a read of the new line");
    wait_flights(FOR_DRAIN_READ, bank, 1, "drain read of the evicted sector");

    hold(FOR_MEMORY_WRITE, written);
    send(written, OP_INVALIDATE);
    send(follower, OP_READ);
    wait_sent();
    wait_read_sent(follower, 400, "a read behind an invalidate");
    wait_cycles(60);
    check(entry_for(follower) != null && !entry_for(follower).fill_sent,
          "a fill went ahead of the drain read of an older victim at its location");
    check(outstanding(written, OP_INVALIDATE), "an invalidate of a dirty sector answered before its memory write");
    release_hold(FOR_DRAIN_READ, held_copy);
    wait_fill_sent(follower, 400, "a fill after the drain read of its location");
    release_all_holds();
    wait_quiet();
  endtask

  // Eight dirty sectors of one line are invalidated four at a time with their memory writes held.
  // Each invalidate answers only once its own sector's write has completed.
  task automatic invalidate_each_sector(int bank);
    bit [47:0] base;
    int order[8];
    base = line(bank, fresh_key(bank) >> 1, random_tag(), 0);
    for (int sector = 0; sector < 8; sector++) begin
      order[sector] = sector;
      send(base | (48'(sector) << 7), OP_WRITE);
    end
    wait_quiet();
    order.shuffle();
    for (int group = 0; group < 2; group++) begin
      for (int index = 4 * group; index < 4 * group + 4; index++) begin
        hold(FOR_MEMORY_WRITE, base | (48'(order[index]) << 7));
        send(base | (48'(order[index]) << 7), OP_INVALIDATE);
      end
      wait_sent();
      wait_cycles(80);
      for (int index = 4 * group; index < 4 * group + 4; index++) begin
        for (int other = index; other < 4 * group + 4; other++) begin
          check(outstanding(base | (48'(order[other]) << 7), OP_INVALIDATE),
                $sformatf("an invalidate of dirty sector %0d answered before its memory write", order[other]));
        end
        release_hold(FOR_MEMORY_WRITE, base | (48'(order[index]) << 7));
        wait_answer(base | (48'(order[index]) << 7), OP_INVALIDATE, 400,
                    $sformatf("an invalidate of sector %0d after its memory write", order[index]));
      end
      wait_quiet();
    end
  endtask

  // A miss to sector 3 of another set is held before its memory read completes, and a later
  // miss of the same bank evicts a line dirty in sectors 1 and 3. No fill waits on the victim,
  // so nothing is drained ahead of the demand fill.
  task automatic drain_unneeded(int bank, int victim_way);
    int key;
    bit [26:0] tags[4];
    bit [47:0] elsewhere;
    bit [47:0] evicting;
    dirty_victim_set(bank, victim_way, 8'b0000_1010, key, tags);
    elsewhere = line(bank, fresh_key(bank) >> 1, random_tag(), 3);
    evicting = line(bank, key >> 1, random_tag(), 0);
    hold(FOR_MEMORY_READ, elsewhere);
    hold(FOR_MEMORY_READ, evicting);
    hold(FOR_DRAIN_READ, line(bank, key >> 1, tags[victim_way], 3));
    send(elsewhere, OP_READ);
    wait_sent();
    wait_read_sent(elsewhere, 400, "a miss held at its memory read");
    send(evicting, OP_READ);
    wait_sent();
    wait_read_sent(evicting, 400, "a miss that evicts a dirty line");
    wait_cycles(60);
    check(flights_of(FOR_DRAIN_READ, bank) == 0, "a victim sector was drained ahead of the demand fill with no fill waiting on it");
    release_all_holds();
    wait_quiet();
  endtask

  // the sector of a line whose memory write is in flight
  function int flight_writing(bit [47:0] address);
    foreach (sb.mc_flight[tag]) begin
      if (sb.mc_flight[tag].purpose == FOR_MEMORY_WRITE && !sb.mc_flight[tag].stale
          && sb.mc_flight[tag].sector_address[40:3] == address[47:10]) return int'(sb.mc_flight[tag].sector_address[2:0]);
    end
    return -1;
  endfunction

  task automatic wait_writing(bit [47:0] address, int limit, output int sector);
    int waited;
    waited = 0;
    sector = flight_writing(address);
    while (sector < 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        sb.error($sformatf("no memory write of line %h was sent within %0d cycles", address, limit));
        return;
      end
      sector = flight_writing(address);
    end
  endtask

  // An evicted line dirty in all eight sectors, its memory writes held. With readers 0, a read
  // or write of each sector must wait for that sector's write before its memory read. Otherwise
  // probes and invalidates of the sectors wait and then respond miss; readers 1 puts probes on
  // the even sectors, readers 2 on the odd ones.
  task automatic drain_all_sectors(int bank, int victim_way, int readers);
    int key;
    bit [26:0] tags[4];
    bit [47:0] evicted;
    int order[8];
    int ops[8];
    int sector;
    bit [7:0] written;
    dirty_victim_set(bank, victim_way, 8'hFF, key, tags);
    for (int sector = 0; sector < 8; sector++) hold(FOR_MEMORY_WRITE, line(bank, key >> 1, tags[victim_way], sector));
    entry_cap = MQ_DEPTH;
    send(line(bank, key >> 1, random_tag(), $urandom_range(7, 0)), OP_READ);
    wait_answered();
    order = '{5, 2, 7, 0, 3, 6, 1, 4};
    foreach (order[index]) begin
      if (readers == 0) ops[order[index]] = index % 2 == 0 ? OP_READ : OP_WRITE;
      else ops[order[index]] = (order[index] + readers) % 2 == 1 ? OP_PROBE : OP_INVALIDATE;
      send(line(bank, key >> 1, tags[victim_way], order[index]), ops[order[index]]);
    end
    wait_sent();
    wait_cycles(100);

    // the slot writes one sector at a time: let each write complete in turn
    written = '0;
    for (int step = 0; step < 8; step++) begin
      wait_writing(line(bank, key >> 1, tags[victim_way], 0), 400, sector);
      if (sector < 0) break;
      for (int other = 0; other < 8; other++) begin
        evicted = line(bank, key >> 1, tags[victim_way], other);
        if (written[other]) continue;
        if (readers == 0) check(entry_for(evicted) != null && !entry_for(evicted).read_sent,
                                $sformatf("a read of sector %0d went ahead of its memory write", other));
        else check(outstanding(evicted, ops[other]), $sformatf("op %0d of sector %0d answered before its memory write", ops[other], other));
      end
      evicted = line(bank, key >> 1, tags[victim_way], sector);
      release_hold(FOR_MEMORY_WRITE, evicted);
      written[sector] = 1'b1;
      if (readers == 0) wait_read_sent(evicted, 300, $sformatf("a read of sector %0d after its memory write", sector));
      else wait_answer(evicted, ops[sector], 300, $sformatf("sector %0d after its memory write", sector));
    end
    check(written == 8'hFF, $sformatf("memory writes of sectors %b were not sent", ~written));
    release_all_holds();
    wait_quiet();
    entry_cap = 6;
  endtask

  // A probe and an invalidate wait for the memory writes of an evicted line's sectors, and
  // the set takes a single-bit or a double-bit error meanwhile. Each repeats its lookup once
  // its write completes: after a double-bit error both respond status 1 and both count, after
  // a single-bit error the first corrects and scrubs the set and the second finds it clean.
  task automatic drain_wait_error(int bank, bit two);
    int key;
    bit [26:0] tags[4];
    int way;
    set_data_t data;
    bit [31:0] value;
    bit [47:0] probed;
    bit [47:0] invalidated;
    dirty_victim_set(bank, 1, 8'b0010_0100, key, tags);
    probed = line(bank, key >> 1, tags[1], 5);
    invalidated = line(bank, key >> 1, tags[1], 2);
    hold(FOR_MEMORY_WRITE, invalidated);
    hold(FOR_MEMORY_WRITE, probed);
    send(line(bank, key >> 1, random_tag(), 0), OP_READ);
    wait_answered();
    send(probed, OP_PROBE);
    send(invalidated, OP_INVALIDATE);
    wait_sent();
    wait_cycles(60);

    // a read hit on the LRU way writes the set back with the flips
    if (two) value = 32'h8003_0000 | 32'($urandom_range(86, 0)) | (32'($urandom_range(174, 87)) << 8);
    else value = 32'h8001_0000 | 32'($urandom_range(183, 0));
    write_reg(REG_ECC_INJECT, value);
    inject_written = value & 32'h7FFF_FFFF;
    sb.inject_armed = 1'b1;
    sb.inject_mask = '0;
    sb.inject_mask[value[7:0]] = 1'b1;
    if (two) sb.inject_mask[value[15:8]] = 1'b1;
    data = sb.set_of(key);
    way = lru_order(lru_of(data), 0);
    send(line(bank, key >> 1, way_tag(data, way), valid_sector(data, way)), OP_READ);
    wait_cycles(60);
    check(!sb.inject_armed, "bench: the injection found no write-back");
    check(outstanding(probed, OP_PROBE) && outstanding(invalidated, OP_INVALIDATE),
          "a probe or invalidate answered before the memory write of its sector");

    // one write at a time, each followed by the repeated lookup that it releases
    release_hold(FOR_MEMORY_WRITE, invalidated);
    wait_answer(invalidated, OP_INVALIDATE, 400, "an invalidate after its memory write");
    check(outstanding(probed, OP_PROBE), "a probe answered before the memory write of its sector");
    check_counters($sformatf("after an invalidate waited for a memory write in bank %0d", bank));
    release_all_holds();
    wait_quiet();
    check_counters($sformatf("after a probe waited for a memory write in bank %0d", bank));
  endtask

  // read misses of fresh sets of the bank, each held before its memory read completes
  task automatic held_misses(int bank, int count, ref bit [47:0] misses[$]);
    for (int index = 0; index < count; index++) begin
      misses.push_back(line(bank, fresh_key(bank) >> 1, random_tag(), index % 8));
      hold(FOR_MEMORY_READ, misses[$]);
      send(misses[$], OP_READ);
    end
    wait_sent();
    wait_flights(FOR_MEMORY_READ, bank, count, "misses held at their memory reads");
  endtask

  // Targets of the directed queue cases. The interface leaves free which entry and which
  // victim slot a request takes, so a case that needs a given one first occupies all the
  // others. Entries show in the command tags of their memory reads, slots in those of their
  // drain reads.

  // where the held miss that occupies the entry stands in the list, or -1
  function int miss_in_entry(int bank, int entry, bit [47:0] misses[$]);
    foreach (misses[index]) begin
      if (entry_for(misses[index]) != null && entry_for(misses[index]).hardware_tag == ((bank << 4) | entry)) return index;
    end
    return -1;
  endfunction

  // With every entry of the bank held, let the miss in the given entry finish, so that the
  // next request of the bank that needs an entry can only take that one
  task automatic free_entry(int bank, int entry, ref bit [47:0] misses[$]);
    int index;
    bit [47:0] address;
    index = miss_in_entry(bank, entry, misses);
    if (index < 0) stop_run($sformatf("bench: no held miss occupies entry %0d of bank %0d", entry, bank));
    address = misses[index];
    misses.delete(index);
    release_hold(FOR_MEMORY_READ, address);
    wait_answer(address, OP_READ, 600, $sformatf("a held miss that frees entry %0d of bank %0d", entry, bank));
  endtask

  task automatic release_misses(ref bit [47:0] misses[$]);
    foreach (misses[index]) release_hold(FOR_MEMORY_READ, misses[index]);
    foreach (misses[index]) wait_answer(misses[index], OP_READ, 600, "a held miss let go");
    misses.delete();
  endtask

  // the victim slot that holds dirty sectors of the set, as the model follows it
  function tag_slot slot_of(int key);
    foreach (sb.slots[index]) begin
      if (!sb.slots[index].freed && sb.slots[index].set_key == key) return sb.slots[index];
    end
    return null;
  endfunction

  // One-sector victims of the other bank, their memory writes held, take every victim slot,
  // and the one in the given slot is let go. The next victim can then only take that slot,
  // and the other three stay busy until the holds are released.
  task automatic leave_slot_free(int bank, int slot);
    bit [47:0] holders[$];
    tag_slot held_slot;
    int index;
    for (int count = 0; count < SLOT_COUNT; count++) begin
      holders.push_back(line(1 - bank, fresh_key(1 - bank) >> 1, random_tag(), $urandom_range(7, 0)));
      send(holders[count], OP_WRITE);
    end
    wait_quiet();
    foreach (holders[position]) begin
      hold(FOR_MEMORY_WRITE, holders[position]);
      send(holders[position], OP_INVALIDATE);
    end
    wait_sent();
    wait_flights(FOR_MEMORY_WRITE, 1 - bank, SLOT_COUNT, "memory writes of one-sector victims in every slot");
    index = -1;
    foreach (holders[position]) begin
      held_slot = slot_of(set_key_of(holders[position]));
      if (held_slot != null && held_slot.hardware_index == slot) index = position;
    end
    if (index < 0) stop_run($sformatf("bench: no held victim occupies slot %0d", slot));
    release_hold(FOR_MEMORY_WRITE, holders[index]);
    wait_answer(holders[index], OP_INVALIDATE, 600, $sformatf("a one-sector victim that frees slot %0d", slot));
  endtask

  // the entry or slot that a case reached, checked against its target, or -1 if no command showed it
  function int check_entry(bit [47:0] address, int entry, string what);
    tag_entry found;
    int taken;
    found = entry_for(address);
    taken = found != null && found.hardware_tag >= 0 ? found.hardware_tag & 15 : -1;
    check(taken == entry, $sformatf("bench: %s took entry %0d of bank %0d, not entry %0d", what, taken, bank_of(address), entry));
    return taken;
  endfunction

  function int check_slot(tag_slot found, int slot, string what);
    int taken;
    taken = found != null ? found.hardware_index : -1;
    check(taken == slot, $sformatf("bench: %s took victim slot %0d, not slot %0d", what, taken, slot));
    return taken;
  endfunction

  // Held misses of other sets take every entry of the bank, and invalidates of four dirty
  // sectors of one line, sector 5 first, take the given entries in turn as each is freed.
  // No command shows an invalidate's entry, but every other entry holds a miss whose memory
  // read showed its own. Each invalidate answers only once its own sector's memory write
  // has completed.
  task automatic invalidates_behind_misses(int bank, int targets[4]);
    bit [47:0] base;
    bit [47:0] misses[$];
    bit [47:0] target;
    int order[4];
    base = line(bank, fresh_key(bank) >> 1, random_tag(), 0);
    order = '{5, 2, 7, 0};
    foreach (order[index]) send(base | (48'(order[index]) << 7), OP_WRITE);
    wait_quiet();
    entry_cap = MQ_DEPTH;
    held_misses(bank, MQ_DEPTH, misses);
    foreach (order[index]) begin
      target = base | (48'(order[index]) << 7);
      free_entry(bank, targets[index], misses);
      hold(FOR_MEMORY_WRITE, target);
      send(target, OP_INVALIDATE);
      wait_sent();
      wait_flights(FOR_MEMORY_WRITE, bank, index + 1, "memory writes of invalidated sectors");
    end
    check_occupancy($sformatf("with invalidates in the freed entries of bank %0d", bank));
    $display("queues: bank %0d, invalidates of sectors 5, 2, 7 and 0 in entries %0d, %0d, %0d and %0d, every other entry held",
             bank, targets[0], targets[1], targets[2], targets[3]);
    wait_cycles(60);
    foreach (order[index]) begin
      for (int other = index; other < 4; other++) begin
        target = base | (48'(order[other]) << 7);
        check(outstanding(target, OP_INVALIDATE),
              $sformatf("an invalidate of dirty sector %0d behind held misses answered before its memory write", order[other]));
      end
      target = base | (48'(order[index]) << 7);
      release_hold(FOR_MEMORY_WRITE, target);
      wait_answer(target, OP_INVALIDATE, 400, $sformatf("an invalidate of sector %0d behind held misses", order[index]));
    end
    release_all_holds();
    wait_quiet();
    entry_cap = 6;
  endtask

  // A miss in the given entry evicts a line dirty in sector 2 into the given victim slot
  // and waits for that copy to be read out; its fill completion is then held. Once the
  // slot has freed, another line dirty in sector 2 takes the same slot, evicted by a miss
  // whose memory read is held. No fill waits on the new victim, so nothing of it may be
  // drained ahead of its demand fill. Held victims of the other bank keep the other slots
  // busy throughout, and held misses of other sets the other entries until the first miss
  // has its entry.
  task automatic slot_reused(int bank, int entry, int slot);
    int keys[2];
    bit [26:0] tags[4];
    bit [47:0] misses[$];
    bit [47:0] waiting;
    bit [47:0] evicting;
    tag_slot first_victim;
    tag_slot second_victim;
    int reached[3];
    int waited;
    dirty_victim_set(bank, 1, 8'b0000_0100, keys[0], tags);
    dirty_victim_set(bank, 2, 8'b0000_0100, keys[1], tags);
    leave_slot_free(bank, slot);
    entry_cap = MQ_DEPTH;
    held_misses(bank, MQ_DEPTH, misses);
    free_entry(bank, entry, misses);

    waiting = line(bank, keys[0] >> 1, random_tag(), 2);
    hold(FOR_FILL, waiting);
    send(waiting, OP_READ);
    wait_sent();
    first_victim = slot_of(keys[0]);
    wait_read_sent(waiting, 400, "a miss that evicts a line dirty in sector 2");
    reached[0] = check_entry(waiting, entry, "a miss that evicts a line dirty in sector 2");
    release_misses(misses);
    wait_fill_sent(waiting, 600, "a fill after its own victim sector was read out");
    reached[1] = check_slot(first_victim, slot, "the victim of a waiting fill");
    waited = 0;
    while (sb.busy_slots() > SLOT_COUNT - 1) begin
      @(posedge clk);
      if (++waited > 600) begin
        sb.error("the victim of a waiting fill was not written to memory");
        break;
      end
    end
    wait_cycles(20);

    evicting = line(bank, keys[1] >> 1, random_tag(), 0);
    hold(FOR_MEMORY_READ, evicting);
    send(evicting, OP_READ);
    wait_sent();
    second_victim = slot_of(keys[1]);
    wait_read_sent(evicting, 400, "a miss that evicts into a reused victim slot");
    wait_cycles(60);
    check(flights_of(FOR_DRAIN_READ, bank) == 0, "a reused victim slot drained ahead of its demand fill with no fill waiting on it");
    release_all_holds();
    wait_quiet();
    reached[2] = check_slot(second_victim, slot, "a victim evicted after the slot freed");
    $display("queues: bank %0d, a waiting fill in entry %0d, its victim in slot %0d and the next victim in slot %0d",
             bank, reached[0], reached[1], reached[2]);
    entry_cap = 6;
  endtask

  // A line dirty in sectors 0 and 3 is evicted into the given victim slot by a read of line B
  // sector 1, whose memory read is held, so that the demand fill waits. A read of B sector 0
  // in the given entry must then have the victim's sector 0 read out ahead of the demand fill.
  // Held victims of the other bank keep the other slots busy and held misses of other sets the
  // other entries. The evicting miss takes the entry below the given one.
  task automatic needed_behind(int bank, int victim_way, int entry, int slot);
    bit [47:0] misses[$];
    int key;
    bit [26:0] tags[4];
    bit [26:0] new_tag;
    bit [47:0] evicting;
    bit [47:0] needing;
    tag_slot victim;
    int reached[2];
    dirty_victim_set(bank, victim_way, 8'b0000_1001, key, tags);
    leave_slot_free(bank, slot);
    entry_cap = MQ_DEPTH;
    held_misses(bank, MQ_DEPTH, misses);
    free_entry(bank, (entry + MQ_DEPTH - 1) % MQ_DEPTH, misses);

    new_tag = random_tag();
    evicting = line(bank, key >> 1, new_tag, 1);
    needing = line(bank, key >> 1, new_tag, 0);
    hold(FOR_MEMORY_READ, evicting);
    send(evicting, OP_READ);
    wait_sent();
    victim = slot_of(key);
    wait_read_sent(evicting, 400, "a miss that evicts a line dirty in sectors 0 and 3");
    free_entry(bank, entry, misses);
    send(needing, OP_READ);
    wait_sent();
    wait_read_sent(needing, 400, "a read whose fill needs a victim sector");
    reached[0] = check_entry(needing, entry, "a read whose fill needs a victim sector");
    wait_fill_sent(needing, 400, "a fill whose victim sector must be read out ahead of the demand fill");
    reached[1] = check_slot(victim, slot, "a victim whose sector a fill needs");
    $display("queues: bank %0d, a fill in entry %0d needs a sector of the victim in slot %0d", bank, reached[0], reached[1]);
    release_all_holds();
    wait_quiet();
    entry_cap = 6;
  endtask

  // A line dirty in sectors 1, 3 and 5 is evicted, and after the demand fill its slot
  // drains sector 1, whose drain read is held. A read of the new line's sector 5 then
  // waits on the victim's copy there. Its memory read completes, so sector 5 must be
  // read out next, ahead of sector 3.
  task automatic needed_after_fill(int bank, int victim_way);
    int key;
    bit [26:0] tags[4];
    bit [26:0] new_tag;
    bit [47:0] lowest;
    bit [47:0] evicting;
    bit [47:0] needing;
    int waited;
    dirty_victim_set(bank, victim_way, 8'b0010_1010, key, tags);
    new_tag = random_tag();
    lowest = line(bank, key >> 1, tags[victim_way], 1);
    evicting = line(bank, key >> 1, new_tag, 0);
    needing = line(bank, key >> 1, new_tag, 5);
    hold(FOR_DRAIN_READ, lowest);
    send(evicting, OP_READ);
    wait_sent();
    wait_answer(evicting, OP_READ, 600, "a miss that evicts a line dirty in three sectors");
    wait_flights(FOR_DRAIN_READ, bank, 1, "drain read of the lowest dirty sector after the demand fill");

    send(needing, OP_READ);
    wait_sent();
    waited = 0;
    while (entry_for(needing) != null && !entry_for(needing).read_done) begin
      @(posedge clk);
      if (++waited > 600) begin
        sb.error($sformatf("the memory read of %h did not complete", needing));
        break;
      end
    end
    wait_cycles(40);
    check(entry_for(needing) != null && !entry_for(needing).fill_sent, "a fill went ahead of the drain read of its victim sector");
    release_hold(FOR_DRAIN_READ, lowest);
    wait_fill_sent(needing, 400, "a fill whose victim sector waited behind a held drain read");
    release_all_holds();
    wait_quiet();
  endtask

  // A victim slot held by an evicted line whose miss has completed, with the memory write of
  // the line's dirty sector 1 held. When that write completes, the slot frees and no pass of
  // either bank starts with it.
  task automatic hold_slot_by_eviction(int bank, output bit [47:0] held);
    int key;
    int way;
    bit [26:0] tags[4];
    bit [47:0] evicting;
    way = $urandom_range(3, 0);
    dirty_victim_set(bank, way, 8'b0000_0010, key, tags);
    evicting = line(bank, key >> 1, random_tag(), 0);
    held = line(bank, key >> 1, tags[way], 1);
    hold(FOR_MEMORY_WRITE, held);
    send(evicting, OP_READ);
    wait_sent();
    wait_answer(evicting, OP_READ, 600, "a miss whose victim keeps its slot");
    wait_flights(FOR_MEMORY_WRITE, bank, 1, "the held memory write of an evicted line");
  endtask

  // one-sector victims of the bank, their memory writes held, take every slot still free
  task automatic hold_free_slots(int bank, ref bit [47:0] holders[$]);
    int count;
    count = SLOT_COUNT - sb.busy_slots();
    for (int index = 0; index < count; index++) begin
      holders.push_back(line(bank, fresh_key(bank) >> 1, random_tag(), $urandom_range(7, 0)));
      send(holders[$], OP_WRITE);
    end
    wait_answered();
    foreach (holders[index]) begin
      hold(FOR_MEMORY_WRITE, holders[index]);
      send(holders[index], OP_INVALIDATE);
    end
    wait_sent();
    wait_cycles(60);
    check(sb.busy_slots() == SLOT_COUNT, $sformatf("bench: %0d victim slots busy, expected all", sb.busy_slots()));
  endtask

  // Misses of both banks that would evict a line dirty in the sector they read wait for a
  // victim slot, and one slot frees. Their repeated lookups meet at stage 5 in one cycle and
  // bank 0 takes the slot, also when bank 1's miss is the older. The memory writes of both
  // victims are held, so bank 1's miss waits until the holds are let go, and then drains and
  // responds as usual.
  task automatic slot_race(bit bank1_first);
    int keys[2];
    int way;
    bit [26:0] tags[4];
    bit [47:0] misses[2];
    bit [47:0] released;
    bit [47:0] holders[$];
    int waited;
    for (int bank = 0; bank < 2; bank++) begin
      way = $urandom_range(3, 0);
      dirty_victim_set(bank, way, 8'b0000_0001, keys[bank], tags);
      misses[bank] = line(bank, keys[bank] >> 1, random_tag(), 0);
      hold(FOR_MEMORY_WRITE, line(bank, keys[bank] >> 1, tags[way], 0));
    end
    hold_slot_by_eviction(int'(bank1_first), released);
    hold_free_slots(1, holders);

    send(misses[int'(bank1_first)], OP_READ);
    send(misses[1 - int'(bank1_first)], OP_READ);
    wait_sent();
    wait_cycles(40);
    for (int bank = 0; bank < 2; bank++) begin
      check(entry_for(misses[bank]) != null && entry_for(misses[bank]).kind == ENTRY_WAIT_SLOT,
            $sformatf("bench: the miss of bank %0d does not wait for a victim slot", bank));
    end

    release_hold(FOR_MEMORY_WRITE, released);
    waited = 0;
    while (slot_of(keys[0]) == null || slot_of(keys[0]).read_sent == 0) begin
      @(posedge clk);
      if (++waited > 600) begin
        sb.error("bank 0's victim was not drained after a victim slot freed");
        break;
      end
    end
    wait_cycles(60);
    check(slot_of(keys[1]) == null && outstanding(misses[1], OP_READ),
          "bank 1's miss went ahead with every victim slot busy after bank 0 took the free one");
    release_all_holds();
    wait_quiet();
    if (bank1_first) $display("queues: bank 0 took the last free victim slot from an older bank 1 miss");
    else $display("queues: bank 0 took the last free victim slot from a younger bank 1 miss");
  endtask

  // Bank 1's miss waits for a victim slot while bank 0's queue is full of held misses. One slot
  // frees, and a new bank 0 miss that would also evict a dirty line is offered a given number of
  // cycles after that memory write completes. Over the sweep it reaches stage 5 with bank 1's
  // repeated lookup. Bank 0's pass is cancelled for want of an entry but keeps the slot from
  // bank 1 in that cycle, so bank 1's miss waits and repeats its lookup once more, which shows as
  // a later drain read of its victim. Both misses then complete.
  task automatic slot_race_cancelled();
    int keys[2];
    bit [26:0] tags[4];
    bit [47:0] misses[2];
    bit [47:0] released;
    bit [47:0] holders[$];
    bit [47:0] full[$];
    longint drained_after[$];
    longint earliest;
    longint latest;
    int waited;
    for (int delay = 0; delay <= 5; delay++) begin
      for (int bank = 0; bank < 2; bank++) begin
        dirty_victim_set(bank, $urandom_range(3, 0), 8'b0000_0001, keys[bank], tags);
        misses[bank] = line(bank, keys[bank] >> 1, random_tag(), 0);
      end
      hold_slot_by_eviction(delay % 2, released);
      holders.delete();
      hold_free_slots(1, holders);
      entry_cap = MQ_DEPTH + 4;
      full.delete();
      held_misses(0, MQ_DEPTH, full);
      send(misses[1], OP_READ);
      wait_sent();
      wait_cycles(40);
      check(entry_for(misses[1]) != null && entry_for(misses[1]).kind == ENTRY_WAIT_SLOT,
            "bench: the miss of bank 1 does not wait for a victim slot");

      write_trigger_delay = delay;
      send(misses[0], OP_READ);
      release_hold(FOR_MEMORY_WRITE, released);
      wait_sent();
      waited = 0;
      while (slot_of(keys[1]) == null || slot_of(keys[1]).read_sent == 0) begin
        @(posedge clk);
        if (++waited > 600) stop_run("bank 1's victim was not drained after a victim slot freed");
      end
      drained_after.push_back(last_drain_read_at - write_done_at);
      check(outstanding(misses[0], OP_READ), "bench: the bank 0 miss answered with its queue full");
      release_misses(full);
      release_all_holds();
      wait_quiet();
      entry_cap = 6;
    end
    earliest = drained_after[0];
    latest = drained_after[0];
    foreach (drained_after[index]) begin
      if (drained_after[index] < earliest) earliest = drained_after[index];
      if (drained_after[index] > latest) latest = drained_after[index];
    end
    check(latest - earliest >= 3, $sformatf("bank 1's miss never repeated its lookup after a cancelled bank 0 pass refused it the slot (drain reads %s cycles after the slot freed)",
                                            list_text(drained_after)));
    $display("queues: bank 1's victim drained %s cycles after the slot freed, with a bank 0 miss offered 0 to 5 cycles after it",
             list_text(drained_after));
  endtask

  // Line A, dirty in sector 0, is evicted from way 0 of a fresh bank 0 set by a write of line E,
  // and its memory write is held. A read hit on line B in way 1 and sector misses of lines C and
  // D, their memory reads held, leave the LRU bits at way 0 and ways 2 and 3 fill pending, and
  // held victims of bank 1 take the other slots. A write miss N of a new line waits at the port
  // while CONFIG.accept is 0, and A's memory write completes a given number of cycles from N's
  // acceptance, before, in or after N's lookup. Way 0 is eligible only once that write has
  // completed, and way 1 would need a slot, so N must fill way 0 at every offset.
  task automatic slot_frees_around_lookup();
    int key;
    bit [26:0] tags[4];
    bit [47:0] evicted;
    bit [47:0] reads[2];
    bit [47:0] holders[$];
    bit [47:0] probe;
    bit [47:0] miss;
    set_data_t data;
    int open_edge;
    int write_tag;
    int accepted_edge;
    int completed_edge;
    int id;
    int fill_way;
    int drained_way;
    int response_way;
    int waited;

    // the edge, counted from the axi_clk edge before a write of 1 to CONFIG, at which the port
    // takes a request waiting there
    probe = line(1, fresh_key(1) >> 1, random_tag(), 0);
    write_reg(REG_CONFIG, 32'h0);
    wait_cycles(8);
    accept_disabled = 1'b1;
    send(probe, OP_PROBE);
    waited = 0;
    while (!(mesh_req_valid && mesh_req_addr[47:7] == probe[47:7])) begin
      @(posedge clk);
      if (++waited > 100) stop_run("bench: a probe was not offered at the closed port");
    end
    accept_disabled = 1'b0;
    @(posedge axi_clk);
    drive_point();
    open_edge = -1;
    fork
      axi_write_skewed(REG_CONFIG, 32'h1, 4'hF, 0, 0, 0, "the write that opens the port");
      for (int edge_count = 1; open_edge < 0; edge_count++) begin
        @(posedge clk);
        if (mesh_req_valid && mesh_req_ready) open_edge = edge_count;
        if (edge_count > 200) stop_run("bench: the port did not open after a write of 1 to CONFIG");
      end
    join
    if (open_edge < 5) stop_run($sformatf("bench: the port opened at edge %0d, too soon to complete a write 3 cycles ahead", open_edge));
    wait_quiet();

    for (int offset = -3; offset <= 12; offset++) begin
      // A in way 0 with its memory write held, B dirty in way 1, C and D fill pending
      key = fresh_key(0);
      foreach (tags[way]) tags[way] = random_tag();
      fill_set(key, tags, 0, OP_WRITE);
      wait_quiet();
      evicted = line(0, key >> 1, tags[0], 0);
      hold(FOR_MEMORY_WRITE, evicted);
      send(line(0, key >> 1, random_tag(), 0), OP_WRITE);
      send(line(0, key >> 1, tags[1], 0), OP_READ);
      wait_answered();
      wait_flights(FOR_MEMORY_WRITE, 0, 1, "the held memory write of line A");
      holders.delete();
      hold_free_slots(1, holders);
      for (int index = 0; index < 2; index++) begin
        reads[index] = line(0, key >> 1, tags[index + 2], 1);
        hold(FOR_MEMORY_READ, reads[index]);
        send(reads[index], OP_READ);
      end
      wait_sent();
      wait_flights(FOR_MEMORY_READ, 0, 2, "the held memory reads of lines C and D");
      data = sb.set_of(key);
      check(lru_order(lru_of(data), 0) == 0 && way_pending(data, 2) && way_pending(data, 3) && sb.slot_undrained_way(key, 0),
            "bench: the set does not have its LRU way draining and ways 2 and 3 fill pending");
      write_tag = -1;
      foreach (sb.mc_flight[tag]) begin
        if (sb.mc_flight[tag].purpose == FOR_MEMORY_WRITE && sb.mc_flight[tag].sector_address == sector_address_of(evicted)) write_tag = tag;
      end
      if (write_tag < 0) stop_run("bench: no memory write of line A in flight");

      // N at the closed port
      miss = line(0, key >> 1, random_tag(), 0);
      write_reg(REG_CONFIG, 32'h0);
      wait_cycles(8);
      accept_disabled = 1'b1;
      send(miss, OP_WRITE);
      waited = 0;
      while (!(mesh_req_valid && mesh_req_addr[47:7] == miss[47:7])) begin
        @(posedge clk);
        if (++waited > 100) stop_run("bench: the write miss was not offered at the closed port");
      end
      check(sb.busy_slots() == SLOT_COUNT, $sformatf("bench: %0d victim slots busy before the port opened, expected all", sb.busy_slots()));

      // The port opens and A's memory write completes at the given cycle from N's acceptance.
      // The scheduler holds back a completion for a set while a request to that set is at the
      // port, and a new request to a set whose slot has freed in the last 16 cycles, so A's
      // completion is driven here, a quarter cycle after an edge, and recorded at the next edge
      // like the scheduler's own.
      accept_disabled = 1'b0;
      accepted_edge = -1;
      completed_edge = -1;
      id = -1;
      fill_way = -1;
      drained_way = -1;
      response_way = -1;
      @(posedge axi_clk);
      drive_point();
      fork
        axi_write_skewed(REG_CONFIG, 32'h1, 4'hF, 0, 0, 0, "the write that opens the port");
        for (int edge_count = 1; response_way < 0; edge_count++) begin
          @(posedge clk);
          if (mesh_req_valid && mesh_req_ready) begin
            accepted_edge = edge_count;
            id = int'(mesh_req_id);
          end
          if (completed_edge < 0 && mc_cpl_valid && mc_cpl_ready && int'(mc_cpl_data[4:0]) == write_tag) completed_edge = edge_count;
          if (dc_cmd_valid && dc_cmd_ready && dc_cmd_data[26:16] == 11'(key)) begin
            if (dc_cmd_data[2:0] == DC_DRAIN_READ && dc_cmd_data[28:27] != 2'd0) drained_way = int'(dc_cmd_data[28:27]);
            if (dc_cmd_data[2:0] == DC_FILL && dc_cmd_data[58:32] == tag_of(miss)) fill_way = int'(dc_cmd_data[28:27]);
          end
          if (mesh_rsp_valid && mesh_rsp_ready && id >= 0 && int'(mesh_rsp_data[7:0]) == id) response_way = int'(mesh_rsp_data[10:9]);
          if (drained_way > 0 || fill_way > 0 || response_way > 0) begin
            stop_run($sformatf("a write miss took way %0d, not way 0, with the victim slot of way 0 freeing %0d cycles from its acceptance (%s)",
                               drained_way > 0 ? drained_way : fill_way > 0 ? fill_way : response_way, completed_edge - accepted_edge,
                               drained_way > 0 ? "drain read" : fill_way > 0 ? "fill" : "response"));
          end
          if (edge_count > 1000) stop_run($sformatf("bench: the write miss did not answer, with line A's memory write at offset %0d", offset));
          drive_point();
          if (edge_count + 1 == open_edge + offset) begin
            if (mc_cpl_valid) stop_run("bench: a memory completion was on the port in the cycle for line A's");
            mc_cpl_valid = 1'b1;
            mc_cpl_data = 16'(write_tag);
          end
        end
      join
      if (completed_edge - accepted_edge != offset) begin
        stop_run($sformatf("bench: the write miss was taken at edge %0d and line A's memory write completed at edge %0d, not at offset %0d",
                           accepted_edge, completed_edge, offset));
      end
      check(fill_way == 0, $sformatf("a write miss with its victim slot freeing at offset %0d sent no fill into way 0", offset));
      release_all_holds();
      wait_quiet();
    end
    $display("queues: a write miss to a set whose LRU way is still draining, that way's memory write completing 3 cycles before to 12 after the miss is taken: way 0 every time");
  endtask

  task automatic run_queues();
    // victim slots of the directed cases: each bank's two needed-sector cases take two, and
    // the banks all four between them
    int reused_slot[2];
    int needed_slot[2][2];
    reused_slot = '{1, 2};
    needed_slot = '{'{2, 3}, '{1, 0}};
    power_on();
    wait_ready();
    sector_chain(1);
    sector_chain(0);
    way_waits();
    for (int bank = 0; bank < 2; bank++) begin
      for (int way = 0; way < 4; way++) begin
        victim_follow(bank, way, 0);
        victim_follow(bank, way, 1);
      end
      victim_follow(bank, 2 * bank, 2);
      victim_follow(bank, 2 * bank + 1, 2);
      victim_follow(bank, 3 - bank, 3);
      for (int way = 0; way < 4; way++) invalidate_then_location(bank, way);
      invalidate_each_sector(bank);
      drain_all_sectors(bank, $urandom_range(3, 0), 0);
      drain_all_sectors(bank, $urandom_range(3, 0), 1);
      drain_all_sectors(bank, $urandom_range(3, 0), 2);
    end
    victim_follow(0, $urandom_range(3, 0), 3, 2);
    victim_follow(0, $urandom_range(3, 0), 3, 3);
    drain_unneeded(0, $urandom_range(3, 0));
    drain_unneeded(1, $urandom_range(3, 0));
    for (int bank = 0; bank < 2; bank++) begin
      invalidates_behind_misses(bank, '{6, 7, 8, 9});
      slot_reused(bank, 0, reused_slot[bank]);
      needed_behind(bank, $urandom_range(3, 0), 5, needed_slot[bank][0]);
      needed_behind(bank, $urandom_range(3, 0), 5, needed_slot[bank][1]);
      needed_after_fill(bank, $urandom_range(3, 0));
    end
    slot_race(1'b1);
    slot_race(1'b0);
    slot_race_cancelled();
    slot_frees_around_lookup();
    queue_limits(1);
    queue_limits(0);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // start

  initial begin
    sb = new();
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    sb.trace = trace;
    void'($urandom(seed));
    cycle = 0;
    checking = 1'b0;
    run_limit = 400000;
    last_progress = 0;
    reset_low_edges = 0;
    reset_high_edges = 0;
    bist_high_edges = 0;
    bist_low_edges = 0;
    axi_low_edges = 0;
    core_low_history = '0;
    core_low_axi_history = '0;
    axi_low_history = '0;
    core_release_at = 0;
    awaiting_ready = 1'b0;
    accept_disabled = 1'b0;
    random_traffic = 1'b0;
    workload_traffic = 1'b0;
    sweep_traffic = 1'b0;
    sweep_next = 0;
    entry_cap = 6;
    foreach (id_busy[index]) id_busy[index] = 1'b0;
    presented_id = 0;
    presented_measured = 1'b0;
    accepted_count = 0;
    last_accept_at = 0;
    directed_not_before = 0;
    write_trigger_delay = -1;
    write_done_at = 0;
    pool_sectors = 4;
    next_bank = 0;
    window_open = 1'b0;
    window_accepts = 0;
    window_misses = 0;
    rsp_ready_percent = 100;
    rsp_hold = 1'b0;
    dc_ready_percent = 100;
    mc_ready_percent = 100;
    dc_hold = 1'b0;
    dc_release_delay = -1;
    dc_release_at = 0;
    last_drain_read_at = 0;
    cpl_delay_min = 1;
    cpl_delay_max = 12;
    hold_all = 1'b0;
    dc_presented_tag = -1;
    mc_presented_tag = -1;
    previous_rsp_valid = 1'b0;
    previous_rsp_ready = 1'b0;
    previous_rsp_data = '0;
    previous_dc_valid = 1'b0;
    previous_dc_ready = 1'b0;
    previous_dc_data = '0;
    previous_mc_valid = 1'b0;
    previous_mc_ready = 1'b0;
    previous_mc_data = '0;
    dc_presented_at = 0;
    bist_start_at = 0;
    bist_done_at = 0;
    bist_counting = 1'b0;
    bist_cycles_max = 0;
    axi_busy = 1'b0;
    axi_abort = 1'b0;
    axi_in_reset = 1'b0;
    axi_write_done_at = 0;
    axi_address_taken = 1'b0;
    axi_data_taken = 1'b0;
    axi_read_taken = 1'b0;
    axi_previous_bvalid = 1'b0;
    axi_previous_bready = 1'b0;
    axi_previous_bresp = '0;
    axi_previous_rvalid = 1'b0;
    axi_previous_rready = 1'b0;
    axi_previous_rdata = '0;
    axi_previous_rresp = '0;
    ready_rose_at = 0;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    mbist_en = 1'b0;
    mbist_start = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mesh_req_valid = 1'b0;
    mesh_req_addr = '0;
    mesh_req_op = '0;
    mesh_req_id = '0;
    mesh_rsp_ready = 1'b0;
    dc_cmd_ready = 1'b0;
    dc_cpl_valid = 1'b0;
    dc_cpl_data = '0;
    mc_cmd_ready = 1'b0;
    mc_cpl_valid = 1'b0;
    mc_cpl_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;

    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "mbist": run_mbist();
      "misses": run_misses();
      "ecc": run_ecc();
      "backpressure": run_random(1'b1);
      "resets": run_resets();
      "random": run_random(1'b0);
      "registers": run_registers();
      "queues": run_queues();
      default: stop_run({"unknown test ", test});
    endcase
  end

endmodule

// March C- run of europa_tag's netlist, started by pin, with its result read over AXI4-Lite
`timescale 1ns / 1ps

module bist_gate_tb;
  import europa_tag_tb_pkg::*;

  // core clock period in ns: +period_ns=P sets it, and the 900 MHz grade's 1.111 is the default
  function automatic real core_period_arg();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.111;
    if (period <= 0.0) $fatal(1, "+period_ns=%f is not a positive period", period);
    return period;
  endfunction
  real CORE_PERIOD = core_period_arg();
  localparam int RESET_EDGES = 4;
  localparam int CLEAR_LIMIT_CYCLES = 1500;
  localparam int BIST_LIMIT_CYCLES = 12000;
  localparam int START_PULSE_CYCLES = 4;
  localparam int RESPONSE_LIMIT_CYCLES = 200;
  localparam int MISS_LIMIT_CYCLES = 400;
  localparam int AXI_LIMIT_CYCLES = 100;
  localparam int HIT_LATENCY_CYCLES = 7;

  `include "europa_tag_signals.svh"

  europa_tag dut (.*);

  // core clock, 900 MHz unless +period_ns sets another; axi_clk rises with every second clk edge
  initial begin
    $display("core clock period %0.3f ns", CORE_PERIOD);
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      clk = ~clk;
      if (clk) axi_clk = ~axi_clk;
    end
  end

  int cycle;

  always @(posedge clk) cycle++;

  // functional mode, in reset
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    mbist_en = 1'b0;
    mbist_start = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    idle_inputs();
  end

  int failures;
  int bist_cycles;

  task automatic fail(string message);
    $display("%t: %s", $realtime, message);
    failures++;
  endtask

  task automatic finish_run();
    if (failures != 0) begin
      $error("BIST GATE FAIL: %0d problems", failures);
    end else begin
      $display("BIST GATE PASS: March C- on all 16 macros in %0d core cycles (limit %0d), fail mask 0, a read and a hit served after BIST mode",
               bist_cycles, BIST_LIMIT_CYCLES);
    end
    $finish;
  endtask

  // Inputs change, and outputs are read, a quarter period after the clock edge
  task automatic drive_point();
    #(CORE_PERIOD / 4.0);
  endtask

  task automatic next_cycle();
    @(posedge clk);
    drive_point();
  endtask

  task automatic next_axi_cycle();
    @(posedge axi_clk);
    drive_point();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic wait_high(const ref logic signal, input int limit, output int waited);
    waited = 0;
    while (signal !== 1'b1 && waited < limit) begin
      next_cycle();
      waited++;
    end
  endtask

  // A handshake seen after one edge completes at the next
  task automatic read_reg(input bit [11:0] address, output logic [31:0] data);
    int waited;
    next_axi_cycle();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arready !== 1'b1 && waited < AXI_LIMIT_CYCLES) begin
      next_axi_cycle();
      waited++;
    end
    next_axi_cycle();
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_LIMIT_CYCLES) begin
      next_axi_cycle();
      waited++;
    end
    if (s_axi_rvalid !== 1'b1) begin
      fail($sformatf("register read of %h got no response in %0d axi_clk cycles", address, AXI_LIMIT_CYCLES));
      finish_run();
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00) fail($sformatf("register read of %h responded %b", address, s_axi_rresp));
    next_axi_cycle();
  endtask

  task automatic check_reg(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask, input string name);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
  endtask

  // Memory reads, fills and drain reads each get their completion, one channel at a time
  task automatic serve_completions();
    forever begin
      next_cycle();
      if (dc_cmd_valid === 1'b1 && dc_cmd_ready === 1'b1 && dc_cmd_data[2:0] inside {DC_FILL, DC_DRAIN_READ}) begin
        complete(1'b1, dc_cmd_data[7:3]);
      end else if (mc_cmd_valid === 1'b1 && mc_cmd_ready === 1'b1) begin
        complete(1'b0, mc_cmd_data[7:3]);
      end
    end
  endtask

  task automatic complete(bit dram_cache, bit [4:0] tag);
    next_cycle();
    if (dram_cache) begin
      dc_cpl_data = {11'd0, tag};
      dc_cpl_valid = 1'b1;
    end else begin
      mc_cpl_data = {11'd0, tag};
      mc_cpl_valid = 1'b1;
    end
    while ((dram_cache ? dc_cpl_ready : mc_cpl_ready) !== 1'b1) next_cycle();
    next_cycle();
    dc_cpl_valid = 1'b0;
    mc_cpl_valid = 1'b0;
  endtask

  // One request and its response
  task automatic request(input bit [47:0] address, input int op, input bit [7:0] id, input int limit,
                         output logic [23:0] response, output int latency);
    int waited;
    int accepted_at;
    next_cycle();
    mesh_req_addr = address;
    mesh_req_op = 4'(op);
    mesh_req_id = id;
    mesh_req_valid = 1'b1;
    wait_high(mesh_req_ready, limit, waited);
    if (mesh_req_ready !== 1'b1) begin
      fail($sformatf("request %h (op %0d) not accepted in %0d cycles", address, op, limit));
      finish_run();
    end
    next_cycle();
    accepted_at = cycle;
    mesh_req_valid = 1'b0;
    wait_high(mesh_rsp_valid, limit, waited);
    if (mesh_rsp_valid !== 1'b1) begin
      fail($sformatf("request %h (op %0d) got no response in %0d cycles", address, op, limit));
      finish_run();
    end
    response = mesh_rsp_data;
    latency = cycle + 1 - accepted_at;
    next_cycle();
  endtask

  task automatic check_response(logic [23:0] response, bit [7:0] id, bit hit, bit [1:0] state, string name);
    if (response[7:0] !== id || response[8] !== hit || response[12:11] !== state || response[14:13] !== STATUS_DONE
        || response[23:16] !== 8'd0) begin
      fail($sformatf("%s responded %h: id %h hit %b way %0d state %b status %0d, expected id %h hit %b state %b status 0",
                     name, response, response[7:0], response[8], response[10:9], response[12:11], response[14:13],
                     id, hit, state));
    end
  endtask

  function automatic string macro_list(logic [15:0] mask);
    string text;
    text = "";
    for (int macro = 0; macro < 16; macro++) begin
      if (mask[macro] !== 1'b0) text = {text, text == "" ? "" : " ", $sformatf("%0d", macro)};
    end
    return text;
  endfunction

  initial begin
    int waited;
    int start_at;
    int done_at;
    int latency;
    logic [31:0] value;
    logic [23:0] response;
    bit [47:0] address;

    $timeformat(-9, 3, " ns", 12);
    fork
      serve_completions();
    join_none

    // power-on: both resets together, the AXI4-Lite reset released first
    wait_cycles(12);
    axi_rst_n = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_high(mesh_req_ready, CLEAR_LIMIT_CYCLES, waited);
    if (mesh_req_ready !== 1'b1) begin
      fail($sformatf("mesh_req_ready not high %0d cycles after power-on", CLEAR_LIMIT_CYCLES));
      finish_run();
    end
    $display("%t: ready %0d cycles after power-on", $realtime, waited);
    check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");

    // BIST mode
    next_cycle();
    mbist_en = 1'b1;
    wait_cycles(RESET_EDGES + 4);
    if (mesh_req_ready !== 1'b0) fail($sformatf("mesh_req_ready is %b in BIST mode", mesh_req_ready));
    check_reg(REG_STATUS, 32'h2, 32'h2, "STATUS.bist_mode");

    // March C- started by the pin, counted from the first edge that sees it high
    next_cycle();
    mbist_start = 1'b1;
    start_at = cycle + 1;
    wait_cycles(START_PULSE_CYCLES);
    mbist_start = 1'b0;
    while (mbist_done !== 1'b1 && cycle - start_at < BIST_LIMIT_CYCLES) next_cycle();
    done_at = cycle;
    if (mbist_done !== 1'b1) begin
      fail($sformatf("mbist_done did not rise within %0d core cycles of the start", BIST_LIMIT_CYCLES));
      finish_run();
    end
    $display("%t: mbist_done after %0d core cycles", $realtime, done_at - start_at);
    if (mbist_fail !== 1'b0) fail($sformatf("mbist_fail is %b after the run", mbist_fail));

    // result registers
    check_reg(REG_MBIST_STATUS, 32'h2, 32'h7, "MBIST_STATUS");
    read_reg(REG_MBIST_FAIL, value);
    if (value[15:0] !== 16'h0) fail($sformatf("MBIST_FAIL reads %h (macros %s)", value[15:0], macro_list(value[15:0])));
    read_reg(REG_MBIST_CYCLES, value);
    bist_cycles = int'(value[15:0]);
    $display("%t: MBIST_CYCLES reads %0d", $realtime, bist_cycles);
    if ($isunknown(value[15:0]) || bist_cycles == 0 || bist_cycles > BIST_LIMIT_CYCLES) begin
      fail($sformatf("MBIST_CYCLES reads %h, the limit is %0d", value[15:0], BIST_LIMIT_CYCLES));
    end
    if (done_at - start_at < bist_cycles - 2 || done_at - start_at > bist_cycles + 8) begin
      fail($sformatf("MBIST_CYCLES %0d against %0d cycles counted from start to done", bist_cycles, done_at - start_at));
    end

    // functional mode again: the arrays are cleared before the mesh port is ready
    next_cycle();
    mbist_en = 1'b0;
    wait_high(mesh_req_ready, CLEAR_LIMIT_CYCLES, waited);
    if (mesh_req_ready !== 1'b1) begin
      fail($sformatf("mesh_req_ready not high %0d cycles after BIST mode ended", CLEAR_LIMIT_CYCLES));
      finish_run();
    end
    $display("%t: ready %0d cycles after BIST mode ended", $realtime, waited);
    if (mbist_done !== 1'b0) fail($sformatf("mbist_done is %b after BIST mode ended", mbist_done));

    // A probe reads the cleared set, a read fills the sector, and a second probe finds it clean
    address = make_address(1, 341, 27'h123_4567, 3);
    request(address, OP_PROBE, 8'h51, RESPONSE_LIMIT_CYCLES, response, latency);
    check_response(response, 8'h51, 1'b0, STATE_INVALID, "probe after BIST mode");
    request(address, OP_READ, 8'h52, MISS_LIMIT_CYCLES, response, latency);
    check_response(response, 8'h52, 1'b0, STATE_CLEAN, "read miss after BIST mode");
    $display("%t: read miss answered %0d cycles after acceptance", $realtime, latency);
    request(address, OP_PROBE, 8'h53, RESPONSE_LIMIT_CYCLES, response, latency);
    check_response(response, 8'h53, 1'b1, STATE_CLEAN, "probe of the filled sector");
    $display("%t: probe of the filled sector answered hit in %0d cycles", $realtime, latency);
    if (latency > HIT_LATENCY_CYCLES) fail($sformatf("the hit took %0d cycles, the limit is %0d", latency, HIT_LATENCY_CYCLES));

    finish_run();
  end

endmodule

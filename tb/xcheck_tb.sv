// No control output of europa_tag is unknown once reset has acted
`timescale 1ns / 1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 12;
  localparam int CLEAR_LIMIT_CYCLES = 1500;
  localparam int IDLE_CYCLES = 300;
  localparam int AXI_RESET_CYCLES = 20;
  localparam int CONTROL_COUNT = 13;

  logic clk;
  logic rst_n;
  logic axi_clk;
  logic axi_rst_n;

  logic        mesh_req_valid;
  logic        mesh_req_ready;
  logic [47:0] mesh_req_addr;
  logic [3:0]  mesh_req_op;
  logic [7:0]  mesh_req_id;
  logic        mesh_rsp_valid;
  logic        mesh_rsp_ready;
  logic [23:0] mesh_rsp_data;

  logic        dc_cmd_valid;
  logic        dc_cmd_ready;
  logic [63:0] dc_cmd_data;
  logic        dc_cpl_valid;
  logic        dc_cpl_ready;
  logic [15:0] dc_cpl_data;
  logic        mc_cmd_valid;
  logic        mc_cmd_ready;
  logic [63:0] mc_cmd_data;
  logic        mc_cpl_valid;
  logic        mc_cpl_ready;
  logic [15:0] mc_cpl_data;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        mbist_en;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_fail;
  logic        scan_mode;
  logic        scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  europa_tag dut (.*);

  // core clock period in ns: +period_ns=P sets it, and the 900 MHz grade's 1.111 is the default
  function automatic real core_period_arg();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.111;
    if (period <= 0.0) $fatal(1, "+period_ns=%f is not a positive period", period);
    return period;
  endfunction
  real core_period = core_period_arg();
  // the low phase takes the odd picosecond, as 0.556 and 0.555 ns at 900 MHz
  real low_phase = $ceil(core_period * 500.0) / 1000.0;
  real high_phase = core_period - low_phase;

  // core clock, 900 MHz unless +period_ns sets another; axi_clk rises with every second clk edge
  initial begin
    $display("core clock period %0.3f ns", core_period);
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #low_phase;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #high_phase;
      clk = 1'b0;
    end
  end

  // idle inputs
  initial begin
    mesh_req_valid = 1'b0;
    mesh_req_addr = '0;
    mesh_req_op = '0;
    mesh_req_id = '0;
    mesh_rsp_ready = 1'b1;
    dc_cmd_ready = 1'b1;
    dc_cpl_valid = 1'b0;
    dc_cpl_data = '0;
    mc_cmd_ready = 1'b1;
    mc_cpl_valid = 1'b0;
    mc_cpl_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    mbist_en = 1'b0;
    mbist_start = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // control outputs
  logic [CONTROL_COUNT-1:0] control;
  assign control = {mesh_req_ready, mesh_rsp_valid, dc_cmd_valid, dc_cpl_ready, mc_cmd_valid, mc_cpl_ready,
                    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, mbist_done, mbist_fail};
  string control_names [CONTROL_COUNT] = '{"mesh_req_ready", "mesh_rsp_valid", "dc_cmd_valid", "dc_cpl_ready",
                                          "mc_cmd_valid", "mc_cpl_ready", "s_axi_awready", "s_axi_wready",
                                          "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "mbist_done", "mbist_fail"};

  // Outputs are sampled at the falling edge, after both clocks' registers have settled
  bit checking;
  int checked_cycles;
  int unknown_cycles [CONTROL_COUNT];
  realtime first_unknown [CONTROL_COUNT];
  string phase;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      for (int index = 0; index < CONTROL_COUNT; index++) begin
        // control is packed with its first name in the top bit
        if ($isunknown(control[CONTROL_COUNT - 1 - index])) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = $realtime;
            $display("%t: %s is %b during %s", $realtime, control_names[index], control[CONTROL_COUNT - 1 - index], phase);
          end
          unknown_cycles[index]++;
        end
      end
    end
  end

  int failures;

  task automatic wait_for_ready(input string after);
    int cycles;
    cycles = 0;
    while (mesh_req_ready !== 1'b1 && cycles < CLEAR_LIMIT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    if (mesh_req_ready === 1'b1) begin
      $display("mesh_req_ready rose %0d cycles after %s", cycles, after);
    end else begin
      $display("mesh_req_ready still not high %0d cycles after %s", cycles, after);
      failures++;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // power-on: both resets together
    phase = "power-on reset";
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    phase = "array clear after power-on";
    wait_for_ready("power-on reset");
    phase = "idle after power-on";
    repeat (IDLE_CYCLES) @(posedge clk);

    // core reset alone
    @(negedge clk);
    phase = "core reset";
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    phase = "array clear after core reset";
    wait_for_ready("core reset");
    phase = "idle after core reset";
    repeat (IDLE_CYCLES) @(posedge clk);

    // AXI4-Lite reset alone
    @(negedge clk);
    phase = "AXI4-Lite reset";
    axi_rst_n = 1'b0;
    repeat (AXI_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    phase = "idle after AXI4-Lite reset";
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("%s unknown in %0d of %0d checked cycles, first at %t", control_names[index], unknown_cycles[index],
                 checked_cycles, first_unknown[index]);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("XCHECK FAIL: %0d problems in %0d checked cycles", failures, checked_cycles);
    end else begin
      $display("XCHECK PASS: %0d control outputs known in all %0d cycles from %0d cycles into reset", CONTROL_COUNT,
               checked_cycles, SETTLE_CYCLES);
    end
    $finish;
  end

endmodule

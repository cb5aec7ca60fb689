// Clock edges and accesses of each of the 16 macros in a netlist run of the bench
module macro_clock_monitor (
  input logic   clk,
  input longint cycle
);

  localparam int MACROS = 16;

  logic [MACROS-1:0] macro_clock;
  logic [MACROS-1:0] chip_enable;

  // Macro pins, indexed bank * 8 + row * 2, then the 256x128 before the 256x64
  // bank 0
  assign macro_clock[0] = dut.\g_bank[0].g_row[0].u_row.u_ram128 .clk;
  assign chip_enable[0] = dut.\g_bank[0].g_row[0].u_row.u_ram128 .ce_in;
  assign macro_clock[1] = dut.\g_bank[0].g_row[0].u_row.u_ram64 .clk;
  assign chip_enable[1] = dut.\g_bank[0].g_row[0].u_row.u_ram64 .ce_in;
  assign macro_clock[2] = dut.\g_bank[0].g_row[1].u_row.u_ram128 .clk;
  assign chip_enable[2] = dut.\g_bank[0].g_row[1].u_row.u_ram128 .ce_in;
  assign macro_clock[3] = dut.\g_bank[0].g_row[1].u_row.u_ram64 .clk;
  assign chip_enable[3] = dut.\g_bank[0].g_row[1].u_row.u_ram64 .ce_in;
  assign macro_clock[4] = dut.\g_bank[0].g_row[2].u_row.u_ram128 .clk;
  assign chip_enable[4] = dut.\g_bank[0].g_row[2].u_row.u_ram128 .ce_in;
  assign macro_clock[5] = dut.\g_bank[0].g_row[2].u_row.u_ram64 .clk;
  assign chip_enable[5] = dut.\g_bank[0].g_row[2].u_row.u_ram64 .ce_in;
  assign macro_clock[6] = dut.\g_bank[0].g_row[3].u_row.u_ram128 .clk;
  assign chip_enable[6] = dut.\g_bank[0].g_row[3].u_row.u_ram128 .ce_in;
  assign macro_clock[7] = dut.\g_bank[0].g_row[3].u_row.u_ram64 .clk;
  assign chip_enable[7] = dut.\g_bank[0].g_row[3].u_row.u_ram64 .ce_in;

  // bank 1
  assign macro_clock[8] = dut.\g_bank[1].g_row[0].u_row.u_ram128 .clk;
  assign chip_enable[8] = dut.\g_bank[1].g_row[0].u_row.u_ram128 .ce_in;
  assign macro_clock[9] = dut.\g_bank[1].g_row[0].u_row.u_ram64 .clk;
  assign chip_enable[9] = dut.\g_bank[1].g_row[0].u_row.u_ram64 .ce_in;
  assign macro_clock[10] = dut.\g_bank[1].g_row[1].u_row.u_ram128 .clk;
  assign chip_enable[10] = dut.\g_bank[1].g_row[1].u_row.u_ram128 .ce_in;
  assign macro_clock[11] = dut.\g_bank[1].g_row[1].u_row.u_ram64 .clk;
  assign chip_enable[11] = dut.\g_bank[1].g_row[1].u_row.u_ram64 .ce_in;
  assign macro_clock[12] = dut.\g_bank[1].g_row[2].u_row.u_ram128 .clk;
  assign chip_enable[12] = dut.\g_bank[1].g_row[2].u_row.u_ram128 .ce_in;
  assign macro_clock[13] = dut.\g_bank[1].g_row[2].u_row.u_ram64 .clk;
  assign chip_enable[13] = dut.\g_bank[1].g_row[2].u_row.u_ram64 .ce_in;
  assign macro_clock[14] = dut.\g_bank[1].g_row[3].u_row.u_ram128 .clk;
  assign chip_enable[14] = dut.\g_bank[1].g_row[3].u_row.u_ram128 .ce_in;
  assign macro_clock[15] = dut.\g_bank[1].g_row[3].u_row.u_ram64 .clk;
  assign chip_enable[15] = dut.\g_bank[1].g_row[3].u_row.u_ram64 .ce_in;

  function automatic string macro_name(int index);
    return $sformatf("g_bank[%0d].g_row[%0d].u_row.u_ram%0d", index / 8, index / 2 % 4, index % 2 ? 64 : 128);
  endfunction

  // Rising edges at the clock pins
  longint rises[MACROS] = '{default: 0};
  longint unknown_transitions[MACROS] = '{default: 0};

  for (genvar index = 0; index < MACROS; index++) begin : g_pin
    logic previous = 1'bx;

    always @(macro_clock[index]) begin
      if (previous === 1'b0 && macro_clock[index] === 1'b1) rises[index]++;
      else if ($isunknown(macro_clock[index]) || $isunknown(previous)) unknown_transitions[index]++;
      previous = macro_clock[index];
    end
  end

  // Chip enables at the core clock's edges
  longint core_edges = 0;
  longint first_cycle = 0;
  bit window_open = 1'b0;
  bit judge_pending = 1'b0;
  logic [MACROS-1:0] sampled_enable;

  // The chip enable is sampled at the root edge, not at the macro's pin, so that an access whose
  // edge the gate withheld is still counted. Without SDF the clock tree has no delay and the pin's
  // edge falls in the same time step, while the chip enable's flops change 10 ps later: the macro
  // samples the same value. Counting starts at the first edge at which every chip enable is known.
  always @(posedge clk) begin
    core_edges++;
    if (!window_open && !$isunknown(chip_enable)) begin
      window_open = 1'b1;
      first_cycle = core_edges;
    end
    sampled_enable = chip_enable;
    judge_pending = window_open;
  end

  // Each cycle judged at the falling edge, after its pin edges
  longint judged_rises[MACROS] = '{default: 0};
  longint judged_unknown[MACROS] = '{default: 0};
  longint edges[MACROS] = '{default: 0};
  longint accesses[MACROS] = '{default: 0};
  longint missed[MACROS] = '{default: 0};
  longint extra[MACROS] = '{default: 0};
  longint unknown[MACROS] = '{default: 0};
  longint judged_cycles = 0;

  always @(negedge clk) begin
    longint new_rises;
    longint new_unknown;
    for (int index = 0; index < MACROS; index++) begin
      new_rises = rises[index] - judged_rises[index];
      new_unknown = unknown_transitions[index] - judged_unknown[index];
      judged_rises[index] = rises[index];
      judged_unknown[index] = unknown_transitions[index];
      if (!judge_pending) continue;

      edges[index] += new_rises;
      unknown[index] += new_unknown + longint'($isunknown(sampled_enable[index]));
      if (sampled_enable[index] === 1'b1) begin
        accesses[index]++;
        if (new_rises == 0) missed[index]++;
        if (new_rises > 1) extra[index] += new_rises - 1;
      end else begin
        extra[index] += new_rises;
      end
    end
    if (judge_pending) judged_cycles++;
    judge_pending = 1'b0;
  end

  // Report; the cycle cut short by the end of the run is not judged
  final begin
    $display("MACRO CLOCK run cycles %0d judged %0d from %0d", cycle, judged_cycles, first_cycle);
    for (int index = 0; index < MACROS; index++) begin
      $display("MACRO CLOCK %s edges %0d accesses %0d missed %0d extra %0d unknown %0d", macro_name(index),
               edges[index], accesses[index], missed[index], extra[index], unknown[index]);
    end
  end

endmodule

bind europa_tag_tb macro_clock_monitor u_macro_clock_monitor (
  .clk   (clk),
  .cycle (cycle)
);

// Scan shift of europa_tag's netlist: a pattern flushed through every chain
`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAIN_COUNT, CHAIN_LENGTH, CHAIN_INVERTS and NETLIST_SCAN_FLOPS, from the stitch record
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int PATTERN_LENGTH = 64;
  localparam int EXTRA_SHIFTS = 8;

  function automatic int longest_chain();
    int longest;
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int SHIFTS = longest_chain() + PATTERN_LENGTH + EXTRA_SHIFTS;

  `include "europa_tag_signals.svh"

  europa_tag dut (.*);

  // Shift mode runs both clocks at 10 ns, in phase
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clk = ~clk;
      axi_clk = clk;
    end
  end

  // shift mode
  initial begin
    scan_mode = 1'b1;
    scan_en = 1'b1;
    mbist_en = 1'b0;
    mbist_start = 1'b0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    idle_inputs();
  end

  // Zeros, ones, alternating bits, the chain's number and zeros again, so a
  // stuck bit, a wrong length, an inversion and two chains swapped all show.
  function automatic logic pattern_bit(int chain, int index);
    logic [7:0] code;
    code = {chain[4:0], 3'b101};
    if (index < 12) return 1'b0;
    if (index < 24) return 1'b1;
    if (index < 48) return index[0] ? 1'b0 : 1'b1;
    if (index < 56) return code[55 - index];
    return 1'b0;
  endfunction

  // observed[chain][shift] is scan_out after that many shift edges
  logic observed [CHAIN_COUNT][SHIFTS + 1];

  function automatic logic expected_bit(int chain, int shift, int length, bit inverted);
    if (shift < length || shift >= length + PATTERN_LENGTH) return 1'bx;
    return pattern_bit(chain, shift - length) ^ inverted;
  endfunction

  function automatic int differences(int chain, int length, bit inverted);
    int count;
    count = 0;
    for (int shift = length; shift < length + PATTERN_LENGTH && shift <= SHIFTS; shift++) begin
      if (observed[chain][shift] !== expected_bit(chain, shift, length, inverted)) count++;
    end
    if (length + PATTERN_LENGTH > SHIFTS + 1) count += length + PATTERN_LENGTH - SHIFTS - 1;
    return count;
  endfunction

  int failures;

  task automatic fail(string message);
    $display("%s", message);
    failures++;
  endtask

  task automatic check_chain(int chain);
    int length;
    bit inverted;
    int first_known;
    int plain_differences;
    int inverted_differences;
    int first_difference;

    length = CHAIN_LENGTH[chain];
    inverted = CHAIN_INVERTS[chain];
    // The flops start unknown, so the first known bit at scan_out gives the chain's length
    first_known = -1;
    for (int shift = SHIFTS; shift >= 0; shift--) begin
      if (!$isunknown(observed[chain][shift])) first_known = shift;
    end

    if (first_known < 0) begin
      fail($sformatf("chain %0d: scan_out[%0d] stayed unknown for %0d shifts, the stitch record has %0d flops",
                     chain, chain, SHIFTS, length));
      return;
    end
    if (first_known != length) begin
      fail($sformatf("chain %0d: first known bit after %0d shifts, the stitch record has %0d flops",
                     chain, first_known, length));
    end

    plain_differences = differences(chain, first_known, inverted);
    inverted_differences = differences(chain, first_known, !inverted);
    if (plain_differences == 0) begin
      if (first_known == length) begin
        $display("chain %0d: %0d flops, %s, %0d pattern bits as expected", chain, length,
                 inverted ? "inverting" : "not inverting", PATTERN_LENGTH);
      end
      return;
    end
    if (inverted_differences == 0) begin
      fail($sformatf("chain %0d: output inverted, expected %s for %0d flops", chain,
                     inverted ? "an inverting chain" : "a non-inverting chain", length));
      return;
    end
    first_difference = -1;
    for (int shift = SHIFTS; shift >= first_known; shift--) begin
      if (observed[chain][shift] !== expected_bit(chain, shift, first_known, inverted)) first_difference = shift;
    end
    fail($sformatf("chain %0d: %0d of %0d pattern bits differ, first after %0d shifts (%b, expected %b)",
                   chain, plain_differences, PATTERN_LENGTH, first_difference, observed[chain][first_difference],
                   expected_bit(chain, first_difference, first_known, inverted)));
  endtask

  initial begin
    int total_length;

    if (CHAIN_COUNT != $bits(scan_out)) begin
      fail($sformatf("scan chains: the stitch record has %0d chains, the design has %0d scan outputs",
                     CHAIN_COUNT, $bits(scan_out)));
    end
    total_length = 0;
    foreach (CHAIN_LENGTH[chain]) total_length += CHAIN_LENGTH[chain];
    if (total_length != NETLIST_SCAN_FLOPS) begin
      fail($sformatf("scan flops: %0d in the netlist, %0d on the stitch record's chains",
                     NETLIST_SCAN_FLOPS, total_length));
    end

    // Bit n goes in before shift edge n + 1, and scan_out is read at the falling edge
    for (int chain = 0; chain < $bits(scan_in); chain++) scan_in[chain] = pattern_bit(chain, 0);
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT && chain < $bits(scan_out); chain++) begin
        observed[chain][shift] = scan_out[chain];
      end
      for (int chain = 0; chain < $bits(scan_in); chain++) begin
        scan_in[chain] = shift < PATTERN_LENGTH ? pattern_bit(chain, shift) : 1'b0;
      end
    end
    for (int chain = 0; chain < CHAIN_COUNT && chain < $bits(scan_out); chain++) begin
      check_chain(chain);
    end

    if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d problems in %0d chains", failures, CHAIN_COUNT);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d scan flops, every chain's length and inversion as stitched, %0d-bit pattern at %0.0f ns",
               CHAIN_COUNT, total_length, PATTERN_LENGTH, PERIOD);
    end
    $finish;
  end

endmodule

// One array row: a 256x128 and a 256x64 macro at one address, with their
// input flops and BIST collar. The collar registers the engine's broadcast
// in its own flops, selects it after the input flops while BIST is active,
// and compares each checked read behind the macros into a sticky flag per
// macro.
module tag_sram_row (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic         bist_active,
  input  logic         req_ce,
  input  logic         req_we,
  input  logic [7:0]   req_addr,
  input  logic [183:0] req_wdata,
  output logic [183:0] rd_data,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wdata,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  // Functional input flops
  logic         req_ce_q;
  logic         req_we_q;
  logic [7:0]   req_addr_q;
  logic [183:0] req_wdata_q;
  logic         write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ce_q <= 1'b0;
      req_we_q <= 1'b0;
    end else begin
      req_ce_q <= req_ce;
      req_we_q <= req_we;
    end
  end

  always_ff @(posedge clk) begin
    req_addr_q <= req_addr;
  end

  // Most of the row's flops hold write data, which matters only in a write
  // cycle. They are clocked only then.
  tag_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (req_ce & req_we),
    .test_enable (scan_mode),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    req_wdata_q <= req_wdata;
  end

  // BIST collar flops
  logic       collar_clk;
  logic       collar_busy;
  logic       bist_ce_q;
  logic       bist_we_q;
  logic [7:0] bist_addr_q;
  logic       bist_wdata_q;
  logic       bist_check_q;
  logic       bist_expect_q;
  logic       bist_clear_q;
  logic       check_read;
  logic       expect_read;

  // The gate stays open until the control flops are empty. A run cut short
  // by the end of BIST mode then leaves no operation behind for the next
  // one. Reset opens the gate because the reset is synchronous.
  assign collar_busy = bist_ce_q | bist_check_q | check_read | bist_clear_q;

  tag_clock_gate u_collar_gate (
    .clk         (clk),
    .enable      (bist_active | rst | collar_busy),
    .test_enable (scan_mode),
    .gclk        (collar_clk)
  );

  always_ff @(posedge collar_clk) begin
    if (rst) begin
      bist_ce_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_clear_q <= 1'b0;
      check_read <= 1'b0;
    end else begin
      bist_ce_q <= bist_ce;
      bist_we_q <= bist_we;
      bist_check_q <= bist_check;
      bist_clear_q <= bist_clear;
      check_read <= bist_check_q;
    end
  end

  always_ff @(posedge collar_clk) begin
    bist_addr_q <= bist_addr;
    bist_wdata_q <= bist_wdata;
    bist_expect_q <= bist_expect;
    expect_read <= bist_expect_q;
  end

  // Collar mux and scan disable
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram128_wdata;
  logic [63:0]  ram64_wdata;
  logic [127:0] ram128_rdata;
  logic [63:0]  ram64_rdata;

  assign ram_ce = ~scan_mode & (bist_active ? bist_ce_q : req_ce_q);
  assign ram_we = bist_active ? bist_we_q : req_we_q;
  assign ram_addr = bist_active ? bist_addr_q : req_addr_q;
  assign ram128_wdata = bist_active ? {128{bist_wdata_q}} : req_wdata_q[127:0];
  assign ram64_wdata = bist_active ? {64{bist_wdata_q}} : {8'h00, req_wdata_q[183:128]};

  // Macros
  fakeram_256x128 u_ram128 (
    .rd_out  (ram128_rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram128_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  fakeram_256x64 u_ram64 (
    .rd_out  (ram64_rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram64_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  assign rd_data = {ram64_rdata[55:0], ram128_rdata};

  // Read compare and sticky fail flags
  logic [1:0] mismatch;

  assign mismatch[0] = |(ram128_rdata ^ {128{expect_read}});
  assign mismatch[1] = |(ram64_rdata ^ {64{expect_read}});

  always_ff @(posedge collar_clk) begin
    if (rst || bist_clear_q) begin
      bist_fail <= 2'b00;
    end else if (check_read) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule

// The 256x64 macro with bit 37 of every word stuck at 1
module fakeram_256x64_stuck (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int STUCK_BIT = 37;

  fakeram_256x64 u_ram (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in | (64'd1 << STUCK_BIT)),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule

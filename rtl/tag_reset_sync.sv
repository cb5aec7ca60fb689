// Reset synchronizer, bypassed in scan mode
module tag_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst
);

  logic rst_n_synced;

  tag_sync u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_synced)
  );

  // In scan the tester drives the reset from the pin
  assign rst = scan_mode ? ~rst_n_async : ~rst_n_synced;

endmodule

// Reset synchronizer, bypassed in scan mode
module tag_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst,
  output logic rst_port
);

  logic rst_n_synced;

  tag_sync u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_synced)
  );

  // In scan the tester drives the reset from the pin
  assign rst = scan_mode ? ~rst_n_async : ~rst_n_synced;

  // Ports close on the synchronized reset alone, so no pin reaches an output
  // through the scan bypass
  assign rst_port = ~rst_n_synced;

endmodule

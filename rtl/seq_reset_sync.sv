// Reset synchronizer

module seq_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic synced;

  // Both edges pass through the synchronizer, because every flop behind it
  // takes the reset synchronously and an unaligned assertion would corrupt state
  seq_sync u_sync (
    .clk(clk),
    .d  (rst_n_pin),
    .q  (synced)
  );

  // Give scan test direct control of the reset
  assign rst_n = test_mode ? rst_n_pin : synced;

endmodule

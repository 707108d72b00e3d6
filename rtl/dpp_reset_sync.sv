// ---------------------------------------------------------------------------
// dpp_reset_sync.sv  Reset with synchronized release
// ---------------------------------------------------------------------------

module dpp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_sync_n
);

  logic released;
  logic released_sync;

  dpp_sync u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  assign rst_out_n = test_mode ? rst_in_n : released;

  // Flops that drive the pins of a memory whose contents survive the reset
  // take it on clock edges. Cleared asynchronously, they would move the
  // address and enables inside the macro's hold window after an edge.
  dpp_sync u_sync_assert (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (released),
    .q     (released_sync)
  );

  assign rst_sync_n = test_mode ? rst_in_n : released_sync;

endmodule

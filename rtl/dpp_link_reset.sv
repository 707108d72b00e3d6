// ---------------------------------------------------------------------------
// dpp_link_reset.sv  Crossing reset of one clock domain
// ---------------------------------------------------------------------------

module dpp_link_reset (
  input  logic clk,
  input  logic own_rst_n,
  input  logic other_rst_n,
  input  logic test_mode,
  output logic link_rst_n
);

  logic link_released;

  // The other domain's reset is asserted here two flops after it falls. Every
  // toggle and pointer that the other reset clears needs three flops to get
  // through, so the crossings are already held when the first change arrives.
  dpp_sync u_sync (
    .clk   (clk),
    .rst_n (own_rst_n),
    .d     (other_rst_n),
    .q     (link_released)
  );

  assign link_rst_n = test_mode ? own_rst_n : link_released;

endmodule

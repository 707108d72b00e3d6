`timescale 1ns / 1ps
// ---------------------------------------------------------------------------
// dpp_sram_hold.sv  Single-port SRAM input hold after the clock edge
// ---------------------------------------------------------------------------

module dpp_sram_hold #(
  parameter real ADDR_HOLD   = 0.0,
  parameter real ENABLE_HOLD = 0.0,
  parameter real WRITE_HOLD  = 0.0
) (
  input logic       clk,
  input logic       en,
  input logic       we,
  input logic [7:0] addr
);

  // =========================================================================
  // Last edges
  // =========================================================================

  // The enable is taken as it stood before the edge's own time step, since
  // flops behind it change in that step in a zero-delay simulation.
  realtime enable_changed = -1.0;
  logic    enable_before  = 1'b0;
  logic    enable_now     = 1'b0;
  realtime clock_edge     = -1.0e9;
  realtime access_edge    = -1.0e9;
  int      violations     = 0;

  always @(en) begin
    if ($realtime != enable_changed) enable_before = enable_now;
    enable_changed = $realtime;
    enable_now     = en;
  end

  always @(posedge clk) begin
    logic enabled;
    enabled    = ($realtime == enable_changed) ? enable_before : (en === 1'b1);
    clock_edge = $realtime;
    if (enabled === 1'b1) access_edge = $realtime;
  end

  // =========================================================================
  // Changes inside the hold window
  // =========================================================================

  // A change in the edge's own time step is the launch of the next access.
  function automatic void check(input string pin, input real hold, input realtime since);
    realtime after = $realtime - since;
    if (after > 0.0 && after < hold) begin
      violations++;
      $error("%m: %s changes %0.3f ns after the clock edge at %0.3f ns, inside its %0.4f ns hold",
             pin, after, since, hold);
    end
  endfunction

  // The library holds A_MEN after every edge, and A_ADDR, A_WEN and A_REN
  // only after an edge with A_MEN high.
  always @(addr) check("addr", ADDR_HOLD, access_edge);
  always @(en) check("en", ENABLE_HOLD, clock_edge);
  always @(we) check("we", WRITE_HOLD, access_edge);

  final if (violations > 0) $display("sram_hold: %m: %0d changes inside the hold window", violations);

endmodule

// Slow corner of the kit's Liberty (slow_1p08V_125C) for
// RM_IHPSG13_1P_256x16_c2_bm_bist and RM_IHPSG13_1P_256x48_c2_bm_bist, the
// largest hold_rising value against A_CLK of each pin group: A_ADDR 1.3801 ns,
// A_MEN 0.9074 ns, A_WEN 0.9113 ns and A_REN 0.9387 ns, the same in both
// libraries. The wrapper drives A_REN with the inverse of we, so we keeps the
// larger of A_WEN and A_REN.
bind dpp_sram_1p_256x16 dpp_sram_hold #(
  .ADDR_HOLD   (1.3801),
  .ENABLE_HOLD (0.9074),
  .WRITE_HOLD  (0.9387)
) u_sram_hold (
  .clk  (clk),
  .en   (en),
  .we   (we),
  .addr (addr)
);

bind dpp_sram_1p_256x48 dpp_sram_hold #(
  .ADDR_HOLD   (1.3801),
  .ENABLE_HOLD (0.9074),
  .WRITE_HOLD  (0.9387)
) u_sram_hold (
  .clk  (clk),
  .en   (en),
  .we   (we),
  .addr (addr)
);

// ---------------------------------------------------------------------------
// dpp_config_transfer.sv  Configuration word to sample shadows
// ---------------------------------------------------------------------------

module dpp_config_transfer #(
  parameter int WIDTH = 120
) (
  input  logic             clk_fabric,
  input  logic             fabric_link_rst_n,
  input  logic             scan_en,
  input  logic             cfg_write,
  input  logic [WIDTH-1:0] cfg_word_in,
  output logic             cfg_pending,

  input  logic             clk_sample,
  input  logic             sample_link_rst_n,
  output logic [WIDTH-1:0] cfg_word_out
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;

  // ===========================================================================
  // Fabric side
  // ===========================================================================

  logic             dirty;
  logic             busy;
  logic             send;
  logic             hold_clk;
  logic [WIDTH-1:0] hold;

  dpp_sync #(.STAGES(3)) u_sync_acknowledge (
    .clk   (clk_fabric),
    .rst_n (fabric_link_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign busy        = request != acknowledge_sync;
  assign send        = dirty && !busy;
  assign cfg_pending = dirty || busy;

  // The link reset leaves the word marked as written, so the whole set goes
  // out again after every reset before run can take effect.
  always_ff @(posedge clk_fabric or negedge fabric_link_rst_n) begin
    if (!fabric_link_rst_n) begin
      dirty   <= 1'b1;
      request <= 1'b0;
    end else begin
      dirty   <= cfg_write || (dirty && !send);
      request <= request ^ send;
    end
  end

  dpp_clock_gate u_hold_gate (
    .clk         (clk_fabric),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= cfg_word_in;
  end

  // ===========================================================================
  // Sample side
  // ===========================================================================

  logic load;
  logic shadow_clk;

  dpp_sync #(.STAGES(3)) u_sync_request (
    .clk   (clk_sample),
    .rst_n (sample_link_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign load = request_sync != acknowledge;

  always_ff @(posedge clk_sample or negedge sample_link_rst_n) begin
    if (!sample_link_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  dpp_clock_gate u_shadow_gate (
    .clk         (clk_sample),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge sample_link_rst_n) begin
    if (!sample_link_rst_n) begin
      cfg_word_out <= '0;
    end else begin
      cfg_word_out <= hold;
    end
  end

endmodule

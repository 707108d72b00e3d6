// ---------------------------------------------------------------------------
// dpp_status_transfer.sv  Sample status levels to fabric clock
// ---------------------------------------------------------------------------

module dpp_status_transfer (
  input  logic        clk_sample,
  input  logic        sample_link_rst_n,
  input  logic        cfg_run,
  input  logic        sample_stopped,
  input  logic        bg_busy,
  input  logic [15:0] spectrum_max,

  input  logic        clk_fabric,
  input  logic        fabric_link_rst_n,
  input  logic        rst_fabric_n,
  input  logic        stop_reported,
  input  logic        cfg_pending,
  output logic        status_stopped,
  output logic        status_bg_busy,
  output logic        status_link_up,
  output logic [15:0] status_spectrum_max
);

  // ===========================================================================
  // Sample side
  // ===========================================================================

  logic        stopped_level;
  logic        busy_level;
  logic        link_level;
  logic [15:0] spectrum_hold;

  // A stop is reported only while the run shadow is clear, so a report left
  // over from before a start never follows the acknowledge of the start. It
  // waits one cycle after a link reset, in which the held maximum is loaded.
  always_ff @(posedge clk_sample or negedge sample_link_rst_n) begin
    if (!sample_link_rst_n) begin
      stopped_level <= 1'b0;
      busy_level    <= 1'b0;
      link_level    <= 1'b0;
    end else begin
      stopped_level <= sample_stopped && !cfg_run && link_level;
      busy_level    <= bg_busy;
      link_level    <= 1'b1;
    end
  end

  // The held maximum never changes in a link reset, nor while a stop is
  // reported. The fabric copies it only while its stop report stands and no
  // configuration is in flight. A start clears that report before it is sent,
  // and a link reset clears it and puts the whole configuration in flight.
  always_ff @(posedge clk_sample) begin
    if (link_level && !stopped_level) begin
      spectrum_hold <= spectrum_max;
    end
  end

  // ===========================================================================
  // Fabric side
  // ===========================================================================

  dpp_sync #(.WIDTH(3)) u_sync_status (
    .clk   (clk_fabric),
    .rst_n (fabric_link_rst_n),
    .d     ({link_level, busy_level, stopped_level}),
    .q     ({status_link_up, status_bg_busy, status_stopped})
  );

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      status_spectrum_max <= '0;
    end else if (stop_reported && !cfg_pending) begin
      status_spectrum_max <= spectrum_hold;
    end
  end

endmodule

// ---------------------------------------------------------------------------
// dpp_event_transfer.sv  Event counts from sample to fabric clock
// ---------------------------------------------------------------------------

module dpp_event_transfer #(
  parameter int COUNT_BITS = 5
) (
  input  logic                  clk_sample,
  input  logic                  sample_link_rst_n,
  input  logic                  ev_overflow,
  input  logic                  ev_mark_error,
  input  logic                  ev_dropped_frame,
  input  logic                  ev_bg_done,

  input  logic                  clk_fabric,
  input  logic                  fabric_link_rst_n,
  output logic                  event_valid,
  output logic [COUNT_BITS-1:0] overflow_count,
  output logic [COUNT_BITS-1:0] mark_error_count,
  output logic [COUNT_BITS-1:0] dropped_count,
  output logic                  bg_done
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;

  function automatic logic [COUNT_BITS-1:0] count_step(input logic [COUNT_BITS-1:0] count,
                                                       input logic                  event_in);
    if (&count) begin
      return count;
    end
    return count + COUNT_BITS'(event_in);
  endfunction

  // ===========================================================================
  // Sample side
  // ===========================================================================

  logic [COUNT_BITS-1:0] overflow_pending;
  logic [COUNT_BITS-1:0] mark_error_pending;
  logic [COUNT_BITS-1:0] dropped_pending;
  logic                  bg_done_pending;
  logic [COUNT_BITS-1:0] overflow_next;
  logic [COUNT_BITS-1:0] mark_error_next;
  logic [COUNT_BITS-1:0] dropped_next;
  logic                  bg_done_next;
  logic                  busy;
  logic                  send;

  dpp_sync #(.STAGES(3)) u_sync_acknowledge (
    .clk   (clk_sample),
    .rst_n (sample_link_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign overflow_next   = count_step(overflow_pending, ev_overflow);
  assign mark_error_next = count_step(mark_error_pending, ev_mark_error);
  assign dropped_next    = count_step(dropped_pending, ev_dropped_frame);
  assign bg_done_next    = bg_done_pending || ev_bg_done;
  assign busy            = request != acknowledge_sync;
  assign send            = !busy && (overflow_next != '0 || mark_error_next != '0 || dropped_next != '0 || bg_done_next);

  always_ff @(posedge clk_sample or negedge sample_link_rst_n) begin
    if (!sample_link_rst_n) begin
      request            <= 1'b0;
      overflow_pending   <= '0;
      mark_error_pending <= '0;
      dropped_pending    <= '0;
      bg_done_pending    <= 1'b0;
    end else if (send) begin
      request            <= !request;
      overflow_pending   <= '0;
      mark_error_pending <= '0;
      dropped_pending    <= '0;
      bg_done_pending    <= 1'b0;
    end else begin
      overflow_pending   <= overflow_next;
      mark_error_pending <= mark_error_next;
      dropped_pending    <= dropped_next;
      bg_done_pending    <= bg_done_next;
    end
  end

  // Held counts have no reset, so a reset of either side never changes them
  // while the fabric side may be reading them.
  always_ff @(posedge clk_sample) begin
    if (send) begin
      overflow_count   <= overflow_next;
      mark_error_count <= mark_error_next;
      dropped_count    <= dropped_next;
      bg_done          <= bg_done_next;
    end
  end

  // ===========================================================================
  // Fabric side
  // ===========================================================================

  dpp_sync #(.STAGES(3)) u_sync_request (
    .clk   (clk_fabric),
    .rst_n (fabric_link_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign event_valid = request_sync != acknowledge;

  always_ff @(posedge clk_fabric or negedge fabric_link_rst_n) begin
    if (!fabric_link_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

endmodule

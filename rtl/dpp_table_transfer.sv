// ---------------------------------------------------------------------------
// dpp_table_transfer.sv  Table access handshake to sample clock
// ---------------------------------------------------------------------------

module dpp_table_transfer (
  input  logic        clk_fabric,
  input  logic        fabric_link_rst_n,
  input  logic        scan_en,
  input  logic        table_start,
  input  logic        table_sel,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic        table_half,
  input  logic [47:0] table_wdata,
  output logic        table_busy,
  output logic        table_sample_busy,
  output logic        table_done,
  output logic        table_error,
  output logic [47:0] table_rdata,

  input  logic        clk_sample,
  input  logic        sample_link_rst_n,
  input  logic        sample_rst_n,
  output logic        tbl_req,
  output logic        tbl_sel,
  output logic        tbl_write,
  output logic [7:0]  tbl_addr,
  output logic        tbl_half,
  output logic [47:0] tbl_wdata,
  input  logic        tbl_done,
  input  logic        tbl_error,
  input  logic [47:0] tbl_rdata
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic access_busy;

  // ===========================================================================
  // Fabric side
  // ===========================================================================

  logic waiting;
  logic request_clk;

  dpp_sync #(.STAGES(3)) u_sync_acknowledge (
    .clk   (clk_fabric),
    .rst_n (fabric_link_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign waiting    = request != acknowledge_sync;
  assign table_done = table_busy && !waiting;

  // An access that a link reset has dropped may still be running in the
  // datapath, which reads the request fields until its done pulse. New
  // accesses are refused until it ends. The level arrives well before the
  // configuration that every link reset sends has been acknowledged.
  dpp_sync u_sync_access_busy (
    .clk   (clk_fabric),
    .rst_n (fabric_link_rst_n),
    .d     (access_busy),
    .q     (table_sample_busy)
  );

  always_ff @(posedge clk_fabric or negedge fabric_link_rst_n) begin
    if (!fabric_link_rst_n) begin
      request    <= 1'b0;
      table_busy <= 1'b0;
    end else if (table_start) begin
      request    <= !request;
      table_busy <= 1'b1;
    end else if (table_done) begin
      table_busy <= 1'b0;
    end
  end

  // Request fields have no reset and stay as they are until the next start,
  // so the sample side never reads them torn, even across a reset.
  dpp_clock_gate u_request_gate (
    .clk         (clk_fabric),
    .enable      (table_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    tbl_sel   <= table_sel;
    tbl_write <= table_write;
    tbl_addr  <= table_addr;
    tbl_half  <= table_half;
    tbl_wdata <= table_wdata;
  end

  // ===========================================================================
  // Sample side
  // ===========================================================================

  logic pending;
  logic issue;
  logic finish;
  logic response_clk;

  dpp_sync #(.STAGES(3)) u_sync_request (
    .clk   (clk_sample),
    .rst_n (sample_link_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign pending = request_sync != acknowledge;
  assign issue   = pending && !access_busy;
  assign finish  = access_busy && tbl_done;

  always_ff @(posedge clk_sample or negedge sample_link_rst_n) begin
    if (!sample_link_rst_n) begin
      acknowledge <= 1'b0;
    end else if (finish) begin
      acknowledge <= request_sync;
    end
  end

  // An access already handed to the datapath runs to its done pulse even
  // when a link reset drops it, and no new one is issued before that.
  always_ff @(posedge clk_sample or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      tbl_req     <= 1'b0;
      access_busy <= 1'b0;
    end else begin
      tbl_req     <= issue;
      access_busy <= issue || (access_busy && !tbl_done);
    end
  end

  dpp_clock_gate u_response_gate (
    .clk         (clk_sample),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    table_error <= tbl_error;
    table_rdata <= tbl_rdata;
  end

endmodule

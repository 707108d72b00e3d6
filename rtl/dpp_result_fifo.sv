// ---------------------------------------------------------------------------
// dpp_result_fifo.sv  Record FIFO from sample to fabric clock
// ---------------------------------------------------------------------------

module dpp_result_fifo (
  input  logic        clk_sample,
  input  logic        sample_link_rst_n,
  input  logic        clk_fabric,
  input  logic        fabric_link_rst_n,
  input  logic        rst_fabric_n,
  input  logic        scan_en,

  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  output logic        overflow,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready
);

  localparam int DEPTH    = 16;
  localparam int PTR_BITS = 5;

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] write_ptr_next;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] write_gray_sync;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] read_ptr_next;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_gray_sync;
  logic                full;
  logic                write;
  logic                empty;
  logic                load;

  // ===========================================================================
  // Write side
  // ===========================================================================

  dpp_sync #(.STAGES(3), .WIDTH(PTR_BITS)) u_sync_read_ptr (
    .clk   (clk_sample),
    .rst_n (sample_link_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign full           = write_gray == {~read_gray_sync[PTR_BITS-1:PTR_BITS-2], read_gray_sync[PTR_BITS-3:0]};
  assign write          = rec_valid && !full;
  assign overflow       = rec_valid && full;
  assign write_ptr_next = write_ptr + 1'b1;

  always_ff @(posedge clk_sample or negedge sample_link_rst_n) begin
    if (!sample_link_rst_n) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_ptr  <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // ===========================================================================
  // Storage
  // ===========================================================================

  logic [63:0] entry_data [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;

    dpp_clock_gate u_gate (
      .clk         (clk_sample),
      .enable      (write && write_ptr[PTR_BITS-2:0] == i),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= rec_data;
    end

    assign entry_data[i] = word;
  end

  // ===========================================================================
  // Read side
  // ===========================================================================

  dpp_sync #(.STAGES(3), .WIDTH(PTR_BITS)) u_sync_write_ptr (
    .clk   (clk_fabric),
    .rst_n (fabric_link_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign empty         = read_gray == write_gray_sync;
  assign load          = !empty && (!res_valid || res_ready);
  assign read_ptr_next = read_ptr + 1'b1;

  always_ff @(posedge clk_fabric or negedge fabric_link_rst_n) begin
    if (!fabric_link_rst_n) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_ptr  <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  // Only the bus reset clears the offered record. A link reset empties the
  // entries behind it, but never withdraws res_valid before its handshake.
  logic output_clk;

  dpp_clock_gate u_output_gate (
    .clk         (clk_fabric),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      res_data <= '0;
    end else begin
      res_data <= entry_data[read_ptr[PTR_BITS-2:0]];
    end
  end

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

endmodule

// ---------------------------------------------------------------------------
// dpp_window.sv  Window coefficient scaling of I and Q
// ---------------------------------------------------------------------------

module dpp_window #(
  parameter int POINTS = 256,
  localparam int LOGN  = $clog2(POINTS)
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_sync_n,
  input  logic            clear,
  input  logic            stopped,

  // Sample stream
  input  logic            smp_valid,
  input  logic            smp_first,
  input  logic [LOGN-1:0] smp_index,
  input  logic [11:0]     smp_i,
  input  logic [11:0]     smp_q,

  // Windowed stream
  output logic            win_valid,
  output logic            win_first,
  output logic [15:0]     win_re,
  output logic [15:0]     win_im,

  // Coefficient memory
  output logic            win_ram_en,
  output logic            win_ram_we,
  output logic [7:0]      win_ram_addr,
  output logic [15:0]     win_ram_wdata,
  input  logic [15:0]     win_ram_rdata,

  // Table access
  input  logic            tbl_req,
  input  logic            tbl_sel,
  input  logic            tbl_write,
  input  logic [7:0]      tbl_addr,
  input  logic [15:0]     tbl_wdata,
  output logic            tbl_done,
  output logic            tbl_error,
  output logic [15:0]     tbl_rdata
);

  // ---------------------------------------------------------------------------
  // Table access handshake
  // ---------------------------------------------------------------------------

  logic table_request;
  logic table_access;
  logic table_read;

  assign table_request = tbl_req & ~tbl_sel;

  // The memory's enables follow table_access, so it takes the reset on edges
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      table_access <= 1'b0;
    end else begin
      table_access <= table_request & stopped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read   <= 1'b0;
      tbl_done     <= 1'b0;
      tbl_error    <= 1'b0;
    end else begin
      table_read   <= table_access;
      tbl_done     <= table_read | (table_request & ~stopped);
      tbl_error    <= table_request & ~stopped;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory port
  // ---------------------------------------------------------------------------

  assign win_ram_en    = table_access | smp_valid;
  assign win_ram_we    = table_access & tbl_write;
  assign win_ram_addr  = table_access ? tbl_addr : 8'(smp_index);
  assign win_ram_wdata = tbl_wdata;

  // ---------------------------------------------------------------------------
  // Read and capture
  // ---------------------------------------------------------------------------

  logic        read_valid;
  logic        read_first;
  logic [11:0] read_i;
  logic [11:0] read_q;
  logic        capture_valid;
  logic        capture_first;
  logic [11:0] capture_i;
  logic [11:0] capture_q;
  logic [15:0] coefficient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_first    <= 1'b0;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
    end else if (clear) begin
      read_valid    <= 1'b0;
      read_first    <= 1'b0;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
    end else begin
      read_valid    <= smp_valid;
      read_first    <= smp_first;
      capture_valid <= read_valid;
      capture_first <= read_first;
    end
  end

  always_ff @(posedge clk) begin
    read_i      <= smp_i;
    read_q      <= smp_q;
    capture_i   <= read_i;
    capture_q   <= read_q;
    coefficient <= win_ram_rdata;
  end

  assign tbl_rdata = coefficient;

  // ---------------------------------------------------------------------------
  // Product reduction
  // ---------------------------------------------------------------------------

  // Rows are taken over the 12 sample bits. The sign row is complemented and
  // its +1 joins the rounding constant (4096) in the last row.
  logic [12:0][27:0] rows_i;
  logic [12:0][27:0] rows_q;
  logic [27:0]       partial_sum_i;
  logic [27:0]       partial_carry_i;
  logic [27:0]       partial_sum_q;
  logic [27:0]       partial_carry_q;

  for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_rows
    assign rows_i[bit_index] = capture_i[bit_index] ? 28'(coefficient) << bit_index : 28'd0;
    assign rows_q[bit_index] = capture_q[bit_index] ? 28'(coefficient) << bit_index : 28'd0;
  end

  assign rows_i[11] = capture_i[11] ? ~(28'(coefficient) << 11) : 28'd0;
  assign rows_q[11] = capture_q[11] ? ~(28'(coefficient) << 11) : 28'd0;
  assign rows_i[12] = {15'd0, 1'b1, 11'd0, capture_i[11]};
  assign rows_q[12] = {15'd0, 1'b1, 11'd0, capture_q[11]};

  dpp_csa_tree #(
    .ROWS  (13),
    .WIDTH (28)
  ) u_tree_i (
    .rows  (rows_i),
    .sum   (partial_sum_i),
    .carry (partial_carry_i)
  );

  dpp_csa_tree #(
    .ROWS  (13),
    .WIDTH (28)
  ) u_tree_q (
    .rows  (rows_q),
    .sum   (partial_sum_q),
    .carry (partial_carry_q)
  );

  logic        reduce_valid;
  logic        reduce_first;
  logic [27:0] reduce_sum_i;
  logic [27:0] reduce_carry_i;
  logic [27:0] reduce_sum_q;
  logic [27:0] reduce_carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduce_valid <= 1'b0;
      reduce_first <= 1'b0;
    end else if (clear) begin
      reduce_valid <= 1'b0;
      reduce_first <= 1'b0;
    end else begin
      reduce_valid <= capture_valid;
      reduce_first <= capture_first;
    end
  end

  always_ff @(posedge clk) begin
    reduce_sum_i   <= partial_sum_i;
    reduce_carry_i <= partial_carry_i;
    reduce_sum_q   <= partial_sum_q;
    reduce_carry_q <= partial_carry_q;
  end

  // ---------------------------------------------------------------------------
  // Carry-propagate add and rounding
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_first <= 1'b0;
    end else if (clear) begin
      win_valid <= 1'b0;
      win_first <= 1'b0;
    end else begin
      win_valid <= reduce_valid;
      win_first <= reduce_first;
    end
  end

  always_ff @(posedge clk) begin
    win_re <= 16'(signed'(reduce_sum_i + reduce_carry_i) >>> 13);
    win_im <= 16'(signed'(reduce_sum_q + reduce_carry_q) >>> 13);
  end

endmodule

// ---------------------------------------------------------------------------
// dpp_bitrev.sv  In-place reorder of FFT output to frequency order
// ---------------------------------------------------------------------------

module dpp_bitrev #(
  parameter int POINTS = 256,
  localparam int LOGN  = $clog2(POINTS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // FFT stream
  input  logic        fft_valid,
  input  logic        fft_first,
  input  logic [15:0] fft_re,
  input  logic [15:0] fft_im,

  // Reordered stream
  output logic        brev_valid,
  output logic        brev_first,
  output logic [15:0] brev_re,
  output logic [15:0] brev_im,

  // Reorder memory
  output logic        brev_rd_en,
  output logic [7:0]  brev_rd_addr,
  input  logic [31:0] brev_rd_data,
  output logic        brev_wr_en,
  output logic [7:0]  brev_wr_addr,
  output logic [31:0] brev_wr_data
);

  // ---------------------------------------------------------------------------
  // Step and frame counting
  // ---------------------------------------------------------------------------

  logic            started;
  logic            primed;
  logic [LOGN-1:0] step_next;
  logic [1:0]      frame_held;
  logic [LOGN-1:0] step;
  logic [1:0]      frame;
  logic            read_useful;

  assign step        = fft_first ? '0 : step_next;
  assign frame       = fft_first ? (started ? frame_held + 2'd1 : 2'd0) : frame_held;
  assign read_useful = fft_first ? started : primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started    <= 1'b0;
      primed     <= 1'b0;
      step_next  <= '0;
      frame_held <= '0;
    end else if (clear) begin
      started    <= 1'b0;
      primed     <= 1'b0;
      step_next  <= '0;
      frame_held <= '0;
    end else if (fft_valid) begin
      started    <= 1'b1;
      primed     <= read_useful;
      step_next  <= step + 1'b1;
      frame_held <= frame;
    end
  end

  // ---------------------------------------------------------------------------
  // Address order of the frame
  // ---------------------------------------------------------------------------

  // Frame f uses P^f with P(n) = rev(n) XOR 1. The four orders are n,
  // rev(n) ^ 1, n ^ (N/2 + 1) and rev(n) ^ N/2, so consecutive addresses never
  // match, also across frame ends, and no read meets the write of one address.
  logic [LOGN-1:0] step_reversed;
  logic [LOGN-1:0] order_mask;
  logic [LOGN-1:0] address;

  for (genvar bit_index = 0; bit_index < LOGN; bit_index++) begin : g_reverse
    assign step_reversed[bit_index] = step[LOGN-1-bit_index];
  end

  assign order_mask = {frame[1], {(LOGN-2){1'b0}}, frame[1] ^ frame[0]};
  assign address    = (frame[0] ? step_reversed : step) ^ order_mask;

  // ---------------------------------------------------------------------------
  // Memory ports
  // ---------------------------------------------------------------------------

  assign brev_rd_en   = fft_valid & read_useful;
  assign brev_rd_addr = 8'(address);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      brev_wr_en <= 1'b0;
    end else if (clear) begin
      brev_wr_en <= 1'b0;
    end else begin
      brev_wr_en <= fft_valid;
    end
  end

  always_ff @(posedge clk) begin
    brev_wr_addr <= 8'(address);
    brev_wr_data <= {fft_re, fft_im};
  end

  // ---------------------------------------------------------------------------
  // Output capture
  // ---------------------------------------------------------------------------

  logic        read_valid;
  logic        read_first;
  logic [31:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      brev_valid <= 1'b0;
      brev_first <= 1'b0;
    end else if (clear) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      brev_valid <= 1'b0;
      brev_first <= 1'b0;
    end else begin
      read_valid <= brev_rd_en;
      read_first <= brev_rd_en & fft_first;
      brev_valid <= read_valid;
      brev_first <= read_first;
    end
  end

  always_ff @(posedge clk) begin
    capture <= brev_rd_data;
  end

  assign brev_re = capture[31:16];
  assign brev_im = capture[15:0];

endmodule

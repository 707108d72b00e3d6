// ---------------------------------------------------------------------------
// dpp_power.sv  Bin power from complex spectrum
// ---------------------------------------------------------------------------

module dpp_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // Reordered stream
  input  logic        brev_valid,
  input  logic        brev_first,
  input  logic [15:0] brev_re,
  input  logic [15:0] brev_im,

  // Power stream
  output logic        pwr_valid,
  output logic        pwr_first,
  output logic [31:0] pwr_data
);

  // ---------------------------------------------------------------------------
  // Square rows
  // ---------------------------------------------------------------------------

  // A negative x is squared as its ones' complement y, with x^2 = y^2 + 2y + 1.
  // Row k of y^2 holds y[k] at weight 2k and y[k] * y[j] (j > k) at k + j + 1,
  // so each cross product appears once.
  logic [1:0][15:0]  component;
  logic [31:0][31:0] rows;

  assign component[0] = brev_re;
  assign component[1] = brev_im;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [14:0] magnitude;

    assign magnitude = component[part][14:0] ^ {15{component[part][15]}};

    for (genvar k = 0; k < 15; k++) begin : g_row
      assign rows[16*part+k] = magnitude[k]
                             ? ((32'(magnitude) >> (k + 1)) << (2 * k + 2)) | (32'd1 << (2 * k))
                             : 32'd0;
    end

    assign rows[16*part+15] = component[part][15] ? {16'd0, magnitude, 1'b1} : 32'd0;
  end

  // ---------------------------------------------------------------------------
  // Reduction stage
  // ---------------------------------------------------------------------------

  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic        reduce_valid;
  logic        reduce_first;
  logic [31:0] reduce_sum;
  logic [31:0] reduce_carry;

  dpp_csa_tree #(
    .ROWS  (32),
    .WIDTH (32)
  ) u_tree (
    .rows  (rows),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduce_valid <= 1'b0;
      reduce_first <= 1'b0;
    end else if (clear) begin
      reduce_valid <= 1'b0;
      reduce_first <= 1'b0;
    end else begin
      reduce_valid <= brev_valid;
      reduce_first <= brev_first;
    end
  end

  always_ff @(posedge clk) begin
    reduce_sum   <= partial_sum;
    reduce_carry <= partial_carry;
  end

  // ---------------------------------------------------------------------------
  // Carry-propagate add
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pwr_valid <= 1'b0;
      pwr_first <= 1'b0;
    end else if (clear) begin
      pwr_valid <= 1'b0;
      pwr_first <= 1'b0;
    end else begin
      pwr_valid <= reduce_valid;
      pwr_first <= reduce_first;
    end
  end

  always_ff @(posedge clk) begin
    pwr_data <= reduce_sum + reduce_carry;
  end

endmodule

// ---------------------------------------------------------------------------
// dpp_fft_cmul.sv  Complex twiddle multiplier, two stages
// ---------------------------------------------------------------------------

module dpp_fft_cmul (
    input  logic               clk,
    input  logic signed [15:0] in_re,
    input  logic signed [15:0] in_im,
    input  logic        [23:0] twiddle_re,
    input  logic        [23:0] twiddle_im,
    output logic signed [15:0] out_re,
    output logic signed [15:0] out_im
);

    logic [29:0] real_sum;
    logic [29:0] imag_sum;

    // verilator lint_off UNUSEDSIGNAL
    logic [29:0] real_carry;
    logic [29:0] imag_carry;
    // verilator lint_on UNUSEDSIGNAL

    logic [29:0] real_sum_q;
    logic [29:3] real_carry_q;
    logic [29:0] imag_sum_q;
    logic [29:3] imag_carry_q;
    logic [15:0] real_total;
    logic [15:0] imag_total;

    // ------------------------------------------------------------------------
    // Partial products and reduction
    // ------------------------------------------------------------------------

    dpp_fft_booth_dot #(
        .NEGATE_SECOND (1'b1)
    ) u_real (
        .data_first    (in_re),
        .digits_first  (twiddle_re),
        .data_second   (in_im),
        .digits_second (twiddle_im),
        .sum           (real_sum),
        .carry         (real_carry)
    );

    dpp_fft_booth_dot #(
        .NEGATE_SECOND (1'b0)
    ) u_imag (
        .data_first    (in_re),
        .digits_first  (twiddle_im),
        .data_second   (in_im),
        .digits_second (twiddle_re),
        .sum           (imag_sum),
        .carry         (imag_carry)
    );

    // With these rows the reduction tree leaves the three lowest carry bits
    // at zero, so they are not registered.
    always_ff @(posedge clk) begin
        real_sum_q   <= real_sum;
        real_carry_q <= real_carry[29:3];
        imag_sum_q   <= imag_sum;
        imag_carry_q <= imag_carry[29:3];
    end

    // ------------------------------------------------------------------------
    // Carry-propagate add and scaling
    // ------------------------------------------------------------------------

    assign real_total = 16'((real_sum_q + {real_carry_q, 3'b000}) >> 14);
    assign imag_total = 16'((imag_sum_q + {imag_carry_q, 3'b000}) >> 14);

    always_ff @(posedge clk) begin
        out_re <= real_total;
        out_im <= imag_total;
    end

endmodule

// ---------------------------------------------------------------------------
// dpp_fft_butterfly.sv  Delay-feedback radix-2 butterfly
// ---------------------------------------------------------------------------

module dpp_fft_butterfly #(
    parameter int SPAN   = 128,
    parameter bit ROTATE = 1'b0,
    parameter int START  = 0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               run,
    input  logic               first,
    input  logic signed [15:0] in_re,
    input  logic signed [15:0] in_im,
    input  logic signed [15:0] delayed_re,
    input  logic signed [15:0] delayed_im,
    output logic signed [15:0] feedback_re,
    output logic signed [15:0] feedback_im,
    output logic signed [15:0] out_re,
    output logic signed [15:0] out_im
);

    // A rotating stage counts to 4 * SPAN because the -j of the stage before
    // depends on the bit above the pair bit.
    localparam int SPAN_BIT   = $clog2(SPAN);
    localparam int COUNT_BITS = ROTATE ? SPAN_BIT + 2 : SPAN_BIT + 1;

    logic [COUNT_BITS-1:0] position;
    logic                  second_half;
    logic                  rotated;
    logic signed [15:0]    pair_re;
    logic signed [15:0]    pair_im;
    logic signed [15:0]    sum_re;
    logic signed [15:0]    sum_im;
    logic signed [15:0]    difference_re;
    logic signed [15:0]    difference_im;
    logic signed [15:0]    upper_re;
    logic signed [15:0]    upper_im;
    logic signed [15:0]    lower_re;
    logic signed [15:0]    lower_im;

    // ------------------------------------------------------------------------
    // Element position
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
        end else if (!run) begin
            position <= '0;
        end else if (first) begin
            position <= COUNT_BITS'(START);
        end else begin
            position <= position + 1'b1;
        end
    end

    assign second_half = position[SPAN_BIT];

    // The -j after the previous stage falls on the second element of each
    // pair in the lower half of its block. It is applied here by swapping
    // re and im and exchanging the imaginary sum and difference.
    if (ROTATE) begin : g_rotate
        assign rotated = position[SPAN_BIT+1];
    end else begin : g_plain
        assign rotated = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Butterfly with rounding halving
    // ------------------------------------------------------------------------

    assign pair_re = rotated ? in_im : in_re;
    assign pair_im = rotated ? in_re : in_im;

    assign sum_re        = 16'((17'(delayed_re) + 17'(pair_re) + 17'sd1) >>> 1);
    assign sum_im        = 16'((17'(delayed_im) + 17'(pair_im) + 17'sd1) >>> 1);
    assign difference_re = 16'((17'(delayed_re) - 17'(pair_re) + 17'sd1) >>> 1);
    assign difference_im = 16'((17'(delayed_im) - 17'(pair_im) + 17'sd1) >>> 1);

    assign upper_re = sum_re;
    assign lower_re = difference_re;
    assign upper_im = rotated ? difference_im : sum_im;
    assign lower_im = rotated ? sum_im : difference_im;

    // ------------------------------------------------------------------------
    // Feedback and output selection
    // ------------------------------------------------------------------------

    assign feedback_re = second_half ? lower_re : in_re;
    assign feedback_im = second_half ? lower_im : in_im;

    always_ff @(posedge clk) begin
        out_re <= second_half ? upper_re : delayed_re;
        out_im <= second_half ? upper_im : delayed_im;
    end

endmodule

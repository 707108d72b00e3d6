// ---------------------------------------------------------------------------
// dpp_fft_twiddle.sv  Twiddle sequence for one multiplier
// ---------------------------------------------------------------------------

module dpp_fft_twiddle #(
    parameter int SUB_POINTS = 256,
    parameter int START      = 0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               run,
    input  logic               first,
    output logic        [23:0] twiddle_re,
    output logic        [23:0] twiddle_im
);

    // Angles count in steps of 1 / SUB_POINTS turn. The folded index is
    // scaled to the 256-point octant table at the table input.
    localparam int INDEX_BITS  = $clog2(SUB_POINTS);
    localparam int FOLD_BITS   = INDEX_BITS - 2;
    localparam int TABLE_SHIFT = 8 - INDEX_BITS;

    logic [INDEX_BITS-1:0] position;
    logic [INDEX_BITS-3:0] offset;
    logic [1:0]            factor;
    logic [INDEX_BITS-1:0] exponent;
    logic [INDEX_BITS-1:0] exponent_q;
    logic [FOLD_BITS-1:0]  remainder;
    logic [FOLD_BITS-1:0]  octant_index;
    logic                  mirrored;
    logic [1:0]            quadrant;
    logic [1:0]            quadrant_q;
    logic        [14:0]    cosine;
    logic        [14:0]    sine;
    logic        [14:0]    cosine_q;
    logic        [14:0]    sine_q;
    logic        [23:0]    cosine_digits;
    logic        [23:0]    sine_digits;
    logic                  negate_re;
    logic                  negate_im;

    // ------------------------------------------------------------------------
    // Element position
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
        end else if (!run) begin
            position <= '0;
        end else if (first) begin
            position <= INDEX_BITS'(START);
        end else begin
            position <= position + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Exponent n3 * (k1 + 2 k2)
    // ------------------------------------------------------------------------

    assign offset = position[INDEX_BITS-3:0];
    assign factor = {position[INDEX_BITS-2], position[INDEX_BITS-1]};

    always_comb begin
        case (factor)
            2'd0:    exponent = '0;
            2'd1:    exponent = INDEX_BITS'(offset);
            2'd2:    exponent = INDEX_BITS'(offset) << 1;
            default: exponent = INDEX_BITS'(offset) + (INDEX_BITS'(offset) << 1);
        endcase
    end

    always_ff @(posedge clk) begin
        exponent_q <= exponent;
    end

    // ------------------------------------------------------------------------
    // Octant folding
    // ------------------------------------------------------------------------

    assign remainder = exponent_q[FOLD_BITS-1:0];

    always_ff @(posedge clk) begin
        quadrant <= exponent_q[INDEX_BITS-1:INDEX_BITS-2];
    end

    // With eight points every remainder lies inside the first octant.
    if (SUB_POINTS > 8) begin : g_fold
        localparam logic [FOLD_BITS-1:0] OCTANT = FOLD_BITS'(SUB_POINTS / 8);

        always_ff @(posedge clk) begin
            mirrored <= remainder > OCTANT;
            if (remainder > OCTANT) begin
                octant_index <= -remainder;
            end else begin
                octant_index <= remainder;
            end
        end
    end else begin : g_no_fold
        assign mirrored = 1'b0;

        always_ff @(posedge clk) begin
            octant_index <= remainder;
        end
    end

    // ------------------------------------------------------------------------
    // Octant table
    // ------------------------------------------------------------------------

    dpp_fft_twiddle_rom u_rom (
        .index  (6'(octant_index) << TABLE_SHIFT),
        .cosine (cosine),
        .sine   (sine)
    );

    always_ff @(posedge clk) begin
        quadrant_q <= quadrant;
        cosine_q   <= mirrored ? sine : cosine;
        sine_q     <= mirrored ? cosine : sine;
    end

    // ------------------------------------------------------------------------
    // Booth digits of W = cos - j sin
    // ------------------------------------------------------------------------

    // The multipliers take the twiddle as Booth digits, recoded here off their
    // critical path. The quadrant signs flip every digit's sign bit, which
    // negates the value without an adder.
    localparam logic [23:0] SIGN_BITS = {8{3'b100}};

    dpp_fft_booth_encode u_cosine_digits (
        .value  ({1'b0, cosine_q}),
        .digits (cosine_digits)
    );

    dpp_fft_booth_encode u_sine_digits (
        .value  ({1'b0, sine_q}),
        .digits (sine_digits)
    );

    assign negate_re = quadrant_q == 2'd1 || quadrant_q == 2'd2;
    assign negate_im = quadrant_q == 2'd0 || quadrant_q == 2'd1;

    always_ff @(posedge clk) begin
        twiddle_re <= (quadrant_q[0] ? sine_digits : cosine_digits) ^ (SIGN_BITS & {24{negate_re}});
        twiddle_im <= (quadrant_q[0] ? cosine_digits : sine_digits) ^ (SIGN_BITS & {24{negate_im}});
    end

endmodule

// ---------------------------------------------------------------------------
// dpp_fft_booth_dot.sv  Two-product sum in carry-save form
// ---------------------------------------------------------------------------

module dpp_fft_booth_dot #(
    parameter bit NEGATE_SECOND = 1'b0
) (
    input  logic signed [15:0] data_first,
    input  logic        [23:0] digits_first,
    input  logic signed [15:0] data_second,
    input  logic        [23:0] digits_second,
    output logic        [29:0] sum,
    output logic        [29:0] carry
);

    // Sums are kept modulo 2^30, which holds every result bit the caller uses.
    localparam int WIDTH  = 30;
    localparam int DIGITS = 8;
    localparam int ROWS   = 2 * DIGITS + 2;
    localparam int ROUND  = 8192;

    // Each row carries its sign as an inverted top bit, which leaves
    // -2^(17+2i) per row to be added once, together with the rounding.
    function automatic logic [WIDTH-1:0] row_offset();
        logic [63:0] total;
        total = 64'(ROUND);
        for (int i = 0; i < DIGITS; i++) begin
            total = total - (64'd2 << (17 + 2 * i));
        end
        return total[WIDTH-1:0];
    endfunction

    localparam logic [WIDTH-1:0] OFFSET = row_offset();

    logic signed [15:0]                data     [2];
    logic        [23:0]                digits   [2];
    logic        [DIGITS-1:0]          negative [2];
    logic        [ROWS-1:0][WIDTH-1:0] rows;

    assign data[0]   = data_first;
    assign data[1]   = data_second;
    assign digits[0] = digits_first;
    assign digits[1] = digits_second;

    // ------------------------------------------------------------------------
    // Radix-4 Booth partial products
    // ------------------------------------------------------------------------

    for (genvar p = 0; p < 2; p++) begin : g_product
        for (genvar i = 0; i < DIGITS; i++) begin : g_digit
            logic             one;
            logic             two;
            logic [17:0]      magnitude;
            logic [17:0]      term;
            logic [WIDTH-1:0] row;

            assign one            = digits[p][3*i];
            assign two            = digits[p][3*i+1];
            assign negative[p][i] = digits[p][3*i+2] ^ ((p == 1) && NEGATE_SECOND);

            always_comb begin
                magnitude = '0;
                if (one) begin
                    magnitude = {{2{data[p][15]}}, data[p]};
                end
                if (two) begin
                    magnitude = {data[p][15], data[p], 1'b0};
                end
            end

            assign term = magnitude ^ {18{negative[p][i]}};

            // The previous digit's +1 for negation sits in the free bits below.
            if (i == 0) begin : g_first
                assign row = WIDTH'({~term[17], term[16:0]});
            end else begin : g_next
                assign row = WIDTH'({~term[17], term[16:0], 1'b0, negative[p][i-1]}) << (2 * i - 2);
            end

            assign rows[p*DIGITS+i] = row;
        end
    end

    // OFFSET is zero at bit 14, so the last sign correction shares its row.
    assign rows[2*DIGITS]   = OFFSET | (WIDTH'(negative[0][DIGITS-1]) << (2 * DIGITS - 2));
    assign rows[2*DIGITS+1] = WIDTH'(negative[1][DIGITS-1]) << (2 * DIGITS - 2);

    // ------------------------------------------------------------------------
    // Reduction to two rows
    // ------------------------------------------------------------------------

    dpp_csa_tree #(
        .ROWS  (ROWS),
        .WIDTH (WIDTH)
    ) u_tree (
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
    );

endmodule

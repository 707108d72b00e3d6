// ---------------------------------------------------------------------------
// dpp_multiplier.sv  Two-stage signed carry-save multiplier
// ---------------------------------------------------------------------------

module dpp_multiplier #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16
) (
    input  logic                              clk,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam int WIDTH = A_WIDTH + B_WIDTH;
    localparam int ROWS  = B_WIDTH + 1;

    function automatic int rows_after(input int levels);
        int count;
        count = ROWS;
        for (int level = 0; level < levels; level++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int tree_depth();
        int levels;
        levels = 0;
        while (rows_after(levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int DEPTH = tree_depth();

    // ----------------------------------------------------------------------
    // Partial products and carry-save reduction
    // ----------------------------------------------------------------------

    logic [WIDTH-1:0] reduced_sum;
    logic [WIDTH-1:0] reduced_carry;

    // Baugh-Wooley form: the partial products that carry exactly one sign
    // bit are inverted, and a constant row restores the value.
    localparam logic [WIDTH-1:0] CORRECTION = (WIDTH'(1) << (A_WIDTH - 1))
                                            + (WIDTH'(1) << (B_WIDTH - 1))
                                            + (WIDTH'(1) << (WIDTH - 1));

    always_comb begin
        logic [WIDTH-1:0] rows [ROWS];
        logic [A_WIDTH-1:0] bits;
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        for (int row = 0; row < B_WIDTH; row++) begin
            bits = a & {A_WIDTH{b[row]}};
            if (row == B_WIDTH - 1) begin
                bits = ~bits;
            end
            bits[A_WIDTH-1] = ~bits[A_WIDTH-1];
            rows[row] = WIDTH'(bits) << row;
        end
        rows[B_WIDTH] = CORRECTION;

        // Rows are compacted in place, three into two per group
        for (int level = 0; level < DEPTH; level++) begin
            for (int group = 0; group < rows_after(level) / 3; group++) begin
                x = rows[3*group];
                y = rows[3*group+1];
                z = rows[3*group+2];
                rows[2*group]   = x ^ y ^ z;
                rows[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
            end
            for (int rest = 0; rest < rows_after(level) % 3; rest++) begin
                rows[2*(rows_after(level)/3)+rest] = rows[3*(rows_after(level)/3)+rest];
            end
        end

        reduced_sum   = rows[0];
        reduced_carry = rows[1];
    end

    // ----------------------------------------------------------------------
    // Pipeline
    // ----------------------------------------------------------------------

    logic [WIDTH-1:0] save_sum;
    logic [WIDTH-1:0] save_carry;

    always_ff @(posedge clk) begin
        save_sum   <= reduced_sum;
        save_carry <= reduced_carry;
        product    <= signed'(save_sum + save_carry);
    end

endmodule

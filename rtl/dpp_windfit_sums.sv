// ---------------------------------------------------------------------------
// dpp_windfit_sums.sv  Least-squares sums of one revolution
// ---------------------------------------------------------------------------

module dpp_windfit_sums (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        scan_en,

    input  logic        term_valid,
    input  logic        term_first,
    input  logic        term_last,
    input  logic        term_include,
    input  logic [27:0] term,
    input  logic        revolution_close,
    input  logic        transfer,

    output logic [11:0] los_count,
    output logic [27:0] sum_head
);

    // ----------------------------------------------------------------------
    // Count and restart
    // ----------------------------------------------------------------------

    // A closed revolution is not cleared at once. Its sums are replaced by
    // the first LOS added after it, which leaves them for the solver copy.
    logic adding;
    logic fresh;

    assign adding = term_valid && term_include;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            los_count <= '0;
            fresh     <= 1'b1;
        end else if (!run || revolution_close) begin
            los_count <= '0;
            fresh     <= 1'b1;
        end else begin
            if (adding && term_first) begin
                los_count <= los_count + 1'b1;
            end
            if (adding && term_last) begin
                fresh <= 1'b0;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Sum ring
    // ----------------------------------------------------------------------

    // Eight sums in the order c, s, v, cc, ss, cs, vc, vs rotate through one
    // adder. A full turn adds one LOS or copies the sums to the solver.
    logic [27:0] ring [8];
    logic [27:0] ring_input;
    logic        ring_clk;

    assign sum_head   = ring[0];
    assign ring_input = adding ? (fresh ? '0 : ring[0]) + term : ring[0];

    dpp_clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (adding || transfer),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
        for (int slot = 0; slot < 7; slot++) begin
            ring[slot] <= ring[slot+1];
        end
        ring[7] <= ring_input;
    end

endmodule

// ---------------------------------------------------------------------------
// dpp_windfit_record.sv  Record ordering and no-fit queue
// ---------------------------------------------------------------------------

module dpp_windfit_record (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,

    input  logic        los_valid,
    input  logic [63:0] los_record,
    input  logic        short_revolution,
    input  logic        solve_request,
    input  logic [1:0]  short_count,
    input  logic        wind_valid,
    input  logic [63:0] wind_record,

    output logic        rec_valid,
    output logic [63:0] rec_data
);

    // ----------------------------------------------------------------------
    // Pending solve
    // ----------------------------------------------------------------------

    logic solve_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solve_pending <= 1'b0;
        end else if (!run || wind_valid) begin
            solve_pending <= 1'b0;
        end else if (solve_request) begin
            solve_pending <= 1'b1;
        end
    end

    // ----------------------------------------------------------------------
    // No-fit queue
    // ----------------------------------------------------------------------

    // A short revolution is queued in the cycle of its LOS record and waits
    // behind a solve that is still running. Two entries cover the shortest
    // revolutions during the longest solve.
    logic       head_valid;
    logic [1:0] head_count;
    logic       tail_valid;
    logic [1:0] tail_count;
    logic       pop;

    assign pop = run && head_valid && !los_valid && !wind_valid && !solve_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else if (!run) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else if (pop) begin
            head_valid <= tail_valid;
            tail_valid <= 1'b0;
        end else if (short_revolution) begin
            head_valid <= 1'b1;
            tail_valid <= head_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            head_count <= tail_count;
        end else if (short_revolution && !head_valid) begin
            head_count <= short_count;
        end else if (short_revolution) begin
            tail_count <= short_count;
        end
    end

    // ----------------------------------------------------------------------
    // Output
    // ----------------------------------------------------------------------

    // Nothing leaves in the cycle that run falls
    assign rec_valid = run && (los_valid || wind_valid || pop);

    always_comb begin
        if (los_valid) begin
            rec_data = los_record;
        end else if (wind_valid) begin
            rec_data = wind_record;
        end else begin
            rec_data = {4'b1100, 10'h000, head_count, 48'h0};
        end
    end

endmodule

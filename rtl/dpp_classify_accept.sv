// ---------------------------------------------------------------------------
// dpp_classify_accept.sv  Run accept term of the classifier
// ---------------------------------------------------------------------------

module dpp_classify_accept (
    input  logic [8:0]  cand_width,
    input  logic [15:0] cand_peak,
    input  logic [23:0] cand_sum,
    input  logic [23:0] best_sum,
    input  logic [7:0]  min_width,
    input  logic [15:0] cloud_level,
    output logic        accept
);

    // Base rule: narrow runs are hard targets, runs above the level are clouds
    assign accept = (cand_width >= 9'(min_width))
                  && (cand_peak <= cloud_level)
                  && (cand_sum > best_sum);

endmodule

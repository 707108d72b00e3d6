// ---------------------------------------------------------------------------
// dpp_classify.sv  Run tracking and strongest-run selection
// ---------------------------------------------------------------------------

module dpp_classify #(
    parameter int POINTS = 256
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        scan_en,

    input  logic        norm_valid,
    input  logic        norm_first,
    input  logic [15:0] norm_z,
    input  logic [33:0] norm_desc,

    input  logic [15:0] cfg_threshold,
    input  logic [15:0] cfg_cloud_level,
    input  logic [7:0]  cfg_min_width,

    output logic        cls_done,
    output logic        cls_found,
    output logic [23:0] cls_sum,
    output logic [31:0] cls_moment,
    output logic [15:0] cls_peak,
    output logic [7:0]  cls_start,
    output logic [8:0]  cls_width,
    output logic [33:0] cls_desc
);

    localparam int BIN_BITS = $clog2(POINTS);

    // ----------------------------------------------------------------------
    // Bin index and flag, stage A
    // ----------------------------------------------------------------------

    logic [BIN_BITS-1:0] bin_count;
    logic [BIN_BITS-1:0] bin_index;

    assign bin_index = norm_first ? '0 : bin_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_count <= '0;
        end else if (norm_valid) begin
            bin_count <= bin_index + 1'b1;
        end
    end

    logic                valid_a;
    logic                first_a;
    logic                last_a;
    logic                flag_a;
    logic [15:0]         z_a;
    logic [BIN_BITS-1:0] index_a;
    logic [33:0]         desc_a;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_a <= 1'b0;
        end else begin
            valid_a <= run && norm_valid;
        end
    end

    always_ff @(posedge clk) begin
        first_a <= norm_first;
        last_a  <= bin_index == BIN_BITS'(POINTS - 1);
        flag_a  <= norm_z >= cfg_threshold;
        z_a     <= norm_z;
        index_a <= bin_index;
    end

    always_ff @(posedge clk) begin
        if (norm_valid && norm_first) begin
            desc_a <= norm_desc;
        end
    end

    // ----------------------------------------------------------------------
    // Moment product, two stages ahead of the loop
    // ----------------------------------------------------------------------

    logic [25:0] product;

    dpp_multiplier #(
        .A_WIDTH (17),
        .B_WIDTH (9)
    ) u_moment_multiplier (
        .clk     (clk),
        .a       ({1'b0, norm_z}),
        .b       (9'(bin_index)),
        .product (product)
    );

    logic                valid_b;
    logic                first_b;
    logic                last_b;
    logic                flag_b;
    logic [15:0]         z_b;
    logic [BIN_BITS-1:0] index_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_b <= 1'b0;
        end else begin
            valid_b <= run && valid_a;
        end
    end

    always_ff @(posedge clk) begin
        first_b <= first_a;
        last_b  <= last_a;
        flag_b  <= flag_a;
        z_b     <= z_a;
        index_b <= index_a;
    end

    // ----------------------------------------------------------------------
    // Run loop, stage B
    // ----------------------------------------------------------------------

    logic        in_run;
    logic [7:0]  run_start;
    logic [8:0]  run_width;
    logic [23:0] run_sum;
    logic [31:0] run_moment;
    logic [15:0] run_peak;

    logic [7:0]  next_start;
    logic [8:0]  next_width;
    logic [23:0] next_sum;
    logic [31:0] next_moment;
    logic [15:0] next_peak;
    logic        run_end;

    // A run never stays open across the last bin, so in_run is low at bin 0
    assign next_start  = in_run ? run_start : 8'(index_b);
    assign next_width  = in_run ? run_width + 1'b1 : 9'd1;
    assign next_sum    = (in_run ? run_sum : '0) + 24'(z_b);
    assign next_moment = (in_run ? run_moment : '0) + 32'(product);
    assign next_peak   = (in_run && run_peak >= z_b) ? run_peak : z_b;
    assign run_end     = valid_b && (flag_b ? last_b : in_run);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_run <= 1'b0;
        end else if (!run) begin
            in_run <= 1'b0;
        end else if (valid_b) begin
            in_run <= flag_b && !last_b;
        end
    end

    always_ff @(posedge clk) begin
        if (valid_b && flag_b) begin
            run_start  <= next_start;
            run_width  <= next_width;
            run_sum    <= next_sum;
            run_moment <= next_moment;
            run_peak   <= next_peak;
        end
    end

    // ----------------------------------------------------------------------
    // Candidate, copied at every run end
    // ----------------------------------------------------------------------

    logic        cand_pending;
    logic [7:0]  cand_start;
    logic [8:0]  cand_width;
    logic [23:0] cand_sum;
    logic [31:0] cand_moment;
    logic [15:0] cand_peak;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_pending <= 1'b0;
        end else begin
            cand_pending <= run && run_end;
        end
    end

    always_ff @(posedge clk) begin
        if (run_end) begin
            cand_start  <= flag_b ? next_start : run_start;
            cand_width  <= flag_b ? next_width : run_width;
            cand_sum    <= flag_b ? next_sum : run_sum;
            cand_moment <= flag_b ? next_moment : run_moment;
            cand_peak   <= flag_b ? next_peak : run_peak;
        end
    end

    // Limits follow the spectrum in the loop, so the last candidate of one
    // spectrum is still judged by its own limits while the next one starts.
    logic [7:0]  min_width;
    logic [15:0] cloud_level;

    always_ff @(posedge clk) begin
        if (valid_b && first_b) begin
            min_width   <= cfg_min_width;
            cloud_level <= cfg_cloud_level;
        end
    end

    // ----------------------------------------------------------------------
    // Accept term
    // ----------------------------------------------------------------------

    // Formed from registered values only. The functional change replaces
    // this instance alone.
    logic accept;

    dpp_classify_accept u_accept (
        .cand_width  (cand_width),
        .cand_peak   (cand_peak),
        .cand_sum    (cand_sum),
        .best_sum    (cls_sum),
        .min_width   (min_width),
        .cloud_level (cloud_level),
        .accept      (accept)
    );

    // ----------------------------------------------------------------------
    // Best run
    // ----------------------------------------------------------------------

    // Cleared in the cycle its result is taken, and all the while stopped
    logic clear_best;
    logic best_load;
    logic best_clk;

    assign clear_best = cls_done || !run;
    assign best_load  = clear_best || (cand_pending && accept);

    dpp_clock_gate u_best_gate (
        .clk         (clk),
        .enable      (best_load),
        .test_enable (scan_en),
        .gated_clk   (best_clk)
    );

    always_ff @(posedge best_clk) begin
        cls_found  <= !clear_best;
        cls_sum    <= clear_best ? '0 : cand_sum;
        cls_moment <= cand_moment;
        cls_peak   <= cand_peak;
        cls_start  <= cand_start;
        cls_width  <= cand_width;
    end

    // ----------------------------------------------------------------------
    // Result strobe
    // ----------------------------------------------------------------------

    logic last_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_seen <= 1'b0;
            cls_done  <= 1'b0;
        end else begin
            last_seen <= run && valid_b && last_b;
            cls_done  <= run && last_seen;
        end
    end

    always_ff @(posedge clk) begin
        if (valid_a && last_a) begin
            cls_desc <= desc_a;
        end
    end

endmodule

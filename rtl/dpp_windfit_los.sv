// ---------------------------------------------------------------------------
// dpp_windfit_los.sv  LOS centroid, velocity and sum terms
// ---------------------------------------------------------------------------

module dpp_windfit_los #(
    parameter int POINTS = 256
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,

    input  logic        cls_done,
    input  logic        cls_found,
    input  logic [23:0] cls_sum,
    input  logic [31:0] cls_moment,
    input  logic [33:0] cls_desc,
    input  logic [15:0] cfg_vel_scale,

    input  logic [11:0] los_count,
    output logic        term_valid,
    output logic        term_first,
    output logic        term_last,
    output logic        term_include,
    output logic [27:0] term,

    output logic        los_valid,
    output logic [63:0] los_record,
    output logic        short_revolution,
    output logic        solve_request,
    output logic        revolution_close,
    output logic        transfer
);

    localparam logic signed [15:0] CENTRE = 16'((POINTS / 2) << 7);

    // ----------------------------------------------------------------------
    // Step counter, cycles after cls_done
    // ----------------------------------------------------------------------

    localparam logic [5:0] STEP_VELOCITY = 6'd16;
    localparam logic [5:0] STEP_INCLUDE  = 6'd18;
    localparam logic [5:0] STEP_RECORD   = 6'd19;
    localparam logic [5:0] STEP_CLOSE    = 6'd27;
    localparam logic [5:0] STEP_END      = 6'd34;

    logic [5:0] step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else if (!run) begin
            step <= '0;
        end else if (cls_done) begin
            step <= 6'd1;
        end else if (step != '0) begin
            step <= (step == STEP_END) ? '0 : step + 1'b1;
        end
    end

    // ----------------------------------------------------------------------
    // LOS capture
    // ----------------------------------------------------------------------

    logic        found;
    logic        revolution_start;
    logic        revolution_end;
    logic        azimuth_reused;
    logic        no_azimuth;
    logic        missing;
    logic [11:0] azimuth;
    logic [13:0] frames;
    logic [23:0] divisor;

    always_ff @(posedge clk) begin
        if (cls_done) begin
            found            <= cls_found;
            missing          <= cls_desc[3];
            no_azimuth       <= cls_desc[4];
            azimuth_reused   <= cls_desc[5];
            revolution_start <= cls_desc[6];
            revolution_end   <= cls_desc[7];
            azimuth          <= cls_desc[19:8];
            frames           <= cls_desc[33:20];
            divisor          <= cls_sum;
        end
    end

    // ----------------------------------------------------------------------
    // Centroid divider
    // ----------------------------------------------------------------------

    // The moment never exceeds 255 times the sum, so the quotient of
    // (moment << 7) / sum fits in 15 bits and the division starts with the
    // top 24 dividend bits already below the divisor.
    logic [38:0] centroid_work;
    logic [24:0] centroid_trial;
    logic [23:0] centroid_difference;
    logic        centroid_borrow;
    logic        centroid_fits;
    logic [14:0] centroid;

    assign centroid_trial                         = centroid_work[38:14];
    assign {centroid_borrow, centroid_difference} = {1'b0, centroid_trial[23:0]} - {1'b0, divisor};
    assign centroid_fits                          = centroid_trial[24] || !centroid_borrow;
    assign centroid                               = found ? centroid_work[14:0] : '0;

    always_ff @(posedge clk) begin
        if (cls_done) begin
            centroid_work <= {cls_moment, 7'b0};
        end else if (step != '0 && step < STEP_VELOCITY) begin
            centroid_work <= {centroid_fits ? centroid_difference : centroid_trial[23:0],
                              centroid_work[13:0], centroid_fits};
        end
    end

    // ----------------------------------------------------------------------
    // Azimuth cosine and sine
    // ----------------------------------------------------------------------

    logic signed [15:0] cosine;
    logic signed [15:0] sine;

    dpp_cordic u_cordic (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (cls_done),
        .azimuth (cls_desc[19:8]),
        .cosine  (cosine),
        .sine    (sine)
    );

    // ----------------------------------------------------------------------
    // Velocity and product terms
    // ----------------------------------------------------------------------

    logic signed [15:0] velocity;
    logic signed [15:0] operand_a;
    logic signed [16:0] operand_b;
    logic signed [32:0] product;

    always_comb begin
        case (step)
            6'd20:   operand_a = cosine;
            6'd21:   operand_a = sine;
            6'd22:   operand_a = cosine;
            6'd23:   operand_a = velocity;
            6'd24:   operand_a = velocity;
            default: operand_a = signed'({1'b0, centroid_work[14:0]}) - CENTRE;
        endcase
    end

    always_comb begin
        case (step)
            6'd20:   operand_b = 17'(cosine);
            6'd21:   operand_b = 17'(sine);
            6'd22:   operand_b = 17'(sine);
            6'd23:   operand_b = 17'(cosine);
            6'd24:   operand_b = 17'(sine);
            default: operand_b = signed'({1'b0, cfg_vel_scale});
        endcase
    end

    dpp_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (17)
    ) u_multiplier (
        .clk     (clk),
        .a       (operand_a),
        .b       (operand_b),
        .product (product)
    );

    // The scaled offset stays within -32768 to 32511, so the 16-bit slice
    // equals the saturated value.
    always_ff @(posedge clk) begin
        if (step == STEP_INCLUDE) begin
            velocity <= found ? product[30:15] : '0;
        end
    end

    // ----------------------------------------------------------------------
    // Sum terms
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (step == STEP_INCLUDE) begin
            term_include <= found && !no_azimuth && los_count != 12'hFFF;
        end
    end

    assign term_valid = step >= STEP_RECORD && step < STEP_CLOSE;
    assign term_first = step == STEP_RECORD;
    assign term_last  = step == STEP_CLOSE - 1'b1;

    always_comb begin
        case (step)
            6'd19:   term = 28'(cosine);
            6'd20:   term = 28'(sine);
            6'd21:   term = 28'(velocity);
            default: term = 28'(product >>> 14);
        endcase
    end

    // ----------------------------------------------------------------------
    // Record and revolution end
    // ----------------------------------------------------------------------

    logic [12:0] count_after;
    logic        solve_pending;

    assign count_after = 13'(los_count) + 13'(term_include);

    assign los_valid        = step == STEP_RECORD;
    assign short_revolution = los_valid && revolution_end && count_after < 13'd3;
    assign solve_request    = los_valid && revolution_end && count_after >= 13'd3;
    assign revolution_close = step == STEP_CLOSE && revolution_end;
    assign transfer         = step >= STEP_CLOSE && solve_pending;

    always_ff @(posedge clk) begin
        if (los_valid) begin
            solve_pending <= solve_request;
        end
    end

    assign los_record = {2'b01, revolution_start, azimuth_reused, no_azimuth, missing, !found,
                         azimuth, frames, centroid, velocity};

endmodule

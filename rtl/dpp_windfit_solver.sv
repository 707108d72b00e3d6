// ---------------------------------------------------------------------------
// dpp_windfit_solver.sv  End-of-revolution wind vector solve
// ---------------------------------------------------------------------------

module dpp_windfit_solver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        scan_en,

    input  logic        transfer,
    input  logic [27:0] sum_head,
    input  logic [11:0] los_count,
    input  logic [15:0] cfg_gain_h,
    input  logic [15:0] cfg_gain_v,

    input  logic        rf_div_req,
    input  logic [31:0] rf_div_divisor,
    output logic        rf_div_grant,
    output logic        rf_div_done,
    output logic [15:0] rf_div_quotient,

    output logic        wind_valid,
    output logic [63:0] wind_record
);

    // The wind record leaves 300 cycles after its LOS record. The copy starts
    // 8 cycles after that record and the solve takes at most 238 cycles, 9
    // more behind a refresh division, so it ends by cycle 255. LOS records
    // come at multiples of 128 cycles apart, and 300, 301 and 302 are none,
    // so neither the wind record nor a no-fit queued behind it meets one.
    localparam logic [8:0] RECORD_CYCLE = 9'd292;

    localparam logic signed [23:0] MAX24 = 24'sh7FFFFF;
    localparam logic signed [23:0] MIN24 = -24'sh800000;

    function automatic logic signed [15:0] saturate16(input logic signed [29:0] value);
        if (value > 30'sd32767) begin
            return 16'sh7FFF;
        end else if (value < -30'sd32768) begin
            return -16'sh8000;
        end
        return value[15:0];
    endfunction

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        MEAN,
        PRODUCT,
        FINISHED
    } state_t;

    state_t     state;
    logic [8:0] elapsed;
    logic [2:0] slot_index;
    logic       mean_waiting;
    logic [4:0] step;
    logic       fit;

    logic       divider_busy;
    logic       divider_done;
    logic [23:0] divider_quotient;
    logic       divider_overflow;
    logic       solver_start;
    logic       refresh_owner;
    logic [31:0] d;

    logic       low_determinant;
    logic       step_waits;

    assign low_determinant = d[31] || d[31:16] == '0;
    assign step_waits      = (step == 5'd13 || step == 5'd19) && !divider_done;
    assign wind_valid      = state != IDLE && elapsed == RECORD_CYCLE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            elapsed      <= '0;
            slot_index   <= '0;
            mean_waiting <= 1'b0;
            step         <= '0;
            fit          <= 1'b0;
        end else if (!run) begin
            state        <= IDLE;
            mean_waiting <= 1'b0;
        end else begin
            elapsed <= elapsed + 1'b1;

            case (state)
                IDLE: begin
                    elapsed    <= '0;
                    slot_index <= '0;
                    step       <= '0;
                    if (transfer) begin
                        state   <= LOAD;
                        elapsed <= 9'd1;
                    end
                end

                LOAD: begin
                    slot_index <= slot_index + 1'b1;
                    if (slot_index == 3'd6) begin
                        state      <= MEAN;
                        slot_index <= '0;
                    end
                end

                MEAN: begin
                    if (solver_start) begin
                        mean_waiting <= 1'b1;
                    end else if (mean_waiting && divider_done) begin
                        mean_waiting <= 1'b0;
                        slot_index   <= slot_index + 1'b1;
                        if (slot_index == 3'd7) begin
                            state <= PRODUCT;
                        end
                    end
                end

                PRODUCT: begin
                    if (step == 5'd12 && low_determinant) begin
                        fit   <= 1'b0;
                        state <= FINISHED;
                    end else if (step == 5'd27) begin
                        fit   <= 1'b1;
                        state <= FINISHED;
                    end else if (!step_waits) begin
                        step <= step + 1'b1;
                    end
                end

                default: begin
                end
            endcase

            if (wind_valid) begin
                state <= IDLE;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Copy of the sums, then their means
    // ----------------------------------------------------------------------

    // Slots hold c, s, v, cc, ss, cs, vc, vs. Each mean replaces its sum
    // through one full turn, so slot 0 is mc, slot 1 ms and so on after it.
    logic [27:0] ring [8];
    logic [27:0] ring_input;
    logic        ring_write;
    logic        ring_clk;
    logic [11:0] count;
    logic [15:0] gain_h;
    logic [15:0] gain_v;

    logic        divide_negative;
    logic [23:0] quotient_negated;
    logic [16:0] mean;

    assign quotient_negated = -divider_quotient;
    assign mean             = divide_negative ? quotient_negated[16:0] : {1'b0, divider_quotient[15:0]};
    assign ring_write       = transfer || (state == MEAN && mean_waiting && divider_done);
    assign ring_input       = transfer ? sum_head : 28'(signed'(mean));

    dpp_clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (ring_write),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
        for (int slot = 0; slot < 7; slot++) begin
            ring[slot] <= ring[slot+1];
        end
        ring[7] <= ring_input;
    end

    always_ff @(posedge clk) begin
        if (state == IDLE && transfer) begin
            count  <= los_count;
            gain_h <= cfg_gain_h;
            gain_v <= cfg_gain_v;
        end
    end

    // ----------------------------------------------------------------------
    // Shared multiplier
    // ----------------------------------------------------------------------

    logic signed [15:0] vcc;
    logic signed [15:0] vss;
    logic signed [15:0] vcs;
    logic signed [17:0] wc;
    logic signed [17:0] ws;
    logic signed [23:0] bq;
    logic signed [23:0] cq;
    logic signed [23:0] aq;

    logic signed [23:0] multiplier_a;
    logic signed [17:0] multiplier_b;
    logic signed [41:0] product;

    always_comb begin
        case (step)
            5'd0:    multiplier_a = 24'(signed'(ring[0][17:0]));
            5'd1:    multiplier_a = 24'(signed'(ring[1][17:0]));
            5'd2:    multiplier_a = 24'(signed'(ring[0][17:0]));
            5'd3:    multiplier_a = 24'(signed'(ring[2][17:0]));
            5'd4:    multiplier_a = 24'(signed'(ring[2][17:0]));
            5'd6:    multiplier_a = 24'(vcc);
            5'd7:    multiplier_a = 24'(vcs);
            5'd8:    multiplier_a = 24'(wc);
            5'd9:    multiplier_a = 24'(ws);
            5'd14:   multiplier_a = 24'(ws);
            5'd15:   multiplier_a = 24'(wc);
            5'd20:   multiplier_a = bq;
            5'd21:   multiplier_a = cq;
            5'd22:   multiplier_a = cq;
            5'd23:   multiplier_a = bq;
            default: multiplier_a = aq;
        endcase
    end

    always_comb begin
        case (step)
            5'd0:    multiplier_b = signed'(ring[0][17:0]);
            5'd1:    multiplier_b = signed'(ring[1][17:0]);
            5'd2:    multiplier_b = signed'(ring[1][17:0]);
            5'd3:    multiplier_b = signed'(ring[0][17:0]);
            5'd4:    multiplier_b = signed'(ring[1][17:0]);
            5'd6:    multiplier_b = 18'(vss);
            5'd7:    multiplier_b = 18'(vcs);
            5'd8:    multiplier_b = 18'(vss);
            5'd9:    multiplier_b = 18'(vcs);
            5'd14:   multiplier_b = 18'(vcc);
            5'd15:   multiplier_b = 18'(vcs);
            5'd20:   multiplier_b = signed'(ring[0][17:0]);
            5'd21:   multiplier_b = signed'(ring[1][17:0]);
            5'd22:   multiplier_b = signed'({2'b00, gain_h});
            5'd23:   multiplier_b = signed'({2'b00, gain_h});
            default: multiplier_b = signed'({2'b00, gain_v});
        endcase
    end

    dpp_multiplier #(
        .A_WIDTH (24),
        .B_WIDTH (18)
    ) u_multiplier (
        .clk     (clk),
        .a       (multiplier_a),
        .b       (multiplier_b),
        .product (product)
    );

    // ----------------------------------------------------------------------
    // Variances and covariances
    // ----------------------------------------------------------------------

    logic signed [17:0] centred;
    logic signed [17:0] minuend;

    always_comb begin
        case (step)
            5'd2:    minuend = signed'(ring[3][17:0]);
            5'd3:    minuend = signed'(ring[4][17:0]);
            5'd4:    minuend = signed'(ring[5][17:0]);
            5'd5:    minuend = signed'(ring[6][17:0]);
            default: minuend = signed'(ring[7][17:0]);
        endcase
    end

    assign centred = minuend - product[31:14];

    always_ff @(posedge clk) begin
        if (state == PRODUCT) begin
            case (step)
                5'd2:    vcc <= centred[15:0];
                5'd3:    vss <= centred[15:0];
                5'd4:    vcs <= centred[15:0];
                5'd5:    wc  <= centred[17:0];
                5'd6:    ws  <= centred[17:0];
                default: begin
                end
            endcase
        end
    end

    // ----------------------------------------------------------------------
    // Determinant, numerators and offset
    // ----------------------------------------------------------------------

    logic signed [41:0] accumulator;
    logic signed [41:0] accumulated;
    logic signed [28:0] offset;
    logic signed [23:0] offset_saturated;

    assign accumulated = (step == 5'd23) ? accumulator + product : accumulator - product;
    assign offset      = 29'(signed'(ring[2][17:0])) - 29'(accumulator >>> 14);

    always_comb begin
        if (offset > 29'(MAX24)) begin
            offset_saturated = MAX24;
        end else if (offset < 29'(MIN24)) begin
            offset_saturated = MIN24;
        end else begin
            offset_saturated = offset[23:0];
        end
    end

    always_ff @(posedge clk) begin
        if (state == PRODUCT) begin
            case (step)
                5'd8:    accumulator <= product;
                5'd9:    d           <= accumulated[31:0];
                5'd10:   accumulator <= product;
                5'd11:   accumulator <= accumulated;
                5'd16:   accumulator <= product;
                5'd17:   accumulator <= accumulated;
                5'd22:   accumulator <= product;
                5'd23:   accumulator <= accumulated;
                5'd24:   aq          <= offset_saturated;
                default: begin
                end
            endcase
        end
    end

    // ----------------------------------------------------------------------
    // Shared divider
    // ----------------------------------------------------------------------

    logic signed [41:0] divide_source;
    logic [41:0]        magnitude;
    logic [47:0]        solver_dividend;
    logic               divider_start;
    logic [47:0]        dividend;
    logic [31:0]        divisor;
    logic               long_mode;

    assign divide_source   = (state == MEAN) ? 42'(signed'(ring[0])) : accumulator;
    assign magnitude       = divide_source[41] ? -divide_source : divide_source;
    assign solver_dividend = (state == MEAN) ? 48'(magnitude) : {magnitude[33:0], 14'b0};

    assign solver_start = (state == MEAN && !mean_waiting && !divider_busy)
                       || (state == PRODUCT && step == 5'd12 && !low_determinant)
                       || (state == PRODUCT && step == 5'd18);
    assign rf_div_grant  = rf_div_req && state == IDLE && !transfer && !divider_busy;
    assign divider_start = solver_start || rf_div_grant;
    assign long_mode     = state == PRODUCT;
    assign dividend      = rf_div_grant ? 48'h00_0001_000000 : solver_dividend;
    assign divisor       = rf_div_grant ? rf_div_divisor : (state == MEAN ? 32'(count) : d);

    always_ff @(posedge clk) begin
        if (divider_start) begin
            refresh_owner   <= rf_div_grant;
            divide_negative <= divide_source[41];
        end
    end

    dpp_divider u_divider (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (divider_start),
        .long_mode (long_mode),
        .dividend  (dividend),
        .divisor   (divisor),
        .busy      (divider_busy),
        .done      (divider_done),
        .quotient  (divider_quotient),
        .overflow  (divider_overflow)
    );

    assign rf_div_done     = divider_done && refresh_owner;
    assign rf_div_quotient = divider_overflow ? 16'hFFFF : divider_quotient[15:0];

    // ----------------------------------------------------------------------
    // Slopes
    // ----------------------------------------------------------------------

    logic signed [23:0] slope;

    always_comb begin
        if (divider_overflow) begin
            slope = divide_negative ? MIN24 : MAX24;
        end else if (!divide_negative) begin
            slope = divider_quotient[23] ? MAX24 : divider_quotient;
        end else begin
            slope = (divider_quotient[23] && divider_quotient[22:0] != '0) ? MIN24 : quotient_negated;
        end
    end

    always_ff @(posedge clk) begin
        if (state == PRODUCT && divider_done) begin
            if (step == 5'd13) begin
                bq <= slope;
            end else begin
                cq <= slope;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Wind components
    // ----------------------------------------------------------------------

    logic signed [15:0] u;
    logic signed [15:0] v;
    logic signed [15:0] w;
    logic signed [15:0] component;

    assign component = saturate16(product[41:12]);

    always_ff @(posedge clk) begin
        if (state == PRODUCT) begin
            case (step)
                5'd24:   u <= component;
                5'd25:   v <= component;
                5'd27:   w <= component;
                default: begin
                end
            endcase
        end
    end

    assign wind_record = {1'b1, !fit, 2'b00, count, fit ? {u, v, w} : 48'h0};

endmodule

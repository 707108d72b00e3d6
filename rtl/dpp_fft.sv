// ---------------------------------------------------------------------------
// dpp_fft.sv  Streaming radix-2^2 delay-feedback FFT
// ---------------------------------------------------------------------------

module dpp_fft #(
    parameter int POINTS = 256
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               run,

    input  logic               in_valid,
    input  logic               in_first,
    input  logic signed [15:0] in_re,
    input  logic signed [15:0] in_im,

    output logic               out_valid,
    output logic               out_first,
    output logic signed [15:0] out_re,
    output logic signed [15:0] out_im,

    output logic               d128_rd_en,
    output logic [7:0]         d128_rd_addr,
    input  logic [31:0]        d128_rd_data,
    output logic               d128_wr_en,
    output logic [7:0]         d128_wr_addr,
    output logic [31:0]        d128_wr_data,

    output logic               d64_rd_en,
    output logic [7:0]         d64_rd_addr,
    input  logic [31:0]        d64_rd_data,
    output logic               d64_wr_en,
    output logic [7:0]         d64_wr_addr,
    output logic [31:0]        d64_wr_data,

    output logic               d32_rd_en,
    output logic [7:0]         d32_rd_addr,
    input  logic [31:0]        d32_rd_data,
    output logic               d32_wr_en,
    output logic [7:0]         d32_wr_addr,
    output logic [31:0]        d32_wr_data
);

    localparam int STAGES = $clog2(POINTS);

    // Cycle, counted from in_first, in which the input of a stage holds
    // element 0. Stage STAGES + 1 stands for the output register.
    function automatic int stage_start(input int stage);
        int cycle;
        cycle = 1;
        for (int s = 1; s < stage; s++) begin
            cycle = cycle + (POINTS >> s) + 1;
            if (s % 2 == 0 && s < STAGES) begin
                cycle = cycle + 2;
            end
        end
        return cycle;
    endfunction

    // Counters are loaded in the cycle after in_first is registered, with
    // the value they must hold two cycles after in_first.
    function automatic int load_value(input int cycle);
        return (2 - cycle + 4 * POINTS) % POINTS;
    endfunction

    localparam int LATENCY    = stage_start(STAGES + 1);
    localparam int FILL_BITS  = $clog2(LATENCY);
    localparam int INDEX_BITS = STAGES;

    localparam logic [FILL_BITS-1:0]  FILL_END   = FILL_BITS'(LATENCY - 2);
    localparam logic [INDEX_BITS-1:0] INDEX_LOAD = INDEX_BITS'(load_value(LATENCY - 1));

    logic               first_q;
    logic signed [15:0] stage_re [STAGES+1];
    logic signed [15:0] stage_im [STAGES+1];

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_q <= 1'b0;
        end else begin
            first_q <= run & in_valid & in_first;
        end
    end

    always_ff @(posedge clk) begin
        stage_re[0] <= in_re;
        stage_im[0] <= in_im;
    end

    // ------------------------------------------------------------------------
    // Butterfly stages
    // ------------------------------------------------------------------------

    for (genvar s = 1; s <= STAGES; s++) begin : g_stage
        localparam int SPAN  = POINTS >> s;
        localparam int START = stage_start(s);

        logic signed [15:0] feedback_re;
        logic signed [15:0] feedback_im;
        logic signed [15:0] delayed_re;
        logic signed [15:0] delayed_im;
        logic signed [15:0] butterfly_re;
        logic signed [15:0] butterfly_im;

        dpp_fft_butterfly #(
            .SPAN   (SPAN),
            .ROTATE (s % 2 == 0),
            .START  (load_value(START))
        ) u_butterfly (
            .clk         (clk),
            .rst_n       (rst_n),
            .run         (run),
            .first       (first_q),
            .in_re       (stage_re[s-1]),
            .in_im       (stage_im[s-1]),
            .delayed_re  (delayed_re),
            .delayed_im  (delayed_im),
            .feedback_re (feedback_re),
            .feedback_im (feedback_im),
            .out_re      (butterfly_re),
            .out_im      (butterfly_im)
        );

        // Feedback delay
        if (SPAN == 128) begin : g_d128
            dpp_fft_delay_ram #(
                .DELAY (SPAN)
            ) u_delay (
                .clk     (clk),
                .rst_n   (rst_n),
                .run     (run),
                .in_re   (feedback_re),
                .in_im   (feedback_im),
                .out_re  (delayed_re),
                .out_im  (delayed_im),
                .rd_en   (d128_rd_en),
                .rd_addr (d128_rd_addr),
                .rd_data (d128_rd_data),
                .wr_en   (d128_wr_en),
                .wr_addr (d128_wr_addr),
                .wr_data (d128_wr_data)
            );
        end else if (SPAN == 64) begin : g_d64
            dpp_fft_delay_ram #(
                .DELAY (SPAN)
            ) u_delay (
                .clk     (clk),
                .rst_n   (rst_n),
                .run     (run),
                .in_re   (feedback_re),
                .in_im   (feedback_im),
                .out_re  (delayed_re),
                .out_im  (delayed_im),
                .rd_en   (d64_rd_en),
                .rd_addr (d64_rd_addr),
                .rd_data (d64_rd_data),
                .wr_en   (d64_wr_en),
                .wr_addr (d64_wr_addr),
                .wr_data (d64_wr_data)
            );
        end else if (SPAN == 32) begin : g_d32
            dpp_fft_delay_ram #(
                .DELAY (SPAN)
            ) u_delay (
                .clk     (clk),
                .rst_n   (rst_n),
                .run     (run),
                .in_re   (feedback_re),
                .in_im   (feedback_im),
                .out_re  (delayed_re),
                .out_im  (delayed_im),
                .rd_en   (d32_rd_en),
                .rd_addr (d32_rd_addr),
                .rd_data (d32_rd_data),
                .wr_en   (d32_wr_en),
                .wr_addr (d32_wr_addr),
                .wr_data (d32_wr_data)
            );
        end else begin : g_flops
            dpp_fft_delay_flop #(
                .DELAY (SPAN)
            ) u_delay (
                .clk    (clk),
                .in_re  (feedback_re),
                .in_im  (feedback_im),
                .out_re (delayed_re),
                .out_im (delayed_im)
            );
        end

        // Twiddle after the second stage of each pair
        if (s % 2 == 0 && s < STAGES) begin : g_twiddle
            logic        [23:0] twiddle_re;
            logic        [23:0] twiddle_im;

            // The table runs four cycles ahead of the butterfly output.
            dpp_fft_twiddle #(
                .SUB_POINTS (4 * SPAN),
                .START      (load_value(START + SPAN + 1 - 4))
            ) u_twiddle (
                .clk        (clk),
                .rst_n      (rst_n),
                .run        (run),
                .first      (first_q),
                .twiddle_re (twiddle_re),
                .twiddle_im (twiddle_im)
            );

            dpp_fft_cmul u_cmul (
                .clk        (clk),
                .in_re      (butterfly_re),
                .in_im      (butterfly_im),
                .twiddle_re (twiddle_re),
                .twiddle_im (twiddle_im),
                .out_re     (stage_re[s]),
                .out_im     (stage_im[s])
            );
        end else begin : g_direct
            assign stage_re[s] = butterfly_re;
            assign stage_im[s] = butterfly_im;
        end
    end

    // The 128-point FFT starts with the 64-word delay.
    if (POINTS < 256) begin : g_no_d128
        assign d128_rd_en   = 1'b0;
        assign d128_rd_addr = '0;
        assign d128_wr_en   = 1'b0;
        assign d128_wr_addr = '0;
        assign d128_wr_data = '0;
    end

    // ------------------------------------------------------------------------
    // Output framing
    // ------------------------------------------------------------------------

    logic [FILL_BITS-1:0]  fill;
    logic [INDEX_BITS-1:0] out_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill      <= '0;
            out_index <= '0;
            out_valid <= 1'b0;
            out_first <= 1'b0;
        end else if (!run) begin
            fill      <= '0;
            out_index <= '0;
            out_valid <= 1'b0;
            out_first <= 1'b0;
        end else begin
            if ((first_q || fill != '0) && fill != FILL_END) begin
                fill <= fill + 1'b1;
            end
            if (first_q) begin
                out_index <= INDEX_LOAD;
            end else begin
                out_index <= out_index + 1'b1;
            end
            out_valid <= fill == FILL_END;
            out_first <= fill == FILL_END && out_index == '0;
        end
    end

    assign out_re = stage_re[STAGES];
    assign out_im = stage_im[STAGES];

endmodule

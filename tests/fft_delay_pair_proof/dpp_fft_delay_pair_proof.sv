// ---------------------------------------------------------------------------
// dpp_fft_delay_pair_proof.sv  Single-port pair delay against the shift register
// ---------------------------------------------------------------------------

module dpp_fft_delay_pair_proof #(
    parameter int DELAY = 8
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               run,
    input  logic               clear,
    input  logic signed [15:0] in_re,
    input  logic signed [15:0] in_im
);

    localparam int PAIRS = DELAY / 2;

    logic               run_last;
    logic               delay_clk;
    logic signed [15:0] pair_re;
    logic signed [15:0] pair_im;
    logic signed [15:0] shift_re;
    logic signed [15:0] shift_im;
    logic               mem_enable;
    logic               mem_write;
    logic [5:0]         mem_addr;
    logic [63:0]        mem_wr_data;
    logic [63:0]        mem_rd_data;

    logic                           reset_seen = 1'b0;
    logic [$clog2(DELAY + 1) - 1:0] settled    = '0;

    // ------------------------------------------------------------------------
    // Pipeline clock gate
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_last <= 1'b0;
        end else begin
            run_last <= run;
        end
    end

    dpp_clock_gate u_gate (
        .clk         (clk),
        .enable      (run | run_last | clear),
        .test_enable (1'b0),
        .gated_clk   (delay_clk)
    );

    // ------------------------------------------------------------------------
    // Delay, macro and reference
    // ------------------------------------------------------------------------

    dpp_fft_delay_pair #(
        .DELAY (DELAY)
    ) u_delay (
        .clk         (delay_clk),
        .rst_n       (rst_n),
        .run         (run),
        .in_re       (in_re),
        .in_im       (in_im),
        .out_re      (pair_re),
        .out_im      (pair_im),
        .mem_enable  (mem_enable),
        .mem_write   (mem_write),
        .mem_addr    (mem_addr),
        .mem_wr_data (mem_wr_data),
        .mem_rd_data (mem_rd_data)
    );

    // The macro runs on the free clock and keeps taking edges while the
    // delay's clock is stopped.
    dpp_sram_1p_64x64 u_sram (
        .clk     (clk),
        .enable  (mem_enable),
        .write   (mem_write),
        .addr    (mem_addr),
        .wr_data (mem_wr_data),
        .rd_data (mem_rd_data)
    );

    dpp_fft_delay_shift #(
        .DELAY (DELAY)
    ) u_shift (
        .clk    (clk),
        .in_re  (in_re),
        .in_im  (in_im),
        .out_re (shift_re),
        .out_im (shift_im)
    );

    // ------------------------------------------------------------------------
    // Cycles since the last start
    // ------------------------------------------------------------------------

    // Nothing is claimed before the first reset. The flag has a block of its
    // own with an explicit hold, because the SystemVerilog reader drops a
    // flop that is assigned in the reset branch alone.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= reset_seen;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settled <= '0;
        end else if (!run) begin
            settled <= '0;
        end else if (reset_seen && settled < DELAY) begin
            settled <= settled + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    always_comb begin
        if (run && settled == DELAY) begin
            ports_match: assert ({pair_re, pair_im} == {shift_re, shift_im});
        end
        if (reset_seen && !run && !run_last) begin
            macro_idle: assert (!mem_enable);
        end
        if (reset_seen && mem_enable) begin
            address_in_depth: assert (mem_addr < PAIRS);
        end
    end

    // ------------------------------------------------------------------------
    // Induction lemmas
    // ------------------------------------------------------------------------

    logic        phase;
    logic [5:0]  write_pointer;
    logic [5:0]  read_pointer;
    logic [63:0] read_pair;
    logic [31:0] second_word;
    logic [31:0] out_word;
    logic [63:0] read_data;
    logic [5:0]  ahead;

    assign phase         = u_delay.phase;
    assign write_pointer = u_delay.write_pointer;
    assign read_pointer  = u_delay.read_pointer;
    assign read_pair     = u_delay.read_pair;
    assign second_word   = u_delay.second_word;
    assign out_word      = u_delay.out_word;
    assign read_data     = u_sram.u_macro.read_data;
    assign ahead         = wrap(7'(write_pointer) + 7'(phase));

    // The wrapper puts the two words of a pair on alternate bits of the macro
    function automatic logic [63:0] pin_order(input logic [63:0] pair);
        for (int i = 0; i < 32; i++) begin
            pin_order[2 * i + 1] = pair[32 + i];
            pin_order[2 * i]     = pair[i];
        end
    endfunction

    // Modulo PAIRS of a value below 2 * PAIRS, without a divider
    function automatic logic [5:0] wrap(input logic [6:0] value);
        return 6'(value >= 7'(PAIRS) ? value - 7'(PAIRS) : value);
    endfunction

    // After n edges with run high, the phase is n mod 2, the write pointer
    // n / 2 mod PAIRS and the read pointer two pairs past the write pointer,
    // three in the read phase.
    always_comb begin
        settled_range: assert (settled <= DELAY);
        if (!reset_seen) begin
            settled_before_reset: assert (settled == '0);
        end else if (settled == '0) begin
            run_last_low: assert (!run_last);
            stopped_state: assert (!phase && !mem_enable && !mem_write && mem_addr == '0
                                   && write_pointer == '0 && read_pointer == 6'd2);
        end else begin
            run_last_high: assert (run_last);
            running_control: assert (mem_enable && mem_write == !phase && write_pointer < PAIRS);
            read_pointer_ahead: assert (read_pointer == wrap(7'(ahead) + 7'd2));
            running_address: assert (mem_addr == (phase ? wrap(7'(write_pointer) + 7'd2)
                                                        : wrap(7'(write_pointer) + 7'(PAIRS - 1))));
            first_word_line: assert (u_delay.first_word == u_shift.line[0]);
            if (settled < DELAY) begin
                settled_phase: assert (phase == settled[0] && 7'(write_pointer) == 7'(settled >> 1));
            end
            if (settled >= 2) begin
                write_data_line: assert (mem_wr_data == {u_shift.line[1], u_shift.line[0]});
            end
        end
    end

    // Pair j back from the last one written sits at write pointer - 2 + phase
    // - j and holds the words of ages 3 + 2j - phase and 2 + 2j - phase.
    for (genvar a = 0; a < PAIRS; a++) begin : g_address
        for (genvar j = 0; j < PAIRS - 1; j++) begin : g_pair
            always_comb begin
                if (reset_seen && settled != '0 && settled >= 4 + 2 * j - phase
                    && ahead == 6'((a + 2 + j) % PAIRS)) begin
                    pair_in_memory: assert (u_sram.u_macro.memory[a]
                                            == pin_order(phase ? {u_shift.line[2 + 2 * j], u_shift.line[1 + 2 * j]}
                                                               : {u_shift.line[3 + 2 * j], u_shift.line[2 + 2 * j]}));
                end
            end
        end
    end

    // Read pipeline, from the macro's read register to the output
    always_comb begin
        if (reset_seen && settled >= DELAY - 2 + phase) begin
            read_data_line: assert (read_data == pin_order(phase ? {u_shift.line[DELAY - 2], u_shift.line[DELAY - 3]}
                                                                 : {u_shift.line[DELAY - 3], u_shift.line[DELAY - 4]}));
        end
        if (reset_seen && settled >= DELAY - phase) begin
            read_pair_line: assert (read_pair == (phase ? {u_shift.line[DELAY - 2], u_shift.line[DELAY - 3]}
                                                        : {u_shift.line[DELAY - 1], u_shift.line[DELAY - 2]}));
        end
        if (reset_seen && !phase && settled == DELAY) begin
            second_word_line: assert (second_word == u_shift.line[DELAY - 2]);
        end
        if (reset_seen && settled == DELAY) begin
            out_word_line: assert (out_word == u_shift.line[DELAY - 1]);
        end
    end

endmodule

// ---------------------------------------------------------------------------
// dpp_divider.sv  Unsigned restoring divider, 48 by 32 bits
// ---------------------------------------------------------------------------

module dpp_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        long_mode,
    input  logic [47:0] dividend,
    input  logic [31:0] divisor,
    output logic        busy,
    output logic        done,
    output logic [23:0] quotient,
    output logic        overflow
);

    // A long division gives 24 quotient bits, a short one 16. Overflow
    // means the quotient does not fit in that many bits.

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    logic       checking;
    logic [4:0] remaining;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy      <= 1'b0;
            checking  <= 1'b0;
            done      <= 1'b0;
            remaining <= '0;
        end else if (start) begin
            busy      <= 1'b1;
            checking  <= 1'b1;
            done      <= 1'b0;
            remaining <= long_mode ? 5'd24 : 5'd16;
        end else begin
            checking <= 1'b0;
            done     <= busy && !checking && remaining == 5'd1;
            if (busy && !checking) begin
                busy      <= remaining != 5'd1;
                remaining <= remaining - 1'b1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Datapath
    // ----------------------------------------------------------------------

    logic [31:0] divisor_held;
    logic [31:0] partial;
    logic [23:0] pending_bits;
    logic [32:0] trial;
    logic [31:0] difference;
    logic        borrow;
    logic        fits;

    // The first cycle compares the unshifted remainder to find overflow
    assign trial                = checking ? {1'b0, partial} : {partial, pending_bits[23]};
    assign {borrow, difference} = {1'b0, trial[31:0]} - {1'b0, divisor_held};
    assign fits                 = trial[32] || !borrow;

    always_ff @(posedge clk) begin
        if (start) begin
            divisor_held <= divisor;
            partial      <= long_mode ? {8'h00, dividend[47:24]} : dividend[47:16];
            pending_bits <= long_mode ? dividend[23:0] : {dividend[15:0], 8'h00};
            quotient     <= '0;
        end else if (checking) begin
            overflow <= fits;
        end else if (busy) begin
            partial      <= fits ? difference : trial[31:0];
            pending_bits <= pending_bits << 1;
            quotient     <= {quotient[22:0], fits};
        end
    end

endmodule

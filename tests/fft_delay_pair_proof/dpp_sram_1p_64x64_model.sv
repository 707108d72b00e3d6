// ---------------------------------------------------------------------------
// dpp_sram_1p_64x64_model.sv  Behavioural single-port 64x64 macro for proofs
// ---------------------------------------------------------------------------

// Stands in for the kit macro under its own name, so the wrapper is proven
// as it is. The function is that of the kit's behavioural model: a write
// through the bit mask, a read register that changes only on a read (or on
// a write with the read enable high) and holds otherwise.
module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [5:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [5:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    logic [63:0] memory [64];
    logic [63:0] read_data;
    logic [63:0] written;

    assign written = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

    // ------------------------------------------------------------------------
    // Array and read register
    // ------------------------------------------------------------------------

    always_ff @(posedge A_CLK) begin
        if (A_MEN && A_WEN) begin
            memory[A_ADDR] <= written;
            if (A_REN) begin
                read_data <= written;
            end
        end else if (A_MEN && A_REN) begin
            read_data <= memory[A_ADDR];
        end
    end

    assign A_DOUT = read_data;

    // ------------------------------------------------------------------------
    // Test port
    // ------------------------------------------------------------------------

    // The BIST multiplexer and its clock are left out of the model, so the
    // test port must stay off.
    always_comb begin
        bist_off: assert (!A_BIST_EN);
    end

endmodule

// ---------------------------------------------------------------------------
// dpp_fft_delay_ram.sv  Long feedback delay in a two-port SRAM
// ---------------------------------------------------------------------------

module dpp_fft_delay_ram #(
    parameter int DELAY = 128
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               run,
    input  logic signed [15:0] in_re,
    input  logic signed [15:0] in_im,
    output logic signed [15:0] out_re,
    output logic signed [15:0] out_im,
    output logic               rd_en,
    output logic [7:0]         rd_addr,
    input  logic [31:0]        rd_data,
    output logic               wr_en,
    output logic [7:0]         wr_addr,
    output logic [31:0]        wr_data
);

    // A word spends DELAY - 3 cycles in the array: one in the write register,
    // one for the read access and one in the capture register make up the
    // rest. The read pointer trails the write pointer by that distance, so
    // the two ports never meet on one address.
    localparam logic [7:0] READ_START = 8'(256 - (DELAY - 3));

    logic [31:0] read_word;

    // ------------------------------------------------------------------------
    // Pointers and enables
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en   <= 1'b0;
            wr_en   <= 1'b0;
            rd_addr <= READ_START;
            wr_addr <= '0;
        end else if (!run) begin
            rd_en   <= 1'b0;
            wr_en   <= 1'b0;
            rd_addr <= READ_START;
            wr_addr <= '0;
        end else begin
            rd_en   <= 1'b1;
            wr_en   <= 1'b1;
            rd_addr <= rd_addr + 1'b1;
            wr_addr <= wr_addr + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Write and capture registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        wr_data <= {in_re, in_im};
    end

    always_ff @(posedge clk) begin
        read_word <= rd_data;
    end

    assign out_re = read_word[31:16];
    assign out_im = read_word[15:0];

endmodule

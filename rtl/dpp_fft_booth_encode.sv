// ---------------------------------------------------------------------------
// dpp_fft_booth_encode.sv  Radix-4 Booth digits of a coefficient
// ---------------------------------------------------------------------------

module dpp_fft_booth_encode (
    input  logic [15:0] value,
    output logic [23:0] digits
);

    logic [16:0] window;

    assign window = {value, 1'b0};

    // Each digit is {negative, two, one}, lowest digit first.
    for (genvar i = 0; i < 8; i++) begin : g_digit
        logic [2:0] bits;

        assign bits          = window[2*i +: 3];
        assign digits[3*i]   = bits[1] ^ bits[0];
        assign digits[3*i+1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        assign digits[3*i+2] = bits[2];
    end

endmodule

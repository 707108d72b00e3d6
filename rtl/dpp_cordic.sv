// ---------------------------------------------------------------------------
// dpp_cordic.sv  Sequential CORDIC for azimuth cosine and sine
// ---------------------------------------------------------------------------

module dpp_cordic (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic [11:0]        azimuth,
    output logic signed [15:0] cosine,
    output logic signed [15:0] sine
);

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    // Fourteen rotations follow the start, then one cycle maps the quadrant
    localparam logic [3:0] LAST_STEP = 4'd14;

    logic       active;
    logic [3:0] step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            step   <= '0;
        end else if (start) begin
            active <= 1'b1;
            step   <= '0;
        end else if (active) begin
            active <= step != LAST_STEP;
            step   <= step + 1'b1;
        end
    end

    // ----------------------------------------------------------------------
    // Arctangent table, 1/65536 turn
    // ----------------------------------------------------------------------

    logic signed [15:0] arctangent;

    always_comb begin
        case (step)
            4'd0:    arctangent = 16'sd8192;
            4'd1:    arctangent = 16'sd4836;
            4'd2:    arctangent = 16'sd2555;
            4'd3:    arctangent = 16'sd1297;
            4'd4:    arctangent = 16'sd651;
            4'd5:    arctangent = 16'sd326;
            4'd6:    arctangent = 16'sd163;
            4'd7:    arctangent = 16'sd81;
            4'd8:    arctangent = 16'sd41;
            4'd9:    arctangent = 16'sd20;
            4'd10:   arctangent = 16'sd10;
            4'd11:   arctangent = 16'sd5;
            4'd12:   arctangent = 16'sd3;
            default: arctangent = 16'sd1;
        endcase
    end

    // ----------------------------------------------------------------------
    // Rotation
    // ----------------------------------------------------------------------

    logic signed [15:0] x;
    logic signed [15:0] y;
    logic signed [15:0] angle;
    logic [1:0]         quadrant;
    logic signed [15:0] x_shifted;
    logic signed [15:0] y_shifted;
    logic               positive;

    assign x_shifted = x >>> step;
    assign y_shifted = y >>> step;
    assign positive  = !angle[15];

    // The start vector 9949 is 16384 divided by the CORDIC gain
    always_ff @(posedge clk) begin
        if (start) begin
            x        <= 16'sd9949;
            y        <= '0;
            angle    <= signed'({2'b00, azimuth[9:0], 4'b0000});
            quadrant <= azimuth[11:10];
        end else if (active && step != LAST_STEP) begin
            x     <= positive ? x - y_shifted : x + y_shifted;
            y     <= positive ? y + x_shifted : y - x_shifted;
            angle <= positive ? angle - arctangent : angle + arctangent;
        end else if (active) begin
            case (quadrant)
                2'd0: begin
                    x <= x;
                    y <= y;
                end
                2'd1: begin
                    x <= -y;
                    y <= x;
                end
                2'd2: begin
                    x <= -x;
                    y <= -y;
                end
                default: begin
                    x <= y;
                    y <= -x;
                end
            endcase
        end
    end

    assign cosine = x;
    assign sine   = y;

endmodule

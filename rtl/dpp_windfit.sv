// ---------------------------------------------------------------------------
// dpp_windfit.sv  LOS velocity and revolution wind fit
// ---------------------------------------------------------------------------

module dpp_windfit #(
    parameter int POINTS = 256
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        scan_en,

    input  logic        cls_done,
    input  logic        cls_found,
    input  logic [23:0] cls_sum,
    input  logic [31:0] cls_moment,
    input  logic [33:0] cls_desc,

    input  logic [15:0] cfg_vel_scale,
    input  logic [15:0] cfg_gain_h,
    input  logic [15:0] cfg_gain_v,

    input  logic        rf_div_req,
    input  logic [31:0] rf_div_divisor,
    output logic        rf_div_grant,
    output logic        rf_div_done,
    output logic [15:0] rf_div_quotient,

    output logic        rec_valid,
    output logic [63:0] rec_data
);

    logic [11:0] los_count;
    logic        term_valid;
    logic        term_first;
    logic        term_last;
    logic        term_include;
    logic [27:0] term;
    logic        los_valid;
    logic [63:0] los_record;
    logic        short_revolution;
    logic        solve_request;
    logic        revolution_close;
    logic        transfer;
    logic [27:0] sum_head;
    logic        wind_valid;
    logic [63:0] wind_record;

    // ----------------------------------------------------------------------
    // LOS velocity
    // ----------------------------------------------------------------------

    dpp_windfit_los #(
        .POINTS (POINTS)
    ) u_los (
        .clk              (clk),
        .rst_n            (rst_n),
        .run              (run),
        .cls_done         (cls_done),
        .cls_found        (cls_found),
        .cls_sum          (cls_sum),
        .cls_moment       (cls_moment),
        .cls_desc         (cls_desc),
        .cfg_vel_scale    (cfg_vel_scale),
        .los_count        (los_count),
        .term_valid       (term_valid),
        .term_first       (term_first),
        .term_last        (term_last),
        .term_include     (term_include),
        .term             (term),
        .los_valid        (los_valid),
        .los_record       (los_record),
        .short_revolution (short_revolution),
        .solve_request    (solve_request),
        .revolution_close (revolution_close),
        .transfer         (transfer)
    );

    // ----------------------------------------------------------------------
    // Revolution sums
    // ----------------------------------------------------------------------

    dpp_windfit_sums u_sums (
        .clk              (clk),
        .rst_n            (rst_n),
        .run              (run),
        .scan_en          (scan_en),
        .term_valid       (term_valid),
        .term_first       (term_first),
        .term_last        (term_last),
        .term_include     (term_include),
        .term             (term),
        .revolution_close (revolution_close),
        .transfer         (transfer),
        .los_count        (los_count),
        .sum_head         (sum_head)
    );

    // ----------------------------------------------------------------------
    // Solver and shared divider
    // ----------------------------------------------------------------------

    dpp_windfit_solver u_solver (
        .clk             (clk),
        .rst_n           (rst_n),
        .run             (run),
        .scan_en         (scan_en),
        .transfer        (transfer),
        .sum_head        (sum_head),
        .los_count       (los_count),
        .cfg_gain_h      (cfg_gain_h),
        .cfg_gain_v      (cfg_gain_v),
        .rf_div_req      (rf_div_req),
        .rf_div_divisor  (rf_div_divisor),
        .rf_div_grant    (rf_div_grant),
        .rf_div_done     (rf_div_done),
        .rf_div_quotient (rf_div_quotient),
        .wind_valid      (wind_valid),
        .wind_record     (wind_record)
    );

    // ----------------------------------------------------------------------
    // Records
    // ----------------------------------------------------------------------

    // A short revolution holds at most two LOS, so two bits carry its count
    dpp_windfit_record u_record (
        .clk              (clk),
        .rst_n            (rst_n),
        .run              (run),
        .los_valid        (los_valid),
        .los_record       (los_record),
        .short_revolution (short_revolution),
        .solve_request    (solve_request),
        .short_count      (los_count[1:0] + 2'(term_include)),
        .wind_valid       (wind_valid),
        .wind_record      (wind_record),
        .rec_valid        (rec_valid),
        .rec_data         (rec_data)
    );

endmodule

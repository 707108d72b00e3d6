// ---------------------------------------------------------------------------
// dpp.sv  Doppler spectrum processor top level
// ---------------------------------------------------------------------------

module dpp #(
    parameter int FFT_POINTS = 256
) (
    // Sample domain
    input  logic        clk_sample,
    input  logic        rst_sample_n,
    input  logic [11:0] adc_i,
    input  logic [11:0] adc_q,
    input  logic        adc_valid,
    input  logic        mark_valid,
    input  logic [11:0] mark_azimuth,
    input  logic        mark_revolution,

    // Fabric domain
    input  logic        clk_fabric,
    input  logic        rst_fabric_n,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,
    output logic        res_valid,
    output logic [63:0] res_data,
    input  logic        res_ready,
    output logic        irq,

    // Test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Chains are stitched by the flow after placement
    assign scan_out = '0;

    // -----------------------------------------------------------------------
    // Sample-domain port registers
    // -----------------------------------------------------------------------

    logic        sample_rst_n;
    logic        sample_rst_sync_n;
    logic [11:0] adc_i_q;
    logic [11:0] adc_q_q;
    logic        adc_valid_q;
    logic        mark_valid_q;
    logic [11:0] mark_azimuth_q;
    logic        mark_revolution_q;

    always_ff @(posedge clk_sample or negedge sample_rst_n) begin
        if (!sample_rst_n) begin
            adc_valid_q       <= 1'b0;
            mark_valid_q      <= 1'b0;
            mark_revolution_q <= 1'b0;
        end else begin
            adc_valid_q       <= adc_valid;
            mark_valid_q      <= mark_valid;
            mark_revolution_q <= mark_revolution;
        end
    end

    always_ff @(posedge clk_sample) begin
        adc_i_q        <= adc_i;
        adc_q_q        <= adc_q;
        mark_azimuth_q <= mark_azimuth;
    end

    // -----------------------------------------------------------------------
    // Fabric side, crossings and resets
    // -----------------------------------------------------------------------

    logic        cfg_run;
    logic        cfg_bg_mode;
    logic [15:0] cfg_threshold;
    logic [15:0] cfg_cloud_level;
    logic [7:0]  cfg_min_width;
    logic [5:0]  cfg_norm_shift;
    logic [15:0] cfg_vel_scale;
    logic [15:0] cfg_gain_h;
    logic [15:0] cfg_gain_v;
    logic [5:0]  cfg_bg_shift;
    logic [3:0]  cfg_bg_alpha;
    logic [13:0] cfg_los_max_frames;

    logic        tbl_req;
    logic        tbl_sel;
    logic        tbl_write;
    logic [7:0]  tbl_addr;
    logic        tbl_half;
    logic [47:0] tbl_wdata;
    logic        tbl_done;
    logic        tbl_error;
    logic [47:0] tbl_rdata;

    logic        sample_stopped;
    logic        refresh_busy;
    logic [15:0] spectrum_max;
    logic        ev_mark_error;
    logic        ev_dropped_frame;
    logic        ev_bg_done;
    logic        rec_valid;
    logic [63:0] rec_data;

    dpp_fabric #(
        .FFT_POINTS (FFT_POINTS)
    ) u_fabric (
        .clk_sample         (clk_sample),
        .clk_fabric         (clk_fabric),
        .rst_sample_n       (rst_sample_n),
        .rst_fabric_n       (rst_fabric_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .sample_rst_n       (sample_rst_n),
        .sample_rst_sync_n  (sample_rst_sync_n),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hresp          (ahb_hresp),
        .res_valid          (res_valid),
        .res_data           (res_data),
        .res_ready          (res_ready),
        .irq                (irq),
        .cfg_run            (cfg_run),
        .cfg_bg_mode        (cfg_bg_mode),
        .cfg_threshold      (cfg_threshold),
        .cfg_cloud_level    (cfg_cloud_level),
        .cfg_min_width      (cfg_min_width),
        .cfg_norm_shift     (cfg_norm_shift),
        .cfg_vel_scale      (cfg_vel_scale),
        .cfg_gain_h         (cfg_gain_h),
        .cfg_gain_v         (cfg_gain_v),
        .cfg_bg_shift       (cfg_bg_shift),
        .cfg_bg_alpha       (cfg_bg_alpha),
        .cfg_los_max_frames (cfg_los_max_frames),
        .tbl_req            (tbl_req),
        .tbl_sel            (tbl_sel),
        .tbl_write          (tbl_write),
        .tbl_addr           (tbl_addr),
        .tbl_half           (tbl_half),
        .tbl_wdata          (tbl_wdata),
        .tbl_done           (tbl_done),
        .tbl_error          (tbl_error),
        .tbl_rdata          (tbl_rdata),
        .sample_stopped     (sample_stopped),
        .bg_busy            (refresh_busy),
        .spectrum_max       (spectrum_max),
        .ev_mark_error      (ev_mark_error),
        .ev_dropped_frame   (ev_dropped_frame),
        .ev_bg_done         (ev_bg_done),
        .rec_valid          (rec_valid),
        .rec_data           (rec_data)
    );

    // -----------------------------------------------------------------------
    // Frame control and window
    // -----------------------------------------------------------------------

    localparam int LOGN = $clog2(FFT_POINTS);

    logic            clear;
    logic            smp_valid;
    logic            smp_first;
    logic [LOGN-1:0] smp_index;
    logic [11:0]     smp_i;
    logic [11:0]     smp_q;
    logic            desc_pop;
    logic [33:0]     desc_head;

    dpp_frame_control #(
        .POINTS (FFT_POINTS)
    ) u_frame (
        .clk                (clk_sample),
        .rst_n              (sample_rst_n),
        .rst_sync_n         (sample_rst_sync_n),
        .cfg_run            (cfg_run),
        .cfg_bg_mode        (cfg_bg_mode),
        .cfg_los_max_frames (cfg_los_max_frames),
        .adc_valid          (adc_valid_q),
        .adc_i              (adc_i_q),
        .adc_q              (adc_q_q),
        .mark_valid         (mark_valid_q),
        .mark_revolution    (mark_revolution_q),
        .mark_azimuth       (mark_azimuth_q),
        .refresh_busy       (refresh_busy),
        .clear              (clear),
        .stopped            (sample_stopped),
        .smp_valid          (smp_valid),
        .smp_first          (smp_first),
        .smp_index          (smp_index),
        .smp_i              (smp_i),
        .smp_q              (smp_q),
        .desc_pop           (desc_pop),
        .desc_head          (desc_head),
        .ev_mark_error      (ev_mark_error)
    );

    logic        win_valid;
    logic        win_first;
    logic [15:0] win_re;
    logic [15:0] win_im;
    logic        win_ram_en;
    logic        win_ram_we;
    logic [7:0]  win_ram_addr;
    logic [15:0] win_ram_wdata;
    logic [15:0] win_ram_rdata;
    logic        win_tbl_done;
    logic        win_tbl_error;
    logic [15:0] win_tbl_rdata;

    dpp_window #(
        .POINTS (FFT_POINTS)
    ) u_window (
        .clk           (clk_sample),
        .rst_n         (sample_rst_n),
        .rst_sync_n    (sample_rst_sync_n),
        .clear         (clear),
        .stopped       (sample_stopped),
        .smp_valid     (smp_valid),
        .smp_first     (smp_first),
        .smp_index     (smp_index),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .win_valid     (win_valid),
        .win_first     (win_first),
        .win_re        (win_re),
        .win_im        (win_im),
        .win_ram_en    (win_ram_en),
        .win_ram_we    (win_ram_we),
        .win_ram_addr  (win_ram_addr),
        .win_ram_wdata (win_ram_wdata),
        .win_ram_rdata (win_ram_rdata),
        .tbl_req       (tbl_req),
        .tbl_sel       (tbl_sel),
        .tbl_write     (tbl_write),
        .tbl_addr      (tbl_addr),
        .tbl_wdata     (tbl_wdata[15:0]),
        .tbl_done      (win_tbl_done),
        .tbl_error     (win_tbl_error),
        .tbl_rdata     (win_tbl_rdata)
    );

    dpp_sram_1p_256x16 u_win_ram (
        .clk   (clk_sample),
        .en    (win_ram_en),
        .we    (win_ram_we),
        .addr  (win_ram_addr),
        .wdata (win_ram_wdata),
        .rdata (win_ram_rdata)
    );

    // -----------------------------------------------------------------------
    // FFT
    // -----------------------------------------------------------------------

    logic        fft_valid;
    logic        fft_first;
    logic [15:0] fft_re;
    logic [15:0] fft_im;

    logic        d128_rd_en;
    logic [7:0]  d128_rd_addr;
    logic [31:0] d128_rd_data;
    logic        d128_wr_en;
    logic [7:0]  d128_wr_addr;
    logic [31:0] d128_wr_data;
    logic        d64_rd_en;
    logic [7:0]  d64_rd_addr;
    logic [31:0] d64_rd_data;
    logic        d64_wr_en;
    logic [7:0]  d64_wr_addr;
    logic [31:0] d64_wr_data;
    logic        d32_rd_en;
    logic [7:0]  d32_rd_addr;
    logic [31:0] d32_rd_data;
    logic        d32_wr_en;
    logic [7:0]  d32_wr_addr;
    logic [31:0] d32_wr_data;

    dpp_fft #(
        .POINTS (FFT_POINTS)
    ) u_fft (
        .clk          (clk_sample),
        .rst_n        (sample_rst_n),
        .run          (cfg_run),
        .in_valid     (win_valid),
        .in_first     (win_first),
        .in_re        (win_re),
        .in_im        (win_im),
        .out_valid    (fft_valid),
        .out_first    (fft_first),
        .out_re       (fft_re),
        .out_im       (fft_im),
        .d128_rd_en   (d128_rd_en),
        .d128_rd_addr (d128_rd_addr),
        .d128_rd_data (d128_rd_data),
        .d128_wr_en   (d128_wr_en),
        .d128_wr_addr (d128_wr_addr),
        .d128_wr_data (d128_wr_data),
        .d64_rd_en    (d64_rd_en),
        .d64_rd_addr  (d64_rd_addr),
        .d64_rd_data  (d64_rd_data),
        .d64_wr_en    (d64_wr_en),
        .d64_wr_addr  (d64_wr_addr),
        .d64_wr_data  (d64_wr_data),
        .d32_rd_en    (d32_rd_en),
        .d32_rd_addr  (d32_rd_addr),
        .d32_rd_data  (d32_rd_data),
        .d32_wr_en    (d32_wr_en),
        .d32_wr_addr  (d32_wr_addr),
        .d32_wr_data  (d32_wr_data)
    );

    dpp_sram_2p_256x32 u_fft_d128 (
        .clk     (clk_sample),
        .rd_en   (d128_rd_en),
        .rd_addr (d128_rd_addr),
        .rd_data (d128_rd_data),
        .wr_en   (d128_wr_en),
        .wr_addr (d128_wr_addr),
        .wr_data (d128_wr_data)
    );

    dpp_sram_2p_256x32 u_fft_d64 (
        .clk     (clk_sample),
        .rd_en   (d64_rd_en),
        .rd_addr (d64_rd_addr),
        .rd_data (d64_rd_data),
        .wr_en   (d64_wr_en),
        .wr_addr (d64_wr_addr),
        .wr_data (d64_wr_data)
    );

    dpp_sram_2p_256x32 u_fft_d32 (
        .clk     (clk_sample),
        .rd_en   (d32_rd_en),
        .rd_addr (d32_rd_addr),
        .rd_data (d32_rd_data),
        .wr_en   (d32_wr_en),
        .wr_addr (d32_wr_addr),
        .wr_data (d32_wr_data)
    );

    // -----------------------------------------------------------------------
    // Bit reversal and power
    // -----------------------------------------------------------------------

    logic        brev_valid;
    logic        brev_first;
    logic [15:0] brev_re;
    logic [15:0] brev_im;
    logic        brev_rd_en;
    logic [7:0]  brev_rd_addr;
    logic [31:0] brev_rd_data;
    logic        brev_wr_en;
    logic [7:0]  brev_wr_addr;
    logic [31:0] brev_wr_data;

    dpp_bitrev #(
        .POINTS (FFT_POINTS)
    ) u_bitrev (
        .clk          (clk_sample),
        .rst_n        (sample_rst_n),
        .clear        (clear),
        .fft_valid    (fft_valid),
        .fft_first    (fft_first),
        .fft_re       (fft_re),
        .fft_im       (fft_im),
        .brev_valid   (brev_valid),
        .brev_first   (brev_first),
        .brev_re      (brev_re),
        .brev_im      (brev_im),
        .brev_rd_en   (brev_rd_en),
        .brev_rd_addr (brev_rd_addr),
        .brev_rd_data (brev_rd_data),
        .brev_wr_en   (brev_wr_en),
        .brev_wr_addr (brev_wr_addr),
        .brev_wr_data (brev_wr_data)
    );

    dpp_sram_2p_256x32 u_brev_ram (
        .clk     (clk_sample),
        .rd_en   (brev_rd_en),
        .rd_addr (brev_rd_addr),
        .rd_data (brev_rd_data),
        .wr_en   (brev_wr_en),
        .wr_addr (brev_wr_addr),
        .wr_data (brev_wr_data)
    );

    logic        pwr_valid;
    logic        pwr_first;
    logic [31:0] pwr_data;

    dpp_power u_power (
        .clk        (clk_sample),
        .rst_n      (sample_rst_n),
        .clear      (clear),
        .brev_valid (brev_valid),
        .brev_first (brev_first),
        .brev_re    (brev_re),
        .brev_im    (brev_im),
        .pwr_valid  (pwr_valid),
        .pwr_first  (pwr_first),
        .pwr_data   (pwr_data)
    );

    // -----------------------------------------------------------------------
    // Accumulator
    // -----------------------------------------------------------------------

    logic        acc_valid;
    logic        acc_first;
    logic [47:0] acc_sum;
    logic [33:0] acc_desc;
    logic        rf_acc_rd_en;
    logic [7:0]  rf_acc_rd_addr;
    logic [47:0] rf_acc_rd_sum;
    logic        acc_lo_rd_en;
    logic [7:0]  acc_lo_rd_addr;
    logic [31:0] acc_lo_rd_data;
    logic        acc_lo_wr_en;
    logic [7:0]  acc_lo_wr_addr;
    logic [31:0] acc_lo_wr_data;
    logic        acc_hi_rd_en;
    logic [7:0]  acc_hi_rd_addr;
    logic [15:0] acc_hi_rd_data;
    logic        acc_hi_wr_en;
    logic [7:0]  acc_hi_wr_addr;
    logic [15:0] acc_hi_wr_data;

    dpp_accum #(
        .POINTS (FFT_POINTS)
    ) u_accum (
        .clk              (clk_sample),
        .rst_n            (sample_rst_n),
        .rst_sync_n       (sample_rst_sync_n),
        .clear            (clear),
        .pwr_valid        (pwr_valid),
        .pwr_first        (pwr_first),
        .pwr_data         (pwr_data),
        .desc_head        (desc_head),
        .desc_pop         (desc_pop),
        .refresh_busy     (refresh_busy),
        .rf_acc_rd_en     (rf_acc_rd_en),
        .rf_acc_rd_addr   (rf_acc_rd_addr),
        .rf_acc_rd_sum    (rf_acc_rd_sum),
        .acc_valid        (acc_valid),
        .acc_first        (acc_first),
        .acc_sum          (acc_sum),
        .acc_desc         (acc_desc),
        .acc_lo_rd_en     (acc_lo_rd_en),
        .acc_lo_rd_addr   (acc_lo_rd_addr),
        .acc_lo_rd_data   (acc_lo_rd_data),
        .acc_lo_wr_en     (acc_lo_wr_en),
        .acc_lo_wr_addr   (acc_lo_wr_addr),
        .acc_lo_wr_data   (acc_lo_wr_data),
        .acc_hi_rd_en     (acc_hi_rd_en),
        .acc_hi_rd_addr   (acc_hi_rd_addr),
        .acc_hi_rd_data   (acc_hi_rd_data),
        .acc_hi_wr_en     (acc_hi_wr_en),
        .acc_hi_wr_addr   (acc_hi_wr_addr),
        .acc_hi_wr_data   (acc_hi_wr_data),
        .ev_dropped_frame (ev_dropped_frame),
        .spectrum_max     (spectrum_max)
    );

    dpp_sram_2p_256x32 u_acc_lo (
        .clk     (clk_sample),
        .rd_en   (acc_lo_rd_en),
        .rd_addr (acc_lo_rd_addr),
        .rd_data (acc_lo_rd_data),
        .wr_en   (acc_lo_wr_en),
        .wr_addr (acc_lo_wr_addr),
        .wr_data (acc_lo_wr_data)
    );

    dpp_sram_2p_256x16 u_acc_hi (
        .clk     (clk_sample),
        .rd_en   (acc_hi_rd_en),
        .rd_addr (acc_hi_rd_addr),
        .rd_data (acc_hi_rd_data),
        .wr_en   (acc_hi_wr_en),
        .wr_addr (acc_hi_wr_addr),
        .wr_data (acc_hi_wr_data)
    );

    // -----------------------------------------------------------------------
    // Normalizer and background refresh
    // -----------------------------------------------------------------------

    logic        norm_valid;
    logic        norm_first;
    logic [15:0] norm_z;
    logic [33:0] norm_desc;
    logic [15:0] norm_threshold;
    logic [15:0] norm_cloud_level;
    logic [7:0]  norm_min_width;
    logic        bg_ram_en;
    logic        bg_ram_we;
    logic [7:0]  bg_ram_addr;
    logic [47:0] bg_ram_wdata;
    logic [47:0] bg_ram_rdata;
    logic        rf_div_req;
    logic [31:0] rf_div_divisor;
    logic        rf_div_grant;
    logic        rf_div_done;
    logic [15:0] rf_div_quotient;
    logic        bg_tbl_done;
    logic        bg_tbl_error;
    logic [31:0] bg_tbl_rdata;

    dpp_normalize #(
        .POINTS (FFT_POINTS)
    ) u_normalize (
        .clk              (clk_sample),
        .rst_n            (sample_rst_n),
        .rst_sync_n       (sample_rst_sync_n),
        .clear            (clear),
        .stopped          (sample_stopped),
        .cfg_threshold    (cfg_threshold),
        .cfg_cloud_level  (cfg_cloud_level),
        .cfg_min_width    (cfg_min_width),
        .cfg_norm_shift   (cfg_norm_shift),
        .cfg_bg_shift     (cfg_bg_shift),
        .cfg_bg_alpha     (cfg_bg_alpha),
        .acc_valid        (acc_valid),
        .acc_first        (acc_first),
        .acc_sum          (acc_sum),
        .acc_desc         (acc_desc),
        .norm_valid       (norm_valid),
        .norm_first       (norm_first),
        .norm_z           (norm_z),
        .norm_desc        (norm_desc),
        .norm_threshold   (norm_threshold),
        .norm_cloud_level (norm_cloud_level),
        .norm_min_width   (norm_min_width),
        .bg_ram_en        (bg_ram_en),
        .bg_ram_we        (bg_ram_we),
        .bg_ram_addr      (bg_ram_addr),
        .bg_ram_wdata     (bg_ram_wdata),
        .bg_ram_rdata     (bg_ram_rdata),
        .refresh_busy     (refresh_busy),
        .rf_acc_rd_en     (rf_acc_rd_en),
        .rf_acc_rd_addr   (rf_acc_rd_addr),
        .rf_acc_rd_sum    (rf_acc_rd_sum),
        .rf_div_req       (rf_div_req),
        .rf_div_divisor   (rf_div_divisor),
        .rf_div_grant     (rf_div_grant),
        .rf_div_done      (rf_div_done),
        .rf_div_quotient  (rf_div_quotient),
        .ev_bg_done       (ev_bg_done),
        .tbl_req          (tbl_req),
        .tbl_sel          (tbl_sel),
        .tbl_write        (tbl_write),
        .tbl_addr         (tbl_addr),
        .tbl_half         (tbl_half),
        .tbl_wdata        (tbl_wdata),
        .tbl_done         (bg_tbl_done),
        .tbl_error        (bg_tbl_error),
        .tbl_rdata        (bg_tbl_rdata)
    );

    dpp_sram_1p_256x48 u_bg_ram (
        .clk   (clk_sample),
        .en    (bg_ram_en),
        .we    (bg_ram_we),
        .addr  (bg_ram_addr),
        .wdata (bg_ram_wdata),
        .rdata (bg_ram_rdata)
    );

    // Table answers
    // The fabric reads a background entry as {B, R}: B from bits 47:16 and R
    // from bits 15:0, so each half is placed where it is read.
    assign tbl_done  = win_tbl_done | bg_tbl_done;
    assign tbl_error = win_tbl_error | bg_tbl_error;
    assign tbl_rdata = !tbl_sel ? {32'd0, win_tbl_rdata} : tbl_half ? {32'd0, bg_tbl_rdata[15:0]} : {bg_tbl_rdata, 16'd0};

    // -----------------------------------------------------------------------
    // Classifier and wind fit
    // -----------------------------------------------------------------------

    logic        cls_done;
    logic        cls_found;
    logic [23:0] cls_sum;
    logic [31:0] cls_moment;
    logic [33:0] cls_desc;

    dpp_classify #(
        .POINTS (FFT_POINTS)
    ) u_classify (
        .clk             (clk_sample),
        .rst_n           (sample_rst_n),
        .run             (cfg_run),
        .scan_en         (scan_en),
        .norm_valid      (norm_valid),
        .norm_first      (norm_first),
        .norm_z          (norm_z),
        .norm_desc       (norm_desc),
        .cfg_threshold   (norm_threshold),
        .cfg_cloud_level (norm_cloud_level),
        .cfg_min_width   (norm_min_width),
        .cls_done        (cls_done),
        .cls_found       (cls_found),
        .cls_sum         (cls_sum),
        .cls_moment      (cls_moment),
        .cls_peak        (),
        .cls_start       (),
        .cls_width       (),
        .cls_desc        (cls_desc)
    );

    dpp_windfit #(
        .POINTS (FFT_POINTS)
    ) u_windfit (
        .clk             (clk_sample),
        .rst_n           (sample_rst_n),
        .run             (cfg_run),
        .scan_en         (scan_en),
        .cls_done        (cls_done),
        .cls_found       (cls_found),
        .cls_sum         (cls_sum),
        .cls_moment      (cls_moment),
        .cls_desc        (cls_desc),
        .cfg_vel_scale   (cfg_vel_scale),
        .cfg_gain_h      (cfg_gain_h),
        .cfg_gain_v      (cfg_gain_v),
        .rf_div_req      (rf_div_req),
        .rf_div_divisor  (rf_div_divisor),
        .rf_div_grant    (rf_div_grant),
        .rf_div_done     (rf_div_done),
        .rf_div_quotient (rf_div_quotient),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data)
    );

endmodule

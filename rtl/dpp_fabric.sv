// ---------------------------------------------------------------------------
// dpp_fabric.sv  Bus side, crossings and result FIFO
// ---------------------------------------------------------------------------

module dpp_fabric #(
  parameter int FFT_POINTS = 256
) (
  input  logic        clk_sample,
  input  logic        clk_fabric,
  // Each raw reset is also synchronized into the other domain as data.
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_sample_n,
  input  logic        rst_fabric_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        sample_rst_n,
  output logic        sample_rst_sync_n,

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

  output logic        cfg_run,
  output logic        cfg_bg_mode,
  output logic [15:0] cfg_threshold,
  output logic [15:0] cfg_cloud_level,
  output logic [7:0]  cfg_min_width,
  output logic [5:0]  cfg_norm_shift,
  output logic [15:0] cfg_vel_scale,
  output logic [15:0] cfg_gain_h,
  output logic [15:0] cfg_gain_v,
  output logic [5:0]  cfg_bg_shift,
  output logic [3:0]  cfg_bg_alpha,
  output logic [13:0] cfg_los_max_frames,

  output logic        tbl_req,
  output logic        tbl_sel,
  output logic        tbl_write,
  output logic [7:0]  tbl_addr,
  output logic        tbl_half,
  output logic [47:0] tbl_wdata,
  input  logic        tbl_done,
  input  logic        tbl_error,
  input  logic [47:0] tbl_rdata,

  input  logic        sample_stopped,
  input  logic        bg_busy,
  input  logic [15:0] spectrum_max,

  input  logic        ev_mark_error,
  input  logic        ev_dropped_frame,
  input  logic        ev_bg_done,

  input  logic        rec_valid,
  input  logic [63:0] rec_data
);

  localparam int CFG_BITS   = 120;
  localparam int COUNT_BITS = 5;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic sample_link_rst_n;
  logic fabric_link_rst_n;
  logic fabric_reset_released;

  // The sample side learns of a bus reset from this flop, not from the port.
  // The port arrives late in the fabric period, and a crossing that starts
  // at a flop has the whole bound of a crossing to reach the sample side.
  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      fabric_reset_released <= 1'b0;
    end else begin
      fabric_reset_released <= 1'b1;
    end
  end

  dpp_reset_sync u_sample_reset (
    .clk        (clk_sample),
    .rst_in_n   (rst_sample_n),
    .test_mode  (test_mode),
    .rst_out_n  (sample_rst_n),
    .rst_sync_n (sample_rst_sync_n)
  );

  dpp_link_reset u_sample_link_reset (
    .clk         (clk_sample),
    .own_rst_n   (sample_rst_n),
    .other_rst_n (fabric_reset_released),
    .test_mode   (test_mode),
    .link_rst_n  (sample_link_rst_n)
  );

  dpp_link_reset u_fabric_link_reset (
    .clk         (clk_fabric),
    .own_rst_n   (rst_fabric_n),
    .other_rst_n (rst_sample_n),
    .test_mode   (test_mode),
    .link_rst_n  (fabric_link_rst_n)
  );

  // ===========================================================================
  // Bus slave and registers
  // ===========================================================================

  logic                  reg_write;
  logic [9:2]            reg_waddr;
  logic [31:0]           reg_wdata;
  logic [9:2]            reg_raddr;
  logic [31:0]           reg_rdata;
  logic                  table_allowed;
  logic                  table_sample_busy;
  logic                  table_start;
  logic                  table_sel;
  logic                  table_write;
  logic [7:0]            table_addr;
  logic                  table_half;
  logic [47:0]           table_wdata;
  logic                  table_busy;
  logic                  table_done;
  logic                  table_error;
  logic [47:0]           table_rdata;

  logic                  cfg_write;
  logic                  cfg_pending;
  logic                  stop_reported;
  logic                  run;
  logic                  bg_mode;
  logic [15:0]           threshold;
  logic [15:0]           cloud_level;
  logic [7:0]            min_width;
  logic [5:0]            norm_shift;
  logic [15:0]           vel_scale;
  logic [15:0]           gain_h;
  logic [15:0]           gain_v;
  logic [5:0]            bg_shift;
  logic [3:0]            bg_alpha;
  logic [13:0]           los_max_frames;

  logic                  status_stopped;
  logic                  status_bg_busy;
  logic                  status_link_up;
  logic [15:0]           status_spectrum_max;
  logic                  event_valid;
  logic [COUNT_BITS-1:0] overflow_count;
  logic [COUNT_BITS-1:0] mark_error_count;
  logic [COUNT_BITS-1:0] dropped_count;
  logic                  bg_done;
  logic                  ev_overflow;

  dpp_ahb_slave u_ahb_slave (
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .reg_write     (reg_write),
    .reg_waddr     (reg_waddr),
    .reg_wdata     (reg_wdata),
    .reg_raddr     (reg_raddr),
    .reg_rdata     (reg_rdata),
    .cfg_write     (cfg_write),
    .table_allowed (table_allowed && !table_sample_busy),
    .table_start   (table_start),
    .table_sel     (table_sel),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_half    (table_half),
    .table_wdata   (table_wdata),
    .table_busy    (table_busy),
    .table_done    (table_done),
    .table_error   (table_error),
    .table_rdata   (table_rdata)
  );

  dpp_registers #(
    .FFT_POINTS (FFT_POINTS),
    .COUNT_BITS (COUNT_BITS)
  ) u_registers (
    .clk_fabric          (clk_fabric),
    .rst_fabric_n        (rst_fabric_n),
    .fabric_link_rst_n   (fabric_link_rst_n),
    .scan_en             (scan_en),
    .reg_write           (reg_write),
    .reg_waddr           (reg_waddr),
    .reg_wdata           (reg_wdata),
    .reg_raddr           (reg_raddr),
    .reg_rdata           (reg_rdata),
    .cfg_write           (cfg_write),
    .run                 (run),
    .bg_mode             (bg_mode),
    .threshold           (threshold),
    .cloud_level         (cloud_level),
    .min_width           (min_width),
    .norm_shift          (norm_shift),
    .vel_scale           (vel_scale),
    .gain_h              (gain_h),
    .gain_v              (gain_v),
    .bg_shift            (bg_shift),
    .bg_alpha            (bg_alpha),
    .los_max_frames      (los_max_frames),
    .stop_reported       (stop_reported),
    .table_allowed       (table_allowed),
    .status_stopped      (status_stopped),
    .status_bg_busy      (status_bg_busy),
    .status_link_up      (status_link_up),
    .cfg_pending         (cfg_pending),
    .res_valid           (res_valid),
    .status_spectrum_max (status_spectrum_max),
    .event_valid         (event_valid),
    .overflow_count      (overflow_count),
    .mark_error_count    (mark_error_count),
    .dropped_count       (dropped_count),
    .bg_done             (bg_done),
    .irq                 (irq)
  );

  // ===========================================================================
  // Configuration
  // ===========================================================================

  // HT_LEVEL is reserved in the base revision and has no field in this word.
  dpp_config_transfer #(
    .WIDTH (CFG_BITS)
  ) u_config_transfer (
    .clk_fabric        (clk_fabric),
    .fabric_link_rst_n (fabric_link_rst_n),
    .scan_en           (scan_en),
    .cfg_write         (cfg_write),
    .cfg_word_in       ({los_max_frames, bg_alpha, bg_shift, gain_v, gain_h, vel_scale,
                         norm_shift, min_width, cloud_level, threshold, bg_mode, run}),
    .cfg_pending       (cfg_pending),
    .clk_sample        (clk_sample),
    .sample_link_rst_n (sample_link_rst_n),
    .cfg_word_out      ({cfg_los_max_frames, cfg_bg_alpha, cfg_bg_shift, cfg_gain_v, cfg_gain_h, cfg_vel_scale,
                         cfg_norm_shift, cfg_min_width, cfg_cloud_level, cfg_threshold, cfg_bg_mode, cfg_run})
  );

  // ===========================================================================
  // Tables, status and events
  // ===========================================================================

  dpp_table_transfer u_table_transfer (
    .clk_fabric        (clk_fabric),
    .fabric_link_rst_n (fabric_link_rst_n),
    .scan_en           (scan_en),
    .table_start       (table_start),
    .table_sel         (table_sel),
    .table_write       (table_write),
    .table_addr        (table_addr),
    .table_half        (table_half),
    .table_wdata       (table_wdata),
    .table_busy        (table_busy),
    .table_sample_busy (table_sample_busy),
    .table_done        (table_done),
    .table_error       (table_error),
    .table_rdata       (table_rdata),
    .clk_sample        (clk_sample),
    .sample_link_rst_n (sample_link_rst_n),
    .sample_rst_n      (sample_rst_n),
    .tbl_req           (tbl_req),
    .tbl_sel           (tbl_sel),
    .tbl_write         (tbl_write),
    .tbl_addr          (tbl_addr),
    .tbl_half          (tbl_half),
    .tbl_wdata         (tbl_wdata),
    .tbl_done          (tbl_done),
    .tbl_error         (tbl_error),
    .tbl_rdata         (tbl_rdata)
  );

  dpp_status_transfer u_status_transfer (
    .clk_sample          (clk_sample),
    .sample_link_rst_n   (sample_link_rst_n),
    .cfg_run             (cfg_run),
    .sample_stopped      (sample_stopped),
    .bg_busy             (bg_busy),
    .spectrum_max        (spectrum_max),
    .clk_fabric          (clk_fabric),
    .fabric_link_rst_n   (fabric_link_rst_n),
    .rst_fabric_n        (rst_fabric_n),
    .stop_reported       (stop_reported),
    .cfg_pending         (cfg_pending),
    .status_stopped      (status_stopped),
    .status_bg_busy      (status_bg_busy),
    .status_link_up      (status_link_up),
    .status_spectrum_max (status_spectrum_max)
  );

  dpp_event_transfer #(
    .COUNT_BITS (COUNT_BITS)
  ) u_event_transfer (
    .clk_sample        (clk_sample),
    .sample_link_rst_n (sample_link_rst_n),
    .ev_overflow       (ev_overflow),
    .ev_mark_error     (ev_mark_error),
    .ev_dropped_frame  (ev_dropped_frame),
    .ev_bg_done        (ev_bg_done),
    .clk_fabric        (clk_fabric),
    .fabric_link_rst_n (fabric_link_rst_n),
    .event_valid       (event_valid),
    .overflow_count    (overflow_count),
    .mark_error_count  (mark_error_count),
    .dropped_count     (dropped_count),
    .bg_done           (bg_done)
  );

  // ===========================================================================
  // Result records
  // ===========================================================================

  dpp_result_fifo u_result_fifo (
    .clk_sample        (clk_sample),
    .sample_link_rst_n (sample_link_rst_n),
    .clk_fabric        (clk_fabric),
    .fabric_link_rst_n (fabric_link_rst_n),
    .rst_fabric_n      (rst_fabric_n),
    .scan_en           (scan_en),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .overflow          (ev_overflow),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_ready         (res_ready)
  );

endmodule

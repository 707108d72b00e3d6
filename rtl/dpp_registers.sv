// ---------------------------------------------------------------------------
// dpp_registers.sv  Control, status and counter registers
// ---------------------------------------------------------------------------

module dpp_registers #(
  parameter int FFT_POINTS = 256,
  parameter int COUNT_BITS = 5
) (
  input  logic                  clk_fabric,
  input  logic                  rst_fabric_n,
  input  logic                  fabric_link_rst_n,
  input  logic                  scan_en,

  input  logic                  reg_write,
  input  logic [9:2]            reg_waddr,
  input  logic [31:0]           reg_wdata,
  input  logic [9:2]            reg_raddr,
  output logic [31:0]           reg_rdata,

  output logic                  cfg_write,
  output logic                  run,
  output logic                  bg_mode,
  output logic [15:0]           threshold,
  output logic [15:0]           cloud_level,
  output logic [7:0]            min_width,
  output logic [5:0]            norm_shift,
  output logic [15:0]           vel_scale,
  output logic [15:0]           gain_h,
  output logic [15:0]           gain_v,
  output logic [5:0]            bg_shift,
  output logic [3:0]            bg_alpha,
  output logic [13:0]           los_max_frames,
  output logic                  stop_reported,
  output logic                  table_allowed,

  input  logic                  status_stopped,
  input  logic                  status_bg_busy,
  input  logic                  status_link_up,
  input  logic                  cfg_pending,
  input  logic                  res_valid,
  input  logic [15:0]           status_spectrum_max,

  input  logic                  event_valid,
  input  logic [COUNT_BITS-1:0] overflow_count,
  input  logic [COUNT_BITS-1:0] mark_error_count,
  input  logic [COUNT_BITS-1:0] dropped_count,
  input  logic                  bg_done,

  output logic                  irq
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_CTRL           = 10'h004;
  localparam logic [9:0] ADDR_STATUS         = 10'h008;
  localparam logic [9:0] ADDR_IRQ_STATUS     = 10'h00C;
  localparam logic [9:0] ADDR_IRQ_ENABLE     = 10'h010;
  localparam logic [9:0] ADDR_THRESHOLD      = 10'h014;
  localparam logic [9:0] ADDR_CLOUD_LEVEL    = 10'h018;
  localparam logic [9:0] ADDR_CLASSIFY       = 10'h01C;
  localparam logic [9:0] ADDR_NORM_SHIFT     = 10'h020;
  localparam logic [9:0] ADDR_VEL_SCALE      = 10'h024;
  localparam logic [9:0] ADDR_GAIN           = 10'h028;
  localparam logic [9:0] ADDR_BG_CONFIG      = 10'h02C;
  localparam logic [9:0] ADDR_LOS_MAX_FRAMES = 10'h030;
  localparam logic [9:0] ADDR_OVERFLOW       = 10'h040;
  localparam logic [9:0] ADDR_MARK_ERROR     = 10'h044;
  localparam logic [9:0] ADDR_DROPPED        = 10'h048;
  localparam logic [9:0] ADDR_SPECTRUM_MAX   = 10'h04C;

  localparam logic [31:0] ID_VALUE = {16'h4450, 8'($clog2(FFT_POINTS)), 8'h01};

  logic [9:0] write_addr;
  logic [9:0] read_addr;
  logic       write_ctrl;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_threshold;
  logic       write_cloud_level;
  logic       write_classify;
  logic       write_norm_shift;
  logic       write_vel_scale;
  logic       write_gain;
  logic       write_bg_config;
  logic       write_los_max_frames;
  logic       write_overflow;
  logic       write_mark_error;
  logic       write_dropped;

  assign write_addr = {reg_waddr, 2'b00};
  assign read_addr  = {reg_raddr, 2'b00};

  assign write_ctrl           = reg_write && write_addr == ADDR_CTRL;
  assign write_irq_status     = reg_write && write_addr == ADDR_IRQ_STATUS;
  assign write_irq_enable     = reg_write && write_addr == ADDR_IRQ_ENABLE;
  assign write_threshold      = reg_write && write_addr == ADDR_THRESHOLD;
  assign write_cloud_level    = reg_write && write_addr == ADDR_CLOUD_LEVEL;
  assign write_classify       = reg_write && write_addr == ADDR_CLASSIFY;
  assign write_norm_shift     = reg_write && write_addr == ADDR_NORM_SHIFT;
  assign write_vel_scale      = reg_write && write_addr == ADDR_VEL_SCALE;
  assign write_gain           = reg_write && write_addr == ADDR_GAIN;
  assign write_bg_config      = reg_write && write_addr == ADDR_BG_CONFIG;
  assign write_los_max_frames = reg_write && write_addr == ADDR_LOS_MAX_FRAMES;
  assign write_overflow       = reg_write && write_addr == ADDR_OVERFLOW;
  assign write_mark_error     = reg_write && write_addr == ADDR_MARK_ERROR;
  assign write_dropped        = reg_write && write_addr == ADDR_DROPPED;

  assign cfg_write = write_ctrl || write_threshold || write_cloud_level || write_classify ||
                     write_norm_shift || write_vel_scale || write_gain || write_bg_config ||
                     write_los_max_frames;

  // ===========================================================================
  // Control and interrupt enable
  // ===========================================================================

  logic [3:0] irq_enable;

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      run        <= 1'b0;
      bg_mode    <= 1'b0;
      irq_enable <= '0;
    end else begin
      if (write_ctrl) begin
        run     <= reg_wdata[0];
        bg_mode <= reg_wdata[1];
      end
      if (write_irq_enable) begin
        irq_enable <= reg_wdata[3:0];
      end
    end
  end

  // ===========================================================================
  // Stop report
  // ===========================================================================

  // A change of run clears the report. It is set again only from a stop level
  // sampled a cycle after the change was acknowledged, because the level
  // passes fewer synchronizer flops than the acknowledge and may still show
  // the state from before the change.
  logic run_change;
  logic settled;
  logic stop_next;

  assign run_change = write_ctrl && reg_wdata[0] != run;
  assign stop_next  = !run_change && (stop_reported || (settled && !cfg_pending && status_stopped));

  always_ff @(posedge clk_fabric or negedge fabric_link_rst_n) begin
    if (!fabric_link_rst_n) begin
      settled       <= 1'b0;
      stop_reported <= 1'b0;
    end else begin
      settled       <= !cfg_pending;
      stop_reported <= stop_next;
    end
  end

  assign table_allowed = status_link_up && stop_reported && !cfg_pending && !run;

  // ===========================================================================
  // Configuration registers
  // ===========================================================================

  logic threshold_clk;
  logic cloud_level_clk;
  logic classify_clk;
  logic norm_shift_clk;
  logic vel_scale_clk;
  logic gain_clk;
  logic bg_config_clk;
  logic los_max_frames_clk;

  dpp_clock_gate u_threshold_gate (
    .clk         (clk_fabric),
    .enable      (write_threshold),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      threshold <= '0;
    end else begin
      threshold <= reg_wdata[15:0];
    end
  end

  dpp_clock_gate u_cloud_level_gate (
    .clk         (clk_fabric),
    .enable      (write_cloud_level),
    .test_enable (scan_en),
    .gated_clk   (cloud_level_clk)
  );

  always_ff @(posedge cloud_level_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      cloud_level <= '0;
    end else begin
      cloud_level <= reg_wdata[15:0];
    end
  end

  // HT_LEVEL (CLASSIFY bits 15:8) is reserved in the base revision. It reads
  // as zero and has no register until the hard-target rule is added.
  dpp_clock_gate u_classify_gate (
    .clk         (clk_fabric),
    .enable      (write_classify),
    .test_enable (scan_en),
    .gated_clk   (classify_clk)
  );

  always_ff @(posedge classify_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      min_width <= '0;
    end else begin
      min_width <= reg_wdata[7:0];
    end
  end

  dpp_clock_gate u_norm_shift_gate (
    .clk         (clk_fabric),
    .enable      (write_norm_shift),
    .test_enable (scan_en),
    .gated_clk   (norm_shift_clk)
  );

  always_ff @(posedge norm_shift_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      norm_shift <= '0;
    end else begin
      norm_shift <= reg_wdata[5:0];
    end
  end

  dpp_clock_gate u_vel_scale_gate (
    .clk         (clk_fabric),
    .enable      (write_vel_scale),
    .test_enable (scan_en),
    .gated_clk   (vel_scale_clk)
  );

  always_ff @(posedge vel_scale_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      vel_scale <= '0;
    end else begin
      vel_scale <= reg_wdata[15:0];
    end
  end

  dpp_clock_gate u_gain_gate (
    .clk         (clk_fabric),
    .enable      (write_gain),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      gain_h <= 16'h1000;
      gain_v <= 16'h1000;
    end else begin
      gain_h <= reg_wdata[15:0];
      gain_v <= reg_wdata[31:16];
    end
  end

  dpp_clock_gate u_bg_config_gate (
    .clk         (clk_fabric),
    .enable      (write_bg_config),
    .test_enable (scan_en),
    .gated_clk   (bg_config_clk)
  );

  always_ff @(posedge bg_config_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      bg_shift <= '0;
      bg_alpha <= '0;
    end else begin
      bg_shift <= reg_wdata[5:0];
      bg_alpha <= reg_wdata[11:8];
    end
  end

  dpp_clock_gate u_los_max_frames_gate (
    .clk         (clk_fabric),
    .enable      (write_los_max_frames),
    .test_enable (scan_en),
    .gated_clk   (los_max_frames_clk)
  );

  always_ff @(posedge los_max_frames_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      los_max_frames <= '0;
    end else begin
      los_max_frames <= reg_wdata[13:0];
    end
  end

  // ===========================================================================
  // Event counters and interrupt status
  // ===========================================================================

  // A write clears a counter, and counts handed over in the same cycle are
  // kept on top of the cleared value. An event sets its interrupt bit even in
  // the cycle of a write-one-to-clear.
  function automatic logic [15:0] counter_step(input logic [15:0]           total,
                                               input logic                  clear,
                                               input logic [COUNT_BITS-1:0] count);
    logic [16:0] sum;
    sum = {1'b0, clear ? 16'd0 : total} + 17'(count);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic [15:0]           overflow_total;
  logic [15:0]           mark_error_total;
  logic [15:0]           dropped_total;
  logic [15:0]           overflow_next;
  logic [15:0]           mark_error_next;
  logic [15:0]           dropped_next;
  logic [3:1]            irq_status;
  logic [3:1]            irq_status_next;
  logic [3:1]            irq_set;
  logic [COUNT_BITS-1:0] overflow_add;
  logic [COUNT_BITS-1:0] mark_error_add;
  logic [COUNT_BITS-1:0] dropped_add;

  assign overflow_add    = event_valid ? overflow_count : '0;
  assign mark_error_add  = event_valid ? mark_error_count : '0;
  assign dropped_add     = event_valid ? dropped_count : '0;
  assign irq_set         = {mark_error_add != '0, event_valid && bg_done, overflow_add != '0};
  assign irq_status_next = irq_set | (irq_status & ~(write_irq_status ? reg_wdata[3:1] : 3'b000));
  assign overflow_next   = counter_step(overflow_total, write_overflow, overflow_add);
  assign mark_error_next = counter_step(mark_error_total, write_mark_error, mark_error_add);
  assign dropped_next    = counter_step(dropped_total, write_dropped, dropped_add);

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      overflow_total   <= '0;
      mark_error_total <= '0;
      dropped_total    <= '0;
      irq_status       <= '0;
      irq              <= 1'b0;
    end else begin
      overflow_total   <= overflow_next;
      mark_error_total <= mark_error_next;
      dropped_total    <= dropped_next;
      irq_status       <= irq_status_next;
      irq              <= |({irq_status, res_valid} & irq_enable);
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  // Read data is registered at the end of the address phase. Each register is
  // read as the value it holds after that edge, so a read right behind a
  // write returns the written value.
  always_comb begin
    case (read_addr)
      ADDR_ID:             reg_rdata = ID_VALUE;
      ADDR_CTRL:           reg_rdata = {30'd0, write_ctrl ? reg_wdata[1:0] : {bg_mode, run}};
      ADDR_STATUS:         reg_rdata = {27'd0, res_valid, cfg_pending || cfg_write, status_link_up, status_bg_busy, stop_next};
      ADDR_IRQ_STATUS:     reg_rdata = {28'd0, irq_status_next, res_valid};
      ADDR_IRQ_ENABLE:     reg_rdata = {28'd0, write_irq_enable ? reg_wdata[3:0] : irq_enable};
      ADDR_THRESHOLD:      reg_rdata = {16'd0, write_threshold ? reg_wdata[15:0] : threshold};
      ADDR_CLOUD_LEVEL:    reg_rdata = {16'd0, write_cloud_level ? reg_wdata[15:0] : cloud_level};
      ADDR_CLASSIFY:       reg_rdata = {16'd0, 8'd0, write_classify ? reg_wdata[7:0] : min_width};
      ADDR_NORM_SHIFT:     reg_rdata = {26'd0, write_norm_shift ? reg_wdata[5:0] : norm_shift};
      ADDR_VEL_SCALE:      reg_rdata = {16'd0, write_vel_scale ? reg_wdata[15:0] : vel_scale};
      ADDR_GAIN:           reg_rdata = write_gain ? reg_wdata : {gain_v, gain_h};
      ADDR_BG_CONFIG:      reg_rdata = {20'd0, write_bg_config ? {reg_wdata[11:8], 2'd0, reg_wdata[5:0]} : {bg_alpha, 2'd0, bg_shift}};
      ADDR_LOS_MAX_FRAMES: reg_rdata = {18'd0, write_los_max_frames ? reg_wdata[13:0] : los_max_frames};
      ADDR_OVERFLOW:       reg_rdata = {16'd0, overflow_next};
      ADDR_MARK_ERROR:     reg_rdata = {16'd0, mark_error_next};
      ADDR_DROPPED:        reg_rdata = {16'd0, dropped_next};
      ADDR_SPECTRUM_MAX:   reg_rdata = {16'd0, status_spectrum_max};
      default:             reg_rdata = '0;
    endcase
  end

endmodule

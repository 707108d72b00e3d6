// ---------------------------------------------------------------------------
// dpp_accum.sv  Per-bin power sums over a line of sight
// ---------------------------------------------------------------------------

module dpp_accum #(
  parameter int POINTS = 256,
  localparam int LOGN  = $clog2(POINTS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        clear,

  // Power stream
  input  logic        pwr_valid,
  input  logic        pwr_first,
  input  logic [31:0] pwr_data,

  // Frame descriptors
  input  logic [33:0] desc_head,
  output logic        desc_pop,

  // Background refresh
  input  logic        refresh_busy,
  input  logic        rf_acc_rd_en,
  input  logic [7:0]  rf_acc_rd_addr,
  output logic [47:0] rf_acc_rd_sum,

  // Sum stream
  output logic        acc_valid,
  output logic        acc_first,
  output logic [47:0] acc_sum,
  output logic [33:0] acc_desc,

  // Sum memories
  output logic        acc_lo_rd_en,
  output logic [7:0]  acc_lo_rd_addr,
  input  logic [31:0] acc_lo_rd_data,
  output logic        acc_lo_wr_en,
  output logic [7:0]  acc_lo_wr_addr,
  output logic [31:0] acc_lo_wr_data,
  output logic        acc_hi_rd_en,
  output logic [7:0]  acc_hi_rd_addr,
  input  logic [15:0] acc_hi_rd_data,
  output logic        acc_hi_wr_en,
  output logic [7:0]  acc_hi_wr_addr,
  output logic [15:0] acc_hi_wr_data,

  // Status
  output logic        ev_dropped_frame,
  output logic [15:0] spectrum_max
);

  localparam int LOS_FIRST = 0;
  localparam int LOS_FINAL = 1;
  localparam int BG_MODE   = 2;

  // ---------------------------------------------------------------------------
  // Frame decisions at the first bin
  // ---------------------------------------------------------------------------

  // A frame whose line of sight starts while a refresh is busy, or while the
  // background final frame that starts one is still in this unit, is skipped
  // with the rest of its line of sight, so the refresh owns both memories.
  logic            skip_held;
  logic            overwrite_held;
  logic            refresh_claim;
  logic [LOGN-1:0] bin_next;
  logic            frame_start;
  logic            skip;
  logic            overwrite;
  logic [LOGN-1:0] bin;
  logic            accumulate;
  logic            claim_set;

  assign frame_start = pwr_valid & pwr_first;
  assign skip        = pwr_first ? (desc_head[LOS_FIRST] ? (refresh_claim | refresh_busy) : skip_held)
                                 : skip_held;
  assign overwrite   = pwr_first ? desc_head[LOS_FIRST] : overwrite_held;
  assign bin         = pwr_first ? '0 : bin_next;
  assign accumulate  = pwr_valid & ~skip;
  assign claim_set   = frame_start & ~skip & desc_head[LOS_FINAL] & desc_head[BG_MODE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_held      <= 1'b0;
      overwrite_held <= 1'b0;
      refresh_claim  <= 1'b0;
      bin_next       <= '0;
    end else if (clear) begin
      skip_held      <= 1'b0;
      overwrite_held <= 1'b0;
      refresh_claim  <= 1'b0;
      bin_next       <= '0;
    end else begin
      if (pwr_valid) begin
        skip_held      <= skip;
        overwrite_held <= overwrite;
        bin_next       <= bin + 1'b1;
      end
      if (claim_set) begin
        refresh_claim <= 1'b1;
      end else if (refresh_busy) begin
        refresh_claim <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  // The first frame of a line of sight overwrites, so its bins are not read.
  assign acc_lo_rd_en   = refresh_busy ? rf_acc_rd_en : accumulate & ~overwrite;
  assign acc_lo_rd_addr = refresh_busy ? rf_acc_rd_addr : 8'(bin);
  assign acc_hi_rd_en   = acc_lo_rd_en;
  assign acc_hi_rd_addr = acc_lo_rd_addr;

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------

  logic [3:0]      stage_valid;
  logic [3:0]      stage_first;
  logic [2:0]      start_delay;
  logic            stage_overwrite;

  // The last valid and first flags select u_bg_ram's reads, so they take
  // the reset on edges
  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], accumulate};
      stage_first <= {stage_first[2:0], accumulate & pwr_first};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay      <= '0;
      ev_dropped_frame <= 1'b0;
    end else if (clear) begin
      start_delay      <= '0;
      ev_dropped_frame <= 1'b0;
    end else begin
      start_delay      <= {start_delay[1:0], frame_start};
      ev_dropped_frame <= frame_start & skip;
    end
  end

  // The descriptor is popped three cycles after the first bin, one cycle
  // before the frame's first sum leaves, so the head is the frame's own.
  assign desc_pop  = start_delay[2];
  assign acc_valid = stage_valid[3];
  assign acc_first = stage_first[3];

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      acc_desc <= desc_head;
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------

  logic [LOGN-1:0] read_bin;
  logic [31:0]     read_power;
  logic            read_overwrite;
  logic [LOGN-1:0] capture_bin;
  logic [31:0]     capture_power;
  logic [31:0]     capture_lo;
  logic [15:0]     capture_hi;
  logic [LOGN-1:0] low_bin;
  logic [31:0]     low_sum;
  logic            low_carry;
  logic [15:0]     low_hi;
  logic [LOGN-1:0] high_bin;
  logic [31:0]     high_lo;
  logic [15:0]     high_sum;

  always_ff @(posedge clk) begin
    read_bin       <= bin;
    read_power     <= pwr_data;
    read_overwrite <= overwrite;

    capture_bin     <= read_bin;
    capture_power   <= read_power;
    capture_lo      <= acc_lo_rd_data;
    capture_hi      <= acc_hi_rd_data;
    stage_overwrite <= read_overwrite;

    low_bin                <= capture_bin;
    {low_carry, low_sum}   <= 33'(stage_overwrite ? 32'd0 : capture_lo) + 33'(capture_power);
    low_hi                 <= stage_overwrite ? 16'd0 : capture_hi;

    high_bin <= low_bin;
    high_lo  <= low_sum;
    high_sum <= low_hi + 16'(low_carry);
  end

  assign rf_acc_rd_sum = {capture_hi, capture_lo};

  assign acc_lo_wr_en   = stage_valid[2];
  assign acc_lo_wr_addr = 8'(low_bin);
  assign acc_lo_wr_data = low_sum;
  assign acc_hi_wr_en   = stage_valid[3];
  assign acc_hi_wr_addr = 8'(high_bin);
  assign acc_hi_wr_data = high_sum;

  assign acc_sum = {high_sum, high_lo};

  // ---------------------------------------------------------------------------
  // Spectrum interval monitor
  // ---------------------------------------------------------------------------

  logic        monitor_armed;
  logic [15:0] interval;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      monitor_armed <= 1'b0;
      interval      <= '0;
      spectrum_max  <= '0;
    end else if (clear) begin
      monitor_armed <= 1'b0;
      interval      <= '0;
    end else if (frame_start) begin
      monitor_armed <= 1'b1;
      interval      <= 16'd1;
      if (!monitor_armed) begin
        spectrum_max <= '0;
      end else if (interval > spectrum_max) begin
        spectrum_max <= interval;
      end
    end else if (monitor_armed && interval != 16'hFFFF) begin
      interval <= interval + 16'd1;
    end
  end

endmodule

// ---------------------------------------------------------------------------
// dpp_frame_control.sv  Run start, frame and line-of-sight sequencing
// ---------------------------------------------------------------------------

module dpp_frame_control #(
  parameter int POINTS = 256,
  localparam int LOGN  = $clog2(POINTS)
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_sync_n,

  // Configuration shadows
  input  logic            cfg_run,
  input  logic            cfg_bg_mode,
  input  logic [13:0]     cfg_los_max_frames,

  // Port flops
  input  logic            adc_valid,
  input  logic [11:0]     adc_i,
  input  logic [11:0]     adc_q,
  input  logic            mark_valid,
  input  logic            mark_revolution,
  input  logic [11:0]     mark_azimuth,

  // Run state
  input  logic            refresh_busy,
  output logic            clear,
  output logic            stopped,

  // Sample stream
  output logic            smp_valid,
  output logic            smp_first,
  output logic [LOGN-1:0] smp_index,
  output logic [11:0]     smp_i,
  output logic [11:0]     smp_q,

  // Frame descriptors
  input  logic            desc_pop,
  output logic [33:0]     desc_head,

  output logic            ev_mark_error
);

  // ---------------------------------------------------------------------------
  // Run edge, clear and stopped report
  // ---------------------------------------------------------------------------

  logic run_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delayed <= 1'b0;
      clear       <= 1'b1;
      stopped     <= 1'b0;
    end else begin
      run_delayed <= cfg_run;
      clear       <= run_delayed & ~cfg_run;
      stopped     <= ~cfg_run & ~run_delayed & ~clear & ~refresh_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample counting
  // ---------------------------------------------------------------------------

  logic            streaming;
  logic [LOGN-1:0] index_next;
  logic            take;
  logic [LOGN-1:0] index;
  logic            frame_last;

  assign take       = cfg_run & ~clear & (streaming | adc_valid);
  assign index      = streaming ? index_next : '0;
  assign frame_last = take & (&index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming  <= 1'b0;
      index_next <= '0;
    end else if (clear) begin
      streaming  <= 1'b0;
      index_next <= '0;
    end else begin
      streaming  <= take;
      index_next <= index + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Marks within the current frame
  // ---------------------------------------------------------------------------

  logic        mark_now;
  logic        mark_seen;
  logic [11:0] mark_held_azimuth;
  logic        mark_held_revolution;
  logic        mark_any;
  logic [11:0] mark_end_azimuth;
  logic        mark_end_revolution;

  assign mark_now            = take & mark_valid;
  assign mark_any            = mark_now | mark_seen;
  assign mark_end_azimuth    = mark_now ? mark_azimuth : mark_held_azimuth;
  assign mark_end_revolution = mark_now ? mark_revolution : mark_held_revolution;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_seen            <= 1'b0;
      mark_held_azimuth    <= '0;
      mark_held_revolution <= 1'b0;
      ev_mark_error        <= 1'b0;
    end else if (clear) begin
      mark_seen            <= 1'b0;
      ev_mark_error        <= 1'b0;
    end else begin
      ev_mark_error <= mark_now & mark_seen;
      if (frame_last) begin
        mark_seen <= 1'b0;
      end else if (mark_now) begin
        mark_seen <= 1'b1;
      end
      if (mark_now) begin
        mark_held_azimuth    <= mark_azimuth;
        mark_held_revolution <= mark_revolution;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line-of-sight state
  // ---------------------------------------------------------------------------

  logic        frame_los_first;
  logic        los_first_next;
  logic [13:0] los_frames;
  logic [11:0] los_azimuth;
  logic        los_no_azimuth;
  logic        los_reused;
  logic        los_revolution_start;
  logic        los_bg_mode;
  logic        los_missing;
  logic        limit_hit;
  logic        los_final;
  logic        missing_now;

  assign frame_los_first = streaming ? los_first_next : 1'b1;
  // A limit lowered below the count of the LOS in progress ends it with the
  // frame in progress. A count of 0 is the 16,384th frame.
  assign limit_hit       = (cfg_los_max_frames != 14'd0 && los_frames >= cfg_los_max_frames)
                         | (los_frames == 14'd0);
  assign los_final       = mark_any | limit_hit;
  assign missing_now     = los_missing | ~adc_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      los_first_next       <= 1'b1;
      los_frames           <= 14'd1;
      los_azimuth          <= '0;
      los_no_azimuth       <= 1'b1;
      los_reused           <= 1'b0;
      los_revolution_start <= 1'b1;
      los_bg_mode          <= 1'b0;
      los_missing          <= 1'b0;
    end else if (take & ~streaming) begin
      los_first_next       <= 1'b1;
      los_frames           <= 14'd1;
      los_azimuth          <= '0;
      los_no_azimuth       <= 1'b1;
      los_reused           <= 1'b0;
      los_revolution_start <= 1'b1;
      los_bg_mode          <= cfg_bg_mode;
      los_missing          <= 1'b0;
    end else if (take) begin
      if (index == '0 && frame_los_first) begin
        los_bg_mode <= cfg_bg_mode;
        los_missing <= ~adc_valid;
      end else begin
        los_missing <= missing_now;
      end

      if (frame_last) begin
        los_first_next <= los_final;
        los_frames     <= los_final ? 14'd1 : los_frames + 14'd1;
        if (mark_any) begin
          los_azimuth          <= mark_end_azimuth;
          los_no_azimuth       <= 1'b0;
          los_reused           <= 1'b0;
          los_revolution_start <= mark_end_revolution;
        end else if (limit_hit) begin
          los_reused           <= 1'b1;
          los_revolution_start <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------

  // Four entries cover the frames between a frame end here and the first
  // bin of that frame at the accumulator, which is under three frames.
  logic [33:0] descriptor;
  logic [3:0][33:0] queue;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;

  assign descriptor = {los_frames,
                       los_azimuth,
                       mark_any & mark_end_revolution,
                       los_revolution_start,
                       los_reused,
                       los_no_azimuth,
                       missing_now,
                       los_bg_mode,
                       los_final,
                       frame_los_first};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (frame_last) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (desc_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_last) begin
      queue[write_pointer] <= descriptor;
    end
  end

  assign desc_head = queue[read_pointer];

  // ---------------------------------------------------------------------------
  // Sample stream
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
    end else begin
      smp_valid <= take;
      smp_first <= take & (index == '0);
    end
  end

  always_ff @(posedge clk) begin
    smp_index <= index;
    smp_i     <= adc_valid ? adc_i : 12'd0;
    smp_q     <= adc_valid ? adc_q : 12'd0;
  end

endmodule

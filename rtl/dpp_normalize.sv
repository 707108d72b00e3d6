// ---------------------------------------------------------------------------
// dpp_normalize.sv  Background normalization and reciprocal refresh
// ---------------------------------------------------------------------------

module dpp_normalize #(
  parameter int POINTS = 256,
  localparam int LOGN  = $clog2(POINTS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        clear,
  input  logic        stopped,

  // Configuration shadows
  input  logic [15:0] cfg_threshold,
  input  logic [15:0] cfg_cloud_level,
  input  logic [7:0]  cfg_min_width,
  input  logic [5:0]  cfg_norm_shift,
  input  logic [5:0]  cfg_bg_shift,
  input  logic [3:0]  cfg_bg_alpha,

  // Sum stream
  input  logic        acc_valid,
  input  logic        acc_first,
  input  logic [47:0] acc_sum,
  input  logic [33:0] acc_desc,

  // Normalized stream
  output logic        norm_valid,
  output logic        norm_first,
  output logic [15:0] norm_z,
  output logic [33:0] norm_desc,
  output logic [15:0] norm_threshold,
  output logic [15:0] norm_cloud_level,
  output logic [7:0]  norm_min_width,

  // Background memory
  output logic        bg_ram_en,
  output logic        bg_ram_we,
  output logic [7:0]  bg_ram_addr,
  output logic [47:0] bg_ram_wdata,
  input  logic [47:0] bg_ram_rdata,

  // Refresh
  output logic        refresh_busy,
  output logic        rf_acc_rd_en,
  output logic [7:0]  rf_acc_rd_addr,
  input  logic [47:0] rf_acc_rd_sum,
  output logic        rf_div_req,
  output logic [31:0] rf_div_divisor,
  input  logic        rf_div_grant,
  input  logic        rf_div_done,
  input  logic [15:0] rf_div_quotient,
  output logic        ev_bg_done,

  // Table access
  input  logic        tbl_req,
  input  logic        tbl_sel,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic        tbl_half,
  input  logic [47:0] tbl_wdata,
  output logic        tbl_done,
  output logic        tbl_error,
  output logic [31:0] tbl_rdata
);

  localparam int LOS_FINAL = 1;
  localparam int BG_MODE   = 2;

  // ---------------------------------------------------------------------------
  // Frame selection
  // ---------------------------------------------------------------------------

  logic            selected_held;
  logic [LOGN-1:0] bin_next;
  logic            selected;
  logic [LOGN-1:0] bin;
  logic            take;
  logic            refresh_start;

  assign selected      = acc_first ? acc_desc[LOS_FINAL] & ~acc_desc[BG_MODE] : selected_held;
  assign bin           = acc_first ? '0 : bin_next;
  assign take          = acc_valid & selected;
  assign refresh_start = acc_valid & (&bin) & acc_desc[LOS_FINAL] & acc_desc[BG_MODE]
                       & ~clear & ~refresh_busy;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      selected_held <= 1'b0;
      bin_next      <= '0;
    end else if (clear) begin
      selected_held <= 1'b0;
      bin_next      <= '0;
    end else if (acc_valid) begin
      selected_held <= selected;
      bin_next      <= bin + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Classification parameters
  // ---------------------------------------------------------------------------

  logic [15:0] pending_threshold;
  logic [15:0] pending_cloud_level;
  logic [7:0]  pending_min_width;
  logic [5:0]  pending_shift;

  always_ff @(posedge clk) begin
    if (take & acc_first) begin
      pending_threshold   <= cfg_threshold;
      pending_cloud_level <= cfg_cloud_level;
      pending_min_width   <= cfg_min_width;
      pending_shift       <= cfg_norm_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Normalization pipeline control
  // ---------------------------------------------------------------------------

  logic [3:0] stage_valid;
  logic [3:0] stage_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      norm_valid  <= 1'b0;
      norm_first  <= 1'b0;
    end else if (clear) begin
      stage_valid <= '0;
      stage_first <= '0;
      norm_valid  <= 1'b0;
      norm_first  <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], take};
      stage_first <= {stage_first[2:0], take & acc_first};
      norm_valid  <= stage_valid[3];
      norm_first  <= stage_first[3];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_first[3]) begin
      norm_threshold   <= pending_threshold;
      norm_cloud_level <= pending_cloud_level;
      norm_min_width   <= pending_min_width;
      norm_desc        <= acc_desc;
    end
  end

  // ---------------------------------------------------------------------------
  // Read and capture
  // ---------------------------------------------------------------------------

  logic [47:0] read_sum;
  logic [47:0] capture_sum;
  logic [47:0] background;

  always_ff @(posedge clk) begin
    read_sum    <= acc_sum;
    capture_sum <= read_sum;
    background  <= bg_ram_rdata;
  end

  // ---------------------------------------------------------------------------
  // Product of sum and reciprocal
  // ---------------------------------------------------------------------------

  logic [15:0][63:0] rows;
  logic [63:0]       partial_sum;
  logic [63:0]       partial_carry;
  logic [63:0]       reduce_sum;
  logic [63:0]       reduce_carry;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_rows
    assign rows[bit_index] = background[bit_index] ? 64'(capture_sum) << bit_index : 64'd0;
  end

  dpp_csa_tree #(
    .ROWS  (16),
    .WIDTH (64)
  ) u_tree (
    .rows  (rows),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  always_ff @(posedge clk) begin
    reduce_sum   <= partial_sum;
    reduce_carry <= partial_carry;
  end

  // ---------------------------------------------------------------------------
  // Carry-propagate add, shift and saturation
  // ---------------------------------------------------------------------------

  // The shift is split into a byte step, taken with the add, and a bit step.
  // Bits above 22 after the byte step can only saturate, so they are kept as
  // one flag.
  logic [5:0]  shift;
  logic [63:0] coarse_full;
  logic [22:0] coarse;
  logic        coarse_over;
  logic [2:0]  fine_shift;
  logic [22:0] fine_full;

  assign coarse_full = (reduce_sum + reduce_carry) >> {shift[5:3], 3'b000};
  assign fine_full   = coarse >> fine_shift;

  always_ff @(posedge clk) begin
    if (stage_first[1]) begin
      shift <= pending_shift;
    end
    coarse      <= coarse_full[22:0];
    coarse_over <= |coarse_full[63:23];
    fine_shift  <= shift[2:0];
    norm_z      <= (coarse_over | (|fine_full[22:16])) ? 16'hFFFF : fine_full[15:0];
  end

  // ---------------------------------------------------------------------------
  // Refresh sequencer
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    REFRESH_IDLE,
    REFRESH_FETCH,
    REFRESH_CAPTURE,
    REFRESH_TARGET,
    REFRESH_FOLD,
    REFRESH_REQUEST,
    REFRESH_WAIT,
    REFRESH_WRITE
  } refresh_state_t;

  refresh_state_t  refresh_state;
  logic [LOGN-1:0] refresh_bin;
  logic [5:0]      refresh_shift;
  logic [3:0]      refresh_alpha;
  logic            refresh_last;

  assign refresh_last = &refresh_bin;

  // The sequencer drives the memory's address and enables, so it takes the
  // reset on edges. A write that is due completes with its own entry.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      refresh_state <= REFRESH_IDLE;
      refresh_busy  <= 1'b0;
      refresh_bin   <= '0;
      refresh_shift <= '0;
      refresh_alpha <= '0;
      ev_bg_done    <= 1'b0;
    end else begin
      ev_bg_done <= 1'b0;
      case (refresh_state)
        REFRESH_IDLE: begin
          if (refresh_start) begin
            refresh_state <= REFRESH_FETCH;
            refresh_busy  <= 1'b1;
            refresh_bin   <= '0;
            refresh_shift <= cfg_bg_shift;
            refresh_alpha <= cfg_bg_alpha;
          end
        end
        REFRESH_FETCH:   refresh_state <= REFRESH_CAPTURE;
        REFRESH_CAPTURE: refresh_state <= REFRESH_TARGET;
        REFRESH_TARGET:  refresh_state <= REFRESH_FOLD;
        REFRESH_FOLD:    refresh_state <= REFRESH_REQUEST;
        REFRESH_REQUEST: begin
          if (rf_div_grant) begin
            refresh_state <= rf_div_done ? REFRESH_WRITE : REFRESH_WAIT;
          end
        end
        REFRESH_WAIT: begin
          if (rf_div_done) begin
            refresh_state <= REFRESH_WRITE;
          end
        end
        REFRESH_WRITE: begin
          refresh_bin <= refresh_bin + 1'b1;
          if (refresh_last) begin
            refresh_state <= REFRESH_IDLE;
            refresh_busy  <= 1'b0;
            ev_bg_done    <= 1'b1;
          end else begin
            refresh_state <= REFRESH_FETCH;
          end
        end
        default: refresh_state <= REFRESH_IDLE;
      endcase
    end
  end

  assign rf_acc_rd_en   = refresh_state == REFRESH_FETCH;
  assign rf_acc_rd_addr = 8'(refresh_bin);
  assign rf_div_req     = refresh_state == REFRESH_REQUEST;

  // ---------------------------------------------------------------------------
  // Refresh arithmetic
  // ---------------------------------------------------------------------------

  // Both capture registers hold their word until the next read, so the fold
  // reads the background and the sum directly.
  logic [31:0] refresh_target;
  logic [31:0] refresh_value;
  logic [15:0] refresh_quotient;
  logic [47:0] sum_shifted;
  logic [31:0] background_word;

  assign sum_shifted     = rf_acc_rd_sum >> refresh_shift;
  assign background_word = background[47:16];

  always_ff @(posedge clk) begin
    if (refresh_state == REFRESH_TARGET) begin
      refresh_target <= (|sum_shifted[47:32]) ? 32'hFFFF_FFFF : sum_shifted[31:0];
    end

    // B - (B >> a) + (T >> a) is at most 2^32 - 1 for any B and T, so the
    // fold needs no saturation.
    if (refresh_state == REFRESH_FOLD) begin
      refresh_value <= background_word - (background_word >> refresh_alpha)
                     + (refresh_target >> refresh_alpha);
    end

    if ((refresh_state == REFRESH_REQUEST || refresh_state == REFRESH_WAIT) && rf_div_done) begin
      refresh_quotient <= rf_div_quotient;
    end
  end

  assign rf_div_divisor = refresh_value;

  // ---------------------------------------------------------------------------
  // Table access handshake
  // ---------------------------------------------------------------------------

  logic table_request;
  logic table_access;
  logic table_read;

  assign table_request = tbl_req & tbl_sel;

  // The memory's enables follow table_access, so it takes the reset on edges
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      table_access <= 1'b0;
    end else begin
      table_access <= table_request & stopped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read   <= 1'b0;
      tbl_done     <= 1'b0;
      tbl_error    <= 1'b0;
    end else begin
      table_read   <= table_access;
      tbl_done     <= table_read | (table_request & ~stopped);
      tbl_error    <= table_request & ~stopped;
    end
  end

  assign tbl_rdata = tbl_half ? {16'd0, background[15:0]} : background[47:16];

  // ---------------------------------------------------------------------------
  // Memory port
  // ---------------------------------------------------------------------------

  logic refresh_write;

  assign refresh_write = refresh_state == REFRESH_WRITE;

  assign bg_ram_en    = take | table_access | refresh_write | (refresh_state == REFRESH_FETCH);
  assign bg_ram_we    = refresh_write | (table_access & tbl_write & ~tbl_half);
  assign bg_ram_addr  = table_access ? tbl_addr : 8'(refresh_busy ? refresh_bin : bin);
  assign bg_ram_wdata = table_access ? tbl_wdata : {refresh_value, refresh_quotient};

endmodule

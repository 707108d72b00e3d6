`timescale 1ns / 1ps
// ---------------------------------------------------------------------------
// dpp_tb.sv  Self-checking top-level testbench
// ---------------------------------------------------------------------------

module dpp_tb;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam real FABRIC_PERIOD = 10.0;
  localparam real FABRIC_PHASE  = 2.71;
  localparam real RESET_LENGTH  = 30.0;
  localparam real DRIVE_DELAY   = 1.0;
  localparam real WATCHDOG      = 6.0e6;

  localparam int REGS_MAX     = 2048;
  localparam int STIM_MAX     = 262144;
  localparam int RECORDS_MAX  = 2048;
  localparam int TABLE_MAX    = 256;
  localparam int OPS_MAX      = 8;
  localparam int BUS_TIMEOUT  = 400;
  localparam int FIFO_ENTRIES = 16;
  localparam int COUNTS       = 4;

  // register map
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_CTRL             = 12'h004;
  localparam logic [11:0] ADDR_STATUS           = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE       = 12'h010;
  localparam logic [11:0] ADDR_THRESHOLD        = 12'h014;
  localparam logic [11:0] ADDR_CLOUD_LEVEL      = 12'h018;
  localparam logic [11:0] ADDR_CLASSIFY         = 12'h01C;
  localparam logic [11:0] ADDR_NORM_SHIFT       = 12'h020;
  localparam logic [11:0] ADDR_VEL_SCALE        = 12'h024;
  localparam logic [11:0] ADDR_GAIN             = 12'h028;
  localparam logic [11:0] ADDR_BG_CONFIG        = 12'h02C;
  localparam logic [11:0] ADDR_LOS_MAX_FRAMES   = 12'h030;
  localparam logic [11:0] ADDR_OVERFLOW_COUNT   = 12'h040;
  localparam logic [11:0] ADDR_MARK_ERROR_COUNT = 12'h044;
  localparam logic [11:0] ADDR_DROPPED_FRAMES   = 12'h048;
  localparam logic [11:0] ADDR_SPECTRUM_MAX     = 12'h04C;
  localparam logic [11:0] ADDR_WINDOW           = 12'h400;
  localparam logic [11:0] ADDR_BACKGROUND       = 12'h800;

  // STATUS bits
  localparam logic [31:0] STOPPED     = 32'h01;
  localparam logic [31:0] BG_BUSY     = 32'h02;
  localparam logic [31:0] LINK_UP     = 32'h04;
  localparam logic [31:0] CFG_PENDING = 32'h08;
  localparam logic [31:0] RES_VALID   = 32'h10;
  localparam logic [31:0] READY_MASK  = STOPPED | BG_BUSY | LINK_UP | CFG_PENDING;
  localparam logic [31:0] READY_VALUE = STOPPED | LINK_UP;

  // IRQ_STATUS bits
  localparam logic [31:0] IRQ_RECORD     = 32'h1;
  localparam logic [31:0] IRQ_OVERFLOW   = 32'h2;
  localparam logic [31:0] IRQ_BG_DONE    = 32'h4;
  localparam logic [31:0] IRQ_MARK_ERROR = 32'h8;

  // =========================================================================
  // Clocks and ports
  // =========================================================================

  real period_sample = 6.944;

  logic        clk_sample      = 1'b0;
  logic        clk_fabric      = 1'b0;
  logic        rst_sample_n    = 1'b0;
  logic        rst_fabric_n    = 1'b0;
  logic [11:0] adc_i           = '0;
  logic [11:0] adc_q           = '0;
  logic        adc_valid       = 1'b0;
  logic        mark_valid      = 1'b0;
  logic [11:0] mark_azimuth    = '0;
  logic        mark_revolution = 1'b0;
  logic        ahb_hsel        = 1'b0;
  logic [11:0] ahb_haddr       = '0;
  logic [1:0]  ahb_htrans      = 2'b00;
  logic        ahb_hwrite      = 1'b0;
  logic [2:0]  ahb_hsize       = 3'd2;
  logic [31:0] ahb_hwdata      = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready       = 1'b0;
  logic        irq;
  logic        test_mode       = 1'b0;
  logic [7:0]  scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_sample));
    forever #(period_sample / 2.0) clk_sample = ~clk_sample;
  end

  // clk_fabric stays low while paused, and keeps its phase
  bit fabric_paused = 0;

  initial begin
    #(FABRIC_PHASE);
    forever begin
      #(FABRIC_PERIOD / 2.0);
      if (!fabric_paused || clk_fabric) clk_fabric = ~clk_fabric;
    end
  end

  // =========================================================================
  // Design under test and protocol checker
  // =========================================================================

  dpp dut (
      .clk_sample      (clk_sample),
      .rst_sample_n    (rst_sample_n),
      .adc_i           (adc_i),
      .adc_q           (adc_q),
      .adc_valid       (adc_valid),
      .mark_valid      (mark_valid),
      .mark_azimuth    (mark_azimuth),
      .mark_revolution (mark_revolution),
      .clk_fabric      (clk_fabric),
      .rst_fabric_n    (rst_fabric_n),
      .ahb_hsel        (ahb_hsel),
      .ahb_haddr       (ahb_haddr),
      .ahb_htrans      (ahb_htrans),
      .ahb_hwrite      (ahb_hwrite),
      .ahb_hsize       (ahb_hsize),
      .ahb_hwdata      (ahb_hwdata),
      .ahb_hready      (ahb_hready),
      .ahb_hreadyout   (ahb_hreadyout),
      .ahb_hrdata      (ahb_hrdata),
      .ahb_hresp       (ahb_hresp),
      .res_valid       (res_valid),
      .res_data        (res_data),
      .res_ready       (res_ready),
      .irq             (irq),
      .scan_en         (1'b0),
      .test_mode       (test_mode),
      .scan_in         (8'h00),
      .scan_out        (scan_out)
  );

  logic armed = 1'b0;
  int   protocol_errors;

  dpp_tb_protocol u_protocol (
      .clk_fabric    (clk_fabric),
      .rst_fabric_n  (rst_fabric_n),
      .armed         (armed),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hready    (ahb_hready),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .ahb_hrdata    (ahb_hrdata),
      .res_valid     (res_valid),
      .res_ready     (res_ready),
      .res_data      (res_data),
      .irq           (irq),
      .errors        (protocol_errors)
  );

  // =========================================================================
  // Failures and summary
  // =========================================================================

  string test_name;
  string summary = "";
  int    failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 30) $display("%0.1f ns  error: %s", $realtime, message);
  endfunction

  function automatic void note(input string text);
    summary = (summary == "") ? text : {summary, ", ", text};
  endfunction

  // =========================================================================
  // Case vectors
  // =========================================================================

  logic [43:0] regs_words    [0:REGS_MAX];
  logic [38:0] stim_words    [0:STIM_MAX];
  logic [63:0] expect_words  [0:RECORDS_MAX];
  logic [31:0] expect_cycles [0:RECORDS_MAX];
  logic [47:0] expect_bg     [0:TABLE_MAX];
  logic [31:0] expect_counts [0:COUNTS];

  int          regs_count;
  int          stim_count;
  int          expect_count;
  int          bg_count;
  int          start_write;
  logic [31:0] start_value;
  logic [31:0] ctrl_value;

  function automatic int vector_count(input logic [63:0] first, input int limit, input string file);
    if (&first[31:0] || $isunknown(first)) begin
      fail($sformatf("%s missing or unreadable", file));
      return 0;
    end
    if (first > 64'(limit)) begin
      fail($sformatf("%s holds %0d words, more than the bench takes", file, first));
      return 0;
    end
    return int'(first);
  endfunction

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", test_name, "/"};

    regs_words[0]    = '1;
    stim_words[0]    = '1;
    expect_words[0]  = '1;
    expect_cycles[0] = '1;
    $readmemh({folder, "regs.hex"}, regs_words);
    $readmemh({folder, "stim.hex"}, stim_words);
    $readmemh({folder, "expect.hex"}, expect_words);
    $readmemh({folder, "expect_cycle.hex"}, expect_cycles);
    regs_count   = vector_count(64'(regs_words[0]), REGS_MAX, "regs.hex");
    stim_count   = vector_count(64'(stim_words[0]), STIM_MAX, "stim.hex");
    expect_count = vector_count(expect_words[0], RECORDS_MAX, "expect.hex");
    if (vector_count(64'(expect_cycles[0]), RECORDS_MAX, "expect_cycle.hex") != expect_count)
      fail("expect.hex and expect_cycle.hex differ in length");
    if (stim_count > 0 && stim_words[1][24] !== 1'b1) fail("stream cycle 0 carries no sample");

    // event counts: mark errors, dropped frames, refreshes, SPECTRUM_MAX
    expect_counts[0] = '1;
    $readmemh({folder, "counts.hex"}, expect_counts);
    if (vector_count(64'(expect_counts[0]), COUNTS, "counts.hex") != COUNTS) fail("counts.hex holds too few counts");

    bg_count = 0;
    if (test_name == "background") begin
      expect_bg[0] = '1;
      $readmemh({folder, "expect_bg.hex"}, expect_bg);
      bg_count = vector_count(64'(expect_bg[0]), TABLE_MAX, "expect_bg.hex");
    end

    // the first CTRL write with run set starts the stream
    start_write = 0;
    ctrl_value  = '0;
    for (int index = 1; index <= regs_count; index++) begin
      if (regs_words[index][43:32] == ADDR_CTRL) begin
        if (start_write == 0) ctrl_value = regs_words[index][31:0];
        if (start_write == 0 && regs_words[index][0]) start_write = index;
      end
    end
    start_value = ctrl_value | 32'h1;
  endtask

  // =========================================================================
  // Result stream sink
  // =========================================================================

  typedef enum logic [1:0] {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM
  } ready_mode_t;

  ready_mode_t ready_mode = READY_LOW;
  logic [63:0] received_data  [$];
  real         received_offer [$];
  real         received_take  [$];

  bit          offer_open   = 0;
  real         offer_edge   = 0.0;
  bit          take_pending = 0;
  real         take_seen    = 0.0;
  real         take_offer   = 0.0;
  logic [63:0] take_data;
  real         fabric_reset_time = -1.0;

  always @(negedge rst_fabric_n) fabric_reset_time = $realtime;

  always @(posedge clk_fabric) begin
    #(DRIVE_DELAY);
    case (ready_mode)
      READY_HIGH: res_ready = 1'b1;
      READY_LOW:  res_ready = 1'b0;
      default:    res_ready = ($urandom_range(99) < 60);
    endcase
  end

  // A handshake seen at the falling edge is booked half a cycle later, once
  // no fabric reset has cleared the output register before the rising edge.
  always @(negedge clk_fabric) begin
    if (take_pending) begin
      if (!(fabric_reset_time > take_seen && fabric_reset_time <= take_seen + FABRIC_PERIOD / 2.0)) begin
        received_data.push_back(take_data);
        received_offer.push_back(take_offer);
        received_take.push_back(take_seen + FABRIC_PERIOD / 2.0);
      end
      take_pending = 0;
    end

    if (rst_fabric_n !== 1'b1 || res_valid !== 1'b1) begin
      offer_open = 0;
    end else begin
      if (!offer_open) begin
        offer_open = 1;
        offer_edge = $realtime - FABRIC_PERIOD / 2.0;
      end
      if (res_ready === 1'b1) begin
        take_pending = 1;
        take_seen    = $realtime;
        take_data    = res_data;
        take_offer   = offer_edge;
        offer_open   = 0;
      end
    end
  end

  // irq against the offered record, one cycle later for its register
  bit   irq_follow = 0;
  logic res_valid_previous = 1'b0;

  always @(negedge clk_fabric) begin
    if (irq_follow && rst_fabric_n === 1'b1 && irq !== res_valid_previous)
      fail("irq does not follow the offered record");
    res_valid_previous = res_valid;
  end

  // =========================================================================
  // Bus master
  // =========================================================================

  typedef enum logic [1:0] {
    OP_READ,
    OP_WRITE,
    OP_IDLE,
    OP_FOREIGN
  } op_kind_t;

  op_kind_t    op_kind  [OPS_MAX];
  logic [11:0] op_addr  [OPS_MAX];
  logic [31:0] op_wdata [OPS_MAX];
  logic [2:0]  op_size  [OPS_MAX];
  logic [31:0] op_rdata [OPS_MAX];
  logic        op_error [OPS_MAX];
  bit          op_done  [OPS_MAX];
  int          op_count;

  int          bus_requests    = 0;
  int          bus_completions = 0;
  bit          bus_immediate   = 0;
  bit          bus_busy        = 0;

  // another slave, two wait states per transfer
  logic        foreign_data_phase = 1'b0;
  logic        foreign_ready      = 1'b1;
  int          foreign_countdown  = 0;

  assign ahb_hready = foreign_data_phase ? foreign_ready : ahb_hreadyout;

  task automatic op_set(input int index, input op_kind_t kind, input logic [11:0] address,
                        input logic [31:0] data, input logic [2:0] size = 3'd2);
    op_kind[index]  = kind;
    op_addr[index]  = address;
    op_wdata[index] = data;
    op_size[index]  = size;
  endtask

  task automatic present_address(input int index);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    if (index < op_count) begin
      ahb_hsel   = (op_kind[index] != OP_FOREIGN);
      ahb_htrans = (op_kind[index] == OP_IDLE) ? 2'b00 : 2'b10;
      ahb_haddr  = op_addr[index];
      ahb_hwrite = (op_kind[index] == OP_WRITE) || (op_kind[index] == OP_FOREIGN);
      ahb_hsize  = op_size[index];
    end
  endtask

  // wait states and read data by transfer kind
  function automatic void check_response(input int index, input int waits);
    bit holding = (op_addr[index] >= ADDR_BACKGROUND) && op_addr[index][2] && (op_kind[index] == OP_WRITE);
    bit memory  = (op_addr[index] >= ADDR_WINDOW) && !holding && (op_size[index] == 3'd2);
    if (op_error[index]) begin
      if (waits < 1 || (waits > 1 && !memory)) fail($sformatf("ERROR to 0x%03h after %0d wait states", op_addr[index], waits));
      if (op_kind[index] == OP_READ && op_rdata[index] !== 32'h0) fail($sformatf("refused read of 0x%03h returns data", op_addr[index]));
    end else if (memory) begin
      if (waits + 1 > 16) fail($sformatf("table access to 0x%03h takes %0d cycles", op_addr[index], waits + 1));
    end else if (waits != 0) begin
      fail($sformatf("register access to 0x%03h takes %0d wait states", op_addr[index], waits));
    end
  endfunction

  // Inputs change one drive delay after the rising edge and outputs are read
  // at the falling edge, because Verilator resumes a process waiting on an
  // edge after the flops of that edge have been updated. One agent runs
  // every transfer, since Verilator copies a task into each call site.
  initial begin : bus_agent
    int address_index;
    int data_index;
    int waits;
    bit ready;

    forever begin
      wait (bus_completions != bus_requests);
      for (int index = 0; index < op_count; index++) begin
        op_done[index]  = 0;
        op_error[index] = 1'b0;
        op_rdata[index] = '0;
      end
      if (!bus_immediate) begin
        @(posedge clk_fabric);
        #(DRIVE_DELAY);
      end

      address_index = 0;
      data_index    = -1;
      waits         = 0;
      if (rst_fabric_n === 1'b1) present_address(0);

      while (rst_fabric_n === 1'b1) begin
        @(negedge clk_fabric);
        if (rst_fabric_n !== 1'b1) break;
        ready = (ahb_hready === 1'b1);
        if (ready) begin
          if (data_index >= 0) begin
            op_done[data_index] = 1;
            if (op_kind[data_index] != OP_FOREIGN) begin
              op_error[data_index] = ahb_hresp;
              op_rdata[data_index] = ahb_hrdata;
              check_response(data_index, waits);
            end
          end
          data_index = -1;
          if (address_index < op_count) begin
            if (op_kind[address_index] == OP_IDLE) op_done[address_index] = 1;
            else data_index = address_index;
            address_index++;
          end
          waits = 0;
          if (data_index < 0 && address_index >= op_count) break;
        end else if (++waits > BUS_TIMEOUT) begin
          fail($sformatf("bus transfer to 0x%03h never completes", op_addr[data_index < 0 ? 0 : data_index]));
          break;
        end

        @(posedge clk_fabric);
        #(DRIVE_DELAY);
        if (rst_fabric_n !== 1'b1) break;
        if (ready) begin
          present_address(address_index);
          foreign_data_phase = 1'b0;
          if (data_index >= 0) begin
            ahb_hwdata         = op_wdata[data_index];
            foreign_data_phase = (op_kind[data_index] == OP_FOREIGN);
            foreign_countdown  = 2;
          end
        end
        if (foreign_data_phase) begin
          foreign_ready = (foreign_countdown == 0);
          if (foreign_countdown > 0) foreign_countdown--;
        end
      end

      present_address(op_count);
      foreign_data_phase = 1'b0;
      foreign_ready      = 1'b1;
      bus_busy           = 0;
      bus_completions++;
    end
  end

  task automatic bus_transfer(input bit immediate);
    bus_immediate = immediate;
    bus_busy      = 1;
    bus_requests++;
    wait (bus_completions == bus_requests);
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    op_count = 1;
    op_set(0, OP_WRITE, address, data);
    bus_transfer(0);
    error = !op_done[0] || op_error[0];
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    op_count = 1;
    op_set(0, OP_READ, address, '0);
    bus_transfer(0);
    data  = op_rdata[0];
    error = !op_done[0] || op_error[0];
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic error;
    bus_write(address, data, error);
    if (error) fail($sformatf("write of 0x%08h to 0x%03h refused", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    bus_read(address, data, error);
    if (error) fail($sformatf("read of 0x%03h refused", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge clk_fabric);
    #(DRIVE_DELAY);
  endtask

  // STATUS polling
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int polls, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < polls; poll++) begin
      reg_read(ADDR_STATUS, status);
      if ((status & mask) === value) return;
    end
    fail($sformatf("%s: STATUS stays 0x%02h", what, status));
  endtask

  task automatic wait_table_ready(input string what);
    wait_status(READY_MASK, READY_VALUE, 20000, what);
  endtask

  // table access refused until STATUS shows ready, then accepted
  int gate_checks = 0;

  task automatic check_table_gate(input string what);
    logic [31:0] status;
    logic [31:0] data;
    logic        error;
    bit          ready_seen = 0;
    for (int poll = 0; poll < 4000; poll++) begin
      bus_read(ADDR_WINDOW, data, error);
      if (!error) begin
        reg_read(ADDR_STATUS, status);
        if ((status & READY_MASK) !== READY_VALUE) fail($sformatf("%s: table access accepted with STATUS 0x%02h", what, status));
        gate_checks++;
        return;
      end
      if (ready_seen) begin
        fail($sformatf("%s: table access refused with STATUS showing ready", what));
        return;
      end
      reg_read(ADDR_STATUS, status);
      ready_seen = ((status & READY_MASK) === READY_VALUE);
    end
    fail($sformatf("%s: table access never accepted", what));
  endtask

  // =========================================================================
  // Table shadows
  // =========================================================================

  logic [15:0] window_shadow     [TABLE_MAX];
  logic [47:0] background_shadow [TABLE_MAX];
  logic [15:0] held_reciprocal = '0;

  task automatic table_write(input logic [11:0] address, input logic [31:0] data);
    reg_write(address, data);
    if (address >= ADDR_BACKGROUND) begin
      if (address[2]) held_reciprocal = data[15:0];
      else background_shadow[address[10:3]] = {data, held_reciprocal};
    end else if (address >= ADDR_WINDOW) begin
      window_shadow[address[9:2]] = data[15:0];
    end
  endtask

  // =========================================================================
  // Sample stream
  // =========================================================================

  bit  stream_busy         = 0;
  bit  stream_halt         = 0;
  bit  stream_origin_valid = 0;
  bit  stream_marks_only   = 0;
  int  stream_burst        = 0;
  int  stream_length       = 0;
  int  stream_requests     = 0;
  real stream_origin       = 0.0;

  localparam int MARK_FIRST  = 40;
  localparam int MARK_SECOND = 50;
  localparam int BURST_END   = 100;

  // generated samples: a tone with noise, and at most one mark
  bit          stream_generated  = 0;
  real         tone_amplitude    = 0.0;
  int          tone_bin          = 0;
  int          noise_span        = 0;
  int          generated_mark    = -1;
  logic [11:0] generated_azimuth = '0;

  task automatic drive_sample(input logic [38:0] word);
    mark_valid      = word[38];
    mark_revolution = word[37];
    mark_azimuth    = word[36:25];
    adc_valid       = word[24];
    adc_i           = word[23:12];
    adc_q           = word[11:0];
  endtask

  // case words, or zero samples with two marks in frame 0
  initial begin : stream_player
    int played;
    played = 0;
    forever begin
      wait (stream_requests != played);
      played = stream_requests;
      for (int index = 0; index <= stream_length; index++) begin
        @(posedge clk_sample);
        if (index == 0) begin
          stream_origin       = $realtime + period_sample;
          stream_origin_valid = 1;
        end
        #(DRIVE_DELAY);
        if (index == stream_length || stream_halt) break;
        if (stream_burst > 0) drive_sample({index >= MARK_FIRST && index < MARK_FIRST + stream_burst, 1'b0, 12'h2D2, 1'b1, 24'h0});
        else if (stream_marks_only) drive_sample({index == MARK_FIRST || index == MARK_SECOND, 1'b0, 12'h5A5, 1'b1, 24'h0});
        else if (stream_generated) drive_sample(generated_word(index));
        else drive_sample(stim_words[index + 1]);
      end
      drive_sample('0);
      stream_busy = 0;
    end
  end

  task automatic start_stream(input int length, input bit marks_only);
    stream_length       = length;
    stream_marks_only   = marks_only;
    stream_busy         = 1;
    stream_halt         = 0;
    stream_origin_valid = 0;
    stream_requests++;
  endtask

  // clk_sample edge at which the ports take a stream word
  function automatic real stream_time(input real origin, input int cycle);
    return origin + cycle * period_sample;
  endfunction

  task automatic wait_stream_cycle(input int cycle, input real offset);
    real target;
    wait (stream_origin_valid);
    target = stream_time(stream_origin, cycle) + offset;
    if (target > $realtime) #(target - $realtime);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  // Minimum-length reset. rst_fabric_n is released one drive delay after a
  // rising edge of clk_fabric, as the system releases it.
  task automatic reset_pulse(input bit sample_domain, input bit fabric_domain);
    if (fabric_domain) rst_fabric_n = 1'b0;
    if (sample_domain) rst_sample_n = 1'b0;
    #(RESET_LENGTH);
    if (sample_domain) rst_sample_n = 1'b1;
    if (fabric_domain) begin
      @(posedge clk_fabric);
      #(DRIVE_DELAY);
      rst_fabric_n = 1'b1;
    end
  endtask

  // =========================================================================
  // Identity
  // =========================================================================

  int          fft_points = 256;
  logic [31:0] id_value;

  task automatic read_identity();
    int log2_points;
    reg_read(ADDR_ID, id_value);
    log2_points = int'(id_value[15:8]);
    if (id_value[31:16] !== 16'h4450 || id_value[7:0] !== 8'h01 || log2_points < 7 || log2_points > 8)
      fail($sformatf("ID reads 0x%08h", id_value));
    else fft_points = 1 << log2_points;
  endtask

  // =========================================================================
  // Expectations from the stimulus
  // =========================================================================

  function automatic int marks_in_frame(input int frame);
    int marks = 0;
    for (int cycle = frame * fft_points; cycle < (frame + 1) * fft_points && cycle < stim_count; cycle++)
      marks += int'(stim_words[cycle + 1][38]);
    return marks;
  endfunction

  function automatic int los_frame_limit();
    int limit = 0;
    int last = (start_write == 0) ? regs_count : start_write;
    for (int index = 1; index <= last; index++)
      if (regs_words[index][43:32] == ADDR_LOS_MAX_FRAMES) limit = int'(regs_words[index][13:0]);
    return (limit == 0) ? 16384 : limit;
  endfunction

  // frames up to the end of a given LOS, from marks and frame limit
  function automatic int frames_in_first_los(input int los_count);
    int limit  = los_frame_limit();
    int length = 0;
    int ended  = 0;
    for (int frame = 0; (frame + 1) * fft_points <= stim_count; frame++) begin
      length++;
      if (marks_in_frame(frame) > 0 || length == limit) begin
        ended++;
        length = 0;
        if (ended == los_count) return frame + 1;
      end
    end
    return -1;
  endfunction

  // =========================================================================
  // Record checks
  // =========================================================================

  // A record written at the clk_sample edge t(c) of its stream cycle has
  // its write pointer pass three synchronizer flops, and loads the output
  // register at the fourth clk_fabric edge after t(c). The interface allows
  // the third to the sixth edge, so the load must fall in
  // (t(c) + 2 Tf, t(c) + 6 Tf]. While the output register still holds the
  // record before, the bound moves to one clk_fabric period after that
  // record is taken.
  function automatic bit arrival_in_window(input int received, input int expected, input real origin);
    real written  = stream_time(origin, int'(expect_cycles[expected + 1]));
    real earliest = written + 2.0 * FABRIC_PERIOD;
    real latest   = written + 6.0 * FABRIC_PERIOD;
    real offer    = received_offer[received];
    if (received > 0 && received_take[received - 1] + FABRIC_PERIOD > latest)
      latest = received_take[received - 1] + FABRIC_PERIOD;
    if (offer <= earliest || offer > latest + 0.01) begin
      fail($sformatf("record %0d offered at %0.1f ns, outside %0.1f to %0.1f ns (stream cycle %0d)",
                     expected, offer, earliest, latest, expect_cycles[expected + 1]));
      return 0;
    end
    return 1;
  endfunction

  task automatic check_quiet(input int cycles, input string what);
    int base = received_data.size();
    fabric_cycles(cycles);
    if (received_data.size() != base || res_valid === 1'b1) fail($sformatf("record offered %s", what));
  endtask

  // =========================================================================
  // Configuration
  // =========================================================================

  task automatic write_setup(input bit tables);
    int last = (start_write == 0) ? regs_count : start_write - 1;
    for (int index = 1; index <= last; index++) begin
      logic [11:0] address = regs_words[index][43:32];
      logic [31:0] data    = regs_words[index][31:0];
      if (address >= ADDR_WINDOW) begin
        if (tables) table_write(address, data);
      end else begin
        if (address == ADDR_CTRL) data[0] = 1'b0;
        reg_write(address, data);
      end
    end
  endtask

  task automatic stop_run();
    ctrl_value[0] = 1'b0;
    reg_write(ADDR_CTRL, ctrl_value);
    wait_status(READY_MASK, READY_VALUE, 20000, "stop");
  endtask

  // =========================================================================
  // Bus-side checks (ahb run)
  // =========================================================================

  localparam int REGISTERS = 17;

  // address, reset value, read/write mask
  localparam logic [11:0] REGISTER_ADDRESS [REGISTERS] = '{
      ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_THRESHOLD, ADDR_CLOUD_LEVEL,
      ADDR_CLASSIFY, ADDR_NORM_SHIFT, ADDR_VEL_SCALE, ADDR_GAIN, ADDR_BG_CONFIG, ADDR_LOS_MAX_FRAMES,
      ADDR_OVERFLOW_COUNT, ADDR_MARK_ERROR_COUNT, ADDR_DROPPED_FRAMES, ADDR_SPECTRUM_MAX, 12'h034};
  localparam logic [31:0] REGISTER_RESET [REGISTERS] = '{
      32'h0, READY_VALUE, 32'h0, 32'h0, 32'h0, 32'h0,
      32'h0, 32'h0, 32'h0, 32'h1000_1000, 32'h0, 32'h0,
      32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  localparam logic [31:0] REGISTER_MASK [REGISTERS] = '{
      32'h0000_0002, 32'h0, 32'h0, 32'h0000_000F, 32'h0000_FFFF, 32'h0000_FFFF,
      32'h0000_00FF, 32'h0000_003F, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0000_0F3F, 32'h0000_3FFF,
      32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

  localparam int RESERVED = 6;
  localparam logic [11:0] RESERVED_ADDRESS [RESERVED] = '{12'h038, 12'h03C, 12'h050, 12'h07C, 12'h100, 12'h3FC};

  // reset values, patterns and reserved addresses
  task automatic check_registers();
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    logic [31:0] data;

    for (int index = 0; index < REGISTERS; index++)
      reg_expect(REGISTER_ADDRESS[index], REGISTER_RESET[index], "reset value");
    reg_expect(ADDR_ID, id_value, "ID");

    for (int index = 0; index < REGISTERS; index++) begin
      foreach (patterns[pattern]) begin
        data = patterns[pattern] & ((REGISTER_ADDRESS[index] == ADDR_CTRL) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
        reg_write(REGISTER_ADDRESS[index], data);
        fabric_cycles(2);
        if (REGISTER_MASK[index] == 0) reg_expect(REGISTER_ADDRESS[index], REGISTER_RESET[index], "after a write");
        else reg_expect(REGISTER_ADDRESS[index], data & REGISTER_MASK[index], "read back");
      end
      reg_write(REGISTER_ADDRESS[index], REGISTER_RESET[index]);
      wait_status(CFG_PENDING, 32'h0, 100, "configuration after a write");
    end

    foreach (RESERVED_ADDRESS[index]) begin
      reg_write(RESERVED_ADDRESS[index], 32'hFFFF_FFFF);
      reg_expect(RESERVED_ADDRESS[index], 32'h0, "reserved address");
    end
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, id_value, "ID after a write");
    wait_table_ready("after the register checks");
    if (irq !== 1'b0) fail("irq high with nothing pending");
  endtask

  // sizes, pipelining and tables
  task automatic check_transfers();
    logic [2:0] sizes [4] = '{3'd0, 3'd1, 3'd3, 3'd4};
    int entries [4];

    foreach (sizes[index]) begin
      op_count = 3;
      op_set(0, OP_WRITE, ADDR_THRESHOLD, 32'h0000_1234, sizes[index]);
      op_set(1, OP_READ, ADDR_THRESHOLD, '0, sizes[index]);
      op_set(2, OP_WRITE, ADDR_WINDOW + 12'h010, 32'h0000_0123, sizes[index]);
      bus_transfer(0);
      if (!op_error[0] || !op_error[1] || !op_error[2]) fail($sformatf("HSIZE %0d not answered with ERROR", sizes[index]));
    end
    reg_expect(ADDR_THRESHOLD, 32'h0, "THRESHOLD after refused writes");

    op_count = 6;
    op_set(0, OP_FOREIGN, 12'h000, 32'hDEAD_0000);
    op_set(1, OP_WRITE, ADDR_THRESHOLD, 32'h0000_0101);
    op_set(2, OP_WRITE, ADDR_CLOUD_LEVEL, 32'h0000_0202);
    op_set(3, OP_READ, ADDR_THRESHOLD, '0);
    op_set(4, OP_IDLE, ADDR_CLOUD_LEVEL, '0);
    op_set(5, OP_READ, ADDR_CLOUD_LEVEL, '0);
    bus_transfer(0);
    if (op_error[1] || op_error[2] || op_error[3] || op_error[5]) fail("pipelined transfers refused");
    if (op_rdata[3] !== 32'h0000_0101 || op_rdata[5] !== 32'h0000_0202) fail("pipelined reads return wrong data");

    op_count = 5;
    op_set(0, OP_WRITE, ADDR_THRESHOLD, 32'h0000_0303);
    op_set(1, OP_FOREIGN, ADDR_CTRL, 32'hFFFF_FFFF);
    op_set(2, OP_READ, ADDR_THRESHOLD, '0);
    op_set(3, OP_FOREIGN, ADDR_THRESHOLD, 32'h0000_0000);
    op_set(4, OP_READ, ADDR_CTRL, '0);
    bus_transfer(0);
    if (op_error[0] || op_error[2] || op_rdata[2] !== 32'h0000_0303) fail("transfer beside another slave fails");
    if (op_error[4] || op_rdata[4] !== 32'h0) fail("another slave's write taken");
    reg_write(ADDR_THRESHOLD, 32'h0);
    reg_write(ADDR_CLOUD_LEVEL, 32'h0);

    // window entries keep 16 bits
    wait_table_ready("before the table checks");
    entries = '{0, 1, fft_points / 2, fft_points - 1};
    foreach (entries[index]) table_write(ADDR_WINDOW + 12'(entries[index] * 4), 32'hFFFF_0000 | 32'(16'h1357 + 16'(index * 16'h1111)));
    foreach (entries[index]) reg_expect(ADDR_WINDOW + 12'(entries[index] * 4), {16'h0, window_shadow[entries[index]]}, "window entry");

    // background R is held until B is written
    table_write(ADDR_BACKGROUND + 12'h014, 32'hFFFF_1234);
    table_write(ADDR_BACKGROUND + 12'h010, 32'hDEAD_BEEF);
    table_write(ADDR_BACKGROUND + 12'h018, 32'h0102_0304);
    table_write(ADDR_BACKGROUND + 12'(fft_points * 8 - 4), 32'h0000_ABCD);
    table_write(ADDR_BACKGROUND + 12'(fft_points * 8 - 8), 32'h8000_0001);
    for (int entry = 2; entry < 4; entry++) begin
      reg_expect(ADDR_BACKGROUND + 12'(entry * 8), background_shadow[entry][47:16], "background B");
      reg_expect(ADDR_BACKGROUND + 12'(entry * 8 + 4), {16'h0, background_shadow[entry][15:0]}, "background R");
    end
    reg_expect(ADDR_BACKGROUND + 12'(fft_points * 8 - 4), 32'h0000_ABCD, "background R of the last entry");
    reg_expect(ADDR_WINDOW + 12'h004, {16'h0, window_shadow[1]}, "window entry after background writes");
  endtask

  task automatic check_irq_pin(input logic [31:0] enable, input logic [31:0] expected_status);
    logic [31:0] status;
    reg_write(ADDR_IRQ_ENABLE, enable);
    fabric_cycles(2);
    reg_read(ADDR_IRQ_STATUS, status);
    if (status !== expected_status) fail($sformatf("IRQ_STATUS 0x%0h, expected 0x%0h", status, expected_status));
    if (irq !== |(status & enable)) fail($sformatf("irq %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", irq, status, enable));
  endtask

  // A mark error made by two marks in a frame, with a stop before its LOS
  // record can be made.
  task automatic check_mark_interrupt();
    logic [31:0] count;
    reg_read(ADDR_MARK_ERROR_COUNT, count);
    ctrl_value = 32'h1;
    reg_write(ADDR_CTRL, ctrl_value);
    wait_status(LINK_UP | CFG_PENDING, LINK_UP, 200, "start for marks");
    start_stream(200, 1);
    wait (!stream_busy);
    stop_run();
    check_quiet(50, "after a stop that ends the LOS early");
    reg_expect(ADDR_MARK_ERROR_COUNT, count + 1, "two marks in one frame");
    check_irq_pin(IRQ_MARK_ERROR, IRQ_MARK_ERROR);
    check_irq_pin(32'h7, IRQ_MARK_ERROR);
    reg_write(ADDR_IRQ_STATUS, IRQ_RECORD | IRQ_OVERFLOW | IRQ_BG_DONE);
    check_irq_pin(IRQ_MARK_ERROR, IRQ_MARK_ERROR);
    reg_write(ADDR_IRQ_STATUS, IRQ_MARK_ERROR);
    check_irq_pin(32'hF, 32'h0);
    reg_write(ADDR_MARK_ERROR_COUNT, 32'h1);
    reg_expect(ADDR_MARK_ERROR_COUNT, 32'h0, "mark error count cleared");
    note("registers, sizes, pipelining, tables and interrupts");
  endtask

  // A burst of marks in one frame while clk_fabric is stopped. Every mark
  // after the first is an event, and all of them must reach the counter once
  // the clock runs again.
  task automatic mark_burst_while_paused();
    localparam int MARKS = 32;
    ctrl_value = 32'h1;
    reg_write(ADDR_CTRL, ctrl_value);
    wait_status(LINK_UP | CFG_PENDING, LINK_UP, 200, "start for the mark burst");
    stream_burst = MARKS;
    start_stream(200, 1);
    wait_stream_cycle(MARK_FIRST - 10, 0.0);
    fabric_paused = 1;
    wait_stream_cycle(BURST_END, 0.0);
    fabric_paused = 0;
    wait (!stream_busy);
    stream_burst = 0;
    stop_run();
    check_quiet(50, "after the mark burst");
    reg_expect(ADDR_MARK_ERROR_COUNT, MARKS - 1, "mark burst with clk_fabric stopped");
    reg_write(ADDR_MARK_ERROR_COUNT, 32'h0);
    reg_write(ADDR_IRQ_STATUS, IRQ_MARK_ERROR);
    note($sformatf("%0d marks in one frame with clk_fabric stopped", MARKS));
  endtask

  // =========================================================================
  // Test mode (ahb run)
  // =========================================================================

  localparam int          TEST_ENTRY    = 'hA7;
  localparam logic [15:0] TEST_VALUE    = 16'h6C39;
  localparam int          TEST_ATTEMPTS = 20;

  // With test_mode high the sample resets follow rst_sample_n past their
  // synchronizers, the edge reset of the table access among them. The fabric
  // side of each crossing keeps its state through such a reset, so the sample
  // side can repeat the last table access once after the release, and table
  // accesses are refused until it ends although STATUS shows ready. The read
  // after the reset is therefore tried a few times.
  task automatic check_test_mode();
    logic [11:0] address = ADDR_WINDOW + 12'(TEST_ENTRY * 4);
    logic [31:0] data;
    logic        error;

    wait_table_ready("before test mode");
    test_mode = 1'b1;

    // table write and read-back
    table_write(address, {16'h0, TEST_VALUE});
    if (failures == 0) reg_expect(address, {16'h0, TEST_VALUE}, "window entry in test mode");

    // sample reset from the pin, registers and STATUS during it
    if (failures == 0) begin
      rst_sample_n = 1'b0;
      #(RESET_LENGTH);
      op_count = 2;
      op_set(0, OP_READ, ADDR_STATUS, '0);
      op_set(1, OP_READ, address, '0);
      bus_transfer(0);
      rst_sample_n = 1'b1;
      if (!op_done[0] || op_error[0] || (op_rdata[0] & LINK_UP) != 0)
        fail($sformatf("STATUS reads 0x%02h during a sample reset in test mode", op_rdata[0]));
      if (!op_error[1]) fail("table read accepted during a sample reset in test mode");

      // table kept
      wait_table_ready("after a sample reset in test mode");
      for (int attempt = 0; attempt < TEST_ATTEMPTS; attempt++) begin
        bus_read(address, data, error);
        if (!error) break;
      end
      if (error || data !== {16'h0, TEST_VALUE})
        fail($sformatf("window entry reads 0x%08h after a sample reset in test mode, expected 0x%08h", data, {16'h0, TEST_VALUE}));
    end

    test_mode = 1'b0;
    note("table access and sample reset in test mode");
  endtask

  // =========================================================================
  // Reset sweeps
  // =========================================================================

  bit sample_domain = 0;
  bit fabric_domain = 0;

  // A sample reset alone leaves the bus running, so its access waits for
  // the transfer that the reset met.
  task automatic reset_with_access(input real delay);
    #(delay);
    reset_pulse(sample_domain, fabric_domain);
    if (fabric_domain) begin
      op_count = 4;
      op_set(0, OP_WRITE, ADDR_VEL_SCALE, 32'h0000_A5C3);
      op_set(1, OP_READ, ADDR_VEL_SCALE, '0);
      op_set(2, OP_READ, ADDR_WINDOW, '0);
      op_set(3, OP_WRITE, ADDR_VEL_SCALE, 32'h0);
      bus_transfer(1);
      if (!op_done[1] || op_error[0] || op_error[1] || op_rdata[1] !== 32'h0000_A5C3)
        fail("register access in the first cycle after a fabric reset");
      if (!op_error[2]) fail("table access accepted in the first cycle after a fabric reset");
    end else begin
      wait (!bus_busy);
      @(posedge clk_fabric);
      #(DRIVE_DELAY);
      op_count = 2;
      op_set(0, OP_READ, ADDR_WINDOW, '0);
      op_set(1, OP_READ, ADDR_ID, '0);
      bus_transfer(1);
      if (!op_error[0]) fail("table access accepted in the first cycle after a sample reset");
      if (op_error[1] || op_rdata[1] !== id_value) fail("register access in the first cycle after a sample reset");
    end
  endtask

  // pipeline idle after a reset
  task automatic check_after_reset(input string what);
    logic [31:0] data;
    logic        error;
    if (fabric_domain) begin
      check_table_gate(what);
      reg_expect(ADDR_CTRL, 32'h0, "CTRL after a fabric reset");
    end else begin
      wait_status(LINK_UP | CFG_PENDING, LINK_UP, 400, what);
      bus_read(ADDR_WINDOW, data, error);
      if (!error) fail($sformatf("%s: table access accepted with run set", what));
    end
  endtask

  task automatic prepare_running();
    logic [31:0] control;
    reg_read(ADDR_CTRL, control);
    if (!control[0]) begin
      wait_table_ready("before a start");
      write_setup(0);
      reg_write(ADDR_CTRL, start_value);
    end
    ctrl_value = start_value;
    wait_status(LINK_UP | CFG_PENDING, LINK_UP, 400, "running");
  endtask

  // A write answered OKAY must be in the table and a refused or cut one may
  // be. No other entry may change.
  task automatic sweep_table_write(input int steps);
    logic [15:0] pattern [TABLE_MAX];
    logic [15:0] written [TABLE_MAX];
    bit          granted [TABLE_MAX];
    logic [31:0] data;
    logic        error;
    int          wrong = 0;
    int          made  = 0;

    wait_table_ready("before the table sweep");
    for (int entry = 0; entry < fft_points; entry++) begin
      pattern[entry] = 16'h6000 + 16'(entry * 37);
      written[entry] = pattern[entry];
      granted[entry] = 0;
      table_write(ADDR_WINDOW + 12'(entry * 4), {16'h0, pattern[entry]});
    end

    for (int step = 0; step < steps; step++) begin
      int          entry = 1 + step * 3;
      logic [15:0] value = 16'h9000 + 16'(step * 4097);
      wait_table_ready("table sweep");
      @(posedge clk_fabric);
      #(DRIVE_DELAY);
      op_count = 1;
      op_set(0, OP_WRITE, ADDR_WINDOW + 12'(entry * 4), {16'hFFFF, value});
      fork
        begin
          bus_transfer(1);
          granted[entry] = op_done[0] && !op_error[0];
        end
        reset_with_access(step * 0.7 * period_sample + 0.13);
      join
      written[entry] = value;
      check_table_gate("table sweep");
    end

    for (int entry = 0; entry < fft_points; entry++) begin
      bus_read(ADDR_WINDOW + 12'(entry * 4), data, error);
      if (error) fail("table read refused after the sweep");
      else if (data[15:0] === written[entry]) made += int'(written[entry] != pattern[entry]);
      else if (granted[entry] || data[15:0] !== pattern[entry]) begin
        if (wrong < 5) fail($sformatf("window entry %0d reads 0x%04h after the sweep (before 0x%04h, write 0x%04h)",
                                      entry, data[15:0], pattern[entry], written[entry]));
        wrong++;
      end
      window_shadow[entry] = data[15:0];
    end
    note($sformatf("table sweep %0d steps, %0d writes made", steps, made));
  endtask

  // mark error event across a reset
  task automatic sweep_event(input int steps);
    logic [31:0] count_before;
    logic [31:0] count_after;
    int          counted = 0;

    for (int step = 0; step < steps; step++) begin
      int base;
      prepare_running();
      reg_read(ADDR_MARK_ERROR_COUNT, count_before);
      base = received_data.size();
      start_stream(fft_points, 1);
      wait_stream_cycle(MARK_SECOND, step * 0.7 * period_sample + 0.29);
      stream_halt = 1;
      reset_with_access(0.0);
      wait (!stream_busy);
      check_after_reset("event sweep");
      fabric_cycles(20);
      reg_read(ADDR_MARK_ERROR_COUNT, count_after);
      if (fabric_domain) count_before = 0;
      if (count_after !== count_before && count_after !== count_before + 1)
        fail($sformatf("mark error count %0d after %0d and one event", count_after, count_before));
      counted += int'(count_after == count_before + 1);
      if (received_data.size() != base || res_valid === 1'b1) fail("record offered in the event sweep");
    end
    note($sformatf("event sweep %0d steps, %0d counted", steps, counted));
  endtask

  // The stream stops with a sample reset alone, so that the pipeline does
  // not restart. With a fabric reset it goes on, and the pipeline must stop
  // by itself.
  task automatic sweep_record(input int steps, input int passes);
    int  first_cycle = int'(expect_cycles[1]);
    int  length;
    int  held    = 0;
    int  arrived = 0;

    if (expect_count == 0) begin
      fail("case has no record to sweep over");
      return;
    end
    length = first_cycle + 40;
    if (fabric_domain) begin
      for (int index = 1; index <= expect_count && index <= 3; index++) length = int'(expect_cycles[index]) + fft_points;
      if (length > stim_count) length = stim_count;
    end

    for (int point = 0; point < steps * passes; point++) begin
      int  step = point % steps;
      int  base;
      int  allowed = 0;
      real reset_time;
      bit  offered;

      ready_mode = (passes == 1) ? READY_RANDOM : (point < steps) ? READY_LOW : READY_HIGH;
      prepare_running();
      base = received_data.size();
      start_stream(length, 0);
      wait_stream_cycle(first_cycle, (step - 2) * 0.7 * period_sample + 0.37);
      reset_time = $realtime;
      offered    = (res_valid === 1'b1);
      if (!fabric_domain) stream_halt = 1;
      reset_with_access(0.0);
      fabric_cycles(40);
      ready_mode = READY_HIGH;
      wait (!stream_busy);
      fabric_cycles(60);
      check_after_reset("record sweep");

      for (int index = 1; index <= expect_count; index++)
        if (stream_time(stream_origin, int'(expect_cycles[index])) <= reset_time + 3.0 * period_sample) allowed = index;
      if (received_data.size() - base > allowed)
        fail($sformatf("%0d records after a reset with %0d made", received_data.size() - base, allowed));
      for (int index = base; index < received_data.size(); index++)
        if (received_data[index] !== expect_words[index - base + 1]) fail("record after a reset differs");
      if (offered && !fabric_domain && received_data.size() == base) fail("offered record lost to a sample reset");
      held    += int'(offered);
      arrived += received_data.size() - base;
    end
    note($sformatf("record sweep %0d steps, %0d offered at the reset, %0d arrived", steps * passes, held, arrived));
  endtask

  task automatic reset_sweeps();
    sweep_table_write(24);
    wait_table_ready("before the case tables");
    write_setup(1);
    sweep_record(16, fabric_domain ? 1 : 2);
    sweep_event(24);
    note($sformatf("%0d table gates", gate_checks));

    reg_read(ADDR_CTRL, ctrl_value);
    if (ctrl_value[0]) stop_run();
    reg_write(ADDR_MARK_ERROR_COUNT, 32'h0);
  endtask

  // =========================================================================
  // Case run
  // =========================================================================

  real case_origin;
  int  case_base;

  task automatic run_case();
    logic [31:0] data;
    logic        error;
    int          tail = 200;
    int          limit;

    // setup and start, with a table access right behind it in the ahb run
    wait_table_ready("before the case");
    clear_counters();
    write_setup(1);
    ctrl_value = start_value;
    op_count = 3;
    op_set(0, OP_WRITE, ADDR_CTRL, start_value);
    op_set(1, OP_WRITE, ADDR_WINDOW + 12'h00C, 32'h0000_BEEF);
    op_set(2, OP_READ, ADDR_WINDOW + 12'h00C, '0);
    if (test_name != "ahb") op_count = 1;
    bus_transfer(0);
    if (!op_done[0] || op_error[0]) fail("start refused");
    if (op_count == 3 && (!op_error[1] || !op_error[2])) fail("table access right after the start accepted");
    wait_status(LINK_UP | CFG_PENDING, LINK_UP, 200, "start");

    // CTRL writes after the start land in the first LOS
    case_base = received_data.size();
    start_stream(stim_count, 0);
    wait (stream_origin_valid);
    case_origin = stream_origin;
    for (int index = start_write + 1; start_write > 0 && index <= regs_count; index++) begin
      reg_write(regs_words[index][43:32], regs_words[index][31:0]);
      if (regs_words[index][43:32] == ADDR_CTRL) ctrl_value = regs_words[index][31:0];
    end

    // ahb: first record held
    if (test_name == "ahb") begin
      reg_write(ADDR_IRQ_ENABLE, IRQ_RECORD);
      for (int cycle = 0; cycle < 100000 && res_valid !== 1'b1; cycle++) @(posedge clk_fabric);
      fabric_cycles(2);
      reg_read(ADDR_STATUS, data);
      if ((data & RES_VALID) == 0) fail("STATUS.res_valid clear while a record is offered");
      reg_read(ADDR_IRQ_STATUS, data);
      if ((data & IRQ_RECORD) == 0) fail("IRQ_STATUS.record clear while a record is offered");
      if (irq !== 1'b1) fail("irq low while a record is offered");
      bus_read(ADDR_WINDOW + 12'h004, data, error);
      if (!error) fail("table read accepted while running");
      irq_follow = 1;
      ready_mode = READY_RANDOM;
    end

    // stall: res_ready low until three frames after the overflow
    if (test_name == "stall") begin
      reg_write(ADDR_IRQ_ENABLE, IRQ_OVERFLOW);
      limit = int'((stim_count * period_sample) / FABRIC_PERIOD) + 1000;
      for (int cycle = 0; cycle < limit && irq !== 1'b1; cycle++) @(posedge clk_fabric);
      if (irq !== 1'b1) fail("no overflow while res_ready is held low");
      repeat (int'(3 * fft_points * period_sample / FABRIC_PERIOD)) @(posedge clk_fabric);
      ready_mode = READY_HIGH;
    end

    // last record, then the stop
    for (int index = 1; index <= expect_count; index++)
      if (int'(expect_cycles[index]) - stim_count > tail) tail = int'(expect_cycles[index]) - stim_count;
    wait (!stream_busy);
    for (int cycle = 0; cycle < tail * 2 + 200; cycle++) begin
      if (test_name != "stall" && received_data.size() >= case_base + expect_count) break;
      @(posedge clk_fabric);
    end
    ctrl_value[0] = 1'b0;
    op_count = 2;
    op_set(0, OP_WRITE, ADDR_CTRL, ctrl_value);
    op_set(1, OP_READ, ADDR_WINDOW, '0);
    bus_transfer(0);
    if (!op_done[0] || op_error[0]) fail("stop refused");
    if (!op_error[1]) fail("table read right after the stop accepted");
    check_table_gate("stop");
    irq_follow = 0;
    check_quiet(100, "after the stop");
  endtask

  task automatic check_records();
    int received = received_data.size() - case_base;
    int matched  = 0;
    int in_time  = 0;
    int shown    = 0;
    if (received != expect_count) fail($sformatf("%0d records received, %0d expected", received, expect_count));
    for (int index = 0; index < received && index < expect_count; index++) begin
      if (received_data[case_base + index] === expect_words[index + 1]) begin
        matched++;
      end else begin
        if (shown < 5) fail($sformatf("record %0d is %016h, expected %016h", index, received_data[case_base + index], expect_words[index + 1]));
        shown++;
      end
      in_time += int'(arrival_in_window(case_base + index, index, case_origin));
    end
    note($sformatf("records %0d/%0d match, %0d in time", matched, expect_count, in_time));
  endtask

  // kept records: a run from the first, one gap, then the rest
  task automatic check_stalled_records();
    logic [31:0] data;
    int received = received_data.size() - case_base;
    int lost     = expect_count - received;
    int kept     = 0;

    while (kept < received && received_data[case_base + kept] === expect_words[kept + 1]) kept++;
    if (kept < FIFO_ENTRIES) fail($sformatf("only %0d records kept before the overflow", kept));
    if (lost <= 0) fail("no record lost to the overflow");
    for (int index = 0; index < received; index++) begin
      int expected = (index < kept) ? index : index + lost;
      if (expected >= expect_count || received_data[case_base + index] !== expect_words[expected + 1]) begin
        fail($sformatf("record %0d out of order after the overflow", index));
        break;
      end
      void'(arrival_in_window(case_base + index, expected, case_origin));
    end
    reg_expect(ADDR_OVERFLOW_COUNT, lost, "overflow count");

    reg_read(ADDR_IRQ_STATUS, data);
    if ((data & IRQ_OVERFLOW) == 0) fail("IRQ_STATUS.overflow clear after an overflow");
    if (irq !== 1'b1) fail("irq low with overflow pending and enabled");
    reg_write(ADDR_IRQ_STATUS, IRQ_OVERFLOW);
    fabric_cycles(3);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "overflow cleared");
    if (irq !== 1'b0) fail("irq stays high after the overflow is cleared");
    reg_write(ADDR_OVERFLOW_COUNT, 32'h0);
    reg_expect(ADDR_OVERFLOW_COUNT, 32'h0, "overflow count cleared");
    note($sformatf("%0d records kept, %0d lost to overflow, in order", received, lost));
  endtask

  // counters cleared before the case, compared with the model after it
  task automatic clear_counters();
    reg_write(ADDR_IRQ_STATUS, IRQ_OVERFLOW | IRQ_BG_DONE | IRQ_MARK_ERROR);
    reg_write(ADDR_OVERFLOW_COUNT, 32'h0);
    reg_write(ADDR_MARK_ERROR_COUNT, 32'h0);
    reg_write(ADDR_DROPPED_FRAMES, 32'h0);
  endtask

  task automatic check_counters();
    logic [31:0] status;
    fabric_cycles(10);
    reg_expect(ADDR_MARK_ERROR_COUNT, expect_counts[1], "mark errors");
    reg_expect(ADDR_DROPPED_FRAMES, expect_counts[2], "dropped frames");
    reg_expect(ADDR_SPECTRUM_MAX, expect_counts[4], "SPECTRUM_MAX");
    if (test_name != "stall") reg_expect(ADDR_OVERFLOW_COUNT, 32'h0, "overflow count");
    reg_read(ADDR_IRQ_STATUS, status);
    if (((status & IRQ_BG_DONE) != 0) != (expect_counts[3] != 0))
      fail($sformatf("IRQ_STATUS.bg_done %0d after %0d refreshes", (status & IRQ_BG_DONE) != 0, expect_counts[3]));
    note($sformatf("mark errors %0d, dropped frames %0d, refreshes %0d", expect_counts[1], expect_counts[2], expect_counts[3]));
  endtask

  // stop while a solve runs
  task automatic stop_during_solve();
    int solved = 0;
    int stop_cycle;
    int made  = 0;
    int late  = 0;
    int base;

    for (int index = expect_count; index >= 1; index--)
      if (expect_words[index][63:62] == 2'b10) solved = index;
    if (solved == 0) begin
      fail("case has no fit to stop during");
      return;
    end
    stop_cycle = int'(expect_cycles[solved]) - 100;
    for (int index = 1; index <= expect_count; index++) begin
      made += int'(int'(expect_cycles[index]) < stop_cycle);
      late += int'(int'(expect_cycles[index]) < stop_cycle + 40);
    end

    wait_table_ready("before the stopped run");
    write_setup(1);
    ctrl_value = start_value;
    reg_write(ADDR_CTRL, start_value);
    wait_status(LINK_UP | CFG_PENDING, LINK_UP, 200, "start of the stopped run");
    base = received_data.size();
    start_stream(stim_count, 0);
    wait_stream_cycle(stop_cycle, 0.0);
    stream_halt = 1;
    stop_run();
    check_quiet(400, "after a stop during a solve");
    if (received_data.size() - base < made || received_data.size() - base > late)
      fail($sformatf("%0d records before a stop at stream cycle %0d, expected %0d", received_data.size() - base, stop_cycle, made));
    for (int index = base; index < received_data.size(); index++)
      if (received_data[index] !== expect_words[index - base + 1]) fail("record before the stop differs");
    note($sformatf("stop during a solve after %0d records", received_data.size() - base));
  endtask

  // =========================================================================
  // Generated samples
  // =========================================================================

  function automatic logic [38:0] generated_word(input int index);
    real phase    = 2.0 * 3.141592653589793 * real'(tone_bin) * real'(index % fft_points) / real'(fft_points);
    int  sample_i = int'(tone_amplitude * $cos(phase)) + int'($urandom_range(2 * noise_span)) - noise_span;
    int  sample_q = int'(tone_amplitude * $sin(phase)) + int'($urandom_range(2 * noise_span)) - noise_span;
    return {index == generated_mark, 1'b0, generated_azimuth, 1'b1, 12'(sample_i), 12'(sample_q)};
  endfunction

  function automatic int cycle_since(input real origin);
    return int'($floor(($realtime - origin) / period_sample));
  endfunction

  function automatic int frames_of(input int field);
    return (field == 0) ? 16384 : field;
  endfunction

  // =========================================================================
  // Frame limit written during a LOS (marks run)
  // =========================================================================

  localparam int LIMIT_WRITES_MAX  = 2;
  localparam int CONFIG_CYCLES_MAX = 24;
  localparam int LIMIT_MARK_CYCLE  = 7;
  localparam int LIMIT_RECORD_WAIT = 6;

  string limit_name;
  int    limit_initial;
  int    limit_mark;
  int    limit_count;
  int    limit_value   [LIMIT_WRITES_MAX];
  int    limit_cycle   [LIMIT_WRITES_MAX];
  int    limit_written [LIMIT_WRITES_MAX];
  int    limit_taken   [LIMIT_WRITES_MAX];
  int    limit_ends    [$];

  // Last frames with which the LOS from frame first may end. It keeps the
  // value in force at its first sample, or takes a value whose word arrives
  // while it runs: a value above the count moves its end, and a value that
  // the count has already reached ends the frame in progress. A word that
  // may arrive as the LOS begins gives it either value. The mark ends the
  // LOS in its own frame.
  function automatic void find_limit_ends(input int first);
    int start_cycle = first * fft_points;
    int value       = limit_initial;
    int values [$];

    limit_ends.delete();
    for (int write = 0; write < limit_count; write++)
      if (limit_taken[write] < start_cycle) value = limit_value[write];
    values.push_back(value);
    for (int write = 0; write < limit_count; write++)
      if (limit_written[write] <= start_cycle && limit_taken[write] >= start_cycle) values.push_back(limit_value[write]);

    foreach (values[index]) begin
      int last = first + frames_of(values[index]) - 1;
      limit_ends.push_back(last);
      for (int write = 0; write < limit_count; write++) begin
        int limit = frames_of(limit_value[write]);
        if (limit_written[write] <= start_cycle || limit_written[write] / fft_points > last) continue;
        for (int frame = limit_written[write] / fft_points; frame <= limit_taken[write] / fft_points && frame <= last; frame++)
          limit_ends.push_back((limit >= frame - first + 1) ? first + limit - 1 : frame);
      end
    end

    foreach (limit_ends[index])
      if (first <= limit_mark && limit_ends[index] > limit_mark) limit_ends[index] = limit_mark;
  endfunction

  // Every LOS record up to the mark, against the ends allowed. Until the
  // mark every LOS ends at the limit, so all but the first reuse its
  // azimuth, which is 0 with no_azimuth set.
  task automatic check_limit_records(input int base);
    int first   = 0;
    int records = 0;

    for (int index = base; index < received_data.size() && first <= limit_mark; index++) begin
      logic [63:0] word     = received_data[index];
      int          frames   = frames_of(int'(word[44:31]));
      int          lengths [$];
      string       expected = "";
      bit          allowed  = 0;

      if (word[63:62] != 2'b01) begin
        fail($sformatf("%s: record %016h where a LOS record was due", limit_name, word));
        return;
      end
      find_limit_ends(first);
      foreach (limit_ends[option]) begin
        int length = limit_ends[option] - first + 1;
        allowed |= (length == frames);
        if (length inside {lengths}) continue;
        lengths.push_back(length);
        expected = (expected == "") ? $sformatf("%0d", length) : $sformatf("%s or %0d", expected, length);
      end
      if (!allowed)
        fail($sformatf("%s: LOS from frame %0d has %0d frames, expected %s (record %016h)", limit_name, first, frames, expected, word));
      if (word[61] !== (first == 0) || word[60] !== (first > 0) || word[59] !== 1'b1 || word[56:45] !== 12'h0)
        fail($sformatf("%s: LOS from frame %0d has the flags or azimuth of record %016h", limit_name, first, word));
      first += frames;
      records++;
    end
    if (first != limit_mark + 1)
      fail($sformatf("%s: LOS records reach frame %0d, and the mark ends frame %0d", limit_name, first - 1, limit_mark));
    note($sformatf("%s, %0d LOS", limit_name, records));
  endtask

  task automatic limit_case();
    logic [31:0] status;
    real         origin;
    real         written;
    int          base;
    int          covered = 0;

    wait_table_ready({limit_name, ": before the start"});
    reg_write(ADDR_LOS_MAX_FRAMES, 32'(limit_initial));
    ctrl_value = 32'h1;
    reg_write(ADDR_CTRL, ctrl_value);
    wait_status(LINK_UP | CFG_PENDING, LINK_UP, 200, {limit_name, ": start"});
    base = received_data.size();

    stream_generated = 1;
    generated_mark   = limit_mark * fft_points + LIMIT_MARK_CYCLE;
    start_stream((limit_mark + 1) * fft_points, 0);
    wait (stream_origin_valid);
    origin = stream_origin;

    // each write, with cfg_pending cleared within its bound
    for (int write = 0; write < limit_count; write++) begin
      wait_stream_cycle(limit_cycle[write], 0.0);
      limit_written[write] = cycle_since(origin);
      reg_write(ADDR_LOS_MAX_FRAMES, 32'(limit_value[write]));
      written = $realtime;
      do reg_read(ADDR_STATUS, status);
      while ((status & CFG_PENDING) != 0 && $realtime < written + (CONFIG_CYCLES_MAX + 3) * FABRIC_PERIOD);
      if ((status & CFG_PENDING) != 0)
        fail($sformatf("%s: STATUS.cfg_pending still 1 %0d clk_fabric cycles after a write", limit_name, CONFIG_CYCLES_MAX + 3));
      limit_taken[write] = cycle_since(origin);
    end

    // records up to the mark's LOS, then the stop
    while (covered <= limit_mark && cycle_since(origin) < (limit_mark + LIMIT_RECORD_WAIT) * fft_points) begin
      @(posedge clk_fabric);
      covered = 0;
      for (int index = base; index < received_data.size(); index++) covered += frames_of(int'(received_data[index][44:31]));
    end
    wait (!stream_busy);
    stream_generated = 0;
    generated_mark   = -1;
    stop_run();
    check_limit_records(base);
  endtask

  // Porirua-DPP Interface, section 8.1: LOS_MAX_FRAMES applies to every LOS
  // that begins after its word arrives, and either value to the LOS in
  // progress. Porirua-DPP Specification, section 3.2: a LOS whose frame
  // count reaches the limit ends with that frame. The first case lowers the
  // limit below the count of the LOS in progress, the second lowers it in a
  // later frame and then raises it.
  task automatic limit_updates();
    wait_table_ready("before the frame limit cases");
    reg_write(ADDR_THRESHOLD, 32'd2000);
    reg_write(ADDR_CLOUD_LEVEL, 32'd65000);
    reg_write(ADDR_CLASSIFY, 32'd2);
    reg_write(ADDR_NORM_SHIFT, 32'd18);
    tone_amplitude = 40.0;
    tone_bin       = 20;
    noise_span     = 100;

    limit_name     = "limit 6 lowered to 3 in frame 4";
    limit_initial    = 6;
    limit_mark     = 30;
    limit_count    = 1;
    limit_value[0] = 3;
    limit_cycle[0] = 4 * fft_points + 60;
    limit_case();

    limit_name     = "limit 12 lowered to 4 in frame 8, raised to 7 in frame 22";
    limit_initial    = 12;
    limit_mark     = 40;
    limit_count    = 2;
    limit_value[0] = 4;
    limit_cycle[0] = 8 * fft_points + 100;
    limit_value[1] = 7;
    limit_cycle[1] = 22 * fft_points + 80;
    limit_case();
  endtask

  // =========================================================================
  // Sample resets at table writes (reset_sample run)
  // =========================================================================

  localparam int  WINDOW_ENTRY       = 'h5A;
  localparam int  WINDOW_FIRST_EDGE  = 5;
  localparam int  WINDOW_LAST_EDGE   = 40;
  localparam real EDGE_TO_RESET      = 0.3;
  localparam int  ACCUMULATOR_CYCLES = 536;
  localparam int  REFRESH_DELAY      = 5;
  localparam int  REFRESH_BIN_CYCLES = 24;
  localparam int  REFRESH_SWEEP      = 2;

  logic [15:0] window_read     [TABLE_MAX];
  logic [47:0] background_read [TABLE_MAX];

  task automatic load_distinct_tables();
    for (int entry = 0; entry < TABLE_MAX; entry++) begin
      table_write(ADDR_WINDOW + 12'(entry * 4), 32'(16'h3000 + 16'(entry * 41)));
      table_write(ADDR_BACKGROUND + 12'(entry * 8 + 4), 32'(16'h8000 + 16'(entry * 53)));
      table_write(ADDR_BACKGROUND + 12'(entry * 8), 32'd40000 + 32'(entry * 97));
    end
  endtask

  // window, B and R of two entries in each pipelined sequence
  task automatic read_tables();
    for (int entry = 0; entry < TABLE_MAX; entry += 2) begin
      op_count = 6;
      for (int pair = 0; pair < 2; pair++) begin
        op_set(3 * pair, OP_READ, ADDR_WINDOW + 12'((entry + pair) * 4), '0);
        op_set(3 * pair + 1, OP_READ, ADDR_BACKGROUND + 12'((entry + pair) * 8), '0);
        op_set(3 * pair + 2, OP_READ, ADDR_BACKGROUND + 12'((entry + pair) * 8 + 4), '0);
      end
      bus_transfer(0);
      for (int index = 0; index < op_count; index++)
        if (!op_done[index] || op_error[index]) fail($sformatf("table read of 0x%03h refused", op_addr[index]));
      for (int pair = 0; pair < 2; pair++) begin
        window_read[entry + pair]            = op_rdata[3 * pair][15:0];
        background_read[entry + pair][47:16] = op_rdata[3 * pair + 1];
        background_read[entry + pair][15:0]  = op_rdata[3 * pair + 2][15:0];
      end
    end
  endtask

  // Porirua-DPP Specification, section 2.10, with zero sums and BG_ALPHA 1
  function automatic logic [47:0] refreshed_word(input logic [47:0] word);
    logic [31:0] level    = word[47:16] - (word[47:16] >> 1);
    logic [31:0] quotient = (level == 0) ? 32'd65535 : 32'h0100_0000 / level;
    return {level, (quotient > 32'd65535) ? 16'hFFFF : quotient[15:0]};
  endfunction

  // Porirua-DPP Interface, sections 4 and 8.2, and Porirua-DPP Integration
  // Notes, section 5: the tables are kept through rst_sample_n, a write that
  // the reset meets may or may not reach the memory, and no write is made
  // that was not requested. rst_sample_n falls 0.3 ns after one clk_sample
  // edge more in each step, counted from the start of a write to window
  // entry 0x5A, until the write is answered OKAY before the reset. One step
  // falls just after the edge at which the window unit writes the entry.
  task automatic window_write_resets();
    int made    = -1;
    int granted = -1;

    for (int edge_count = WINDOW_FIRST_EDGE; edge_count <= WINDOW_LAST_EDGE && granted < 0; edge_count++) begin
      logic [15:0] value = 16'hC000 + 16'(edge_count);
      bit          okay;
      int          wrong = 0;

      // the write, and the reset some edges into it
      wait_table_ready("before a window write reset");
      @(posedge clk_fabric);
      #(DRIVE_DELAY);
      op_count = 1;
      op_set(0, OP_WRITE, ADDR_WINDOW + 12'(WINDOW_ENTRY * 4), {16'h0, value});
      fork
        bus_transfer(1);
        begin
          repeat (edge_count) @(posedge clk_sample);
          #(EDGE_TO_RESET);
          reset_pulse(1, 0);
        end
      join
      okay = op_done[0] && !op_error[0];

      // every entry as before, but the one written
      wait_table_ready("after a window write reset");
      read_tables();
      for (int entry = 0; entry < TABLE_MAX; entry++) begin
        bit kept    = (window_read[entry] === window_shadow[entry]) && !(entry == WINDOW_ENTRY && okay);
        bit written = (entry == WINDOW_ENTRY) && (window_read[entry] === value);
        if ((!kept && !written) || background_read[entry] !== background_shadow[entry]) begin
          if (wrong < 5)
            fail($sformatf("entry %0d reads window 0x%04h and background 0x%012h after a reset %0d edges into a window write, expected 0x%04h and 0x%012h",
                           entry, window_read[entry], background_read[entry], edge_count, window_shadow[entry], background_shadow[entry]));
          wrong++;
        end
      end
      if (window_read[WINDOW_ENTRY] === value) begin
        if (made < 0) made = edge_count;
        window_shadow[WINDOW_ENTRY] = value;
      end
      if (okay) granted = edge_count;
    end

    if (granted < 0) fail($sformatf("window write not answered OKAY with the reset %0d edges after its start", WINDOW_LAST_EDGE));
    else if (made == WINDOW_FIRST_EDGE) fail("window write made before the first reset of the sweep");
    else note($sformatf("window write reset at edges %0d to %0d, made from edge %0d", WINDOW_FIRST_EDGE, granted, made));
  endtask

  // The same rules for a background refresh that a sample reset cuts in the
  // middle of the table. Frame 0 is a background LOS of its own, and the
  // block is stopped while its refresh runs. The refresh folds zero sums
  // with BG_ALPHA 1, so each entry that it writes takes a value known from
  // the one before. Porirua-DPP Specification, sections 2.10 and 4.2, end
  // the refresh of entry n at stream cycle L_ACC + N - 1 + 5 + 24 (n + 1).
  // The resets fall 0.3 ns after that edge for entry N/2 and after the two
  // edges either side of it, which take in the edge of its write.
  task automatic refresh_resets();
    int target = ACCUMULATOR_CYCLES + fft_points - 1 + REFRESH_DELAY + REFRESH_BIN_CYCLES * (fft_points / 2 + 1);
    int fewest = TABLE_MAX;
    int most   = 0;

    wait_table_ready("before the refresh resets");
    reg_write(ADDR_LOS_MAX_FRAMES, 32'd1);
    reg_write(ADDR_BG_CONFIG, 32'h0000_0100);
    tone_amplitude = 0.0;
    noise_span     = 0;

    for (int offset = -REFRESH_SWEEP; offset <= REFRESH_SWEEP; offset++) begin
      int refreshed = 0;
      int wrong     = 0;

      // background LOS in frame 0, stopped while its refresh runs
      ctrl_value = 32'h3;
      reg_write(ADDR_CTRL, ctrl_value);
      wait_status(LINK_UP | CFG_PENDING, LINK_UP, 200, "start of a background LOS");
      stream_generated = 1;
      start_stream(2 * fft_points, 0);
      wait_status(BG_BUSY, BG_BUSY, 4000, "refresh before a reset");
      ctrl_value = 32'h0;
      reg_write(ADDR_CTRL, ctrl_value);
      if (cycle_since(stream_origin) >= target + offset) fail("refresh reset: the stop came after the write to be met");
      wait_stream_cycle(target + offset, EDGE_TO_RESET);
      reset_pulse(1, 0);
      wait (!stream_busy);
      stream_generated = 0;

      // refreshed entries from entry 0, the rest as before
      wait_table_ready("after a refresh reset");
      read_tables();
      while (refreshed < fft_points && background_read[refreshed] === refreshed_word(background_shadow[refreshed])) refreshed++;
      for (int entry = 0; entry < TABLE_MAX; entry++) begin
        if ((entry >= refreshed && background_read[entry] !== background_shadow[entry]) || window_read[entry] !== window_shadow[entry]) begin
          if (wrong < 5)
            fail($sformatf("entry %0d reads window 0x%04h and background 0x%012h after a reset in a refresh that wrote entries 0 to %0d, expected 0x%04h and 0x%012h",
                           entry, window_read[entry], background_read[entry], refreshed - 1, window_shadow[entry], background_shadow[entry]));
          wrong++;
        end
        background_shadow[entry] = background_read[entry];
      end
      if (refreshed < fewest) fewest = refreshed;
      if (refreshed > most) most = refreshed;
    end

    if (fewest < fft_points / 2 || most > fft_points / 2 + 1)
      fail($sformatf("refresh resets cut the table after %0d to %0d entries, not at entry %0d", fewest, most, fft_points / 2));
    else note($sformatf("refresh reset after %0d to %0d entries", fewest, most));
  endtask

  task automatic table_resets();
    wait_table_ready("before the table resets");
    load_distinct_tables();
    window_write_resets();
    refresh_resets();
  endtask

  // =========================================================================
  // Run results
  // =========================================================================

  task automatic report_workload();
    logic [31:0] spectrum_max;
    int          los_records = 0;
    int          reported    = 0;
    int          driven;

    reg_read(ADDR_SPECTRUM_MAX, spectrum_max);
    for (int index = case_base; index < received_data.size(); index++) begin
      if (received_data[index][63:62] == 2'b01) begin
        los_records++;
        reported += (received_data[index][44:31] == 0) ? 16384 : int'(received_data[index][44:31]);
      end
    end
    driven = frames_in_first_los(los_records);
    if (los_records == 0 || driven < 0) fail("no completed LOS to count frames against");

    $display("FIGURE fft_points %0d", fft_points);
    $display("FIGURE spectrum_cycles %0d", spectrum_max);
    $display("FIGURE lost_frames %0d", driven - reported);
    note($sformatf("%0d LOS over %0d frames", los_records, driven));
  endtask

  task automatic check_background_table();
    logic [31:0] data;
    logic [47:0] table_word;
    logic [31:0] dropped;
    int          mismatches = 0;
    bit          refreshed  = 0;

    if (bg_count != fft_points) fail($sformatf("expect_bg.hex holds %0d entries", bg_count));
    for (int entry = 0; entry < bg_count && entry < fft_points; entry++) begin
      reg_read(ADDR_BACKGROUND + 12'(entry * 8), data);
      table_word[47:16] = data;
      reg_read(ADDR_BACKGROUND + 12'(entry * 8 + 4), data);
      table_word[15:0] = data[15:0];
      if (data[31:16] !== 16'h0) fail("background R reads nonzero upper bits");
      if (table_word !== expect_bg[entry + 1]) begin
        if (mismatches < 5) fail($sformatf("background entry %0d is %012h, expected %012h", entry, table_word, expect_bg[entry + 1]));
        mismatches++;
      end
      if (expect_bg[entry + 1] !== background_shadow[entry]) refreshed = 1;
    end

    reg_read(ADDR_IRQ_STATUS, data);
    if (refreshed && (data & IRQ_BG_DONE) == 0) fail("refresh done but IRQ_STATUS.bg_done clear");
    reg_read(ADDR_DROPPED_FRAMES, dropped);
    note($sformatf("background table %0d/%0d match, %0d frames dropped", bg_count - mismatches, bg_count, dropped));
  endtask

  // A stop and a restart while the refresh runs. The refresh reads its sums
  // to the end, and the frames that follow the restart are dropped, so the
  // table comes out as after an uninterrupted run.
  task automatic restart_during_refresh();
    logic [31:0] status;
    logic [31:0] data;
    logic [47:0] table_word;
    int          base;
    int          mismatches = 0;

    wait_table_ready("before the restart run");
    write_setup(1);
    ctrl_value = start_value;
    reg_write(ADDR_CTRL, start_value);
    wait_status(LINK_UP | CFG_PENDING, LINK_UP, 200, "start of the restart run");
    base = received_data.size();
    start_stream(stim_count, 0);
    wait (stream_origin_valid);
    for (int index = start_write + 1; start_write > 0 && index <= regs_count; index++) begin
      reg_write(regs_words[index][43:32], regs_words[index][31:0]);
      if (regs_words[index][43:32] == ADDR_CTRL) ctrl_value = regs_words[index][31:0];
    end
    wait_status(BG_BUSY, BG_BUSY, 4000, "refresh in the restart run");

    // stop and start again at once, then stop once the restart has filled the pipeline
    ctrl_value[0] = 1'b0;
    reg_write(ADDR_CTRL, ctrl_value);
    wait_status(CFG_PENDING, 32'h0, 100, "stop during the refresh");
    ctrl_value[0] = 1'b1;
    reg_write(ADDR_CTRL, ctrl_value);
    wait_status(CFG_PENDING, 32'h0, 100, "restart during the refresh");
    reg_read(ADDR_STATUS, status);
    if ((status & BG_BUSY) == 0) fail("refresh over before the restart");
    repeat (int'(4 * fft_points * period_sample / FABRIC_PERIOD)) @(posedge clk_fabric);
    stream_halt = 1;
    stop_run();
    wait (!stream_busy);
    if (received_data.size() != base || res_valid === 1'b1) fail("record offered in the restart run");

    for (int entry = 0; entry < bg_count && entry < fft_points; entry++) begin
      reg_read(ADDR_BACKGROUND + 12'(entry * 8), data);
      table_word[47:16] = data;
      reg_read(ADDR_BACKGROUND + 12'(entry * 8 + 4), data);
      table_word[15:0] = data[15:0];
      if (table_word !== expect_bg[entry + 1]) begin
        if (mismatches < 5) fail($sformatf("background entry %0d is %012h after a restart, expected %012h", entry, table_word, expect_bg[entry + 1]));
        mismatches++;
      end
    end
    note($sformatf("restart during the refresh, table %0d/%0d match", bg_count - mismatches, bg_count));
  endtask

  // Marks from the first cycle after a fabric reset that met a running
  // pipeline. CTRL.run is 0 after the reset, so none may count.
  task automatic marks_after_fabric_reset();
    logic [31:0] count;
    prepare_running();
    @(posedge clk_sample);
    #(DRIVE_DELAY);
    drive_sample({1'b0, 1'b0, 12'h0, 1'b1, 24'h0});
    fabric_cycles(4);
    reset_pulse(0, 1);
    repeat (40) begin
      drive_sample({1'b1, 1'b0, 12'h3C3, 1'b1, 24'h0});
      @(posedge clk_sample);
      #(DRIVE_DELAY);
    end
    drive_sample('0);
    check_table_gate("marks after a fabric reset");
    reg_read(ADDR_MARK_ERROR_COUNT, count);
    if (count !== 32'h0) fail($sformatf("%0d mark errors counted after a fabric reset", count));
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after a fabric reset");
    note("marks after a fabric reset ignored");
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    #(WATCHDOG);
    $display("%0.1f ns  error: watchdog", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    bit reset_run;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    sample_domain = (test_name == "reset_sample") || (test_name == "reset_both");
    fabric_domain = (test_name == "reset_fabric") || (test_name == "reset_both");
    reset_run     = sample_domain || fabric_domain;
    case (test_name)
      "workload", "background", "ahb", "stall", "bins", "marks", "revolutions", "classify": ;
      "reset_sample", "reset_fabric", "reset_both": ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    load_case();
    ready_mode = (test_name == "workload") ? READY_HIGH :
                 (test_name == "stall" || test_name == "ahb") ? READY_LOW : READY_RANDOM;

    // power-up reset, then transfers in the first cycle after it
    #(reset_run ? RESET_LENGTH : 100.0);
    rst_sample_n = 1'b1;
    @(posedge clk_fabric);
    #(DRIVE_DELAY);
    rst_fabric_n = 1'b1;
    armed        = 1'b1;
    op_count = 4;
    op_set(0, OP_WRITE, ADDR_VEL_SCALE, 32'h0000_3C3C);
    op_set(1, OP_READ, ADDR_VEL_SCALE, '0);
    op_set(2, OP_READ, ADDR_STATUS, '0);
    op_set(3, OP_WRITE, ADDR_VEL_SCALE, 32'h0);
    bus_transfer(1);
    if (op_error[0] || op_error[1] || op_error[3] || op_rdata[1] !== 32'h0000_3C3C)
      fail("first transfers after the power-up reset");
    if ((op_rdata[2] & (STOPPED | LINK_UP | CFG_PENDING | RES_VALID)) !== CFG_PENDING)
      fail($sformatf("STATUS 0x%02h just after reset", op_rdata[2]));
    check_table_gate("power-up");
    read_identity();

    // ahb: registers after a fabric reset
    if (failures == 0 && test_name == "ahb") begin
      reg_write(ADDR_VEL_SCALE, 32'h0000_1111);
      reg_write(ADDR_IRQ_ENABLE, 32'h0000_000F);
      reg_write(ADDR_GAIN, 32'h0);
      fabric_cycles(3);
      reset_pulse(0, 1);
      check_table_gate("fabric reset");
      check_registers();
      check_transfers();
      check_test_mode();
    end
    if (failures == 0 && reset_run) reset_sweeps();
    if (failures == 0 && fabric_domain) marks_after_fabric_reset();
    if (failures == 0 && test_name == "background") restart_during_refresh();
    if (failures == 0 && test_name == "revolutions") stop_during_solve();
    if (failures == 0) begin
      if (test_name == "stall") ready_mode = READY_LOW;
      run_case();
      if (test_name == "stall") check_stalled_records();
      else check_records();
      check_counters();
      if (test_name == "workload") report_workload();
      if (test_name == "background") check_background_table();
      if (test_name == "marks") limit_updates();
      if (test_name == "reset_sample") table_resets();
      if (test_name == "ahb") check_mark_interrupt();
      if (test_name == "ahb") mark_burst_while_paused();
    end

    fabric_cycles(5);
    failures += protocol_errors;
    $display("%s: %s", test_name, (summary == "") ? "no checks" : summary);
    $display("%s", (failures == 0) ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

endmodule

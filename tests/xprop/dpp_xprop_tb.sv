`timescale 1ns / 1ps
// ---------------------------------------------------------------------------
// dpp_xprop_tb.sv  Four-state check of the outputs after reset
// ---------------------------------------------------------------------------

module dpp_xprop_tb;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam real SAMPLE_PERIOD = 6.944;
  localparam real FABRIC_PERIOD = 10.0;
  localparam real FABRIC_PHASE  = 2.71;
  localparam real RESET_LENGTH  = 30.0;
  localparam real DRIVE_DELAY   = 1.0;

  localparam int IDLE_CYCLES    = 20;
  localparam int FRAMES         = 5;
  localparam int AMPLITUDE      = 1024;
  localparam int BUS_TIMEOUT    = 100;
  localparam int STATUS_POLLS   = 200;
  localparam int RECORD_TIMEOUT = 4000;
  localparam int REPORTS        = 4;

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h010;
  localparam logic [11:0] ADDR_THRESHOLD      = 12'h014;
  localparam logic [11:0] ADDR_CLOUD_LEVEL    = 12'h018;
  localparam logic [11:0] ADDR_CLASSIFY       = 12'h01C;
  localparam logic [11:0] ADDR_NORM_SHIFT     = 12'h020;
  localparam logic [11:0] ADDR_VEL_SCALE      = 12'h024;
  localparam logic [11:0] ADDR_LOS_MAX_FRAMES = 12'h030;
  localparam logic [11:0] ADDR_WINDOW         = 12'h400;
  localparam logic [11:0] ADDR_BACKGROUND     = 12'h800;

  localparam logic [31:0] STOPPED     = 32'h01;
  localparam logic [31:0] LINK_UP     = 32'h04;
  localparam logic [31:0] CFG_PENDING = 32'h08;
  localparam logic [31:0] READY_MASK  = 32'h0F;

  // =========================================================================
  // Clocks and ports
  // =========================================================================

  // Inputs are known from the start, the resets are unknown until asserted
  logic        clk_sample      = 1'b0;
  logic        clk_fabric      = 1'b0;
  logic        rst_sample_n;
  logic        rst_fabric_n;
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
  logic [7:0]  scan_out;

  always #(SAMPLE_PERIOD / 2.0) clk_sample = ~clk_sample;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  assign ahb_hready = ahb_hreadyout;

  dpp dut (
      .scan_en   (1'b0),
      .test_mode (1'b0),
      .scan_in   (8'h00),
      .*
  );

  // =========================================================================
  // Failures
  // =========================================================================

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) $error("xprop: %0.1f ns: %s", $realtime, message);
  endfunction

  // =========================================================================
  // Unknown outputs, on settled values at the falling edge
  // =========================================================================

  bit checking = 0;
  int checked_cycles = 0;
  int unknown_count [5];

  function automatic void check_known(input int index, input logic value, input string name);
    if ($isunknown(value)) begin
      if (unknown_count[index] < REPORTS) fail($sformatf("%s unknown after reset", name));
      unknown_count[index]++;
    end
  endfunction

  always @(negedge clk_fabric) begin
    if (checking) begin
      checked_cycles++;
      check_known(0, ahb_hreadyout, "ahb_hreadyout");
      check_known(1, ahb_hresp, "ahb_hresp");
      check_known(2, res_valid, "res_valid");
      check_known(3, irq, "irq");
      if (res_valid === 1'b1 && $isunknown(res_data)) begin
        if (unknown_count[4] < REPORTS) fail($sformatf("res_data %h unknown while res_valid", res_data));
        unknown_count[4]++;
      end
    end
  end

  // =========================================================================
  // Result stream
  // =========================================================================

  // res_ready stays low until the start, so that a res_valid left unknown
  // by its reset is not cleared by a handshake, then is low for two cycles
  // in every five
  int          fabric_cycle = 0;
  bit          ready_toggle = 0;
  logic [63:0] taken [$];
  bit          irq_seen = 0;

  always @(posedge clk_fabric) begin
    fabric_cycle++;
    #(DRIVE_DELAY);
    res_ready = ready_toggle && (fabric_cycle % 5) >= 2;
  end

  always @(negedge clk_fabric) begin
    if (checking && res_valid === 1'b1 && res_ready === 1'b1) taken.push_back(res_data);
    if (checking && res_valid === 1'b1 && irq === 1'b1) irq_seen = 1;
  end

  // =========================================================================
  // Bus master
  // =========================================================================

  // One transfer at a time, started one drive delay after a rising edge.
  // The response is read at the falling edge before the edge that ends it.
  task automatic bus(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error);
    int waits = 0;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    do begin
      @(negedge clk_fabric);
      if (++waits > BUS_TIMEOUT) break;
    end while (ahb_hready !== 1'b1);
    @(posedge clk_fabric);
    #(DRIVE_DELAY);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;

    waits = 0;
    do begin
      @(negedge clk_fabric);
      if (++waits > BUS_TIMEOUT) break;
    end while (ahb_hready !== 1'b1);
    rdata = ahb_hrdata;
    error = (ahb_hresp !== 1'b0) || (waits > BUS_TIMEOUT);
    if (waits > BUS_TIMEOUT) fail($sformatf("transfer to 0x%03h never completes", address));
    if (!write && $isunknown(ahb_hrdata)) fail($sformatf("ahb_hrdata %h unknown as the read of 0x%03h completes", ahb_hrdata, address));
    @(posedge clk_fabric);
    #(DRIVE_DELAY);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    bus(1'b1, address, data, rdata, error);
    if (error) fail($sformatf("write to 0x%03h refused", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    bus(1'b0, address, '0, data, error);
    if (error) fail($sformatf("read of 0x%03h refused", address));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      reg_read(ADDR_STATUS, status);
      if ((status & mask) === value) return;
    end
    fail($sformatf("%s: STATUS stays 0x%02h", what, status));
  endtask

  // =========================================================================
  // Sample stream
  // =========================================================================

  // One tone a frame, with a mark at the end of frames 0 to 3. Frame 0 and
  // frame 3 end a revolution, so frames 1 to 3 make one fit at azimuths
  // 0, 120 and 240 degrees.
  int points = 256;

  task automatic play_frames();
    real angle;
    for (int cycle = 0; cycle < FRAMES * points; cycle++) begin
      int frame = cycle / points;
      int step  = cycle % points;
      @(posedge clk_sample);
      #(DRIVE_DELAY);
      angle           = 2.0 * 3.14159265358979 * real'((12 + 6 * frame) * step) / real'(points);
      adc_valid       = 1'b1;
      adc_i           = 12'($rtoi($floor(AMPLITUDE * $cos(angle) + 0.5)));
      adc_q           = 12'($rtoi($floor(AMPLITUDE * $sin(angle) + 0.5)));
      mark_valid      = (frame < 4) && (step == points - 1);
      mark_revolution = (frame == 0) || (frame == 3);
      mark_azimuth    = 12'(((frame + 1) % 3) * 1365);
    end
    @(posedge clk_sample);
    #(DRIVE_DELAY);
    adc_valid  = 1'b0;
    adc_i      = '0;
    adc_q      = '0;
    mark_valid = 1'b0;
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    logic [31:0] data;
    int          los_records;
    int          fit_records;
    int          wind_records;

    // both resets at the minimum length, released one drive delay after a
    // rising edge of clk_fabric as the system releases rst_fabric_n
    @(posedge clk_fabric);
    #(DRIVE_DELAY);
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(RESET_LENGTH);
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    checking     = 1;
    repeat (IDLE_CYCLES) @(posedge clk_fabric);
    #(DRIVE_DELAY);

    // register write and read back
    reg_write(ADDR_LOS_MAX_FRAMES, 32'd1);
    reg_read(ADDR_LOS_MAX_FRAMES, data);
    if (data !== 32'd1) fail($sformatf("LOS_MAX_FRAMES reads 0x%08h after writing 1", data));
    reg_read(ADDR_ID, data);
    if (data[31:16] !== 16'h4450) fail($sformatf("ID reads 0x%08h", data));
    else points = 1 << data[15:8];

    // flat window, unit reciprocal, every tone bin above the threshold
    wait_status(READY_MASK, STOPPED | LINK_UP, "before the tables");
    for (int entry = 0; entry < points; entry++) begin
      reg_write(ADDR_WINDOW + 12'(4 * entry), 32'h2000);
      reg_write(ADDR_BACKGROUND + 12'(8 * entry + 4), 32'h1);
      reg_write(ADDR_BACKGROUND + 12'(8 * entry), 32'h0100_0000);
    end
    reg_write(ADDR_THRESHOLD, 32'h0400);
    reg_write(ADDR_CLOUD_LEVEL, 32'hFFFF);
    reg_write(ADDR_CLASSIFY, 32'h1);
    reg_write(ADDR_NORM_SHIFT, 32'h5);
    reg_write(ADDR_VEL_SCALE, 32'h4000);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);

    // start, a few frames, and every record of them
    reg_write(ADDR_CTRL, 32'h1);
    wait_status(LINK_UP | CFG_PENDING, LINK_UP, "start");
    ready_toggle = 1;
    fork
      play_frames();
    join_none
    los_records  = 0;
    fit_records  = 0;
    wind_records = 0;
    for (int cycle = 0; cycle < RECORD_TIMEOUT && (los_records < FRAMES || wind_records < 2); cycle++) begin
      @(posedge clk_fabric);
      los_records  = 0;
      fit_records  = 0;
      wind_records = 0;
      foreach (taken[index]) begin
        los_records  += int'(taken[index][63:62] == 2'b01);
        wind_records += int'(taken[index][63] == 1'b1);
        fit_records  += int'(taken[index][63:62] == 2'b10);
      end
    end
    #(DRIVE_DELAY);
    if (los_records < FRAMES || wind_records != 2 || fit_records != 1)
      fail($sformatf("expected records missing: %0d LOS, %0d wind, %0d fit", los_records, wind_records, fit_records));
    if (!irq_seen) fail("irq never high while a record is offered");

    // stop, then idle
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(READY_MASK, STOPPED | LINK_UP, "stop");
    repeat (IDLE_CYCLES) @(posedge clk_fabric);

    foreach (taken[index]) $display("xprop: record %0d %016h", index, taken[index]);
    $display("xprop: %0d records taken, %0d cycles checked to %0.1f us", taken.size(), checked_cycles, $realtime / 1000.0);
    $display("xprop: unknown cycles: ahb_hreadyout %0d, ahb_hresp %0d, res_valid %0d, irq %0d, res_data %0d",
             unknown_count[0], unknown_count[1], unknown_count[2], unknown_count[3], unknown_count[4]);
    $display("xprop: %s", (failures == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule

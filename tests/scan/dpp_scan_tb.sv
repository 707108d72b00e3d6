// ---------------------------------------------------------------------------
// dpp_scan_tb.sv  Scan shift through every chain of the netlist
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module dpp_scan_tb;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam int  CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int  EXTRA  = 256;

  // =========================================================================
  // Design
  // =========================================================================

  logic       clk_sample = 1'b0;
  logic       clk_fabric = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Both clocks shift at the same period, and the tester holds both resets
  // inactive. Every chain holds flops of one clock.
  dpp dut (
    .clk_sample      (clk_sample),
    .rst_sample_n    (1'b1),
    .adc_i           (12'd0),
    .adc_q           (12'd0),
    .adc_valid       (1'b0),
    .mark_valid      (1'b0),
    .mark_revolution (1'b0),
    .mark_azimuth    (12'd0),
    .clk_fabric      (clk_fabric),
    .rst_fabric_n    (1'b1),
    .ahb_hsel        (1'b0),
    .ahb_hwrite      (1'b0),
    .ahb_hready      (1'b1),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'd0),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .ahb_hrdata      (),
    .res_valid       (),
    .res_data        (),
    .res_ready       (1'b0),
    .irq             (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // =========================================================================
  // Clocks
  // =========================================================================

  // clk_fabric lags clk_sample by +fabric_phase=NS, none by default
  real fabric_phase;

  always #(PERIOD / 2) clk_sample = ~clk_sample;

  initial begin
    if (!$value$plusargs("fabric_phase=%f", fabric_phase)) begin
      fabric_phase = 0.0;
    end
    #(fabric_phase);
    forever #(PERIOD / 2) clk_fabric = ~clk_fabric;
  end

  // =========================================================================
  // Shift
  // =========================================================================

  int    length [CHAINS];
  bit    on_fabric [CHAINS];
  int    cycles;
  int    errors [CHAINS];
  bit    pattern [CHAINS][$];
  string clock_name;

  // The chains of one clock compare and shift on its falling edge. The bit
  // driven after falling edge k must come out after falling edge k + length.
  task automatic shift(input bit fabric);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (fabric) begin
        @(negedge clk_fabric);
      end else begin
        @(negedge clk_sample);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_fabric[chain] != fabric) begin
          continue;
        end
        if (cycle >= length[chain] && scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
          if (errors[chain] < 4) begin
            $display("scan: chain %0d cycle %0d: got %b, expected %b", chain, cycle, scan_out[chain],
                     pattern[chain][cycle - length[chain]]);
          end
          errors[chain]++;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end
  endtask

  initial begin
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan: no length given for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("clock%0d=%%s", chain), clock_name)) begin
        $fatal(1, "scan: no clock given for chain %0d", chain);
      end
      if (clock_name != "clk_sample" && clock_name != "clk_fabric") begin
        $fatal(1, "scan: chain %0d on unknown clock %s", chain, clock_name);
      end
      on_fabric[chain] = clock_name == "clk_fabric";
      longest = length[chain] > longest ? length[chain] : longest;
      errors[chain] = 0;
    end
    cycles = 2 * longest + EXTRA;

    // Zeros first, so that no flop is left unknown, then a random pattern
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(cycle < longest ? 1'b0 : 1'($urandom));
      end
    end

    fork
      shift(1'b0);
      shift(1'b1);
    join

    // =======================================================================
    // Result
    // =======================================================================

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d wrong", chain, length[chain],
               cycles - length[chain], errors[chain]);
      if (errors[chain] != 0) begin
        $error("scan: chain %0d does not shift", chain);
      end
    end
    $display("scan: done");
    $finish;
  end

endmodule

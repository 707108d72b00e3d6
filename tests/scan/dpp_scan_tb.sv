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

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Both clocks shift together. Every chain holds flops of one clock, and
  // the tester holds both resets inactive.
  dpp dut (
    .clk_sample      (clk),
    .rst_sample_n    (1'b1),
    .adc_i           (12'd0),
    .adc_q           (12'd0),
    .adc_valid       (1'b0),
    .mark_valid      (1'b0),
    .mark_revolution (1'b0),
    .mark_azimuth    (12'd0),
    .clk_fabric      (clk),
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

  always #(PERIOD / 2) clk = ~clk;

  // =========================================================================
  // Shift
  // =========================================================================

  int length [CHAINS];
  int longest;
  int errors [CHAINS];
  bit pattern [CHAINS][$];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan: no length given for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      errors[chain] = 0;
    end

    // Zeros first, so that no flop is left unknown, then a random pattern.
    // The bit driven after falling edge k must come out after falling edge
    // k + length.
    for (int cycle = 0; cycle < 2 * longest + EXTRA; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(cycle < longest ? 1'b0 : 1'($urandom));
      end
    end

    for (int cycle = 0; cycle < 2 * longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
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

    // =======================================================================
    // Result
    // =======================================================================

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d wrong", chain, length[chain],
               2 * longest + EXTRA - length[chain], errors[chain]);
      if (errors[chain] != 0) begin
        $error("scan: chain %0d does not shift", chain);
      end
    end
    $display("scan: done");
    $finish;
  end

endmodule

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
  localparam int  SHIFTS = 4;

  // =========================================================================
  // Design
  // =========================================================================

  logic       clk_sample = 1'b0;
  logic       clk_fabric = 1'b0;
  logic       scan_en = 1'b1;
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
    .scan_en         (scan_en),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // =========================================================================
  // Clocks
  // =========================================================================

  // clk_fabric lags clk_sample by +fabric_phase=NS, none by default
  // The kit's SRAM models hold unknown words and read data until they are
  // written or read, where silicon holds some value. A capture that loads
  // such data into a clock-gate enable would stop that gate's clock in the
  // simulation only, so every word and read register starts at zero.
  // Revisions G and H hold the 64-word model in two FFT delays.
`define SCAN_ZERO_1P(macro, model, words) \
    for (int word = 0; word < words; word++) dut.macro.model.memory[word] = '0; \
    dut.macro.model.dr_r = '0;
`define SCAN_ZERO_2P(macro, model, words) \
    for (int word = 0; word < words; word++) dut.macro.model.mem_arr[word] = '0; \
    dut.macro.model.dr_a_r = '0; \
    dut.macro.model.dr_b_r = '0;

  initial begin
    #1;
    `SCAN_ZERO_1P(\u_win_ram.u_macro , i_SRAM_1P_behavioral_bm_bist, 256)
    `SCAN_ZERO_1P(\u_bg_ram.u_macro , i_SRAM_1P_behavioral_bm_bist, 256)
    `SCAN_ZERO_2P(\u_fft_d128.u_macro , i_SRAM_2P_behavioral_bm_bist, 256)
`ifdef SCAN_SMALL_DELAY_MACROS
    `SCAN_ZERO_2P(\u_fft_d64.u_macro , i_SRAM_2P_behavioral, 64)
    `SCAN_ZERO_2P(\u_fft_d32.u_macro , i_SRAM_2P_behavioral, 64)
`else
    `SCAN_ZERO_2P(\u_fft_d64.u_macro , i_SRAM_2P_behavioral_bm_bist, 256)
    `SCAN_ZERO_2P(\u_fft_d32.u_macro , i_SRAM_2P_behavioral_bm_bist, 256)
`endif
    `SCAN_ZERO_2P(\u_brev_ram.u_macro , i_SRAM_2P_behavioral_bm_bist, 256)
    `SCAN_ZERO_2P(\u_acc_lo.u_macro , i_SRAM_2P_behavioral_bm_bist, 256)
    `SCAN_ZERO_2P(\u_acc_hi.u_macro , i_SRAM_2P_behavioral_bm_bist, 256)
  end

  real fabric_phase;
  bit  fabric_level = 1'b0;
  bit  fabric_held  = 1'b0;
  int  enable_edges;

  always #(PERIOD / 2) clk_sample = ~clk_sample;

  // A held clk_fabric drops its rising edges but keeps its phase. The
  // captures need both clocks in phase, so +enable_edges=N is read here.
  initial begin
    if (!$value$plusargs("fabric_phase=%f", fabric_phase)) begin
      fabric_phase = 0.0;
    end
    if (!$value$plusargs("enable_edges=%d", enable_edges)) begin
      enable_edges = 0;
    end
    if (enable_edges > 0 && fabric_phase != 0.0) begin
      $fatal(1, "scan: enable edges need clk_fabric in phase with clk_sample");
    end
    #(fabric_phase);
    forever begin
      #(PERIOD / 2);
      fabric_level = ~fabric_level;
      clk_fabric = fabric_level && !fabric_held;
    end
  end

  // =========================================================================
  // SRAMs written from clk_fabric, in shift
  // =========================================================================

  // +bg_ram_off checks u_bg_ram and +win_ram_off checks u_win_ram
  localparam int    RAMS = 2;
  localparam string RAM_NAME [RAMS] = '{"u_bg_ram", "u_win_ram"};

  bit      check_ram  [RAMS];
  int      ram_edges  [RAMS] = '{0, 0};
  int      ram_errors [RAMS] = '{0, 0};
  realtime shift_since = 0.0;

  initial begin
    check_ram[0] = $test$plusargs("bg_ram_off");
    check_ram[1] = $test$plusargs("win_ram_off");
  end

  function automatic logic ram_enable(input int ram);
    return (ram == 0) ? dut.\u_bg_ram.u_macro .A_MEN : dut.\u_win_ram.u_macro .A_MEN;
  endfunction

  always @(posedge scan_en) begin
    shift_since = $realtime;
  end

  // A_MEN follows scan_en through a deep buffer tree, so the first rising
  // edge after scan_en returns to 1 is not checked.
  always @(posedge clk_sample) begin
    for (int ram = 0; ram < RAMS; ram++) begin
      if (check_ram[ram] && scan_en === 1'b1 && $realtime - shift_since >= PERIOD) begin
        ram_edges[ram]++;
        if (ram_enable(ram) !== 1'b0) begin
          if (ram_errors[ram] < 4) begin
            $display("scan: %s A_MEN is %b in shift at %0.1f ns", RAM_NAME[ram], ram_enable(ram), $realtime);
          end
          ram_errors[ram]++;
        end
      end
    end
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

  // =========================================================================
  // Captures
  // =========================================================================

  int enable_rises = 0;
  int enable_falls = 0;

  // scan_en and the fabric hold change on the falling edge of clk_sample.
  // In phase, clk_fabric falls there too, so the hold cannot cut an edge.
  // A_MEN is sampled a quarter period after scan_en falls and again just
  // before it rises, to count the captures that move A_MEN on both edges.
  task automatic capture();
    @(negedge clk_sample);
    scan_en = 1'b0;
    fabric_held = 1'b1;
    #(PERIOD / 4);
    if (dut.\u_bg_ram.u_macro .A_MEN === 1'b1) begin
      enable_rises++;
    end

    @(negedge clk_sample);
    if (dut.\u_bg_ram.u_macro .A_MEN === 1'b1) begin
      enable_falls++;
    end
    scan_en = 1'b1;
    fabric_held = 1'b0;
    repeat (SHIFTS) begin
      @(negedge clk_sample);
      scan_in = 8'($urandom);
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

    // Captures after the compared shift
    for (int edge_pair = 0; edge_pair < enable_edges; edge_pair++) begin
      capture();
    end
    if (enable_edges > 0) begin
      $display("scan: %0d captures on clk_sample alone, u_bg_ram A_MEN raised by %0d, lowered by %0d",
               enable_edges, enable_rises, enable_falls);
    end

    for (int ram = 0; ram < RAMS; ram++) begin
      if (check_ram[ram]) begin
        $display("scan: %s A_MEN checked at %0d clk_sample edges in shift, %0d high", RAM_NAME[ram],
                 ram_edges[ram], ram_errors[ram]);
        if (ram_errors[ram] != 0 || ram_edges[ram] == 0) begin
          $error("scan: %s is not disabled in shift", RAM_NAME[ram]);
        end
      end
    end
    $display("scan: done");
    $finish;
  end

endmodule

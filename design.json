{
  "top": "dpp",
  "files": [
    "rtl/dpp_accum.sv",
    "rtl/dpp_ahb_slave.sv",
    "rtl/dpp_bitrev.sv",
    "rtl/dpp_classify.sv",
    "rtl/dpp_classify_accept.sv",
    "rtl/dpp_clock_gate.sv",
    "rtl/dpp_config_transfer.sv",
    "rtl/dpp_cordic.sv",
    "rtl/dpp_csa_tree.sv",
    "rtl/dpp_divider.sv",
    "rtl/dpp_event_transfer.sv",
    "rtl/dpp_fabric.sv",
    "rtl/dpp_fft.sv",
    "rtl/dpp_fft_booth_dot.sv",
    "rtl/dpp_fft_booth_encode.sv",
    "rtl/dpp_fft_butterfly.sv",
    "rtl/dpp_fft_cmul.sv",
    "rtl/dpp_fft_delay_flop.sv",
    "rtl/dpp_fft_delay_ram.sv",
    "rtl/dpp_fft_twiddle.sv",
    "rtl/dpp_fft_twiddle_rom.sv",
    "rtl/dpp_frame_control.sv",
    "rtl/dpp_link_reset.sv",
    "rtl/dpp_multiplier.sv",
    "rtl/dpp_normalize.sv",
    "rtl/dpp_power.sv",
    "rtl/dpp_registers.sv",
    "rtl/dpp_reset_sync.sv",
    "rtl/dpp_result_fifo.sv",
    "rtl/dpp_sram_1p_256x16.sv",
    "rtl/dpp_sram_1p_256x48.sv",
    "rtl/dpp_sram_2p_256x16.sv",
    "rtl/dpp_sram_2p_256x32.sv",
    "rtl/dpp_status_transfer.sv",
    "rtl/dpp_sync.sv",
    "rtl/dpp_table_transfer.sv",
    "rtl/dpp_windfit.sv",
    "rtl/dpp_windfit_los.sv",
    "rtl/dpp_windfit_record.sv",
    "rtl/dpp_windfit_solver.sv",
    "rtl/dpp_windfit_sums.sv",
    "rtl/dpp_window.sv",
    "rtl/dpp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "clk_fabric",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpp_tb",
    "files": [
      "tb/dpp_tb_protocol.sv",
      "tb/dpp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=background",
      "+test=ahb",
      "+test=stall",
      "+test=reset_sample",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=bins",
      "+test=marks",
      "+test=revolutions",
      "+test=classify"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/dpp_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

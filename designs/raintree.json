{
  "top": "raintree",
  "files": [
    "rtl/common/sync_bit.sv",
    "rtl/common/sync_reset.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_1p_256x16.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/common/sram_1p_512x32.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/pads/pad_in.sv",
    "rtl/pads/pad_out.sv",
    "rtl/pads/pad_vdd.sv",
    "rtl/pads/pad_vss.sv",
    "rtl/pads/pad_iovdd.sv",
    "rtl/pads/pad_iovss.sv",
    "rtl/echo/split_multiply.sv",
    "rtl/echo/fft_butterfly.sv",
    "rtl/echo/fft.sv",
    "rtl/echo/detect_convert.sv",
    "rtl/echo/float_add.sv",
    "rtl/echo/detect.sv",
    "rtl/echo/wave_arb.sv",
    "rtl/echo/echo_proc.sv",
    "rtl/retrack/retrack_recip.sv",
    "rtl/retrack/retrack_divider.sv",
    "rtl/retrack/retrack_fetch.sv",
    "rtl/retrack/retrack_init.sv",
    "rtl/retrack/retrack_lane.sv",
    "rtl/retrack/retrack_solver.sv",
    "rtl/retrack/retrack_update.sv",
    "rtl/retrack/retrack_ctrl.sv",
    "rtl/retrack/retrack.sv",
    "rtl/core/clock_reset.sv",
    "rtl/core/adc_rx.sv",
    "rtl/core/echo_queue.sv",
    "rtl/core/cmd_fifo.sv",
    "rtl/core/cmd_decode.sv",
    "rtl/core/cmd_regs.sv",
    "rtl/core/cmd_rx.sv",
    "rtl/core/period_queue.sv",
    "rtl/core/track.sv",
    "rtl/core/rg_tx.sv",
    "rtl/core/prf_counter.sv",
    "rtl/core/res_tx.sv",
    "rtl/core/raintree_core.sv",
    "rtl/raintree.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "adc_clk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "cmd_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "raintree_tb",
    "files": [
      "tb/raintree_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_datapath",
      "+test=reset_adc",
      "+test=reset_chip",
      "+test=table_reload",
      "+test=fits",
      "+test=tone",
      "+test=noise",
      "+test=commands",
      "+test=gate_timing,gate_meets_fit",
      "+test=buffers_full,gates_back_to_back",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/raintree_model",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "retrack"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/raintree/config.mk",
    "sdc": [
      "constraints/raintree_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "eliasite_srch",
  "files": [
    "build/resets/src/rtl/srch_pkg.sv",
    "build/resets/src/rtl/srch_sync_bit.sv",
    "build/resets/src/rtl/srch_reset_sync.sv",
    "build/resets/src/rtl/srch_reset_notice.sv",
    "build/resets/src/rtl/srch_clock_gate.sv",
    "build/resets/src/rtl/srch_sram_512x32.sv",
    "build/resets/src/rtl/srch_sram_256x32.sv",
    "build/resets/src/rtl/srch_apb_bridge.sv",
    "build/resets/src/rtl/srch_regs.sv",
    "build/resets/src/rtl/srch_sample_fifo.sv",
    "build/resets/src/rtl/srch_sample_writer.sv",
    "build/resets/src/rtl/srch_sample_buf.sv",
    "build/resets/src/rtl/srch_code_gen.sv",
    "build/resets/src/rtl/srch_search_seq.sv",
    "build/resets/src/rtl/srch_delay_line.sv",
    "build/resets/src/rtl/srch_lane.sv",
    "build/resets/src/rtl/srch_energy.sv",
    "build/resets/src/rtl/srch_select.sv",
    "build/resets/src/rtl/srch_estimator.sv",
    "build/resets/src/rtl/srch_multiplier.sv",
    "build/resets/src/rtl/srch_solver.sv",
    "build/resets/src/rtl/srch_ranker.sv",
    "build/resets/src/rtl/srch_ctrl.sv",
    "build/resets/src/rtl/eliasite_srch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "fe_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eliasite_srch_tb",
    "files": [
      "build/resets/src/tb/srch_tb_apb_master.sv",
      "build/resets/src/tb/srch_tb_finger_monitor.sv",
      "build/resets/src/tb/eliasite_srch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 150,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=interferer +seed=1",
      "+test=moving_paths +seed=1",
      "+test=frame_wrap +seed=1",
      "+test=core_reset,sw_abort_core,fe_notice_core_reset +seed=1",
      "+test=fe_reset +seed=1",
      "+test=fe_idle_reset,fe_release_edge,sw_abort_fe +seed=1",
      "+test=apb_reset_alone,apb_reset_phases,sw_abort_apb,apb_reset_held +seed=1",
      "+test=aborted_third +seed=1",
      "+test=aborted_second +seed=1",
      "+test=windows_busy +seed=1",
      "+test=end_abort,sw_abort +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/resets/src/model/srch_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/eliasite_srch_func.sdc"
    ]
  },
  "goal": {
    "figure": "search_overhead",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

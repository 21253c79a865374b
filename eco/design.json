{
  "top": "shrew_sbc",
  "files": [
    "build/eco/rtl/sbc_pkg.sv",
    "build/eco/rtl/sbc_apb_regs.sv",
    "build/eco/rtl/sbc_calib_grid.sv",
    "build/eco/rtl/sbc_classifier.sv",
    "build/eco/rtl/sbc_clock_gate.sv",
    "build/eco/rtl/sbc_core_link.sv",
    "build/eco/rtl/sbc_corrector.sv",
    "build/eco/rtl/sbc_front.sv",
    "build/eco/rtl/sbc_head_store.sv",
    "build/eco/rtl/sbc_input_buffer.sv",
    "build/eco/rtl/sbc_link_receiver.sv",
    "build/eco/rtl/sbc_link_sender.sv",
    "build/eco/rtl/sbc_merge.sv",
    "build/eco/rtl/sbc_output.sv",
    "build/eco/rtl/sbc_queue.sv",
    "build/eco/rtl/sbc_reset_sync.sv",
    "build/eco/rtl/sbc_router.sv",
    "build/eco/rtl/sbc_sliver_test.sv",
    "build/eco/rtl/sbc_splitter.sv",
    "build/eco/rtl/sbc_sram_256x32.sv",
    "build/eco/rtl/sbc_sram_512x32.sv",
    "build/eco/rtl/sbc_sync2.sv",
    "build/eco/rtl/sbc_tracker.sv",
    "build/eco/rtl/shrew_sbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.195,
      "target_ns": 12.195
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shrew_sbc_tb",
    "files": [
      "build/eco/model/sbc_model.sv",
      "build/eco/tb/shrew_sbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=11 +stall=lane0",
      "+test=random +seed=12 +stall=lane1",
      "+test=random +seed=13 +stall=both +calibrate",
      "+test=corners,empty",
      "+test=tracker",
      "+test=errors",
      "+test=fields",
      "+test=barrier +seed=14",
      "+test=resets +seed=15",
      "+test=queues",
      "+test=slivers +seed=16"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/model/sbc_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/shrew_sbc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_shots_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ldpc_engine",
  "files": [
    "rtl/ldpc_pkg.sv",
    "rtl/ldpc_core_pkg.sv",
    "rtl/ahb_registers.sv",
    "rtl/check_state_rf.sv",
    "rtl/clock_gate.sv",
    "rtl/crossing_receive.sv",
    "rtl/crossing_reset.sv",
    "rtl/crossing_send.sv",
    "rtl/engine_registers.sv",
    "rtl/ldpc_app_memory.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/ldpc_engine.sv",
    "rtl/ldpc_flip_memory.sv",
    "rtl/ldpc_issue.sv",
    "rtl/ldpc_lane.sv",
    "rtl/ldpc_lane_array.sv",
    "rtl/ldpc_ranking.sv",
    "rtl/ldpc_rotator.sv",
    "rtl/ldpc_schedule_rom.sv",
    "rtl/ldpc_scoreboard.sv",
    "rtl/ldpc_sequencer.sv",
    "rtl/ldpc_state_memory.sv",
    "rtl/ldpc_trial_scheduler.sv",
    "rtl/ldpc_unload.sv",
    "rtl/ldpc_v2c_fifo.sv",
    "rtl/ldpc_writeback.sv",
    "rtl/load_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_sp_64x256.sv",
    "rtl/status_counters.sv",
    "rtl/sync_2ff.sv",
    "rtl/unload_gearbox.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dclk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "drst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_engine_tb",
    "files": [
      "tb/ldpc_suite.sv",
      "tb/ldpc_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=clean",
      "+test=noisy",
      "+test=trials",
      "+test=load_errors",
      "+test=backpressure +seed=3",
      "+test=ahb",
      "+test=reset_d",
      "+test=reset_f",
      "+test=workload",
      "+test=limits",
      "+test=pins",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ldpc_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "cfr_lane",
  "files": [
    "rtl/cfr_pkg.sv",
    "rtl/cfr_lane.sv",
    "rtl/cfr_block_writer.sv",
    "rtl/cfr_peak_estimator.sv",
    "rtl/cfr_readout.sv",
    "rtl/cfr_gain_multiplier.sv",
    "rtl/cfr_cancel_iteration.sv",
    "rtl/cfr_peak_detector.sv",
    "rtl/cfr_pulse_generator.sv",
    "rtl/cfr_delay_line.sv",
    "rtl/cfr_requantizer.sv",
    "rtl/cfr_lane_config.sv",
    "rtl/cfr_sram_256x64.sv",
    "rtl/cfr_sram_256x32.sv",
    "rtl/cfr_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cfr_top_tb",
    "files": [
      "build/eco/src/rtl/cfr_top.sv",
      "rtl/cfr_input_stage.sv",
      "build/eco/src/rtl/cfr_output_stage.sv",
      "rtl/cfr_gain_pipe.sv",
      "rtl/cfr_joint_gain.sv",
      "rtl/cfr_block_log.sv",
      "rtl/cfr_ring_node.sv",
      "build/eco/src/rtl/cfr_config_bridge.sv",
      "rtl/cfr_config_queue.sv",
      "rtl/cfr_reset_sync.sv",
      "rtl/cfr_sync.sv",
      "build/eco/src/tb/cfr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+case=workload +case_dir=build/eco/src/tests/cases",
      "+case=gain_loop +case_dir=build/eco/src/tests/cases",
      "+case=gain_exact +case_dir=build/eco/src/tests/cases",
      "+case=commit,format_blocks +case_dir=build/eco/src/tests/cases",
      "+case=registers +case_dir=build/eco/src/tests/cases +verilator+rand+reset+2 +verilator+seed+5",
      "+case=positions +case_dir=build/eco/src/tests/cases",
      "+case=inputs +case_dir=build/eco/src/tests/cases",
      "+case=discard_start +case_dir=build/eco/src/tests/cases",
      "+case=core_reset,format_resets +case_dir=build/eco/src/tests/cases",
      "+case=ring_reset,ring_frames +case_dir=build/eco/src/tests/cases",
      "+case=crossing +case_dir=build/eco/src/tests/cases",
      "+case=crossing_core +case_dir=build/eco/src/tests/cases +verilator+rand+reset+2 +verilator+seed+23"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cfr_lane/config.mk",
    "sdc": [
      "constraints/cfr_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gsps_per_lane",
    "claimed": 132.28
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "trk_cluster",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/prefix_adder.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_sp_256x64.sv",
    "rtl/common/sram_tp_256x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/cluster/angle_buffer.sv",
    "rtl/cluster/carrier_nco.sv",
    "rtl/cluster/carrier_queue.sv",
    "rtl/cluster/cluster_register_map.sv",
    "rtl/cluster/cluster_ring_node.sv",
    "rtl/cluster/code_generator.sv",
    "rtl/cluster/code_nco.sv",
    "rtl/cluster/cordic.sv",
    "rtl/cluster/correlator.sv",
    "rtl/cluster/dump_port.sv",
    "rtl/cluster/dump_writer.sv",
    "rtl/cluster/epoch_capture.sv",
    "rtl/cluster/loop_filter.sv",
    "rtl/cluster/mixer.sv",
    "rtl/cluster/result_skid.sv",
    "rtl/cluster/slot_table_port.sv",
    "rtl/cluster/trk_channel.sv",
    "rtl/cluster/trk_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "roseslug_trk_tb",
    "files": [
      "rtl/top/bias_writer.sv",
      "rtl/top/carry_select_subtractor.sv",
      "rtl/top/epoch_timer.sv",
      "rtl/top/frame_serializer.sv",
      "rtl/top/frame_unit.sv",
      "rtl/top/lane_capture.sv",
      "rtl/top/meas_port.sv",
      "rtl/top/result_intake.sv",
      "rtl/top/rls_divider.sv",
      "rtl/top/rls_estimator.sv",
      "rtl/top/rls_multiplier.sv",
      "rtl/top/roseslug_trk.sv",
      "rtl/top/top_registers.sv",
      "rtl/top/top_ring_node.sv",
      "rtl/top/trk_core.sv",
      "tb/lane_driver.sv",
      "tb/ring_driver.sv",
      "tb/roseslug_trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ps/1fs",
    "plusargs": [
      "+test=workload",
      "+test=latency +seed=1",
      "+test=resets +seed=4 +verilator+rand+reset+2",
      "+test=core_sweep +seed=6",
      "+test=slot_table +seed=7"
    ],
    "instance": "dut.u_core.u_cluster0"
  },
  "spec": "doc/plan.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/trk_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "583 CORDIC-1: standalone sine generator",
      "519 Sine Wave Synthesizer"
    ]
  }
}

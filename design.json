{
  "top": "acq_engine",
  "files": [
    "rtl/acq_sram_2p.sv",
    "rtl/acq_sram_1p.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_front_end.sv",
    "rtl/acq_sample_buffer.sv",
    "rtl/acq_ahb_slave.sv",
    "rtl/acq_bridge.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_result_port.sv",
    "rtl/acq_bin_reader.sv",
    "rtl/acq_code_memory.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_lane_array.sv",
    "rtl/acq_combiner.sv",
    "rtl/acq_peak_list.sv",
    "rtl/acq_detector.sv",
    "rtl/acq_search.sv",
    "rtl/acq_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_sample",
      "period_ns": 61.09,
      "target_ns": 61.09
    },
    {
      "port": "clk_ahb",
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
      "port": "rst_sample_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_engine_tb",
    "files": [
      "tb/acq_engine_tb.sv",
      "tb/acq_sample_source.sv",
      "tb/acq_result_sink.sv",
      "tb/acq_ahb_checker.sv",
      "tb/acq_irq_monitor.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=normal",
      "+test=settings_during_pass",
      "+test=reset_core",
      "+test=reset_sample",
      "+test=reset_ahb",
      "+test=ahb_protocol",
      "+test=captured_irq",
      "+test=captured_abort_reset",
      "+test=captured_same_cycle",
      "+test=captured_sample_race",
      "+test=captured_clock_stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Real-Time Area-Efficient FPGA Receiver Implementation for BDS B1C Signals",
      "A Digital Carrier Recovery Scheme for Satellite Transponder",
      "Design of an Efficient Coarse Frequency Estimator Using a Serial Correlator for DVB-S2"
    ]
  }
}

{
  "top": "prach_detector",
  "files": [
    "build/prach_detector_lp/source/rtl/sync_cell.sv",
    "build/prach_detector_lp/source/rtl/reset_sync.sv",
    "build/prach_detector_lp/source/rtl/clock_gate.sv",
    "build/prach_detector_lp/source/rtl/sram_512x64.sv",
    "build/prach_detector_lp/source/rtl/sample_capture.sv",
    "build/prach_detector_lp/source/rtl/sample_buffer.sv",
    "build/prach_detector_lp/source/rtl/code_generator.sv",
    "build/prach_detector_lp/source/rtl/correlator_lane.sv",
    "build/prach_detector_lp/source/rtl/transform_combine.sv",
    "build/prach_detector_lp/source/rtl/energy_map.sv",
    "build/prach_detector_lp/source/rtl/peak_search.sv",
    "build/prach_detector_lp/source/rtl/cancel_signs.sv",
    "build/prach_detector_lp/source/rtl/cancel_chain.sv",
    "build/prach_detector_lp/source/rtl/cancel_datapath.sv",
    "build/prach_detector_lp/source/rtl/cancel_gains.sv",
    "build/prach_detector_lp/source/rtl/cancellation.sv",
    "build/prach_detector_lp/source/rtl/group_control.sv",
    "build/prach_detector_lp/source/rtl/sequencer.sv",
    "build/prach_detector_lp/source/rtl/ring_shifter.sv",
    "build/prach_detector_lp/source/rtl/register_file.sv",
    "build/prach_detector_lp/source/rtl/register_ring.sv",
    "build/prach_detector_lp/source/rtl/result_port.sv",
    "build/prach_detector_lp/source/rtl/prach_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "prach_detector_tb",
    "files": [
      "build/prach_detector_lp/source/model/prach_model.sv",
      "build/prach_detector_lp/source/tb/ring_driver.sv",
      "build/prach_detector_lp/source/tb/detector_tester.sv",
      "build/prach_detector_lp/source/tb/prach_detector_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ready",
      "+test=overrun",
      "+test=windows",
      "+test=hold",
      "+test=resets",
      "+test=ring",
      "+test=floors",
      "+test=wrap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/prach_detector_lp/source/model/prach_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 25.213, Spreading and modulation (FDD)"
    ]
  }
}

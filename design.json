{
  "top": "prach_detector",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sample_capture.sv",
    "rtl/sample_buffer.sv",
    "rtl/code_generator.sv",
    "rtl/correlator_lane.sv",
    "rtl/transform_combine.sv",
    "rtl/energy_map.sv",
    "rtl/peak_search.sv",
    "rtl/cancel_signs.sv",
    "rtl/cancel_chain.sv",
    "rtl/cancel_datapath.sv",
    "rtl/cancel_gains.sv",
    "rtl/cancellation.sv",
    "rtl/group_control.sv",
    "rtl/sequencer.sv",
    "rtl/ring_shifter.sv",
    "rtl/register_file.sv",
    "rtl/register_ring.sv",
    "rtl/result_port.sv",
    "rtl/prach_detector.sv"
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
      "model/prach_model.sv",
      "tb/ring_driver.sv",
      "tb/detector_tester.sv",
      "tb/prach_detector_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 34,
    "plusargs": [
      "+test=workload",
      "+test=ready",
      "+test=overrun",
      "+test=windows",
      "+test=hold",
      "+test=resets",
      "+test=ring"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.sv",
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
{
  "top": "erinite",
  "files": [
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/clock_gate.v",
    "rtl/clock_controller.v",
    "rtl/ram_1r1w_128x64.v",
    "rtl/round_robin_arbiter.v",
    "rtl/ingress_write.v",
    "rtl/ingress_read.v",
    "rtl/config_registers.v",
    "rtl/address_generator.v",
    "rtl/scatter.v",
    "rtl/tile_tracker.v",
    "rtl/dispatcher.v",
    "rtl/read_crossbar.v",
    "rtl/lane_fetch.v",
    "rtl/lane_pixel.v",
    "rtl/lane_context.v",
    "rtl/lane_statistics.v",
    "rtl/lane_error.v",
    "rtl/lane_update.v",
    "rtl/lane_halving.v",
    "rtl/lane_coder.v",
    "rtl/lane_packer.v",
    "rtl/lane.v",
    "rtl/skid_buffer.v",
    "rtl/merger.v",
    "rtl/erinite.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_in",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_in_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "erinite_tb",
    "files": [
      "tb/erinite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=noise",
      "+test=patterns",
      "+test=config_midstream",
      "+test=scan_pitch",
      "+test=latency",
      "+test=stall",
      "+test=drop",
      "+test=reset_in",
      "+test=reset_core",
      "+test=random_ready",
      "+test=back_to_back"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/erinite_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coded_gpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

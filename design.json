{
  "top": "launceston",
  "files": [
    "rtl/chroma_lane.v",
    "rtl/clock_gate.v",
    "rtl/config_registers.v",
    "rtl/guide_lane.v",
    "rtl/guide_window.v",
    "rtl/input_stage.v",
    "rtl/launceston.v",
    "rtl/line_buffer.v",
    "rtl/output_stage.v",
    "rtl/packet_decoder.v",
    "rtl/phase_detect_pipe.v",
    "rtl/position_counter.v",
    "rtl/sram_256x256.v",
    "rtl/window_register_file.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "launceston_tb",
    "files": [
      "tb/launceston_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=borders",
      "+test=blanking",
      "+test=packets",
      "+test=reset",
      "+test=gaps",
      "+test=random",
      "+test=reset_rows",
      "+test=reset_flush",
      "+test=reset_release",
      "+test=reset_start",
      "+test=white_level"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/launceston_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/launceston_1600_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "launceston",
  "files": [
    "build/eco/rtl/chroma_lane.v",
    "build/eco/rtl/clock_gate.v",
    "build/eco/rtl/config_registers.v",
    "build/eco/rtl/guide_lane.v",
    "build/eco/rtl/guide_window.v",
    "build/eco/rtl/input_stage.v",
    "build/eco/rtl/launceston.v",
    "build/eco/rtl/line_buffer.v",
    "build/eco/rtl/output_stage.v",
    "build/eco/rtl/packet_decoder.v",
    "build/eco/rtl/phase_detect_pipe.v",
    "build/eco/rtl/position_counter.v",
    "build/eco/rtl/sram_256x256.v",
    "build/eco/rtl/window_register_file.v"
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
  "model": "build/eco/model/launceston_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/launceston_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

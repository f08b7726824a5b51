{
  "top": "bullace_acq",
  "files": [
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_sram.sv",
    "rtl/acq_input.sv",
    "rtl/acq_presum.sv",
    "rtl/acq_ring.sv",
    "rtl/acq_code_tree.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_channel.sv",
    "rtl/acq_detect.sv",
    "rtl/acq_control.sv",
    "rtl/acq_config.sv",
    "rtl/acq_result.sv",
    "rtl/acq_cdc.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_ahb.sv",
    "rtl/bullace_acq.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 10.016,
      "target_ns": 10.016
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bullace_acq_tb",
    "files": [
      "tb/bullace_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=long",
      "+test=cases_a",
      "+test=cases_b",
      "+test=resets",
      "+test=bus",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

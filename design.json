{
  "top": "pdr",
  "files": [
    "rtl/pdr_clock_gate.sv",
    "rtl/pdr_reset_sync.sv",
    "rtl/pdr_tag_ram.sv",
    "rtl/pdr_stage_ram.sv",
    "rtl/pdr_log_ram.sv",
    "rtl/pdr_skid.sv",
    "rtl/pdr_bank_arbiter.sv",
    "rtl/pdr_fill_port.sv",
    "rtl/pdr_tracker.sv",
    "rtl/pdr_xbar.sv",
    "rtl/pdr_staging.sv",
    "rtl/pdr_image.sv",
    "rtl/pdr_seq.sv",
    "rtl/pdr_save_port.sv",
    "rtl/pdr_replay.sv",
    "rtl/pdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pdr_tb",
    "files": [
      "tb/pdr_model.sv",
      "tb/pdr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +tags=192",
      "+test=merge +tags=192",
      "+test=patch +tags=192",
      "+test=replay +tags=192",
      "+test=backpressure +tags=192",
      "+test=tap +tags=192",
      "+test=reset +tags=192",
      "+test=restore +tags=192",
      "+test=fills +tags=192",
      "+test=random +seed=1 +tags=192",
      "+test=random +seed=2 +tags=192",
      "+test=random +seed=3 +tags=192"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/pdr_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

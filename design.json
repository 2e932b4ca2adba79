{
  "top": "ddu",
  "files": [
    "rtl/ddu.sv",
    "rtl/ddu_axil.sv",
    "rtl/ddu_batch.sv",
    "rtl/ddu_clock_entry.sv",
    "rtl/ddu_clock_gate.sv",
    "rtl/ddu_drain.sv",
    "rtl/ddu_fill.sv",
    "rtl/ddu_finish.sv",
    "rtl/ddu_multiplier.sv",
    "rtl/ddu_operand_store.sv",
    "rtl/ddu_regs.sv",
    "rtl/ddu_reset_control.sv",
    "rtl/ddu_reset_sync.sv",
    "rtl/ddu_result_store.sv",
    "rtl/ddu_sequencer.sv",
    "rtl/ddu_sram_128x64.sv",
    "rtl/ddu_sram_256x32.sv",
    "rtl/ddu_sram_256x64.sv",
    "rtl/ddu_unpack.sv",
    "rtl/ddu_v5_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddu_tb",
    "files": [
      "tb/ddu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=classes",
      "+test=directed",
      "+test=random +seed=1",
      "+test=resets",
      "+test=reset_edges",
      "+test=phase",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/ddu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_divide",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

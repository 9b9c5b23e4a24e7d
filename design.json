{
  "top": "homer_acq",
  "files": [
    "rtl/acq_axi_regs.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_correlator.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_metric_store.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_refine.sv",
    "rtl/acq_sample_store.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_sram.sv",
    "rtl/homer_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "homer_acq_tb",
    "files": [
      "tb/homer_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=protocol",
      "+test=back_to_back",
      "+test=overwrite",
      "+test=degenerate",
      "+test=gaps",
      "+test=pass_gaps",
      "+test=ties",
      "+test=single",
      "+test=full_count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/homer_acq_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "hypothesis_cycles_over_budget",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

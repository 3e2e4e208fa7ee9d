{
  "top": "posadas_clb",
  "files": [
    "rtl/posadas_clock_gate.sv",
    "rtl/posadas_sync.sv",
    "rtl/posadas_reset_sync.sv",
    "rtl/posadas_bank_ram.sv",
    "rtl/posadas_count_ram.sv",
    "rtl/posadas_atom_in.sv",
    "rtl/posadas_hash.sv",
    "rtl/posadas_count.sv",
    "rtl/posadas_scatter.sv",
    "rtl/posadas_range.sv",
    "rtl/posadas_srf.sv",
    "rtl/posadas_stream.sv",
    "rtl/posadas_match.sv",
    "rtl/posadas_pair_out.sv",
    "rtl/posadas_fr.sv",
    "rtl/posadas_ring.sv",
    "rtl/posadas_clb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "posadas_clb_tb",
    "files": [
      "models/fakeregfile_128x64.v",
      "tb/posadas_clb_model.sv",
      "tb/posadas_clb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=bypass,neighbours",
      "+test=backpressure",
      "+test=config,pending",
      "+test=sizes",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=frame_start,ring",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=core_reset +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/posadas_clb_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/posadas_clb_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

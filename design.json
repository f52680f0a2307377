{
  "top": "aln",
  "files": [
    "rtl/aln_sync.sv",
    "rtl/aln_clock_gate.sv",
    "rtl/aln_lb_ram.sv",
    "rtl/aln_cand_ram.sv",
    "rtl/aln_bin_ram.sv",
    "rtl/aln_cfg_port.sv",
    "rtl/aln_regs.sv",
    "rtl/aln_tile_control.sv",
    "rtl/aln_edge_loader.sv",
    "rtl/aln_result_out.sv",
    "rtl/aln_subpixel.sv",
    "rtl/aln_lane.sv",
    "rtl/aln_extractor.sv",
    "rtl/aln_compactor.sv",
    "rtl/aln_edge_compare.sv",
    "rtl/aln_pair_unit.sv",
    "rtl/aln_refit.sv",
    "rtl/aln_solver.sv",
    "rtl/aln_match_refit.sv",
    "rtl/aln.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aln_tb",
    "files": [
      "tb/aln_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=random +valid_pct=70 +ready_pct=60 +seed=1 +cfg_ppm=310",
      "+case=r1 +cfg_ppm=-270",
      "+case=r2,restart +cfg_ppm=450",
      "+case=r3 +cfg_ppm=-380",
      "+case=r4 +cfg_ppm=220",
      "+case=r9 +cfg_ppm=-460",
      "+case=reset +cfg_ppm=340",
      "+case=corner +cfg_ppm=-290",
      "+case=sq20,sq60,burst,dense,stop,flush +cfg_ppm=410",
      "+case=b2b +valid_pct=70 +ready_pct=60 +seed=2 +cfg_ppm=-350",
      "+test=port_reset +events +cfg_ppm=280"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aln_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/aln_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

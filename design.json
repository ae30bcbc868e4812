{
  "top": "bft",
  "files": [
    "rtl/bft_cap.sv",
    "rtl/bft_clock_gate.sv",
    "rtl/bft_corr.sv",
    "rtl/bft_corr_chain.sv",
    "rtl/bft_corr_lane.sv",
    "rtl/bft_ctrl.sv",
    "rtl/bft_fifo.sv",
    "rtl/bft_hstore.sv",
    "rtl/bft_ram_128x64.sv",
    "rtl/bft_ram_256x64.sv",
    "rtl/bft_regfile_64x64.sv",
    "rtl/bft_regs.sv",
    "rtl/bft_reset_sync.sv",
    "rtl/bft_result.sv",
    "rtl/bft_sort.sv",
    "rtl/bft_svd.sv",
    "rtl/bft_svd_angle.sv",
    "rtl/bft_svd_apply.sv",
    "rtl/bft_svd_mult.sv",
    "rtl/bft_svd_preload.sv",
    "rtl/bft_svd_seed.sv",
    "rtl/bft_svd_seq.sv",
    "rtl/bft_svd_square.sv",
    "rtl/bft_svd_store.sv",
    "rtl/bft_svd_sums.sv",
    "rtl/bft_sync.sv",
    "rtl/bft_tapsel.sv",
    "rtl/bft_vstore.sv",
    "rtl/bft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_sample",
      "period_ns": 2.272,
      "target_ns": 2.272
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sample_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bft_tb",
    "files": [
      "tb/bft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_sample +seed=5",
      "+test=reset_reg +seed=6",
      "+test=reset_all +seed=7",
      "+test=reset_all +seed=8 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=sweep_register +seed=9",
      "+test=sweep_fifo +seed=10",
      "+test=skew +seed=11",
      "+test=fields +seed=12",
      "+test=corner +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bft_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "block/bft/block.mk",
    "sdc": [
      "constraints/bft_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_refine_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
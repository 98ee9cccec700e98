{
  "top": "ercolano",
  "files": [
    "rtl/cax_sync.sv",
    "rtl/cax_reset_sync.sv",
    "rtl/cax_clock_gate.sv",
    "rtl/cax_sram_1p.sv",
    "rtl/cax_sram_1r1w.sv",
    "rtl/cax_chain.sv",
    "rtl/cax_walker.sv",
    "rtl/cax_context.sv",
    "rtl/cax_lookup.sv",
    "rtl/cax_lane.sv",
    "rtl/cax_emitter.sv",
    "rtl/cax_cdc.sv",
    "rtl/cax_ahb.sv",
    "rtl/ercolano.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ercolano_tb",
    "files": ["tb/ercolano_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall +case=workload+counts+window+reload+cells +seed=1",
      "+test=stall +case=r3+r2+load_traffic+chain+lru +seed=2",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=chain",
      "+test=cache",
      "+test=held",
      "+test=load_traffic",
      "+test=cases +case=counts+cells+window+dose",
      "+test=reload",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cax_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/ercolano.sdc"]},
  "goal": {"figure": "bench_hit_shots_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

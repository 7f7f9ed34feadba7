{
  "top": "suhail_mmu",
  "files": [
    "rtl/mmu_infra_pkg.sv",
    "rtl/mmu_walker_pkg.sv",
    "rtl/mmu_pkg.sv",
    "rtl/tmr_vote.sv",
    "rtl/mmu_sync.sv",
    "rtl/mmu_clock_gate.sv",
    "rtl/mmu_sram.sv",
    "rtl/mmu_held_word.sv",
    "rtl/mmu_resets.sv",
    "rtl/mmu_apb_bridge.sv",
    "rtl/mmu_regfile.sv",
    "rtl/mmu_regblock.sv",
    "rtl/mmu_walk_cache.sv",
    "rtl/mmu_walker.sv",
    "rtl/mmu_arbiter.sv",
    "rtl/mmu_resp_buffer.sv",
    "rtl/mmu_pmq.sv",
    "rtl/mmu_lookup.sv",
    "rtl/mmu_init.sv",
    "rtl/mmu_inval.sv",
    "rtl/mmu_scrubber.sv",
    "rtl/mmu_engine.sv",
    "rtl/mmu_copy.sv",
    "rtl/mmu_refill.sv",
    "rtl/suhail_mmu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "suhail_mmu_tb",
    "files": ["tb/mmu_reference.sv", "tb/suhail_mmu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=eviction",
      "+test=shared_miss",
      "+test=faults",
      "+test=inval_walk",
      "+test=megapage",
      "+test=first_miss",
      "+test=registers",
          "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mmu_reference.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": {"figure": "bench_lookups_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Fault tolerance on the rho-VEX processor, sections 4.3, 4.5.1 and 4.6.1"]}
}

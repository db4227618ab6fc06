{
  "top": "kirkoswald_mmu",
  "files": [
    "build/eco2/src/rtl/kirkoswald_mmu.v",
    "build/eco2/src/rtl/kmmu_cfg_regs.v",
    "build/eco2/src/rtl/kmmu_clock_gate.v",
    "build/eco2/src/rtl/kmmu_group_select.v",
    "build/eco2/src/rtl/kmmu_hgc.v",
    "build/eco2/src/rtl/kmmu_host_hash.v",
    "build/eco2/src/rtl/kmmu_invalidate.v",
    "build/eco2/src/rtl/kmmu_l2_port.v",
    "build/eco2/src/rtl/kmmu_lookup.v",
    "build/eco2/src/rtl/kmmu_mbist.v",
    "build/eco2/src/rtl/kmmu_pwc.v",
    "build/eco2/src/rtl/kmmu_reset_sync.v",
    "build/eco2/src/rtl/kmmu_scheduler.v",
    "build/eco2/src/rtl/kmmu_sram_256x128.v",
    "build/eco2/src/rtl/kmmu_sram_256x34.v",
    "build/eco2/src/rtl/kmmu_sram_256x64.v",
    "build/eco2/src/rtl/kmmu_sync_bit.v",
    "build/eco2/src/rtl/kmmu_valid_array.v",
    "build/eco2/src/rtl/kmmu_walk_table.v",
    "build/eco2/src/rtl/kmmu_way_compare.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "kmmu_tb",
    "files": [
      "tb/macros/fakeram_256x128.v",
      "tb/macros/fakeram_256x64.v",
      "tb/macros/fakeram7_256x34.v",
      "build/eco2/src/tb/kmmu_ref_model.sv",
      "build/eco2/src/tb/kmmu_l2_model.sv",
      "build/eco2/src/tb/kmmu_reg_driver.sv",
      "build/eco2/src/tb/kmmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=latency",
      "+test=mbist",
      "+test=invalidate",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=resets",
      "+test=regs +macro_fault=hgc_tag",
      "+test=random +seed=1",
      "+test=counterexamples",
      "+test=sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/tb/kmmu_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc",
      "flow/sdc/common.sdc",
      "flow/sdc/ports_functional.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

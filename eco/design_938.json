{
  "top": "euonymus_ftl",
  "files": [
    "build/euonymus_ftl_938/src/rtl/ftl_pkg.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_sync.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_reset_sync.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_clock_gate.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_sram_256x128.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_sram_256x32.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_sram_2048x39.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_csr.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_csr_cdc.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_ingress.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_zone_desc.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_dispatch.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_hazard.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_miss_table.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_map_cache.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_zone_map.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_alloc.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_reloc.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_axi.sv",
    "build/euonymus_ftl_938/src/rtl/ftl_egress.sv",
    "build/euonymus_ftl_938/src/rtl/euonymus_ftl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "euonymus_ftl_tb",
    "files": [
      "build/euonymus_ftl_938/src/tb/ftl_ref_model.sv",
      "build/euonymus_ftl_938/src/tb/ftl_bench_pkg.sv",
      "build/euonymus_ftl_938/src/tb/ftl_axi_dram.sv",
      "build/euonymus_ftl_938/src/tb/ftl_be_sink.sv",
      "build/euonymus_ftl_938/src/tb/ftl_csr_master.sv",
      "build/euonymus_ftl_938/src/tb/ftl_fe_driver.sv",
      "build/euonymus_ftl_938/src/tb/euonymus_ftl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=cache +seed=2",
      "+test=miss_table +seed=3",
      "+test=reloc +seed=4",
      "+test=zone +seed=5",
      "+test=reset +resets=core +seed=6 +stray_percent=3",
      "+test=reset +resets=reg +seed=7",
      "+test=reset +resets=both +seed=8",
      "+test=flush +seed=9",
      "+test=faults +seed=10 +stray_rid=24 +desc_upset_word=1500 +desc_upset_bit=23 +desc_upset_write=2 +dup_rid=5 +dup_bid=16",
      "+test=strays +seed=11 +stray_percent=5",
      "+test=handshakes +seed=12 +dram_write_both=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/euonymus_ftl_938/src/tb/ftl_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_938.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

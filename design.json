{
  "top": "avs_fmc",
  "files": [
    "rtl/fmc_sram_512x64.sv",
    "rtl/fmc_sram_256x48.sv",
    "rtl/fmc_sram_64x64.sv",
    "rtl/fmc_clock_gate.sv",
    "rtl/fmc_sync.sv",
    "rtl/fmc_reset_sync.sv",
    "rtl/fmc_async_fifo.sv",
    "rtl/fmc_ahb_regs.sv",
    "rtl/fmc_desc_regs.sv",
    "rtl/fmc_cmd_in.sv",
    "rtl/fmc_div_serial.sv",
    "rtl/fmc_list_build.sv",
    "rtl/fmc_vector.sv",
    "rtl/fmc_fetch_plan.sv",
    "rtl/fmc_cache_probe.sv",
    "rtl/fmc_cache_miss.sv",
    "rtl/fmc_cache_read.sv",
    "rtl/fmc_align.sv",
    "rtl/fmc_interp_lane.sv",
    "rtl/fmc_interp.sv",
    "rtl/fmc_avg.sv",
    "rtl/avs_fmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "avs_fmc_tb",
    "files": [
      "tb/fmc_tb_axi_mem.sv",
      "tb/fmc_tb_ahb_master.sv",
      "tb/avs_fmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hit",
      "+test=stress",
      "+test=edges",
      "+test=alias",
      "+test=errors",
      "+test=order",
      "+test=sets",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=stray",
      "+test=order +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fmc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

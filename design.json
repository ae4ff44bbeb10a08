{
  "top": "yreka_sfr",
  "files": [
    "rtl/sfr_sync.v",
    "rtl/sfr_rst_sync.v",
    "rtl/sfr_clkmux.v",
    "rtl/sfr_clkgate.v",
    "rtl/sfr_scanmux.v",
    "rtl/sfr_sram_1024x32.v",
    "rtl/sfr_sram_1024x16.v",
    "rtl/sfr_sram_256x16.v",
    "rtl/sfr_clkrst.v",
    "rtl/sfr_spi.v",
    "rtl/sfr_regs.v",
    "rtl/sfr_health.v",
    "rtl/sfr_mbist.v",
    "rtl/sfr_secded_encode.v",
    "rtl/sfr_secded_check.v",
    "rtl/sfr_secded_correct.v",
    "rtl/sfr_rx_fifo.v",
    "rtl/sfr_quarantine.v",
    "rtl/sfr_policer.v",
    "rtl/sfr_bank.v",
    "rtl/sfr_buffer.v",
    "rtl/sfr_queue.v",
    "rtl/sfr_route.v",
    "rtl/sfr_port_rx.v",
    "rtl/sfr_port_tx.v",
    "rtl/sfr_core.v",
    "rtl/yreka_sfr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core_i",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck_i",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n_i",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "yreka_sfr_tb",
    "files": [
      "tb/yreka_sfr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,odd_length",
      "+test=routing,ecc",
      "+test=mixed",
      "+test=policer",
      "+test=link",
      "+test=spi",
      "+test=reset",
      "+test=bist",
      "+test=scan_pulse,quarantine_status",
      "+test=drop_credit,runt_route,bist_drops",
      "+test=spi_reset_frame,scrub_bist,table_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sfr_ref.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "pherkad_jxr",
  "files": [
    "rtl/jxr_sync.sv",
    "rtl/jxr_icg.sv",
    "rtl/jxr_rst.sv",
    "rtl/jxr_afifo.sv",
    "rtl/jxr_hrx.sv",
    "rtl/jxr_ctx.sv",
    "rtl/jxr_ring.sv",
    "rtl/jxr_ccv.sv",
    "rtl/jxr_pct_dc.sv",
    "rtl/jxr_pct_step.sv",
    "rtl/jxr_pct.sv",
    "rtl/jxr_pass1.sv",
    "rtl/jxr_sram512x64.sv",
    "rtl/jxr_sram64x64.sv",
    "rtl/jxr_cbuf.sv",
    "rtl/jxr_qmap.sv",
    "rtl/jxr_rc.sv",
    "rtl/jxr_quant.sv",
    "rtl/jxr_ascan.sv",
    "rtl/jxr_vlc.sv",
    "rtl/jxr_pack.sv",
    "rtl/jxr_mbist.sv",
    "rtl/jxr_tac.sv",
    "rtl/jxr_core.sv",
    "rtl/pherkad_jxr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hst_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hst_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pherkad_jxr_tb",
    "files": [
      "tb/pherkad_jxr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1",
      "+test=hstrst +seed=2",
      "+test=resets_random +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=credits +seed=4",
      "+test=ring +seed=5",
      "+test=r5r6",
      "+test=bist",
      "+test=bist_fault +sram_fault=64x64,37,45,1",
      "+test=scan_func +seed=6"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/jxr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
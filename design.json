{
  "top": "boonville_shp",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/handshake_tx.sv",
    "rtl/handshake_rx.sv",
    "rtl/config_regs.sv",
    "rtl/config_core.sv",
    "rtl/ring_node.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/tile_loader.sv",
    "rtl/sad_column.sv",
    "rtl/min_tree.sv",
    "rtl/block_matcher.sv",
    "rtl/gain_unit.sv",
    "rtl/sharpener.sv",
    "rtl/output_packer.sv",
    "rtl/boonville_shp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "jtag_tck",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "boonville_tb",
    "files": [
      "tb/boonville_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=gaps",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_tap",
      "+test=ring_config",
      "+test=corners",
      "+test=two_frames",
      "+test=bist",
      "+test=bist_short +dout_short=u_mem_luma_h0_r1:and,u_mem_chroma_h1_0:and1,u_mem_gain_h1:or,u_mem_win_h1_b2:or0,u_mem_chroma_h0_1:or1,u_mem_gain_h0:and0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/boonville_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": 2048
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
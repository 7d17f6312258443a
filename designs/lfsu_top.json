{
  "top": "lfsu_top",
  "files": [
    "rtl/lfsu_clkgate.v",
    "rtl/lfsu_sync.v",
    "rtl/lfsu_rst_sync.v",
    "rtl/lfsu_bank_ram.v",
    "rtl/lfsu_map_ram.v",
    "rtl/lfsu_wrctl.v",
    "rtl/lfsu_mapsched.v",
    "rtl/lfsu_rowinterp.v",
    "rtl/lfsu_coord.v",
    "rtl/lfsu_gather.v",
    "rtl/lfsu_bilerp.v",
    "rtl/lfsu_pctl.v",
    "rtl/lfsu_part.v",
    "rtl/lfsu_sensor_in.v",
    "rtl/lfsu_black.v",
    "rtl/lfsu_bcast.v",
    "rtl/lfsu_rowseq.v",
    "rtl/lfsu_align.v",
    "rtl/lfsu_apb.v",
    "rtl/lfsu_regs.v",
    "rtl/lfsu_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/spec.rst",
  "model": "model/lfsu_model_pkg.sv",
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lfsu_tb",
    "files": [
      "model/lfsu_model_pkg.sv",
      "tb/lfsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=maps +seed=1",
      "+test=stalls +seed=2",
      "+test=longstall",
      "+test=page",
      "+test=preset",
      "+test=rst",
      "+test=errors",
      "+test=burst",
      "+test=sof_many",
      "+test=cut_overwrite:cut_next:cut_lost:cut_void:cut_void_stall:cut_window:cut_disabled",
      "+test=allowance:rstread +stall_frames=1 +rstread_phases=5"
    ]
  },
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "lfsu_part"
  ],
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/constraints/func.sdc"
    ]
  }
}
{
  "top": "swa_top",
  "files": [
    "rtl/ihp/swa_sync.sv",
    "rtl/ihp/swa_clkgate.sv",
    "rtl/ihp/swa_mem_1024x64.sv",
    "rtl/ihp/swa_mem_512x64.sv",
    "rtl/ihp/swa_mem_256x64.sv",
    "rtl/swa_cap.sv",
    "rtl/swa_cdc_fifo.sv",
    "rtl/swa_packer.sv",
    "rtl/swa_segment.sv",
    "rtl/swa_crc32.sv",
    "rtl/swa_blkbuf.sv",
    "rtl/swa_retbuf.sv",
    "rtl/swa_stream.sv",
    "rtl/swa_clkctl.sv",
    "rtl/swa_ahb.sv",
    "rtl/swa_cmd.sv",
    "rtl/swa_cpl.sv",
    "rtl/swa_index.sv",
    "rtl/swa_router.sv",
    "rtl/swa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 9.7, "target_ns": 9.7},
    {"port": "clk_cam0", "period_ns": 13.468, "target_ns": 13.468},
    {"port": "clk_cam1", "period_ns": 13.468, "target_ns": 13.468},
    {"port": "clk_cam2", "period_ns": 13.468, "target_ns": 13.468},
    {"port": "clk_cam3", "period_ns": 13.468, "target_ns": 13.468}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cam0_n", "active": "low", "sync": false},
    {"port": "rst_cam1_n", "active": "low", "sync": false},
    {"port": "rst_cam2_n", "active": "low", "sync": false},
    {"port": "rst_cam3_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "swa_tb",
    "timescale": "1ns/1ps",
    "files": [
      "model/swa_model.sv",
      "tb/swa_tb_env.sv",
      "tb/swa_tb_ahb.sv",
      "tb/swa_tb_camera.sv",
      "tb/swa_tb_ssd.sv",
      "tb/swa_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=sustained",
      "+test=fetch",
      "+test=short_frames",
      "+test=cam_reset",
      "+test=core_reset",
      "+test=wrap",
      "+test=errors",
      "+test=contention",
      "+test=overflow",
      "+test=pause",
      "+test=release",
      "+test=late_word"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/swa_model.sv",
  "macros": ["swa_stream", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/swa_top/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

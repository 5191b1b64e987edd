{
  "top": "swa_stream",
  "files": [
    "rtl/ihp/swa_sync.sv",
    "rtl/ihp/swa_clkgate.sv",
    "rtl/ihp/swa_mem_1024x64.sv",
    "rtl/swa_cap.sv",
    "rtl/swa_cdc_fifo.sv",
    "rtl/swa_packer.sv",
    "rtl/swa_segment.sv",
    "rtl/swa_crc32.sv",
    "rtl/swa_blkbuf.sv",
    "rtl/swa_retbuf.sv",
    "rtl/swa_stream.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 9.7, "target_ns": 9.7},
    {"port": "clk_cam", "period_ns": 13.468, "target_ns": 13.468}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cam_n", "active": "low", "sync": false}],
  "bench": {
    "top": "swa_stream_tb",
    "timescale": "1ns/1ps",
    "files": [
      "model/swa_model.sv",
      "tests/swa_stream_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=sustained",
      "+test=read_port",
      "+test=reads",
      "+test=short_frames",
      "+test=cam_reset",
      "+test=cam_reset_read",
      "+test=core_reset",
      "+test=ring",
      "+test=overflow",
      "+test=release",
      "+test=flush",
      "+test=cam_reset_window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/swa_model.sv",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/swa_stream/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "ctx_top",
  "files": [
    "rtl/ctx_pkg.sv",
    "rtl/ctx_sync_bit.sv",
    "rtl/ctx_reset_sync.sv",
    "rtl/ctx_domain_reset.sv",
    "rtl/ctx_clock_gate.sv",
    "rtl/ctx_lane_rx.sv",
    "rtl/ctx_vlane.sv",
    "rtl/ctx_lane_align.sv",
    "rtl/ctx_regfile_128x64.sv",
    "rtl/ctx_deskew_write.sv",
    "rtl/ctx_deskew_fetch.sv",
    "rtl/ctx_deskew_control.sv",
    "rtl/ctx_deskew_time.sv",
    "rtl/ctx_deskew_output.sv",
    "rtl/ctx_descrambler.sv",
    "rtl/ctx_deskew.sv",
    "rtl/ctx_crc32_128.sv",
    "rtl/ctx_ones_add.sv",
    "rtl/ctx_frame_track.sv",
    "rtl/ctx_ptp_parse.sv",
    "rtl/ctx_ptp_edit.sv",
    "rtl/ctx_fcs_check.sv",
    "rtl/ctx_write_queue.sv",
    "rtl/ctx_parse.sv",
    "rtl/ctx_sram_256x128.sv",
    "rtl/ctx_sram_256x32.sv",
    "rtl/ctx_staging.sv",
    "rtl/ctx_fcs_regen.sv",
    "rtl/ctx_transcoder.sv",
    "rtl/ctx_line_scrambler.sv",
    "rtl/ctx_line_out.sv",
    "rtl/ctx_passthru.sv",
    "rtl/ctx_mgmt_port.sv",
    "rtl/ctx_regs.sv",
    "rtl/ctx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.5513,
      "target_ns": 1.5513
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.5513,
      "target_ns": 1.5513
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.5513,
      "target_ns": 1.5513
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.5513,
      "target_ns": 1.5513
    },
    {
      "port": "mgmt_clk",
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
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctx_tb",
    "files": [
      "tb/ctx_tb_pkg.sv",
      "tb/ctx_tb_serdes.sv",
      "tb/ctx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ptp +seed=2",
      "+test=fcs +seed=3",
      "+test=skew +ppm=100 +seed=4 +skew_ns=180",
      "+test=skew +ppm=-100 +seed=5 +skew_ns=180",
      "+test=skew +ppm=0 +seed=6 +skew_ns=180",
      "+test=resets +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=overflow +seed=9",
      "+test=regs +seed=10",
      "+test=lanefaults +seed=11 +ppm=-100 +am_period=65",
      "+test=fields +seed=12 +ppm=0 +am_period=80"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ctx_tb_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE 802.3, clauses 82 and 91",
      "IEEE 1588",
      "RFC 1624"
    ]
  }
}

{
  "top": "frx",
  "files": [
    "rtl/frx_sync.sv",
    "rtl/frx_reset_sync.sv",
    "rtl/frx_clock_gate.sv",
    "rtl/frx_clock_mux.sv",
    "rtl/frx_deskew_ram.sv",
    "rtl/frx_hold_ram.sv",
    "rtl/frx_lane_in.sv",
    "rtl/frx_lane_write.sv",
    "rtl/frx_deskew_read.sv",
    "rtl/frx_crc48.sv",
    "rtl/frx_fec_syndrome.sv",
    "rtl/frx_fec_correct.sv",
    "rtl/frx_verdict.sv",
    "rtl/frx_hold_buffer.sv",
    "rtl/frx_out.sv",
    "rtl/frx_counters.sv",
    "rtl/frx_apb.sv",
    "rtl/frx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_pclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frx_tb",
    "files": [
      "tb/frx_tb_pkg.sv",
      "tb/frx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=gaps",
      "+test=kills",
      "+test=replay",
      "+test=align",
      "+test=resets",
      "+test=ppm",
      "+test=apb",
      "+test=recover",
      "+test=skp_payload",
      "+test=mixed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/frx_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/frx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbyte_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "tpp",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_buffer.sv",
    "rtl/lane_reader.sv",
    "rtl/deskew.sv",
    "rtl/cal_ram.sv",
    "rtl/calib_lut.sv",
    "rtl/tower_adder.sv",
    "rtl/tp_ram.sv",
    "rtl/transpose.sv",
    "rtl/stream_out.sv",
    "rtl/ahb_slave.sv",
    "rtl/reg_bridge.sv",
    "rtl/tpp_regs.sv",
    "rtl/tpp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.3167, "target_ns": 8.3167},
    {"port": "rx_clk0", "period_ns": 6.23753, "target_ns": 6.23753},
    {"port": "rx_clk1", "period_ns": 6.23753, "target_ns": 6.23753},
    {"port": "rx_clk2", "period_ns": 6.23753, "target_ns": 6.23753},
    {"port": "rx_clk3", "period_ns": 6.23753, "target_ns": 6.23753},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_rx0_n", "active": "low", "sync": false},
    {"port": "rst_rx1_n", "active": "low", "sync": false},
    {"port": "rst_rx2_n", "active": "low", "sync": false},
    {"port": "rst_rx3_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tpp_tb",
    "files": ["model/tpp_model.sv", "tb/tpp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=errors",
      "+test=bx_zero",
      "+test=window",
      "+test=overflow",
      "+test=streams",
      "+test=wrap",
      "+test=reset_host +verilator+rand+reset+2",
      "+test=reset_core +verilator+rand+reset+2",
      "+test=reset_lane",
      "+test=reset_all +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tpp_model.sv",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tpp_func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

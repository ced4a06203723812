{
  "top": "row_encoder",
  "files": [
    "rtl/row_encoder_pkg.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sram_1p_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/ingest.sv",
    "rtl/staging.sv",
    "rtl/fetch.sv",
    "rtl/length.sv",
    "rtl/dispatch.sv",
    "rtl/format_lane.sv",
    "rtl/packer.sv",
    "rtl/packet.sv",
    "rtl/ahb_regs.sv",
    "rtl/config_sync.sv",
    "rtl/status_sync.sv",
    "rtl/row_encoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "tb_row_encoder",
    "files": ["model/row_encoder_model.sv", "tb/tb_row_encoder.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=string_rows,short_strings,medium_strings,long_strings,string_fetch +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=5",
      "+test=narrow +seed=1",
      "+test=values,small +seed=1",
      "+test=errors,string_starts,string_ring,string_release,string_reuse +seed=1",
      "+test=registers +seed=1",
      "+test=core_reset +seed=1 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=hclk_reset +seed=2 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_gap +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/row_encoder_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "pvd",
  "files": [
    "rtl/pvd_sync.sv",
    "rtl/pvd_reset_sync.sv",
    "rtl/pvd_clock_mux.sv",
    "rtl/pvd_clock_gate.sv",
    "rtl/pvd_sram_256x32.sv",
    "rtl/pvd_sram_512x32.sv",
    "rtl/pvd_lane_rx.sv",
    "rtl/pvd_elastic_buffer.sv",
    "rtl/pvd_deskew.sv",
    "rtl/pvd_stream_fifo.sv",
    "rtl/pvd_token_decoder.sv",
    "rtl/pvd_loop_engine.sv",
    "rtl/pvd_vector_cache.sv",
    "rtl/pvd_waveform_table.sv",
    "rtl/pvd_format_expander.sv",
    "rtl/pvd_run_control.sv",
    "rtl/pvd_apb_regs.sv",
    "rtl/pvd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "lane_clk0", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "lane_clk1", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "lane_clk2", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "lane_clk3", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false},
    {"port": "lane_rst_n0", "active": "low", "sync": false},
    {"port": "lane_rst_n1", "active": "low", "sync": false},
    {"port": "lane_rst_n2", "active": "low", "sync": false},
    {"port": "lane_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pvd_tb",
    "files": ["tb/pvd_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=loops",
      "+test=body_errors",
      "+test=resets",
      "+test=reset_phase",
      "+test=errors",
      "+test=long",
      "+test=apb",
      "+test=symbols",
      "+test=literal_runs",
      "+test=pacing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pvd_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_mvectors_per_s", "claimed": 80.0},
  "lineage": {"kind": "own", "documents": []}
}

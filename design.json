{
  "top": "acr",
  "files": [
    "rtl/acr_sram_512x64.sv",
    "rtl/acr_sram_512x32.sv",
    "rtl/acr_clock_gate.sv",
    "rtl/acr_tie.sv",
    "rtl/acr_sync.sv",
    "rtl/acr_reset_sync.sv",
    "rtl/acr_sample_ingest.sv",
    "rtl/acr_ring.sv",
    "rtl/acr_aiding_rx.sv",
    "rtl/acr_carrier_nco.sv",
    "rtl/acr_carrier_mixer.sv",
    "rtl/acr_code_nco.sv",
    "rtl/acr_code_gen.sv",
    "rtl/acr_lag_crossbar.sv",
    "rtl/acr_code_mixer.sv",
    "rtl/acr_tap_accumulator.sv",
    "rtl/acr_context.sv",
    "rtl/acr_sequencer.sv",
    "rtl/acr_xprod.sv",
    "rtl/acr_cordic.sv",
    "rtl/acr_search.sv",
    "rtl/acr_top8.sv",
    "rtl/acr_results_tx.sv",
    "rtl/acr_ring_port.sv",
    "rtl/acr_regs.sv",
    "rtl/acr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "clk_smp", "period_ns": 52.08, "target_ns": 52.08},
    {"port": "clk_ring", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_smp_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "acr_tb",
    "files": ["tb/acr_tb_pkg.sv", "tb/acr_tb_ring.sv", "tb/acr_tb_aiding.sv", "tb/acr_tb_results.sv", "tb/acr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+case=workload", "+case=full_scale", "+case=backpressure", "+case=reset_smp", "+case=reset_core",
                 "+case=reset_ring", "+case=short_segment", "+case=aiding", "+case=search", "+case=registers",
                 "+case=requests_meet"]
  },
  "spec": "doc/specification.rst",
  "model": "model/acr_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc", "constraints/acr.sdc"]},
  "goal": {"figure": "bench_segment_cycles", "claimed": 38400},
  "lineage": {"kind": "own", "documents": []}
}

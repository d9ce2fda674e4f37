{
  "top": "edi_top",
  "files": [
    "build/eco/src/rtl/edi_clock_gate.sv",
    "build/eco/src/rtl/edi_sync.sv",
    "build/eco/src/rtl/edi_reset_sync.sv",
    "build/eco/src/rtl/edi_cfg.sv",
    "build/eco/src/rtl/edi_cfg_cdc.sv",
    "build/eco/src/rtl/edi_span_seq.sv",
    "build/eco/src/rtl/edi_column_buffer.sv",
    "build/eco/src/rtl/edi_distributor.sv",
    "build/eco/src/rtl/edi_credit_return.sv",
    "build/eco/src/rtl/edi_collector.sv",
    "build/eco/src/rtl/edi_bus_check.sv",
    "build/eco/src/rtl/edi_tile_chain.sv",
    "build/eco/src/rtl/edi_tile_bank.sv",
    "build/eco/src/rtl/edi_tile_capture.sv",
    "build/eco/src/rtl/edi_gradient.sv",
    "build/eco/src/rtl/edi_weights.sv",
    "build/eco/src/rtl/edi_filter.sv",
    "build/eco/src/rtl/edi_tile.sv",
    "build/eco/src/rtl/edi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "edi_top_tb",
    "files": ["build/eco/src/tb/edi_reference_pkg.sv", "build/eco/src/tb/edi_top_tb.sv"],
    "inc": [],
    "data": ["build/eco/cases"],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stream +case=random_a,flat_d0,plain_mixed +span_gaps +texel_gaps +slots=16 +credit_delay=8 +seed=1",
      "+test=stream +case=random_b,random_c,graded_edges,diagonal_exact,reciprocal_sweep +span_gaps +texel_gaps +slots=9 +credit_delay=3 +seed=2",
      "+test=stream +case=borders,borders_1x1,borders_2x3,borders_5x1,flat_d1_s1 +texel_gaps +seed=3",
      "+test=stream +case=step_limits_one,step_limits_min,step_limits_mixed,flat_back_to_back,plain_bank_bit12 +span_gaps +seed=4",
      "+test=stream +case=bands_two_thirds,strong_edges,flat_d1 +span_gaps +texel_gaps +slots=4 +credit_delay=2 +seed=5",
      "+test=registers +case=saturate_zero,saturate_over,saturate_ones,saturate_wide",
      "+test=credits +case=short_spans_0p50,short_spans_0p75,short_spans_0p90,workload +slots=8 +credit_delay=6 +seed=6",
      "+test=core_reset +case=strong_edges,plain_mixed +seed=7 +scan_mode",
      "+test=core_reset +case=random_a,plain_mixed +span_gaps +texel_gaps +slots=6 +credit_delay=4 +seed=8",
      "+test=cfg_reset +case=bands_two_thirds,plain_mixed +seed=9",
      "+test=both_resets +case=strong_edges_t8191 +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/edi_model.py",
  "macros": ["edi_tile"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/edi_top_func.sdc"]},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

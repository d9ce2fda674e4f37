{
  "top": "edi_tile",
  "files": [
    "rtl/edi_clock_gate.sv",
    "rtl/edi_bus_check.sv",
    "rtl/edi_tile_chain.sv",
    "rtl/edi_tile_bank.sv",
    "rtl/edi_tile_capture.sv",
    "rtl/edi_gradient.sv",
    "rtl/edi_weights.sv",
    "rtl/edi_filter.sv",
    "rtl/edi_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8333, "target_ns": 0.8333}
  ],
  "reset": {"port": "rst_in_n", "active": "low", "sync": true},
  "bench": {
    "top": "edi_tile_tb",
    "files": ["tb/edi_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 1,
    "plusargs": [
      "+case=workload +row=0",
      "+case=step_limits_one,flat_d0 +row=0",
      "+case=step_limits_mixed,saturate_over,flat_back_to_back +row=15",
      "+case=bands_two_thirds +row=1",
      "+case=bands_two_thirds,reciprocal_sweep +row=9 +gaps +seed=2",
      "+case=random_a,flat_d1 +row=4 +gaps +seed=3",
      "+case=random_b,graded_edges +row=11 +gaps +seed=4",
      "+case=random_c,step_limits_min,reciprocal_sweep +row=14 +gaps +seed=5",
      "+case=borders,borders_1x1,borders_2x3,borders_5x1,flat_d1_s1 +row=0 +scan_mode",
      "+case=borders,borders_5x1 +row=15 +gaps +seed=6",
      "+case=short_spans_0p50,short_spans_0p75,short_spans_0p90 +row=7 +gaps +seed=7",
      "+case=strong_edges,strong_edges_t8191,saturate_zero,saturate_ones,saturate_wide,diagonal_exact +row=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/edi_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/edi_tile_func.sdc"]},
  "goal": {"figure": "bench_tile_latency_clocks", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

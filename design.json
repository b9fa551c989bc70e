{
  "top": "kirriemuir_ec",
  "files": [
    "rtl/kirriemuir_ec_sync.v",
    "rtl/kirriemuir_ec_reset_sync.v",
    "rtl/kirriemuir_ec_clock_gate.v",
    "rtl/kirriemuir_ec_sram.v",
    "rtl/kirriemuir_ec_recip.v",
    "rtl/kirriemuir_ec_cmul.v",
    "rtl/kirriemuir_ec_scaler.v",
    "rtl/kirriemuir_ec_power.v",
    "rtl/kirriemuir_ec_rf.v",
    "rtl/kirriemuir_ec_lattice.v",
    "rtl/kirriemuir_ec_input.v",
    "rtl/kirriemuir_ec_lane.v",
    "rtl/kirriemuir_ec_combine.v",
    "rtl/kirriemuir_ec_ring_node.v",
    "rtl/kirriemuir_ec_ring_core.v",
    "rtl/kirriemuir_ec_ring.v",
    "rtl/kirriemuir_ec_ctrl.v",
    "rtl/kirriemuir_ec_bist.v",
    "rtl/kirriemuir_ec.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "kirriemuir_ec_tb", "files": ["tb/kirriemuir_ec_tb.sv"], "inc": [],
            "data": ["tests/cases"], "seconds": 2,
            "plusargs": ["+test=workload", "+test=converge", "+test=jitter",
                         "+test=core_reset", "+test=ring_reset", "+test=bist",
                         "+test=floor", "+test=rules", "+test=config",
                         "+test=stress", "+test=stress_2", "+test=counters"]},
  "spec": "doc/specification.rst",
  "model": "model/kirriemuir_ec.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/kirriemuir_ec.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": 27},
  "lineage": {"kind": "own", "documents": []}
}

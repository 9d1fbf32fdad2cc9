{
  "top": "nhr",
  "files": [
    "rtl/nhr_pkg.sv",
    "rtl/nhr_secded_pkg.sv",
    "rtl/nhr_adjacency_level.sv",
    "rtl/nhr_admission.sv",
    "rtl/nhr_bist.sv",
    "rtl/nhr_clock_gate.sv",
    "rtl/nhr_clock_mux.sv",
    "rtl/nhr_commit_engine.sv",
    "rtl/nhr_core.sv",
    "rtl/nhr_ecmp.sv",
    "rtl/nhr_ecmp_offsets.sv",
    "rtl/nhr_error_counters.sv",
    "rtl/nhr_flow_hash.sv",
    "rtl/nhr_label_merge.sv",
    "rtl/nhr_regs.sv",
    "rtl/nhr_reset_flag.sv",
    "rtl/nhr_reset_sync.sv",
    "rtl/nhr_result.sv",
    "rtl/nhr_secded_correct.sv",
    "rtl/nhr_secded_encode.sv",
    "rtl/nhr_secded_syndrome.sv",
    "rtl/nhr_service_level.sv",
    "rtl/nhr_sram_service.sv",
    "rtl/nhr_sram_small.sv",
    "rtl/nhr_sram_tunnel.sv",
    "rtl/nhr_sync.sv",
    "rtl/nhr_transport_level.sv",
    "rtl/nhr_tunnel_level.sv",
    "rtl/nhr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "nhr_tb",
    "files": ["tb/nhr_tb_pkg.sv", "tb/nhr_model_pkg.sv", "tb/nhr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=commit_order",
      "+test=commit_burst",
      "+test=status",
      "+test=credits",
      "+test=core_reset",
      "+test=register_reset",
      "+test=bist_pass",
      "+test=bist_fail",
      "+test=ecc",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/nhr_model_pkg.sv",
  "macros": ["fakeram7_2048x39", "fakeram7_256x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lookup_mpps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

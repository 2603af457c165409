{
  "top": "wge",
  "files": [
    "rtl/wge_pkg.sv",
    "rtl/wge_clock_gate.sv",
    "rtl/wge_fp32_add.sv",
    "rtl/wge_mul.sv",
    "rtl/wge_acc_add.sv",
    "rtl/wge_lane.sv",
    "rtl/wge_feed.sv",
    "rtl/wge_drain.sv",
    "rtl/wge_merge.sv",
    "rtl/wge_tile.sv",
    "rtl/wge_sram.sv",
    "rtl/wge_ctrl.sv",
    "rtl/wge_sched.sv",
    "rtl/wge_agen.sv",
    "rtl/wge_opreq.sv",
    "rtl/wge_opret.sv",
    "rtl/wge_passacc.sv",
    "rtl/wge_outbuf.sv",
    "rtl/wge.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ctrl_clk", "period_ns": 2.222, "target_ns": 2.222}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ctrl_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "wge_tb",
    "files": ["tb/wge_tb_buffer.sv", "tb/wge_tb_sink.sv", "tb/wge_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 12,
    "plusargs": [
      "+test=workload +latency_min=8 +latency_max=8",
      "+test=conv3x3 +latency_min=1 +latency_max=24 +ready=random +ready_percent=70 +seed=1",
      "+test=stride2 +latency_min=1 +latency_max=16 +ready=random +ready_percent=50 +seed=2",
      "+test=multipass +latency_min=2 +latency_max=10 +ready=random +ready_percent=30 +seed=3",
      "+test=onegroup +latency_min=1 +latency_max=8 +seed=4",
      "+test=oneblock +ready=long +seed=5",
      "+test=formats +latency_min=1 +latency_max=12 +ready=random +ready_percent=60 +seed=6",
      "+test=conv3x3 +credit_early +credits=16 +latency_min=20 +latency_max=40 +seed=7",
      "+test=core_reset +case=multipass +credits=8 +latency_min=12 +latency_max=20 +reset_noise +ready=random +ready_percent=80 +seed=8",
      "+test=ctrl_reset +case=multipass +latency_min=2 +latency_max=12 +seed=9",
      "+test=start +case=oneblock +latency_min=2 +latency_max=12 +seed=10",
      "+test=threepass +credits=63 +latency_min=10 +latency_max=10 +full_rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wge_model.py",
  "macros": ["fakeram_256x128", "wge_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/wge/config.mk", "sdc": ["constraints/wge_func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["On the Design of Floating-Point Units for Interval Arithmetic, section 2.2.2"]}
}

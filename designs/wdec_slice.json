{
  "top": "wdec_slice",
  "files": ["rtl/lib/wdec_pkg.sv", "rtl/lib/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.82, "target_ns": 0.82}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "wdec_slice_tb",
    "files": ["tb/wdec_tb_pkg.sv", "tb/wdec_link_driver.sv", "tb/wdec_mac_model.sv", "tb/wdec_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency +then=late_setup",
      "+test=backpressure +seed=1",
      "+test=backpressure +case=skewed +seed=2",
      "+test=backpressure +case=big_layer +seed=3",
      "+test=layer_switch +then=group_header",
      "+test=big_layer",
      "+test=malformed +then=code_order",
      "+test=skewed +then=parity",
      "+test=truncated +then=dry_lane",
      "+test=reset",
      "+test=credit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wdec_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/slice/config.mk", "sdc": ["constraints/slice/func.sdc"]},
  "goal": {"figure": "bench_weights_per_lane_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
 "top": "amu_top",
 "files": [
  "rtl/amu_pkg.sv",
  "rtl/common/amu_clock_gate.sv",
  "rtl/common/amu_sram_data.sv",
  "rtl/common/amu_sram_reqbuf.sv",
  "rtl/bank/amu_bank.sv",
  "rtl/bank/amu_bank_age.sv",
  "rtl/bank/amu_bank_alu.sv",
  "rtl/bank/amu_bank_config.sv",
  "rtl/bank/amu_bank_data.sv",
  "rtl/bank/amu_bank_execute.sv",
  "rtl/bank/amu_bank_hazard.sv",
  "rtl/bank/amu_bank_input.sv",
  "rtl/bank/amu_bank_issue.sv",
  "rtl/bank/amu_bank_reqbuf.sv",
  "rtl/bank/amu_bank_response.sv",
  "rtl/spine/amu_spine_answer.sv",
  "rtl/spine/amu_spine_counter.sv",
  "rtl/spine/amu_spine_egress.sv",
  "rtl/spine/amu_spine_hold.sv",
  "rtl/spine/amu_spine_ingress.sv",
  "rtl/spine/amu_spine_lane.sv",
  "rtl/spine/amu_spine_reset.sv",
  "rtl/spine/amu_spine_response.sv",
  "rtl/spine/amu_spine_side.sv",
  "rtl/amu_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.04167,
   "target_ns": 1.04167
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "amu_tb",
  "files": [
   "tb/amu_ref_model.sv",
   "tb/amu_scoreboard.sv",
   "tb/amu_l1_model.sv",
   "tb/amu_agent.sv",
   "tb/amu_runs.sv",
   "tb/amu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=reads",
   "+test=writes",
   "+test=atomics",
   "+test=scopes",
   "+test=backpressure",
   "+test=config",
   "+test=reset",
   "+test=contention",
   "+test=random",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/amu_ref_model.sv",
 "macros": [
  "amu_bank",
  "fakeram_256x64",
  "fakeregfile_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/amu_top.func.sdc",
   "constraints/amu_top.shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_atomics_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Using a static naming approach to implement remote scope promotion, Turkish Journal of Electrical Engineering and Computer Sciences 30(5), 2022"
  ]
 }
}

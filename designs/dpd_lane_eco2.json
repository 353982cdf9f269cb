{
 "top": "dpd_lane",
 "files": [
  "build/eco2/src/rtl/dpd_pkg.sv",
  "build/eco2/src/rtl/dpd_clock_gate.sv",
  "build/eco2/src/rtl/dpd_lane_csa.sv",
  "build/eco2/src/rtl/dpd_lane_rows.sv",
  "build/eco2/src/rtl/dpd_lane_booth_digits.sv",
  "build/eco2/src/rtl/dpd_lane_booth_rows.sv",
  "build/eco2/src/rtl/dpd_lane_cmul.sv",
  "build/eco2/src/rtl/dpd_lane_square.sv",
  "build/eco2/src/rtl/dpd_lane_sqrt_step.sv",
  "build/eco2/src/rtl/dpd_lane_sqrt.sv",
  "build/eco2/src/rtl/dpd_lane_envelope.sv",
  "build/eco2/src/rtl/dpd_lane_products.sv",
  "build/eco2/src/rtl/dpd_lane_coef_bank.sv",
  "build/eco2/src/rtl/dpd_lane_history.sv",
  "build/eco2/src/rtl/dpd_lane_swap.sv",
  "build/eco2/src/rtl/dpd_lane_sum.sv",
  "build/eco2/src/rtl/dpd_lane_tap.sv",
  "build/eco2/src/rtl/dpd_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_lane",
   "period_ns": 0.9042,
   "target_ns": 0.9042
  },
  {
   "port": "clk_div2",
   "period_ns": 1.8084,
   "target_ns": 1.8084
  }
 ],
 "reset": {
  "port": "rst_lane_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rst_div2_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "dpd_top_tb",
  "files": [
   "build/eco2/src/rtl/dpd_clock_mux.sv",
   "build/eco2/src/rtl/dpd_sync.sv",
   "build/eco2/src/rtl/dpd_reset_sync.sv",
   "build/eco2/src/rtl/dpd_reset_stage.sv",
   "build/eco2/src/rtl/dpd_sram_256x64.sv",
   "build/eco2/src/rtl/dpd_clock_root.sv",
   "build/eco2/src/rtl/dpd_ahb_front.sv",
   "build/eco2/src/rtl/dpd_regs.sv",
   "build/eco2/src/rtl/dpd_ahb_regs.sv",
   "build/eco2/src/rtl/dpd_scheduler.sv",
   "build/eco2/src/rtl/dpd_capture_stream.sv",
   "build/eco2/src/rtl/dpd_capture.sv",
   "build/eco2/src/rtl/dpd_multiplier.sv",
   "build/eco2/src/rtl/dpd_correlator_sqrt.sv",
   "build/eco2/src/rtl/dpd_correlator_basis.sv",
   "build/eco2/src/rtl/dpd_correlator.sv",
   "build/eco2/src/rtl/dpd_divider.sv",
   "build/eco2/src/rtl/dpd_solver.sv",
   "build/eco2/src/rtl/dpd_top.sv",
   "build/eco2/src/sim/fakeram_256x64.sv",
   "build/eco2/src/tb/dpd_tb_pkg.sv",
   "build/eco2/src/tb/dpd_tb_ahb.sv",
   "build/eco2/src/tb/dpd_tb_amp.sv",
   "build/eco2/src/tb/dpd_tb_radio.sv",
   "build/eco2/src/tb/dpd_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_lane0",
  "plusargs": [
   "+test=workload",
   "+test=reset_engine",
   "+test=reset_fabric",
   "+test=engine_meet",
   "+test=swap",
   "+test=timeout",
   "+test=lane_disable",
   "+test=energy",
   "+test=gram",
   "+test=sync",
   "+test=first_update",
   "+test=host_load"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/dpd_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "flow/constraints/dpd_lane.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_tx_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

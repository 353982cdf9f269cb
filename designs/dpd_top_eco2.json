{
 "top": "dpd_top",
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
  "build/eco2/src/rtl/dpd_lane.sv",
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
  "build/eco2/src/rtl/dpd_clip_flag.sv",
  "build/eco2/src/rtl/dpd_clip_count.sv",
  "build/eco2/src/rtl/dpd_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_lane",
   "period_ns": 0.9042,
   "target_ns": 0.9042
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "dpd_top_tb",
  "files": [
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
 "macros": [
  "fakeram_256x64",
  "dpd_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "flow/constraints/dpd_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_tx_gsps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

{
 "top": "dpd_top",
 "files": [
  "rtl/dpd_pkg.sv",
  "rtl/dpd_clock_gate.sv",
  "rtl/dpd_lane_csa.sv",
  "rtl/dpd_lane_rows.sv",
  "rtl/dpd_lane_booth_digits.sv",
  "rtl/dpd_lane_booth_rows.sv",
  "rtl/dpd_lane_cmul.sv",
  "rtl/dpd_lane_square.sv",
  "rtl/dpd_lane_sqrt_step.sv",
  "rtl/dpd_lane_sqrt.sv",
  "rtl/dpd_lane_envelope.sv",
  "rtl/dpd_lane_products.sv",
  "rtl/dpd_lane_coef_bank.sv",
  "rtl/dpd_lane_history.sv",
  "rtl/dpd_lane_swap.sv",
  "rtl/dpd_lane_sum.sv",
  "rtl/dpd_lane_tap.sv",
  "rtl/dpd_lane.sv",
  "rtl/dpd_clock_mux.sv",
  "rtl/dpd_sync.sv",
  "rtl/dpd_reset_sync.sv",
  "rtl/dpd_reset_stage.sv",
  "rtl/dpd_sram_256x64.sv",
  "rtl/dpd_clock_root.sv",
  "rtl/dpd_ahb_front.sv",
  "rtl/dpd_regs.sv",
  "rtl/dpd_ahb_regs.sv",
  "rtl/dpd_scheduler.sv",
  "rtl/dpd_capture_stream.sv",
  "rtl/dpd_capture.sv",
  "rtl/dpd_multiplier.sv",
  "rtl/dpd_correlator_sqrt.sv",
  "rtl/dpd_correlator_basis.sv",
  "rtl/dpd_correlator.sv",
  "rtl/dpd_divider.sv",
  "rtl/dpd_solver.sv",
  "rtl/dpd_clip_flag.sv",
  "rtl/dpd_clip_count.sv",
  "rtl/dpd_top.sv"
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
   "sim/fakeram_256x64.sv",
   "tb/dpd_tb_pkg.sv",
   "tb/dpd_tb_ahb.sv",
   "tb/dpd_tb_amp.sv",
   "tb/dpd_tb_radio.sv",
   "tb/dpd_top_tb.sv"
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

{
 "top": "fde",
 "files": [
  "rtl/fde_pkg.sv",
  "rtl/fde.sv",
  "rtl/fde_bank_mux.sv",
  "rtl/fde_butterfly.sv",
  "rtl/fde_capture.sv",
  "rtl/fde_clock_gate.sv",
  "rtl/fde_metal_step.sv",
  "rtl/fde_combiner.sv",
  "rtl/fde_copy.sv",
  "rtl/fde_ctrl_rx.sv",
  "rtl/fde_ctrl_tx.sv",
  "rtl/fde_engine.sv",
  "rtl/fde_engine_crossbar.sv",
  "rtl/fde_output.sv",
  "rtl/fde_regfile.sv",
  "rtl/fde_reset_sync.sv",
  "rtl/fde_reset_loss.sv",
  "rtl/fde_scheduler.sv",
  "rtl/fde_sram_bank.sv",
  "rtl/fde_sram_ring.sv",
  "rtl/fde_sram_store.sv",
  "rtl/fde_sram_table.sv",
  "rtl/fde_status.sv",
  "rtl/fde_status_rx.sv",
  "rtl/fde_status_tx.sv",
  "rtl/fde_sync.sv",
  "rtl/fde_table_mux.sv",
  "rtl/fde_tap_input.sv",
  "rtl/fde_twiddle_product.sv",
  "rtl/fde_twiddle_rom.sv",
  "rtl/fde_weight_unit.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.695,
   "target_ns": 8.138
  },
  {
   "port": "fab_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fab_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fde_tb",
  "files": [
   "tb/fde_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=workload +period_ns=8.138",
   "+test=ahb,delay31,backpressure,overrun,tap_order",
   "+test=ahb,delay31,backpressure,overrun,tap_order +period_ns=8.138",
   "+test=tap_errors,core_reset,fab_reset,user_toggle",
   "+test=tap_errors,core_reset,fab_reset,user_toggle +period_ns=8.138",
   "+test=tap_disabled,tap_disabled_mixed,enable_held,enable_claimed,disabled_after_abandon,disabled_after_reset,all_disabled,disabled_after_limit,disabled_core_off,disabled_weight_busy,enable_take_on",
   "+test=tap_disabled,tap_disabled_mixed,enable_held,enable_claimed,disabled_after_abandon,disabled_after_reset,all_disabled,disabled_after_limit,disabled_core_off,disabled_weight_busy,enable_take_on +period_ns=8.138",
   "+test=reset_release,header_waits,header_at_claim,header_reset",
   "+test=reset_release,header_waits,header_at_claim,header_reset +period_ns=8.138",
   "+test=reset_lost,reset_lost_rule,reset_lost_fabric,reset_lost_core,id,held_at_fab_release,bus_at_fab_release",
   "+test=reset_lost,reset_lost_rule,reset_lost_fabric,reset_lost_core,id,held_at_fab_release,bus_at_fab_release +period_ns=8.138"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/fde_model.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/fde_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_block_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "ASIP Architecture for Multi-Standard Wireless Terminals"
  ]
 }
}

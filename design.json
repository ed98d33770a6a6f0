{
 "top": "mammoth_dfe",
 "files": [
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_128x64.sv",
  "rtl/sram_64x64.sv",
  "rtl/input_stage.sv",
  "rtl/output_stage.sv",
  "rtl/register_port.sv",
  "rtl/scheduler.sv",
  "rtl/channel_context.sv",
  "rtl/ff_lane.sv",
  "rtl/fb_lane.sv",
  "rtl/adder_tree.sv",
  "rtl/slicer_error.sv",
  "rtl/history_control.sv",
  "rtl/pass_control.sv",
  "rtl/coefficient_access.sv",
  "rtl/coefficient_port.sv",
  "rtl/memory_sweep.sv",
  "rtl/equalizer.sv",
  "rtl/trellis_branch_metric.sv",
  "rtl/trellis_acs.sv",
  "rtl/trellis_decoder.sv",
  "rtl/mammoth_dfe.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "fe_clk",
   "period_ns": 5.807,
   "target_ns": 5.807
  },
  {
   "port": "cfg_clk",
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
   "port": "fe_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mammoth_dfe_tb",
  "files": [
   "tb/mammoth_dfe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 33,
  "plusargs": [
   "+test=workload",
   "+test=training",
   "+test=blind",
   "+test=lock_loss",
   "+test=history",
   "+test=channels",
   "+test=registers",
   "+test=reset_fe",
   "+test=reset_core",
   "+test=reset_cfg",
   "+test=reset_order",
   "+test=formats"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/block.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/clocks.sdc",
   "constraints/environment.sdc",
   "constraints/rx_bus.sdc",
   "constraints/dec_bus.sdc",
   "constraints/reg_port.sdc",
   "constraints/scan_ports.sdc",
   "constraints/resets.sdc",
   "constraints/crossings.sdc"
  ]
 },
 "goal": {
  "figure": "bench_symbol_rate_msps",
  "claimed": 46.87
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

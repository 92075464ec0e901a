{
 "top": "cda_lane",
 "files": [
  "rtl/cda_clock_gate.sv",
  "rtl/cda_sync.sv",
  "rtl/cda_lane.sv",
  "rtl/cda_lane_cfg.sv",
  "rtl/cda_lane_delay.sv",
  "rtl/cda_lane_input.sv",
  "rtl/cda_lane_issue.sv",
  "rtl/cda_lane_multiplier.sv",
  "rtl/cda_lane_normalize.sv",
  "rtl/cda_lane_reciprocal.sv",
  "rtl/cda_lane_record.sv",
  "rtl/cda_lane_round.sv",
  "rtl/cda_lane_round_sum.sv",
  "rtl/cda_lane_result.sv",
  "rtl/cda_lane_update.sv",
  "rtl/cda_state_ram.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "cda_tb",
  "files": [
   "rtl/cda_conditioner.sv",
   "rtl/cda_conditioner_cfg.sv",
   "rtl/cda_conditioner_input_fifo.sv",
   "rtl/cda_conditioner_log2.sv",
   "rtl/cda_conditioner_slot.sv",
   "rtl/cda_conditioner_slot_fifo.sv",
   "rtl/cda_conditioner_table_access.sv",
   "rtl/cda_conditioner_variance.sv",
   "rtl/cda_table_ram.sv",
   "rtl/cda_top_class_counters.sv",
   "rtl/cda_top_classifier.sv",
   "rtl/cda_top_fit_fifo.sv",
   "rtl/cda_top_merger.sv",
   "rtl/cda_top_register_port.sv",
   "rtl/cda_top_registers.sv",
   "rtl/cda_top_sample_buffer.sv",
   "tb/cda_top_partition_bench.sv",
   "tb/cda_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/bench"
  ],
  "seconds": 40,
  "instance": "dut.u_lane0",
  "plusargs": [
   "+test=workload",
   "+test=hazard",
   "+test=backpressure",
   "+test=registers",
   "+test=clamp",
   "+test=phase",
   "+test=first_field",
   "+test=reset_idle",
   "+test=reset_core +seed=1",
   "+test=reset_reg +seed=2",
   "+test=reset_both +seed=3",
   "+test=contact_change"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/lane.py",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "flow/sdc/cda_lane.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_field_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
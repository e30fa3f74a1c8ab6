{
 "top": "zdec",
 "files": [
  "rtl/common/clock_gate.sv",
  "rtl/common/lockup_latch.sv",
  "rtl/common/sync_bit.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/skid_buffer.sv",
  "rtl/common/sram_256x128.sv",
  "rtl/common/sram_256x64.sv",
  "rtl/common/sram_256x32.sv",
  "rtl/lane/lane_pkg.sv",
  "rtl/lane/lane_copy.sv",
  "rtl/lane/lane_copy_rotate.sv",
  "rtl/lane/lane_frame_ring.sv",
  "rtl/lane/lane_huf_build.sv",
  "rtl/lane/lane_huf_bytes.sv",
  "rtl/lane/lane_huf_streams.sv",
  "rtl/lane/lane_huf_weights.sv",
  "rtl/lane/lane_huf_writer.sv",
  "rtl/lane/lane_huffman.sv",
  "rtl/lane/lane_lit_port.sv",
  "rtl/lane/lane_mbist.sv",
  "rtl/lane/lane_parse.sv",
  "rtl/lane/lane_seq_build.sv",
  "rtl/lane/lane_sequence.sv",
  "rtl/lane/zdec_lane.sv",
  "rtl/top/zdec_collect.sv",
  "rtl/top/zdec_dispatch.sv",
  "rtl/top/zdec_event_count.sv",
  "rtl/top/zdec_lane_stage.sv",
  "rtl/top/zdec_mbist.sv",
  "rtl/top/zdec_order_fifo.sv",
  "rtl/top/zdec_regs.sv",
  "rtl/top/zdec_spine_stage.sv",
  "rtl/top/zdec_tap.sv",
  "rtl/top/zdec.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "axil_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  },
  {
   "port": "tck",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axil_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "zdec_tb",
  "files": [
   "tb/zdec_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=traffic",
   "+test=order",
   "+test=regs",
   "+test=tap",
   "+test=mbist",
   "+test=mbist_reset",
   "+test=core_reset",
   "+test=axil_reset",
   "+test=tap_reset",
   "+test=resets_together +verilator+rand+reset+2 +verilator+seed+11",
   "+test=reset_phase"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/zdec_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_256x32",
  "zdec_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/zdec/config.mk",
  "sdc": [
   "constraints/zdec/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_out_bytes_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

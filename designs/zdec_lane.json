{
 "top": "zdec_lane",
 "files": [
  "rtl/common/clock_gate.sv",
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
  "rtl/lane/zdec_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "zdec_lane_tb",
  "files": [
   "tb/zdec_lane_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=ref",
   "+test=formats",
   "+test=overlap",
   "+test=malformed",
   "+test=workload",
   "+test=stress",
   "+test=reset",
   "+test=reset_start +verilator+rand+reset+2 +verilator+seed+7",
   "+test=bist",
   "+test=ring_reserve",
   "+test=rle_section",
   "+test=flush_queue"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/zdec_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/zdec_lane/config.mk",
  "sdc": [
   "constraints/zdec_lane/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_page_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

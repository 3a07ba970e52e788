{
 "top": "zlarin_rmt",
 "files": [
  "rtl/zlarin_pkg.sv",
  "rtl/ack_unit.sv",
  "rtl/beat_assembler.sv",
  "rtl/clock_gate.sv",
  "rtl/commit_aligner.sv",
  "rtl/commit_context.sv",
  "rtl/commit_responses.sv",
  "rtl/commit_unit.sv",
  "rtl/event_counter.sv",
  "rtl/lane_fifo.sv",
  "rtl/lane_flush.sv",
  "rtl/parser.sv",
  "rtl/regfile_128x64.sv",
  "rtl/register_block.sv",
  "rtl/reorder_arbiter.sv",
  "rtl/reorder_bank.sv",
  "rtl/reorder_buffer.sv",
  "rtl/reorder_descriptors.sv",
  "rtl/reorder_links.sv",
  "rtl/reorder_reader.sv",
  "rtl/reorder_writer.sv",
  "rtl/reset_sync.sv",
  "rtl/ring_node.sv",
  "rtl/rx_front.sv",
  "rtl/rx_lane.sv",
  "rtl/sequence_unit.sv",
  "rtl/sram_128x64.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x64.sv",
  "rtl/sync_bit.sv",
  "rtl/tx_lane.sv",
  "rtl/zlarin_rmt.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.9412,
   "target_ns": 0.9412
  },
  {
   "port": "rx_fclk0",
   "period_ns": 1.28,
   "target_ns": 1.28
  },
  {
   "port": "rx_fclk1",
   "period_ns": 1.28,
   "target_ns": 1.28
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rx0_rst_n",
   "active": "low",
   "sync": true
  },
  {
   "port": "rx1_rst_n",
   "active": "low",
   "sync": true
  },
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "zlarin_tb",
  "files": [
   "model/reference/roce_pkg.sv",
   "model/reference/zlarin_ref_pkg.sv",
   "tb/zlarin_tb_pkg.sv",
   "tb/rx_stream.sv",
   "tb/axi_memory.sv",
   "tb/ring_master.sv",
   "tb/zlarin_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases/icrc_cases.hex"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=ooo",
   "+test=lossy",
   "+test=duplicates",
   "+test=errors",
   "+test=backpressure",
   "+test=lanes",
   "+test=axi_errors",
   "+test=ring",
   "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
   "+test=core_reset",
   "+test=skew"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/reference/zlarin_ref_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_128x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/zlarin_rmt_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Parameterized Dual-Clock Asynchronous FIFO, Silicon Engineering Projects, Project 01, sections 1 and 2"
  ]
 }
}
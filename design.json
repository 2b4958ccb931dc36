{
 "top": "courser_fft",
 "files": [
  "rtl/ahb_regs.sv",
  "rtl/bin_scheduler.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/coarse_fft.sv",
  "rtl/coarse_power.sv",
  "rtl/coarse_ram.sv",
  "rtl/config_sync.sv",
  "rtl/courser_fft.sv",
  "rtl/detection_fifo.sv",
  "rtl/detection_ram.sv",
  "rtl/fft_eighth.sv",
  "rtl/fft_stage.sv",
  "rtl/fft_twiddle.sv",
  "rtl/finalize.sv",
  "rtl/goertzel_lane.sv",
  "rtl/hann_window.sv",
  "rtl/pixel_buffers.sv",
  "rtl/pixel_ram.sv",
  "rtl/reset_sync.sv",
  "rtl/sample_ingress.sv",
  "rtl/stream_out.sv",
  "rtl/sync_cell.sv",
  "rtl/twiddle_ram.sv",
  "rtl/twiddle_table.sv",
  "rtl/zoom_group.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_lr",
   "period_ns": 0.8333,
   "target_ns": 0.8334
  },
  {
   "port": "clk_sr",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "clk_fab",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "clk_scan",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_eng_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_fab_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "courser_fft_tb",
  "files": [
   "tb/courser_fft_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=multibin",
   "+test=stagger",
   "+test=flagrule",
   "+test=cap",
   "+test=edges",
   "+test=backpressure",
   "+test=registers",
   "+test=rate",
   "+test=reset_engine",
   "+test=reset_fabric",
   "+test=reset_both"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/courser.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_64x21",
  "fakeram7_256x34",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/setup.tcl",
  "sdc": [
   "constraints/long_range.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_pixel",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

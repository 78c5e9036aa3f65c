{
 "top": "fdc",
 "files": [
  "rtl/fdc.v",
  "rtl/fdc_bin_adder.v",
  "rtl/fdc_clock_gate.v",
  "rtl/fdc_csr.v",
  "rtl/fdc_csr_apb.v",
  "rtl/fdc_csr_core.v",
  "rtl/fdc_csr_counter.v",
  "rtl/fdc_csr_high_water.v",
  "rtl/fdc_fft_compressor.v",
  "rtl/fdc_fft_delay.v",
  "rtl/fdc_fft_forward.v",
  "rtl/fdc_fft_inverse.v",
  "rtl/fdc_fft_rotator.v",
  "rtl/fdc_fft_stage.v",
  "rtl/fdc_fft_twiddle.v",
  "rtl/fdc_input_window.v",
  "rtl/fdc_mac_lane.v",
  "rtl/fdc_merge.v",
  "rtl/fdc_output_buffer.v",
  "rtl/fdc_regfile_128x64.v",
  "rtl/fdc_regfile_64x64.v",
  "rtl/fdc_reset_sync.v",
  "rtl/fdc_schedule.v",
  "rtl/fdc_spectra_delay.v",
  "rtl/fdc_split.v",
  "rtl/fdc_sram_256x128.v",
  "rtl/fdc_sram_256x256.v",
  "rtl/fdc_sram_256x64.v",
  "rtl/fdc_sync.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.714,
   "target_ns": 0.714
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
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
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fdc_tb",
  "files": [
   "tb/fdc_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=phases",
   "+test=review",
   "+test=swap",
   "+test=start",
   "+test=relock",
   "+test=relock_late",
   "+test=sync",
   "+test=resets",
   "+test=reset_transfer",
   "+test=apb_errors"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/fdc_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x256",
  "fakeram_256x64",
  "fakeregfile_64x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/fdc_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

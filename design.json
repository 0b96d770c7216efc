{
 "top": "sdu",
 "files": [
  "rtl/clock_divider.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/clock_reset_sync.sv",
  "rtl/clock_sync.sv",
  "rtl/clock_unit.sv",
  "rtl/delay_bank.sv",
  "rtl/delay_buffer.sv",
  "rtl/delay_frame.sv",
  "rtl/delay_read.sv",
  "rtl/delay_stream.sv",
  "rtl/delay_write.sv",
  "rtl/fft_butterfly.sv",
  "rtl/fft_control.sv",
  "rtl/fft_core.sv",
  "rtl/fft_delay_packed.sv",
  "rtl/fft_delay_reg.sv",
  "rtl/fft_delay_single.sv",
  "rtl/fft_frame_count.sv",
  "rtl/fft_multiply.sv",
  "rtl/fft_rotate.sv",
  "rtl/fft_shuffle.sv",
  "rtl/fft_twiddle.sv",
  "rtl/fft_twiddle_rom128.sv",
  "rtl/fft_twiddle_rom2048.sv",
  "rtl/fft_twiddle_rom32.sv",
  "rtl/fft_twiddle_rom512.sv",
  "rtl/fft_twiddle_rom8.sv",
  "rtl/fft_twiddle_table.sv",
  "rtl/model_axi.sv",
  "rtl/model_queue.sv",
  "rtl/model_regs.sv",
  "rtl/model_shadow_word.sv",
  "rtl/model_step.sv",
  "rtl/model_unit.sv",
  "rtl/reorder_port.sv",
  "rtl/reorder_read.sv",
  "rtl/reorder_split.sv",
  "rtl/reorder_twiddle_rom.sv",
  "rtl/reorder_unit.sv",
  "rtl/reorder_write.sv",
  "rtl/rotator_lane.sv",
  "rtl/rotator_phase.sv",
  "rtl/rotator_sine_rom.sv",
  "rtl/rotator_unit.sv",
  "rtl/sdu.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_rf_128x64.sv",
  "rtl/sram_rf_32x46.sv",
  "rtl/sram_rf_64x64.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_a",
   "period_ns": 0.888889,
   "target_ns": 0.888889
  },
  {
   "port": "clk_b",
   "period_ns": 0.9765625,
   "target_ns": 0.9765625
  },
  {
   "port": "scan_clk",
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
   "port": "s_axi_aresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sdu_tb",
  "files": [
   "tb/sdu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=clock_switch",
   "+test=delay",
   "+test=rate",
   "+test=reset_core",
   "+test=reset_axi",
   "+test=reset_shift",
   "+test=axi",
   "+test=saturate",
   "+test=symmetric",
   "+test=commit_idle,frac_delay",
   "+test=marker_shift"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/sdu_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "fakeregfile_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func_a.sdc"
  ]
 },
 "goal": {
  "figure": "core_area_um2",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

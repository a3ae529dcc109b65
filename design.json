{
 "top": "tmrx_chip",
 "files": [
  "rtl/tmrx_agc.v",
  "rtl/tmrx_bitsync.v",
  "rtl/tmrx_chip.v",
  "rtl/tmrx_clock_gate.v",
  "rtl/tmrx_cordic.v",
  "rtl/tmrx_core.v",
  "rtl/tmrx_discriminator.v",
  "rtl/tmrx_equalizer.v",
  "rtl/tmrx_host_rx.v",
  "rtl/tmrx_iq_align.v",
  "rtl/tmrx_lane_fifo.v",
  "rtl/tmrx_lane_rx.v",
  "rtl/tmrx_out_framer.v",
  "rtl/tmrx_out_port.v",
  "rtl/tmrx_pd_fir.v",
  "rtl/tmrx_regs.v",
  "rtl/tmrx_reset_sync.v",
  "rtl/tmrx_snapshot.v",
  "rtl/tmrx_soft_reset.v",
  "rtl/tmrx_sram_256x16.v",
  "rtl/tmrx_sram_512x16.v",
  "rtl/tmrx_sram_512x32.v",
  "rtl/tmrx_sync.v",
  "rtl/tmrx_trellis.v"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "adc_i_clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "adc_q_clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "host_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "tmrx_tb",
  "files": [
   "tb/tmrx_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases/pcmfm_signal.hex",
   "tests/cases/pcmfm_fast.hex",
   "tests/cases/margin_carrier.hex",
   "tests/cases/wide_deviation.hex",
   "tests/cases/pcmfm_bits.hex",
   "tests/cases/host_packets.hex",
   "tests/cases/eq_band_7_0.hex",
   "tests/cases/eq_echo_8.hex",
   "tests/cases/eq_band_7_8.hex"
  ],
  "seconds": 146,
  "plusargs": [
   "+test=workload",
   "+test=registers,resets,host_reset,out_reset,pair_margin,fir_overdrive,lane_hold,lane_steps,out_cut_snapshot,out_late_command",
   "+test=snapshot_load,align_restart,fifo_skew,noise_first,agc_reset,move_threshold,eq_resets,disc_reset,eq_narrow,eq_band_reset,out_cut_bits@3",
   "+test=lane_reset,lane_reset@2,lane_reset@4,lane_reset@6,lane_reset@8,lane_reset@10,lane_reset@15,lane_reset@20,lane_reset@25,lane_reset@30,lane_reset@35,lane_reset@40,move_strong,out_cut_bits@0",
   "+test=tracking,tracking@2,tracking@5,tracking@10,tracking@15,tracking@20,eq_band,eq_echo",
   "+test=tracking@25,tracking@30,tracking@35,tracking@40,tracking@45,tracking@50,eq_bypass,first_bank,farrow_tone,out_cut_bits@1",
   "+test=pair_threshold,pair_strong,pair_agc,pair_edge,out_cut_bits@2",
   "+test=pair_fade,pair_fade@5",
   "+test=pair_fade@10,pair_fade@20",
   "+test=pair_fade@40,pair_fade_restart",
   "+test=pair_fade_restart@5,pair_fade_restart@10",
   "+test=pair_fade_restart@20,pair_fade_restart@40"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/pcmfm.py",
 "macros": [
  "RM_IHPSG13_1P_512x16_c2_bm_bist",
  "RM_IHPSG13_1P_256x16_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/tmrx_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_bit_rate_mbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

{
 "top": "tmrx_chip",
 "files": [
  "rtl/tmrx_agc.v",
  "release_1_0/rtl/tmrx_bitsync.v",
  "rtl/tmrx_chip.v",
  "rtl/tmrx_clock_gate.v",
  "rtl/tmrx_cordic.v",
  "release_1_0/rtl/tmrx_core.v",
  "rtl/tmrx_discriminator.v",
  "release_1_0/rtl/tmrx_equalizer.v",
  "rtl/tmrx_host_rx.v",
  "eco/rtl/tmrx_iq_align.v",
  "rtl/tmrx_lane_fifo.v",
  "rtl/tmrx_lane_rx.v",
  "release_1_0/rtl/tmrx_out_framer.v",
  "rtl/tmrx_out_port.v",
  "rtl/tmrx_pd_fir.v",
  "release_1_0/rtl/tmrx_regs.v",
  "rtl/tmrx_reset_sync.v",
  "release_1_0/rtl/tmrx_snapshot.v",
  "rtl/tmrx_soft_reset.v",
  "rtl/tmrx_sram_256x16.v",
  "rtl/tmrx_sram_512x16.v",
  "rtl/tmrx_sram_512x32.v",
  "rtl/tmrx_sync.v",
  "release_1_0/rtl/tmrx_trellis.v"
 ],
 "inc": [
  "release_1_0/rtl",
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
   "release_1_0/tb/tmrx_tb.sv"
  ],
  "inc": [
   "release_1_0/tb"
  ],
  "data": [
   "tests/cases/pcmfm_signal.hex",
   "tests/cases/pcmfm_fast.hex",
   "tests/cases/pcmfm_bits.hex",
   "tests/cases/host_packets.hex"
  ],
  "seconds": 47,
  "plusargs": [
   "+test=workload",
   "+test=registers",
   "+test=resets",
   "+test=host_reset,out_reset",
   "+test=snapshot_load",
   "+test=align_restart",
   "+test=lane_reset",
   "+test=fifo_skew,noise_first",
   "+test=agc_reset",
   "+test=tracking",
   "+test=pair_threshold,pair_strong,pair_agc",
   "+test=pair_fade,pair_fade_restart"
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

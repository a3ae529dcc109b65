Skew reports of route_05
========================

These are the data-to-clock skews of the two ADC lanes at their capture flops
and of the output port at its pins, and the insertion and skew of each clock
from its pad, in function mode at the slow and the fast corner. They were
written by ``make layout-clocks REPORT_STAGE=final`` (``scripts/report_port_skew.tcl``
and ``scripts/report_clocks.tcl``) on the final database of route_05, with
parasitics extracted from the routed wires, one corner a session and nominal
delays, without the constraints' 5% derates.

A lane skew is the arrival of the data at the capture flop's D pin less that
of the lane clock at its CLK pin, both from the same edge at their pad pins,
for rising and falling data. An output skew is the arrival of a data pin less
that of the rising ``out_clk`` pin, both launched by the same ``core_clk``
edge. The limits are 0.5 ns for the lanes and 1.2 ns for the output port.

Slow corner
-----------

::

    port             corner           capture or launch register                 rise (ns) fall (ns)
    adc_i_data[0]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[0]$_DFF_P_         -0.368    +0.438
    adc_i_data[1]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[1]$_DFF_P_         -0.368    +0.438
    adc_i_data[2]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[2]$_DFF_P_         -0.369    +0.436
    adc_i_data[3]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[3]$_DFF_P_         -0.365    +0.441
    adc_i_data[4]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[4]$_DFF_P_         -0.366    +0.440
    adc_i_data[5]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[5]$_DFF_P_         -0.376    +0.430
    adc_i_data[6]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[6]$_DFF_P_         -0.424    +0.386
    adc_i_data[7]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[7]$_DFF_P_         -0.436    +0.374
    adc_i_data[8]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[8]$_DFF_P_         -0.437    +0.373
    adc_i_data[9]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[9]$_DFF_P_         -0.438    +0.372
    adc_i_clk        worst |skew| 0.441 ns at the capture flops, limit 0.5 ns: pass
    adc_q_data[0]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[0]$_DFF_P_         -0.389    +0.416
    adc_q_data[1]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[1]$_DFF_P_         -0.389    +0.416
    adc_q_data[2]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[2]$_DFF_P_         -0.388    +0.417
    adc_q_data[3]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[3]$_DFF_P_         -0.389    +0.416
    adc_q_data[4]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[4]$_DFF_P_         -0.388    +0.418
    adc_q_data[5]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[5]$_DFF_P_         -0.437    +0.373
    adc_q_data[6]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[6]$_DFF_P_         -0.437    +0.374
    adc_q_data[7]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[7]$_DFF_P_         -0.436    +0.374
    adc_q_data[8]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[8]$_DFF_P_         -0.439    +0.371
    adc_q_data[9]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[9]$_DFF_P_         -0.358    +0.448
    adc_q_clk        worst |skew| 0.448 ns at the capture flops, limit 0.5 ns: pass
    out_data[0]      slow_1p08V_125C  u_core.u_out_port.out_data[0]$_DFFE_PN0P_     +0.012    -0.293
    out_data[1]      slow_1p08V_125C  u_core.u_out_port.out_data[1]$_DFFE_PN0P_     +0.013    -0.292
    out_data[2]      slow_1p08V_125C  u_core.u_out_port.out_data[2]$_DFFE_PN0P_     +0.011    -0.293
    out_data[3]      slow_1p08V_125C  u_core.u_out_port.out_data[3]$_DFFE_PN0P_     +0.012    -0.292
    out_data[4]      slow_1p08V_125C  u_core.u_out_port.out_data[4]$_DFFE_PN0P_     +0.031    -0.274
    out_data[5]      slow_1p08V_125C  u_core.u_out_port.out_data[5]$_DFFE_PN0P_     +0.030    -0.275
    out_data[6]      slow_1p08V_125C  u_core.u_out_port.out_data[6]$_DFFE_PN0P_     +0.028    -0.277
    out_data[7]      slow_1p08V_125C  u_core.u_out_port.out_data[7]$_DFFE_PN0P_     +0.028    -0.277
    out_frame        slow_1p08V_125C  u_core.u_out_port.out_frame$_DFFE_PN0P_       +0.029    -0.276
    out_clk          worst |skew| 0.293 ns at the pins against out_clk rising at 6.338 ns, limit 1.2 ns: pass
    port skew report: final, slow_1p08V_125C, extract parasitics, nominal delays, func: 0 failures

::

    clock      corner            sinks  min (ns)  max (ns) skew (ns)    limits  result
    core_clk   slow_1p08V_125C    4237     1.360     1.687     0.326   3.5 0.6  pass
        earliest u_core.u_trellis.u_surv_bank0.u_macro/A_CLK
        latest   u_core.u_equalizer.line_sample[3][15]$_DFF_PN0_/CLK
    adc_i_clk  slow_1p08V_125C     200     0.648     0.696     0.047   3.5 0.5  pass
        earliest u_core.u_lane_i_rx.g_entry[10].entry[5]$_DFFE_PP_/CLK
        latest   u_core.u_lane_i_rx.g_entry[9].entry[2]$_DFFE_PP_/CLK
    adc_q_clk  slow_1p08V_125C     200     0.660     0.706     0.046   3.5 0.5  pass
        earliest u_core.u_lane_q_rx.write_pointer[4]$_DFFE_PN0P_/CLK
        latest   u_core.u_lane_q_rx.u_soft_reset.released$_DFF_PN0_/CLK
    host_clk   slow_1p08V_125C     118     0.805     0.832     0.027      none  reported
        earliest u_core.u_host_rx.error_toggle$_DFFE_PN0P_/CLK
        latest   u_core.u_host_rx.u_soft_reset.u_domain_rst_sync.stage2$_DFF_PN0_/CLK
    clock report: final, slow_1p08V_125C, extract parasitics, nominal delays: 0 failures

Fast corner
-----------

::

    port             corner           capture or launch register                 rise (ns) fall (ns)
    adc_i_data[0]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[0]$_DFF_P_         -0.161    +0.380
    adc_i_data[1]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[1]$_DFF_P_         -0.160    +0.380
    adc_i_data[2]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[2]$_DFF_P_         -0.160    +0.380
    adc_i_data[3]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[3]$_DFF_P_         -0.159    +0.381
    adc_i_data[4]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[4]$_DFF_P_         -0.156    +0.384
    adc_i_data[5]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[5]$_DFF_P_         -0.161    +0.379
    adc_i_data[6]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[6]$_DFF_P_         -0.181    +0.361
    adc_i_data[7]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[7]$_DFF_P_         -0.186    +0.356
    adc_i_data[8]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[8]$_DFF_P_         -0.187    +0.355
    adc_i_data[9]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[9]$_DFF_P_         -0.188    +0.355
    adc_i_clk        worst |skew| 0.384 ns at the capture flops, limit 0.5 ns: pass
    adc_q_data[0]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[0]$_DFF_P_         -0.166    +0.374
    adc_q_data[1]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[1]$_DFF_P_         -0.166    +0.375
    adc_q_data[2]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[2]$_DFF_P_         -0.165    +0.375
    adc_q_data[3]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[3]$_DFF_P_         -0.165    +0.375
    adc_q_data[4]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[4]$_DFF_P_         -0.165    +0.375
    adc_q_data[5]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[5]$_DFF_P_         -0.192    +0.350
    adc_q_data[6]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[6]$_DFF_P_         -0.192    +0.350
    adc_q_data[7]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[7]$_DFF_P_         -0.191    +0.351
    adc_q_data[8]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[8]$_DFF_P_         -0.194    +0.349
    adc_q_data[9]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[9]$_DFF_P_         -0.160    +0.381
    adc_q_clk        worst |skew| 0.381 ns at the capture flops, limit 0.5 ns: pass
    out_data[0]      fast_1p32V_m40C  u_core.u_out_port.out_data[0]$_DFFE_PN0P_     +0.006    -0.353
    out_data[1]      fast_1p32V_m40C  u_core.u_out_port.out_data[1]$_DFFE_PN0P_     +0.006    -0.353
    out_data[2]      fast_1p32V_m40C  u_core.u_out_port.out_data[2]$_DFFE_PN0P_     +0.005    -0.354
    out_data[3]      fast_1p32V_m40C  u_core.u_out_port.out_data[3]$_DFFE_PN0P_     +0.006    -0.353
    out_data[4]      fast_1p32V_m40C  u_core.u_out_port.out_data[4]$_DFFE_PN0P_     +0.014    -0.345
    out_data[5]      fast_1p32V_m40C  u_core.u_out_port.out_data[5]$_DFFE_PN0P_     +0.013    -0.345
    out_data[6]      fast_1p32V_m40C  u_core.u_out_port.out_data[6]$_DFFE_PN0P_     +0.012    -0.347
    out_data[7]      fast_1p32V_m40C  u_core.u_out_port.out_data[7]$_DFFE_PN0P_     +0.012    -0.346
    out_frame        fast_1p32V_m40C  u_core.u_out_port.out_frame$_DFFE_PN0P_       +0.013    -0.346
    out_clk          worst |skew| 0.354 ns at the pins against out_clk rising at 2.710 ns, limit 1.2 ns: pass
    port skew report: final, fast_1p32V_m40C, extract parasitics, nominal delays, func: 0 failures

::

    clock      corner            sinks  min (ns)  max (ns) skew (ns)    limits  result
    core_clk   fast_1p32V_m40C    4237     0.597     0.734     0.138   3.5 0.6  pass
        earliest u_core.u_trellis.u_surv_bank0.u_macro/A_CLK
        latest   u_core.u_trellis.metric[1][11]$_DFF_PN0_/CLK
    adc_i_clk  fast_1p32V_m40C     200     0.280     0.301     0.021   3.5 0.5  pass
        earliest u_core.u_lane_i_rx.g_entry[10].entry[5]$_DFFE_PP_/CLK
        latest   u_core.u_lane_i_rx.g_entry[9].entry[2]$_DFFE_PP_/CLK
    adc_q_clk  fast_1p32V_m40C     200     0.289     0.306     0.017   3.5 0.5  pass
        earliest u_core.u_lane_q_rx.overflow_toggle$_DFFE_PN0P_/CLK
        latest   u_core.u_lane_q_rx.u_soft_reset.released$_DFF_PN0_/CLK
    host_clk   fast_1p32V_m40C     118     0.350     0.363     0.013      none  reported
        earliest u_core.u_host_rx.nibble[0]$_DFF_P_/CLK
        latest   u_core.u_host_rx.u_soft_reset.u_domain_rst_sync.stage2$_DFF_PN0_/CLK
    clock report: final, fast_1p32V_m40C, extract parasitics, nominal delays: 0 failures

The falling data land about 0.86 ns later than the rising data at slow and
0.55 ns at fast, mostly from the input pad, and the delay cells before each
capture flop centre the two at slow. host_clk has no limit of its own and is reported only.

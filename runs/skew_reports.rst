Skew reports of route_04
========================

These are the data-to-clock skews of the two ADC lanes at their capture flops
and of the output port at its pins, and the insertion and skew of each clock
from its pad, in function mode at the slow and the fast corner. They were
written by ``make layout-clocks REPORT_STAGE=final`` (``scripts/report_port_skew.tcl``
and ``scripts/report_clocks.tcl``) on the final database of route_04, with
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
    adc_i_data[0]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[0]$_DFF_P_         -0.411    +0.427
    adc_i_data[1]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[1]$_DFF_P_         -0.421    +0.417
    adc_i_data[2]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[2]$_DFF_P_         -0.417    +0.420
    adc_i_data[3]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[3]$_DFF_P_         -0.437    +0.401
    adc_i_data[4]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[4]$_DFF_P_         -0.431    +0.406
    adc_i_data[5]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[5]$_DFF_P_         -0.444    +0.393
    adc_i_data[6]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[6]$_DFF_P_         -0.432    +0.405
    adc_i_data[7]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[7]$_DFF_P_         -0.409    +0.427
    adc_i_data[8]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[8]$_DFF_P_         -0.410    +0.425
    adc_i_data[9]    slow_1p08V_125C  u_core.u_lane_i_rx.capture[9]$_DFF_P_         -0.410    +0.425
    adc_i_clk        worst |skew| 0.444 ns at the capture flops, limit 0.5 ns: pass
    adc_q_data[0]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[0]$_DFF_P_         -0.419    +0.419
    adc_q_data[1]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[1]$_DFF_P_         -0.420    +0.418
    adc_q_data[2]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[2]$_DFF_P_         -0.427    +0.410
    adc_q_data[3]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[3]$_DFF_P_         -0.427    +0.411
    adc_q_data[4]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[4]$_DFF_P_         -0.393    +0.412
    adc_q_data[5]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[5]$_DFF_P_         -0.394    +0.411
    adc_q_data[6]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[6]$_DFF_P_         -0.396    +0.409
    adc_q_data[7]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[7]$_DFF_P_         -0.393    +0.412
    adc_q_data[8]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[8]$_DFF_P_         -0.400    +0.416
    adc_q_data[9]    slow_1p08V_125C  u_core.u_lane_q_rx.capture[9]$_DFF_P_         -0.376    +0.430
    adc_q_clk        worst |skew| 0.430 ns at the capture flops, limit 0.5 ns: pass
    out_data[0]      slow_1p08V_125C  u_core.u_out_port.out_data[0]$_DFFE_PN0P_     +0.012    -0.293
    out_data[1]      slow_1p08V_125C  u_core.u_out_port.out_data[1]$_DFFE_PN0P_     +0.011    -0.293
    out_data[2]      slow_1p08V_125C  u_core.u_out_port.out_data[2]$_DFFE_PN0P_     +0.012    -0.293
    out_data[3]      slow_1p08V_125C  u_core.u_out_port.out_data[3]$_DFFE_PN0P_     +0.012    -0.293
    out_data[4]      slow_1p08V_125C  u_core.u_out_port.out_data[4]$_DFFE_PN0P_     +0.022    -0.283
    out_data[5]      slow_1p08V_125C  u_core.u_out_port.out_data[5]$_DFFE_PN0P_     +0.021    -0.284
    out_data[6]      slow_1p08V_125C  u_core.u_out_port.out_data[6]$_DFFE_PN0P_     +0.020    -0.285
    out_data[7]      slow_1p08V_125C  u_core.u_out_port.out_data[7]$_DFFE_PN0P_     +0.021    -0.284
    out_frame        slow_1p08V_125C  u_core.u_out_port.out_frame$_DFFE_PN0P_       +0.021    -0.284
    out_clk          worst |skew| 0.293 ns at the pins against out_clk rising at 6.262 ns, limit 1.2 ns: pass
    port skew report: final, slow_1p08V_125C, extract parasitics, nominal delays, func: 0 failures

::

    clock      corner            sinks  min (ns)  max (ns) skew (ns)    limits  result
    core_clk   slow_1p08V_125C    4237     1.311     1.672     0.361   3.5 0.6  pass
        earliest u_core.u_snapshot.u_snap_bank1.u_macro/A_CLK
        latest   u_core.u_equalizer.queue_index[5][0]$_DFFE_PN0P_/CLK
    adc_i_clk  slow_1p08V_125C     200     0.821     0.877     0.056   3.5 0.5  pass
        earliest u_core.u_lane_i_rx.u_soft_reset.taken$_DFF_PN0_/CLK
        latest   u_core.u_lane_i_rx.g_entry[14].entry[4]$_DFFE_PP_/CLK
    adc_q_clk  slow_1p08V_125C     200     0.688     0.750     0.063   3.5 0.5  pass
        earliest u_core.u_lane_q_rx.g_entry[3].entry[8]$_DFFE_PP_/CLK
        latest   u_core.u_lane_q_rx.capture[3]$_DFF_P_/CLK
    host_clk   slow_1p08V_125C     118     0.673     0.762     0.090      none  reported
        earliest u_core.u_host_rx.error_toggle$_DFFE_PN0P_/CLK
        latest   u_core.u_host_rx.nibble[3]$_DFF_P_/CLK
    clock report: final, slow_1p08V_125C, extract parasitics, nominal delays: 0 failures

Fast corner
-----------

::

    port             corner           capture or launch register                 rise (ns) fall (ns)
    adc_i_data[0]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[0]$_DFF_P_         -0.184    +0.370
    adc_i_data[1]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[1]$_DFF_P_         -0.190    +0.364
    adc_i_data[2]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[2]$_DFF_P_         -0.188    +0.366
    adc_i_data[3]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[3]$_DFF_P_         -0.189    +0.365
    adc_i_data[4]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[4]$_DFF_P_         -0.186    +0.368
    adc_i_data[5]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[5]$_DFF_P_         -0.190    +0.364
    adc_i_data[6]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[6]$_DFF_P_         -0.185    +0.369
    adc_i_data[7]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[7]$_DFF_P_         -0.174    +0.379
    adc_i_data[8]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[8]$_DFF_P_         -0.175    +0.378
    adc_i_data[9]    fast_1p32V_m40C  u_core.u_lane_i_rx.capture[9]$_DFF_P_         -0.175    +0.378
    adc_i_clk        worst |skew| 0.379 ns at the capture flops, limit 0.5 ns: pass
    adc_q_data[0]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[0]$_DFF_P_         -0.181    +0.373
    adc_q_data[1]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[1]$_DFF_P_         -0.181    +0.372
    adc_q_data[2]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[2]$_DFF_P_         -0.184    +0.369
    adc_q_data[3]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[3]$_DFF_P_         -0.184    +0.369
    adc_q_data[4]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[4]$_DFF_P_         -0.165    +0.375
    adc_q_data[5]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[5]$_DFF_P_         -0.165    +0.375
    adc_q_data[6]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[6]$_DFF_P_         -0.177    +0.363
    adc_q_data[7]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[7]$_DFF_P_         -0.176    +0.364
    adc_q_data[8]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[8]$_DFF_P_         -0.180    +0.364
    adc_q_data[9]    fast_1p32V_m40C  u_core.u_lane_q_rx.capture[9]$_DFF_P_         -0.170    +0.370
    adc_q_clk        worst |skew| 0.375 ns at the capture flops, limit 0.5 ns: pass
    out_data[0]      fast_1p32V_m40C  u_core.u_out_port.out_data[0]$_DFFE_PN0P_     +0.006    -0.353
    out_data[1]      fast_1p32V_m40C  u_core.u_out_port.out_data[1]$_DFFE_PN0P_     +0.005    -0.353
    out_data[2]      fast_1p32V_m40C  u_core.u_out_port.out_data[2]$_DFFE_PN0P_     +0.005    -0.354
    out_data[3]      fast_1p32V_m40C  u_core.u_out_port.out_data[3]$_DFFE_PN0P_     +0.006    -0.353
    out_data[4]      fast_1p32V_m40C  u_core.u_out_port.out_data[4]$_DFFE_PN0P_     +0.010    -0.349
    out_data[5]      fast_1p32V_m40C  u_core.u_out_port.out_data[5]$_DFFE_PN0P_     +0.009    -0.349
    out_data[6]      fast_1p32V_m40C  u_core.u_out_port.out_data[6]$_DFFE_PN0P_     +0.008    -0.350
    out_data[7]      fast_1p32V_m40C  u_core.u_out_port.out_data[7]$_DFFE_PN0P_     +0.009    -0.349
    out_frame        fast_1p32V_m40C  u_core.u_out_port.out_frame$_DFFE_PN0P_       +0.009    -0.349
    out_clk          worst |skew| 0.354 ns at the pins against out_clk rising at 2.683 ns, limit 1.2 ns: pass
    port skew report: final, fast_1p32V_m40C, extract parasitics, nominal delays, func: 0 failures

::

    clock      corner            sinks  min (ns)  max (ns) skew (ns)    limits  result
    core_clk   fast_1p32V_m40C    4237     0.581     0.729     0.148   3.5 0.6  pass
        earliest u_core.u_snapshot.u_snap_bank0.u_macro/A_CLK
        latest   u_core.u_bitsync.branch2_sum[6]$_DFF_PN0_/CLK
    adc_i_clk  fast_1p32V_m40C     200     0.354     0.376     0.022   3.5 0.5  pass
        earliest u_core.u_lane_i_rx.capture[7]$_DFF_P_/CLK
        latest   u_core.u_lane_i_rx.g_entry[14].entry[4]$_DFFE_PP_/CLK
    adc_q_clk  fast_1p32V_m40C     200     0.300     0.330     0.031   3.5 0.5  pass
        earliest u_core.u_lane_q_rx.overflow_toggle$_DFFE_PN0P_/CLK
        latest   u_core.u_lane_q_rx.g_entry[12].entry[9]$_DFFE_PP_/CLK
    host_clk   fast_1p32V_m40C     118     0.298     0.331     0.033      none  reported
        earliest u_core.u_host_rx.fields[20]$_DFFE_PP_/CLK
        latest   u_core.u_host_rx.nibble[3]$_DFF_P_/CLK
    clock report: final, fast_1p32V_m40C, extract parasitics, nominal delays: 0 failures

The falling data land about 0.86 ns later than the rising data at slow and
0.55 ns at fast, mostly from the input pad, and the delay cells before each
capture flop centre the two at slow. host_clk has no limit of its own and is reported only.

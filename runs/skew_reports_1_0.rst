Skew reports of release 1.0
===========================

These are the data-to-clock skews of the two ADC lanes at their capture flops
and of the output port at its pins, and the insertion and skew of each clock
from its pad, in function mode at the slow and the fast corner, from the
release 1.0 build (commit 5f7a701, a clean checkout built by
``make signoff``). They were written by ``make layout-clocks REPORT_STAGE=final``
(``scripts/report_port_skew.tcl`` and ``scripts/report_clocks.tcl``) on the
final database, with parasitics extracted from the routed wires and the
technology's cut resistances, one corner a session. The board's 0.5 ns edge
is taken at each input pad, as the constraints set it.

A lane skew is the arrival of the data at the capture flop's D pin less that
of the lane clock at its CLK pin, both counted from their pad pins, for
rising and falling data. An output skew is the arrival at a data pin less
that of the rising ``out_clk`` pin, both launched by the same ``core_clk``
edge. Each is given on nominal delays (columns rise and fall) and with the
constraints' 5% derates in the adverse direction: data late against the
clock early (rise+, fall+) and data early against the clock late (rise-,
fall-). At the output pins the path that data and ``out_clk`` share, from the
``core_clk`` pad to the out port's parent buffer, is credited once. The OCV
figures are judged against the limits of 0.5 ns for the lanes and 1.2 ns for
the output port. The nominal output figures take ``out_clk``'s early arrival,
0.02 ns below its late one.

The clock table gives the earliest and latest arrival at the register and
SRAM clock pins and their spread, nominal and with OCV (latest late less
earliest early, with no credit for the shared path). The insertion limit
(3.5 ns) is judged on the latest late arrival and the skew limit on the OCV
spread.

Slow corner
-----------

::

    port           corner           capture or launch register                   rise     fall     rise+    rise-    fall+    fall-
    adc_i_data[0]  slow_1p08V_125C  u_core.u_lane_i_rx.capture[0]$_DFF_P_      -0.179   +0.168    -0.089   -0.299   +0.276   +0.031
    adc_i_data[1]  slow_1p08V_125C  u_core.u_lane_i_rx.capture[1]$_DFF_P_      -0.173   +0.169    -0.082   -0.294   +0.277   +0.032
    adc_i_data[2]  slow_1p08V_125C  u_core.u_lane_i_rx.capture[2]$_DFF_P_      -0.143   +0.189    -0.050   -0.265   +0.298   +0.051
    adc_i_data[3]  slow_1p08V_125C  u_core.u_lane_i_rx.capture[3]$_DFF_P_      -0.137   +0.186    -0.044   -0.259   +0.294   +0.048
    adc_i_data[4]  slow_1p08V_125C  u_core.u_lane_i_rx.capture[4]$_DFF_P_      -0.150   +0.186    -0.059   -0.271   +0.294   +0.049
    adc_i_data[5]  slow_1p08V_125C  u_core.u_lane_i_rx.capture[5]$_DFF_P_      -0.170   +0.166    -0.078   -0.292   +0.274   +0.028
    adc_i_data[6]  slow_1p08V_125C  u_core.u_lane_i_rx.capture[6]$_DFF_P_      -0.119   +0.210    -0.029   -0.240   +0.317   +0.074
    adc_i_data[7]  slow_1p08V_125C  u_core.u_lane_i_rx.capture[7]$_DFF_P_      -0.129   +0.201    -0.037   -0.249   +0.309   +0.065
    adc_i_data[8]  slow_1p08V_125C  u_core.u_lane_i_rx.capture[8]$_DFF_P_      -0.127   +0.202    -0.035   -0.248   +0.309   +0.065
    adc_i_data[9]  slow_1p08V_125C  u_core.u_lane_i_rx.capture[9]$_DFF_P_      -0.142   +0.194    -0.051   -0.262   +0.301   +0.058
    adc_i_clk      worst |skew| at the capture flops 0.317 ns with OCV, 0.210 ns nominal, limit 0.5 ns: pass
    adc_q_data[0]  slow_1p08V_125C  u_core.u_lane_q_rx.capture[0]$_DFF_P_      -0.012   +0.195    +0.089   -0.143   +0.307   +0.055
    adc_q_data[1]  slow_1p08V_125C  u_core.u_lane_q_rx.capture[1]$_DFF_P_      -0.023   +0.192    +0.077   -0.153   +0.303   +0.052
    adc_q_data[2]  slow_1p08V_125C  u_core.u_lane_q_rx.capture[2]$_DFF_P_      -0.006   +0.196    +0.095   -0.137   +0.308   +0.056
    adc_q_data[3]  slow_1p08V_125C  u_core.u_lane_q_rx.capture[3]$_DFF_P_      -0.004   +0.197    +0.098   -0.135   +0.308   +0.056
    adc_q_data[4]  slow_1p08V_125C  u_core.u_lane_q_rx.capture[4]$_DFF_P_      -0.020   +0.191    +0.081   -0.150   +0.303   +0.051
    adc_q_data[5]  slow_1p08V_125C  u_core.u_lane_q_rx.capture[5]$_DFF_P_      -0.119   +0.209    -0.026   -0.241   +0.318   +0.071
    adc_q_data[6]  slow_1p08V_125C  u_core.u_lane_q_rx.capture[6]$_DFF_P_      -0.129   +0.202    -0.038   -0.251   +0.311   +0.065
    adc_q_data[7]  slow_1p08V_125C  u_core.u_lane_q_rx.capture[7]$_DFF_P_      -0.135   +0.200    -0.044   -0.256   +0.308   +0.063
    adc_q_data[8]  slow_1p08V_125C  u_core.u_lane_q_rx.capture[8]$_DFF_P_      -0.111   +0.211    -0.018   -0.233   +0.319   +0.073
    adc_q_data[9]  slow_1p08V_125C  u_core.u_lane_q_rx.capture[9]$_DFF_P_      -0.133   +0.201    -0.042   -0.255   +0.309   +0.063
    adc_q_clk      worst |skew| at the capture flops 0.319 ns with OCV, 0.211 ns nominal, limit 0.5 ns: pass
    out_data[0]    slow_1p08V_125C  u_core.u_out_port.out_data[0]$_DFFE_PN0P_   +0.034   -0.271    +0.505   -0.482   +0.185   -0.762
    out_data[1]    slow_1p08V_125C  u_core.u_out_port.out_data[1]$_DFFE_PN0P_   +0.035   -0.270    +0.506   -0.481   +0.186   -0.762
    out_data[2]    slow_1p08V_125C  u_core.u_out_port.out_data[2]$_DFFE_PN0P_   +0.033   -0.272    +0.504   -0.483   +0.184   -0.764
    out_data[3]    slow_1p08V_125C  u_core.u_out_port.out_data[3]$_DFFE_PN0P_   +0.035   -0.270    +0.506   -0.481   +0.186   -0.762
    out_data[4]    slow_1p08V_125C  u_core.u_out_port.out_data[4]$_DFFE_PN0P_   +0.049   -0.256    +0.541   -0.487   +0.220   -0.768
    out_data[5]    slow_1p08V_125C  u_core.u_out_port.out_data[5]$_DFFE_PN0P_   +0.048   -0.257    +0.540   -0.488   +0.219   -0.769
    out_data[6]    slow_1p08V_125C  u_core.u_out_port.out_data[6]$_DFFE_PN0P_   +0.046   -0.259    +0.538   -0.489   +0.218   -0.771
    out_data[7]    slow_1p08V_125C  u_core.u_out_port.out_data[7]$_DFFE_PN0P_   +0.046   -0.258    +0.538   -0.490   +0.218   -0.770
    out_frame      slow_1p08V_125C  u_core.u_out_port.out_frame$_DFFE_PN0P_    +0.047   -0.258    +0.538   -0.489   +0.218   -0.770
    out_clk        worst |skew| at the pins 0.771 ns with OCV, 0.307 ns nominal, limit 1.2 ns: pass
    out_clk        rising at the pin 6.426 ns nominal; shared core_clk path credited 0.171 ns with OCV
    port skew report: final, slow_1p08V_125C, extract parasitics, func: 0 failures

::

    clock      corner            sinks       min       max      skew    OCV min   OCV max  OCV skew    limits  result
    core_clk   slow_1p08V_125C    4237     1.460     1.776     0.316      1.385     1.865     0.480   3.5 0.6  pass
        earliest u_core.u_trellis.u_surv_bank0.u_macro/A_CLK
        latest   u_core.u_equalizer.line_sample[3][15]$_DFF_PN0_/CLK
    adc_i_clk  slow_1p08V_125C     200     0.963     1.010     0.047      0.913     1.060     0.148   3.5 0.5  pass
        earliest u_core.u_lane_i_rx.g_entry[10].entry[5]$_DFFE_PP_/CLK
        latest   u_core.u_lane_i_rx.g_entry[9].entry[2]$_DFFE_PP_/CLK
    adc_q_clk  slow_1p08V_125C     200     0.975     1.020     0.044      0.925     1.071     0.146   3.5 0.5  pass
        earliest u_core.u_lane_q_rx.write_pointer[0]$_DFFE_PN0P_/CLK
        latest   u_core.u_lane_q_rx.capture[4]$_DFF_P_/CLK
    host_clk   slow_1p08V_125C     118     0.875     0.905     0.030      0.829     0.950     0.121      none  reported
        earliest u_core.u_host_rx.held_fields[0]$_DFFE_PP_/CLK
        latest   u_core.u_host_rx.packet_data[13]$_DFFE_PP_/CLK
    clock report: final, slow_1p08V_125C, extract parasitics, nominal and OCV: 0 failures


Fast corner
-----------

::

    port           corner           capture or launch register                   rise     fall     rise+    rise-    fall+    fall-
    adc_i_data[0]  fast_1p32V_m40C  u_core.u_lane_i_rx.capture[0]$_DFF_P_      -0.082   +0.203    -0.039   -0.155   +0.260   +0.117
    adc_i_data[1]  fast_1p32V_m40C  u_core.u_lane_i_rx.capture[1]$_DFF_P_      -0.080   +0.203    -0.037   -0.153   +0.261   +0.117
    adc_i_data[2]  fast_1p32V_m40C  u_core.u_lane_i_rx.capture[2]$_DFF_P_      -0.069   +0.211    -0.025   -0.142   +0.269   +0.125
    adc_i_data[3]  fast_1p32V_m40C  u_core.u_lane_i_rx.capture[3]$_DFF_P_      -0.066   +0.209    -0.022   -0.139   +0.267   +0.123
    adc_i_data[4]  fast_1p32V_m40C  u_core.u_lane_i_rx.capture[4]$_DFF_P_      -0.064   +0.217    -0.021   -0.137   +0.274   +0.131
    adc_i_data[5]  fast_1p32V_m40C  u_core.u_lane_i_rx.capture[5]$_DFF_P_      -0.074   +0.208    -0.031   -0.147   +0.265   +0.122
    adc_i_data[6]  fast_1p32V_m40C  u_core.u_lane_i_rx.capture[6]$_DFF_P_      -0.052   +0.227    -0.009   -0.124   +0.283   +0.141
    adc_i_data[7]  fast_1p32V_m40C  u_core.u_lane_i_rx.capture[7]$_DFF_P_      -0.057   +0.221    -0.014   -0.130   +0.278   +0.135
    adc_i_data[8]  fast_1p32V_m40C  u_core.u_lane_i_rx.capture[8]$_DFF_P_      -0.057   +0.221    -0.014   -0.129   +0.278   +0.135
    adc_i_data[9]  fast_1p32V_m40C  u_core.u_lane_i_rx.capture[9]$_DFF_P_      -0.063   +0.218    -0.020   -0.135   +0.275   +0.132
    adc_i_clk      worst |skew| at the capture flops 0.283 ns with OCV, 0.227 ns nominal, limit 0.5 ns: pass
    adc_q_data[0]  fast_1p32V_m40C  u_core.u_lane_q_rx.capture[0]$_DFF_P_      -0.014   +0.216    +0.033   -0.090   +0.275   +0.129
    adc_q_data[1]  fast_1p32V_m40C  u_core.u_lane_q_rx.capture[1]$_DFF_P_      -0.016   +0.217    +0.030   -0.092   +0.275   +0.130
    adc_q_data[2]  fast_1p32V_m40C  u_core.u_lane_q_rx.capture[2]$_DFF_P_      -0.010   +0.218    +0.037   -0.086   +0.276   +0.131
    adc_q_data[3]  fast_1p32V_m40C  u_core.u_lane_q_rx.capture[3]$_DFF_P_      -0.009   +0.218    +0.038   -0.086   +0.276   +0.130
    adc_q_data[4]  fast_1p32V_m40C  u_core.u_lane_q_rx.capture[4]$_DFF_P_      -0.016   +0.215    +0.031   -0.092   +0.274   +0.128
    adc_q_data[5]  fast_1p32V_m40C  u_core.u_lane_q_rx.capture[5]$_DFF_P_      -0.062   +0.214    -0.018   -0.135   +0.272   +0.128
    adc_q_data[6]  fast_1p32V_m40C  u_core.u_lane_q_rx.capture[6]$_DFF_P_      -0.066   +0.212    -0.022   -0.139   +0.270   +0.125
    adc_q_data[7]  fast_1p32V_m40C  u_core.u_lane_q_rx.capture[7]$_DFF_P_      -0.070   +0.211    -0.026   -0.143   +0.269   +0.125
    adc_q_data[8]  fast_1p32V_m40C  u_core.u_lane_q_rx.capture[8]$_DFF_P_      -0.060   +0.216    -0.016   -0.133   +0.274   +0.129
    adc_q_data[9]  fast_1p32V_m40C  u_core.u_lane_q_rx.capture[9]$_DFF_P_      -0.066   +0.212    -0.023   -0.140   +0.270   +0.126
    adc_q_clk      worst |skew| at the capture flops 0.276 ns with OCV, 0.218 ns nominal, limit 0.5 ns: pass
    out_data[0]    fast_1p32V_m40C  u_core.u_out_port.out_data[0]$_DFFE_PN0P_   +0.017   -0.342    +0.217   -0.206   -0.160   -0.545
    out_data[1]    fast_1p32V_m40C  u_core.u_out_port.out_data[1]$_DFFE_PN0P_   +0.017   -0.342    +0.217   -0.206   -0.160   -0.545
    out_data[2]    fast_1p32V_m40C  u_core.u_out_port.out_data[2]$_DFFE_PN0P_   +0.015   -0.344    +0.215   -0.207   -0.162   -0.547
    out_data[3]    fast_1p32V_m40C  u_core.u_out_port.out_data[3]$_DFFE_PN0P_   +0.017   -0.342    +0.217   -0.206   -0.160   -0.545
    out_data[4]    fast_1p32V_m40C  u_core.u_out_port.out_data[4]$_DFFE_PN0P_   +0.025   -0.334    +0.234   -0.206   -0.143   -0.546
    out_data[5]    fast_1p32V_m40C  u_core.u_out_port.out_data[5]$_DFFE_PN0P_   +0.024   -0.335    +0.233   -0.207   -0.144   -0.547
    out_data[6]    fast_1p32V_m40C  u_core.u_out_port.out_data[6]$_DFFE_PN0P_   +0.022   -0.336    +0.231   -0.209   -0.146   -0.548
    out_data[7]    fast_1p32V_m40C  u_core.u_out_port.out_data[7]$_DFFE_PN0P_   +0.023   -0.336    +0.232   -0.208   -0.145   -0.548
    out_frame      fast_1p32V_m40C  u_core.u_out_port.out_frame$_DFFE_PN0P_    +0.023   -0.335    +0.232   -0.208   -0.145   -0.547
    out_clk        worst |skew| at the pins 0.548 ns with OCV, 0.365 ns nominal, limit 1.2 ns: pass
    out_clk        rising at the pin 2.807 ns nominal; shared core_clk path credited 0.081 ns with OCV
    port skew report: final, fast_1p32V_m40C, extract parasitics, func: 0 failures

::

    clock      corner            sinks       min       max      skew    OCV min   OCV max  OCV skew    limits  result
    core_clk   fast_1p32V_m40C    4237     0.703     0.844     0.141      0.666     0.886     0.220   3.5 0.6  pass
        earliest u_core.u_equalizer.u_eq_bank1.u_macro/A_CLK
        latest   u_core.u_bitsync.f1_index[3]$_DFF_PN0_/CLK
    adc_i_clk  fast_1p32V_m40C     200     0.454     0.482     0.029      0.429     0.507     0.077   3.5 0.5  pass
        earliest u_core.u_lane_i_rx.g_entry[10].entry[5]$_DFFE_PP_/CLK
        latest   u_core.u_lane_i_rx.u_soft_reset.u_request_sync.stage2$_DFF_PN0_/CLK
    adc_q_clk  fast_1p32V_m40C     200     0.467     0.481     0.014      0.442     0.506     0.063   3.5 0.5  pass
        earliest u_core.u_lane_q_rx.g_entry[0].entry[6]$_DFFE_PP_/CLK
        latest   u_core.u_lane_q_rx.u_soft_reset.released$_DFF_PN0_/CLK
    host_clk   fast_1p32V_m40C     118     0.417     0.437     0.020      0.395     0.459     0.064      none  reported
        earliest u_core.u_host_rx.nibble[0]$_DFF_P_/CLK
        latest   u_core.u_host_rx.request$_DFFE_PN0P_/CLK
    clock report: final, fast_1p32V_m40C, extract parasitics, nominal and OCV: 0 failures


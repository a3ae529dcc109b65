run,netlist,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,core_um,die_um,utilization,cell_area_um2,runtime_s,record
place_01,47783 cells 5306 flops,detail_place,-0.958,-12.065,-0.288,11,not routed,1420.8,2102,0.53,765649,10,place_01.rst
place_02,47783 cells 5306 flops,detail_place,-0.154,-1.377,-0.315,14,not routed,1420.8,2102,0.53,765361,9,place_01.rst
place_03,47783 cells 5306 flops,detail_place,-0.155,-1.386,-0.237,17,not routed,1420.8,2102,0.53,765038,9,place_02.rst
place_04,47783 cells 5306 flops,detail_place,-0.155,-1.386,-0.237,17,not routed,1420.8,2102,0.53,765038,9,place_02.rst
cts_01,47783 cells 5306 flops,cts,0.63,0,0.10,not routed,not routed,1420.8,2102,0.54,785912,17,route_01.rst
route_01,40016 cells 4685 flops,final,0.53,0,0.07,0,not checked,,,,,,route_01.rst
route_02,40296 cells 4749 flops,signoff,0.687,0,0.071,0,40517 fill markers,1349.3,2030,0.543,682340,,route_01.rst
route_03,40248 cells 4749 flops,signoff,0.684,0,0.040,0,0,1348.3,2030,0.543,681770,,signoff_01.rst
route_04,40248 cells 4749 flops,signoff,0.719,0,0.066,0,0,1348.3,2030,0.542,679669,,signoff_01.rst
route_05,40248 cells 4749 flops,final (partial sign-off: electrical and slack),0.708,0,0.063,0,not run,1348.3,2030,,,,signoff_01.rst
route_05,40248 cells 4749 flops,signoff,0.708,0,0.063,0,0,1348.3,2030,0.544,683250,373,signoff_01.rst
route_06,40248 cells 4749 flops,final (partial sign-off: electrical slack clocks sdc constrained),0.835,0,0.066,0,not run,1348.3,2030,,,,release_1_0.rst
release_1_0,40248 cells 4749 flops,signoff (make signoff from a clean checkout at 5f7a701),0.835,0,0.066,0,0,1348.3,2030,0.544,682826,2776,release_1_0.rst
eco_01,unit of 86ce297 (3814 cells 455 flops),ECO final (partial sign-off: frozen placement routing slack clocks electrical),0.129,0,0.058,0,not run,1348.3,2030,,,352,eco_1_1.rst
eco_02,41383 cells; unit of 5bf9992 (4034 cells 459 flops),ECO final (partial sign-off: frozen placement routing slack clocks electrical equiv structure crossings),0.379,0,0.065,0,not run,1348.3,2030,,696730,331,eco_1_1.rst
release_1_1,41383 cells 4824 registers,signoff (make eco-signoff-all from a clean checkout at ecb75d4; OPEN: bench coverage mutants gatesim),0.379,0,0.065,0,0,1348.3,2030,0.551,696733,1686,release_1_1.rst
release_1_0_own,40248 cells 4749 flops,signoff (make signoff-1.0 from a clean checkout at a36d7d4; recording run SIGNOFF PASS),0.835,0,0.066,0,0,1348.3,2030,0.544,682826,2069,release_1_2.rst
r12_trial_b,41372 cells,final (capture hold by a session after the tree; capture hold -0.110 ns),0.85,0,0.07,0,not run,1348.3,2030,,,415,release_1_2.rst
r12_trial_c,41372 cells,signoff (whole run; FAIL: 1.0 bench; capture hold +0.247/+0.067 ns),0.824,0,0.064,0,0,1348.3,2030,0.555,704161,415,release_1_2.rst
release_1_2,41372 cells,signoff (make signoff from a clean checkout at ea471c4; FAIL: mutants 23 of 30),0.824,0,0.064,0,0,1348.3,2030,0.555,704161,3848,release_1_2.rst
release_1_2_final,41372 cells,signoff (make signoff from a clean checkout at 0abc862; PASS 30 passed; release run PASS; seed 2 draw 24 of 30),0.824,0,0.064,0,0,1348.3,2030,0.555,704161,3008,release_1_2.rst
release_1_0_own_b,40248 cells 4749 flops,signoff (make signoff-1.0 from a clean checkout at 667d325; PASS 30 passed),0.835,0,0.066,0,0,1348.3,2030,0.544,682826,2604,release_1_2.rst
release_1_0_own_c,40248 cells 4749 flops,signoff (make signoff-1.0 in the clean checkout at 0abc862; PASS 30 passed),0.835,0,0.066,0,0,1348.3,2030,0.544,682826,2190,release_1_2.rst
trial_1_3_six_taps,45443 cells 5140 flops,patch (six taps two samples apart at e52f3ad; global route without overflow),0.82,0,0.06,0,0,1348.3,2030,0.59,,509,release_1_3.rst
trial_1_3,41278 cells 4892 flops,signoff (whole run at 035ab72 netlist; FAIL: record only),0.862,0,0.049,0,0,1348.3,2030,0.557,707592,2580,release_1_3.rst
release_1_3,41278 cells 4892 flops,signoff (make signoff from a clean checkout at b9f121d; PASS 30 passed; release run PASS; seed 2 draw 25 of 30; utilization start 0.530 pending),0.862,0,0.049,0,0,1348.3,2030,0.557,707592,3249,release_1_3.rst
release_1_0_own_d,40248 cells 4749 flops,signoff (make signoff-1.0 in the clean checkout at b9f121d; PASS 30 passed),0.835,0,0.066,0,0,1348.3,2030,0.544,682826,2559,release_1_3.rst
release_1_3_d1a8227,41278 cells 4892 flops,signoff (make signoff from a clean checkout at d1a8227 with the floorplan's buffer removal; FAIL: drc 2 at a patch and record),0.801,0,0.065,0,2,1348.3,2030,0.557,707498,,release_1_3.rst
release_1_3_2a4e817,41278 cells 4892 flops,signoff (make signoff from a clean checkout at 2a4e817; PASS 30 passed; own checks pass with start utilization 0.525; release run PASS; seed 2 draw 25 of 30),0.801,0,0.065,0,0,1348.3,2030,0.557,707498,2369,release_1_3.rst
release_1_0_own_e,40248 cells 4749 flops,signoff (make signoff-1.0 in the clean checkout at 2a4e817; PASS 30 passed; DEF byte for byte as at a36d7d4),0.835,0,0.066,0,0,1348.3,2030,0.544,682826,,release_1_3.rst
release_1_3_710d3eb,41278 cells 4892 flops,signoff (make signoff from a clean checkout at 710d3eb; PASS 29 passed with lock not applicable; own checks pass; release run PASS; DEF byte for byte as at 2a4e817),0.801,0,0.065,0,0,1348.3,2030,0.557,707498,2463,release_1_3.rst
release_1_0_own_f,40248 cells 4749 flops,signoff (make signoff-1.0 in the clean checkout at 710d3eb; PASS 29 passed with lock not applicable; DEF byte for byte as at a36d7d4),0.835,0,0.066,0,0,1348.3,2030,0.544,682826,1913,release_1_3.rst
record_1_4,41511 cells 4893 flops,signoff (--record --only bench size placement routing power slack sdc exceptions constrained goals on the build of 02e41c6; 10 passed; figures written to signoff.csv),0.813,0,0.053,0,not run,1348.3,2030,0.557,706417,,release_1_4.rst
release_1_4_f1d8c36,41511 cells 4893 flops,signoff (make signoff from a clean checkout at f1d8c36; PASS 29 passed with lock not applicable; own checks pass; release run PASS; seed 2 draw 26 of 30),0.813,0,0.053,0,0,1348.3,2030,0.557,706417,5580,release_1_4.rst
release_1_0_own_g,40248 cells 4749 flops,signoff (make signoff-1.0 in the clean checkout at f1d8c36 with its own copies of three units; PASS 29 passed with lock not applicable; DEF byte for byte as at a36d7d4),0.835,0,0.066,0,0,1348.3,2030,0.544,682826,4801,release_1_4.rst

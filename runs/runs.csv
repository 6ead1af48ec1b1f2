run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances
synth-cb473d3-q4-areamap,2026-12-22,synth,-564.5,,,,,3852.8,24050
synth-cb473d3-q4-delaymap,2026-12-22,synth,-105.2,,,,,4160.1,28304
synth-843f44d-q2,2026-12-22,synth,,,,,,3412.6,25040
synth-843f44d-q3,2026-12-22,synth,,,,,,3853.1,27514
synth-843f44d-q4,2026-12-22,synth,108.0,,,,,4223.2,28740
synth-843f44d-q5,2026-12-22,synth,,,,,,4708.5,32997
synth-843f44d-q6,2026-12-22,synth,131.9,,,,,5060.9,33931
place-fda9b09-global,2026-12-22,place_global,-163.1,-13965.8,,,,,
place-fda9b09-ideal,2026-12-22,place,-109.4,-9418.5,,,,5040.6,33831
place-e7d7a08-latency,2026-12-22,place,-2.5,-2.5,,,,5031.6,33792
place-3c62bd6,2026-12-22,place,-15.7,-15.7,,0.098,,5076.0,34157
cts-a45ea07,2026-12-22,cts,-8.4,-10.6,5.0,,,5683.6,38615
grt-a45ea07,2026-12-22,global_route,2.2,0.0,4.8,0,,5716.6,38942
route-a45ea07,2026-12-22,route,,,,0,0,5716.6,38942
signoff-6d456f8,2026-12-22,signoff,-331.5,-296900.0,-4.2,0,0,5603.7,35058
signoff-90775d6,2026-12-22,signoff,-14.0,-151.4,1.1,0,0,5678.8,35318
cts-633661b,2026-12-22,cts,-8.8,-51.5,-4.6,,,5757.6,38861
grt-633661b,2026-12-22,global_route,-2.2,-3.4,3.2,0,,5803.6,39305
route-633661b,2026-12-22,route,,,,0,0,5803.6,39305
signoff-633661b,2026-12-22,signoff,-9.5,-21.2,0.3,0,0,5690.7,35421
timing-bank25,2026-12-22,signoff timing,3.6,0.0,4.7,0,,,
cts-7cb1493,2026-12-22,cts,7.1,0.0,3.5,,,,
grt-7cb1493,2026-12-22,global_route,19.1,0.0,9.4,0,,,
eco-7cb1493,2026-12-22,eco,28.3,0.0,5.1,0,0,,
signoff-7cb1493,2026-12-22,signoff,2.8,0.0,4.7,0,0,5762.8,36118
release-13f8965,2026-12-22,signoff,2.8,0.0,4.7,0,0,5762.8,36118
cts-2dd5ba6,2026-12-23,cts,,,,,,,
eco-recover-2dd5ba6,2026-12-23,eco,,,,0,8976,,
signoff-55eeb08,2026-12-23,signoff,-53.2,-126.3,6.2,0,0,5339.4,
eco-a062f56,2026-12-23,eco,38.6,0.0,6.0,0,1166,,
signoff-fece8fd,2026-12-23,signoff,-66.1,-140.7,,0,,,
signoff-22aa850,2026-12-23,signoff,,,,0,,,
signoff-2bb2133,2026-12-23,signoff,1.5,0.0,3.4,0,0,5370.0,32036
release-4789c88,2026-12-23,signoff,1.5,0.0,3.4,0,0,5370.0,32036
signoff-581d48b,2026-12-23,signoff,4.7,0.0,-2.6,0,0,5462.1,
signoff-98f6ac6,2026-12-23,signoff,4.7,0.0,3.9,0,0,5463.5,33188
power-37e465b,2026-12-23,power,,,,,,,
function-status-gates,2026-12-23,function,,,,,,,
signoff-256abf1,2026-12-23,signoff,7.8,0.0,8.1,0,0,,
signoff-5c9457a,2026-12-23,signoff,7.8,0.0,8.1,0,0,5525.0,33499
signoff-fd3cb71,2026-12-23,signoff,7.8,0.0,8.1,0,0,5524.3,33495
rebuild-d19e0c9,2026-12-24,finish,,,,,,5524.3,33495
flow-9da54ed,2026-12-24,finish,,,,,,5442.1,33533
signoff-f1b6149,2026-12-24,signoff,9.4,0.0,7.7,0,0,5334.4,33096
record-f1b6149,2026-12-24,signoff,9.4,0.0,7.7,0,0,5334.4,33096
release-dffe2a4,2026-12-24,signoff,9.4,0.0,7.7,0,0,5334.4,33096
rebuild-9ac8b40,2026-12-24,finish,,,,,,5762.8,36118
model-770aedc,2026-12-24,model,,,,,,,
bench_faults-1043f70,2026-12-24,function,,,,,,,
func_eco-8511abf,2026-12-24,eco,35.0,0.0,8.0,,0,,
ci-03fb21e,2026-12-24,function,,,,,,,
signoff-8511abf,2026-12-24,signoff,9.4,0.0,7.7,0,0,5339.2,33128
record-1abafd5,2026-12-24,signoff,9.4,0.0,7.7,0,0,5339.2,33128
bench_faults-37cc14d,2026-12-24,function,,,,,,,
signoff-3e5f89e,2026-12-24,signoff,9.4,0.0,7.7,0,0,5339.2,33128
ci-dbb6f28,2026-12-24,function,,,,,,,
release-3e5f89e,2026-12-24,signoff,9.4,0.0,7.7,0,0,5339.2,33128
ci-9c89f94,2026-12-24,function,,,,,,,
func_eco-59db106,2026-12-25,eco,10.7,0.0,8.1,,0,,
func_eco-53726a1,2026-12-25,eco,35.5,0.0,8.0,,0,,
signoff-fc17287,2026-12-25,signoff,9.4,0.0,7.7,0,0,5344.0,33185
views_sdc_test-fc17287,2026-12-25,check,,,,,,,
release-c6edf6d,2026-12-25,signoff,9.4,0.0,7.7,0,0,5344.0,33185
ci-1432f5e,2026-12-25,function,,,,,,,
bench_faults-8a50d74,2026-12-25,function,,,,,,,
ci-db2f1b0,2026-12-25,function,,,,,,,

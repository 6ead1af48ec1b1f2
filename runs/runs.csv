run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances
synth-cb473d3-q4-areamap,2026-12-22,synth,-564.5,,,,,3852.8,24050
synth-cb473d3-q4-delaymap,2026-12-22,synth,-105.2,,,,,4160.1,28304
synth-843f44d-q2,2026-12-22,synth,,,,,,3412.6,25040
synth-843f44d-q3,2026-12-22,synth,,,,,,3853.1,27514
synth-843f44d-q4,2026-12-22,synth,108.0,,,,,4223.2,28740
synth-843f44d-q5,2026-12-22,synth,,,,,,4708.5,32997
synth-843f44d-q6,2026-12-22,synth,131.9,,,,,5060.9,33931

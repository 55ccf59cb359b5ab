run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
slice-place-1,3_place,0.062,0.000,-0.006,not run,not routed,3614,first slice netlist (20735 cells); repair free to use every cell
slice-place-2,3_place,0.029,0.000,-0.005,not run,not routed,3655,21563 cells; repair held to the cells synthesis may use
slice-place-3,3_place,0.071,0.000,-0.005,0,not routed,3658,driver beside each scan_out pin; repair may resize scan flops; trial global route: no overflow but 28% of the gcells over what detailed routing can fill (132% over D3)
bridge-spine62,3_1_gplace,,,,,not routed,,stopped in global placement: cells take 203% of the rows of a 62 um spine
bridge-spine140,3_place,-0.012,-0.016,-0.007,not run,not routed,14873,utilization 57.3% over the 52% target
bridge-spine160-a,3_place,0.071,0.000,-0.007,not run,not routed,14995,utilization 48.8%; 4 slice scan_out pins 180 ps over the slew limit
bridge-spine160-b,3_place,0.022,0.000,-0.007,not run,not routed,14579,slews clean; crossbar SDFHx1 flops could not be resized
bridge-spine160-c,3_place,0.052,0.000,-0.009,0,not routed,14586,utilization 47.5%; trial global route: no overflow and 4.6% of the gcells over what detailed routing can fill (122% at the queue column's west pins)
slice-place-4,3_place,0.065,0.000,0.002,0,not routed,3911,22745 cells; trial global route: no overflow but 25% of the gcells over what detailed routing can fill (145% at the buffer macro's pins)
bridge-spine160-d,3_place,0.070,0.000,-0.010,0,not routed,14379,69271 cells; utilization 46.8%; ring port registers fenced into their channels; 5.2% of the gcells over what detailed routing can fill (121% at the queue column's west pins)

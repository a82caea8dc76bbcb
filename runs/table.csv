run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
slice_synth_streams8,synthesis,0.012,0.000,,,,10087.4
slice_synth_streams16,synthesis,-0.050,-0.604,,,,10644.5
slice_synth_streams32,synthesis,-0.036,-0.443,,,,11794.8
slice_place_1,placement,0.076,0.000,-0.005,0.099,,12193
slice_place_2,placement,0.103,0.000,-0.005,0.098,,11453
top_place_1,global route,0.031,0.000,0.005,2,,150203
top_place_2,global route,-0.088,-4.193,0.005,2,,142173
top_place_3,global route,0.047,0.000,0.005,2,,142138
top_place_4,global route,0.041,0.000,0.007,9,,142268
slice_route_1,route,0.138,0.000,0.010,0,0,12005
slice_route_2,route,0.113,0.000,0.006,0,0,12026
slice_route_3,route,0.106,0.000,0.005,0,0,
slice_route_4,route,0.124,0.000,0.015,0,0,12089
top_place_5,placement,0.062,0.000,0.004,,,140271
top_route_1,route,-0.469,-76.293,-0.015,8668,38992,141637
top_route_2,route,0.072,0.000,0.005,263,0,140826
slice_b0,eco,0.124,0.000,0.010,,0,12089
top_b0,eco,0.072,0.000,0.004,,0,140837

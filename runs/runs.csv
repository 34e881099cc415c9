run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
trial-synthesis,17ffef9,synthesis,,,,,,,"17205 logic cells at GRAD_PLANES=4; 14870 at 3; 13459 at 2"
floorplan-and-placement,68641a0,placement,0.208,0.000,,,,356599,"slow corner 8.695 ns, ideal clocks; -0.154 ns at 8.333 ns; window to neighborhood.features3, 39 levels"
power-grid,68641a0,power grid,,,,,,,"TopMetal1 4 um at 75.6 um, Metal5 2 um at 20 um over SRAMs; estimated drop under 1%"
check-floorplan-failures,68641a0,placement,,,,,,,"pulse-table channel 44.96 um caught and fixed; wrong utilization expectation fails as it should"
first-clock-tree,ed727d3,clock tree,0.225,0.000,,,,415525,"stock tree: register arrivals spread 1.69 ns; -0.137 ns at 8.333 ns; 459 hold buffers; not the planned tree"

run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
trial-synthesis,17ffef9,synthesis,,,,,,,17205 logic cells at GRAD_PLANES=4; 14870 at 3; 13459 at 2
floorplan-and-placement,68641a0,placement,0.208,0.000,,,,356599,"slow corner 8.695 ns, ideal clocks; -0.154 ns at 8.333 ns; window to neighborhood.features3, 39 levels"
power-grid,68641a0,power grid,,,,,,,"TopMetal1 4 um at 75.6 um, Metal5 2 um at 20 um over SRAMs; estimated drop under 1%"
check-floorplan-failures,68641a0,placement,,,,,,,pulse-table channel 44.96 um caught and fixed; wrong utilization expectation fails as it should
first-clock-tree,ed727d3,clock tree,0.225,0.000,,,,415525,stock tree: register arrivals spread 1.69 ns; -0.137 ns at 8.333 ns; 459 hold buffers; not the planned tree
neighborhood-split,2ca2611,placement,0.918,0.000,,,,331115,16328 logic cells; +0.556 ns at 8.333 ns; worst path pulse-table read to vm_data; E3 minimum and maximum no longer limit
clock-tree,d12dd8c,clock tree,0.529,0.000,,,,397367,"slow corner 8.695 ns, placement parasitics; 0.210 ns at 8.333 ns; registers spread 0.375 ns; SRAM pins 0.604 ns ahead of the mean; port registers within 0.225 ns; 295 hold buffers"
first-route,4e878d3,sign-off,0.924,0.000,0.027,0,0,410720,"SIGNOFF FAIL: 16 antenna nets, slew 0.619 ns at a pulse-table A_DIN, 315.5 fF on line_data1[122], no runs/signoff.csv; drc, lvs, slack and clocks pass"
route-400um,4e878d3,detailed route,,,,0,0,,"uncommitted variant, nets split at 400 um: one antenna miss left on pixel1[32] (Metal2 ratio 280.4) after three diode rounds"
route-200um,4e878d3,final,0.29,0.000,-0.06,0,0,,"uncommitted variant, nets split at 200 um: antennas clean, sr_valid chain of 17 buffers, hold -0.06 ns at line-buffer B_DIN; nominal extraction"
routed-signoff,e8d3b29,sign-off,0.636,0.000,0.047,0,0,435247,"SIGNOFF PASS; 300 um split, hold margin 0.1 ns; 0.310 ns at 8.333 ns (flow report); 32.5 mW; IR 0.72 mV; port skew 0.251 ns"
clean-rebuild-signoff,d99af0b,sign-off,0.636,0.000,0.047,0,0,435247,"SIGNOFF PASS from a clean clone (lock n/a there); synth, odb and def byte-identical to the working checkout; own checks pass; 34 min"
eco-round1,968213c,ECO round 1 (routed),0.273,0.000,0.046,,0,435250,"SIGNOFF PASS at 8.333 ns on the 08:18 base; no cell changed, 167 nets rerouted; first base (07:56) needed 4 resizes and 62 hold buffers"
ci-fresh-clone,8f15327,placement,0.918,0.000,,,,331115,".ci/run in a fresh clone with empty HOME: exit 0 in 12 min; model 48 tests, signoff lock/design/bench/coverage/mutants pass, flow gates pass, early PARTIAL with lock/sdc/constrained/exceptions pass"
clean-rebuild-both,c3e2d83,sign-off,0.273,0.000,0.046,0,0,435247,"make signoff from a clean clone with the locked limits: base SIGNOFF PASS (30), ECO SIGNOFF PASS (32) at 8.333 ns, 0 cells changed; own checks pass on both; 69 min"
ir-feed,6897d04,sign-off (ir only),,,,,,,"old base: feed over every TopMetal1 pin 0.72 mV; strap ends 1.40 mV; south ends 3.23 mV; TopMetal2 every 200 um 0.758 mV (chosen)"
pin-field,c3fe770,sign-off,0.439,0.000,0.011,0,0,434776,"south field spread to 154 um, clocks 2.88 um clear; base all checks but record pass (build/signoff-pins); hold 11 ps at fast on LB0 write data"
eco-round1-rebuilt-base,27d8f6d,ECO round 1 (routed),0.077,0.000,0.041,,0,434792,"1 hold buffer for the 30 ps hold target, 2 nets routed, frozen counts 5; all checks but record pass; round read 43 ps less setup than sign-off (constraints before parasitics)"
eco-round1-spef-first,e701f4f,ECO round 1 (routed),0.077,0.000,0.041,,0,434792,"parasitics read before constraints: round within 4 ps of sign-off at every corner; same DEF as before"
release-1.0,e701f4f,sign-off,0.439,0.000,0.011,0,0,434776,"make signoff from a clean clone with --record: base SIGNOFF PASS (29), ECO SIGNOFF PASS (31, setup 0.077, hold 0.041 ns at 8.333); --release PASS on both (30, 32); own checks pass; 64 min + 9 min"
ci-fresh-clone-release,b9c2723,placement,,,,,,,".ci/run in a fresh clone with empty HOME: exit 0 in 398 s; check_floorplan 356 passed including the pin field"
eco130-start,25e27ce,sign-off (slack only),-0.564,-8.546,0.069,,,,"released round 1 timed at 7.692 ns by the 130 MHz configuration: 25 of 7282 endpoints fail, all sr_ inputs into u_strip_input; round 2's start reads -0.5653 on the same parasitics"
eco130-dev1,25e27ce,ECO round 2 (routed),0.064,0.000,0.041,,0,434326,"earlier state of round 2: 37 sr_ delay gates out, no trunk sizing, setup margin 0.15: estimate 0.225 vs extraction 0.063 ns; 48 cells changed; all checks but record pass"
eco130-dev2,25e27ce,ECO round 2 (routed),0.166,0.000,0.041,,0,434458,"gates out, 12 trunk repeaters to buf_8, setup margin 0.25: 59 cells changed (0.25%), frozen counts 108 nets rerouted; all checks but record pass; own checks pass; rerun at 0da79f9 byte-identical"
ci-fresh-clone-1.1,0da79f9,placement,,,,,,,".ci/run in a fresh clone with empty HOME: exit 0 in 6 min 3 s"
release-1.1,0da79f9,sign-off,0.166,0.000,0.041,0,0,434458,"make signoff from a clean clone with --record: base PASS (29), 120 MHz PASS (31), 130 MHz PASS (31, setup 0.166, hold 0.041 ns at 7.692); --release PASS on all three (30, 32, 32); own checks pass; rounds byte-identical to the working runs; 68 min + 9 min"
single-port-trial,9b99745,placement,0.985,0.000,,0,,995718,"derivative: 17,394 logic cells; 369,858 um2 of cells with scan; core 1920.48 x 960.12 um at 53%; slow corner, ideal clocks, 8.695 ns; line-buffer read 1.688 ns and pulse-table read 0.740 ns at 8.333 ns"
single-port-route1,9b99745,sign-off (routed),,,,0,,,"derivative: electrical fails on a clock buffer driving 16 loads and a pulse-table output at 68.98 fF (limit 64)"
single-port-route2,3979944,sign-off (routed),-0.157,,-0.003,0,0,,"derivative after the holding-register fix: A_MEN path from bist_request through the guards and schedule -0.157 ns; bist_wdata[10] hold -2.8 ps at fast; pulse-table output 69.21 fF"
single-port-route3,0c9fc3a,sign-off (routed),,,,0,0,,"derivative, schedule free of the guards, cap margin 45, hold margin 0.15: slack and capacitance pass; clock buffer fanout 16 again"
single-port-route4,2766b72,sign-off (routed),0.631,0.000,0.015,0,0,499659,"derivative with the clock-buffer twin: 30 checks pass, record open until --record; own checks pass; power 24.3 mW, IR 0.76 mV"
ci-fresh-clone-1.2-candidate,2766b72,placement,,,,,,,".ci/run in a fresh clone with empty HOME, base and derivative: exit 0 in 12 min 55 s"
release-1.2,5235b12,sign-off,0.631,0.000,0.015,0,0,499659,"make signoff from a clean clone with --record: base PASS (29), 120 MHz PASS (31), 130 MHz PASS (31), derivative PASS (30); --release PASS on all four (30, 32, 32, 31); own checks pass; base and rounds byte-identical to release 1.1; 104 min + 15 min"
ci-fresh-clone-1.2,5548c84,placement,,,,,,,".ci/run in a fresh clone with empty HOME, base and derivative: exit 0 in 12 min 9 s"
power-recovery-diagnosis,623de86,sign-off,0.631,0.000,0.015,0,0,499659,"release 1.2 derivative by make power-breakdown on sign-off's instance table: 24.305 mW, clock 11.212 (gated subtrees 5.690, trunk and ungated leaves 3.304, padding 1.206), 1,200 buf_16 tree buffers, 1,862 hold buffers"
power-recovery-first-route,00a5681,sign-off,-0.097,-0.286,-0.100,0,0,,"sized tree without domain balance, hold repair at both stages, ports 50 ps more, recover_power at global route: 19.47 mW (clock 6.50) but hold -0.100 ns slow, removal -0.021 ns on rst_n, recovery -0.097 ns, 54 pulse-table input slews over; build/signoff-sp13a, stopped before drc; scripts of the working tree, not committed"
power-recovery-hold-attempts,d700ddb,global route,,,,0,,,"hold cells at global route: 744 (domains balanced, repair at both stages), 593 (global route only), 559 + 81 in the hold round (released), 748 (balanced at fast), 618 (every leaf balanced), 637 (buffers every 200 um); variants of the working tree, the released one committed in 918aaf8"
power-recovery-route,918aaf8,sign-off,1.069,0.000,0.049,0,0,452392,"working run build/signoff-sp: 19.816 mW (clock 6.820), every check passes but rebuilt (abstract antenna areas, renewed) and record (figures moved); 640 hold cells"
release-1.3,899ae0c,sign-off,1.069,0.000,0.049,0,0,452392,"make signoff from a clean clone with --record (119 min): base PASS (29), 120 MHz PASS (31), 130 MHz PASS (31), derivative PASS (30); --release PASS on all four (30, 32, 32, 31) in 11 min side by side; own checks pass; base, rounds and released views byte-identical to release 1.2; derivative 19.816 mW, goal 22.0"
ci-fresh-clone-1.3-candidate,899ae0c,placement,,,,,,,".ci/run in a fresh clone with empty HOME beside the release run: no failing step in 15 min 1 s, grad-planes 12 of 12 at 3 and at 2"
ci-fresh-clone-1.3,41c6eaf,placement,,,,,,,".ci/run in a fresh clone with empty HOME, base and derivative, grad-planes at 3 and 2: exit 0 in 810 s"
clock-trunk-attempts,8a726ea,hold round,,,,0,,,"planned trunk of the derivative, variants of the working tree: 1 root buffer at the branches' centroid, SRAM branch from the trunk buffer (stopped at the clock tree: SRAM lead 0.33 ns by estimate); 2 SRAM branch of two levels from the port, stock repeaters, balancing on 2.49 ohm/um (mean 1.731 ns, spread 0.443 ns at slow, 315 hold cells); 3 repeaters to the plan, balancing on 0.26 ohm/um (released, below)"
clock-trunk-route,8a726ea,sign-off,0.836,0.000,0.071,0,0,446012,"working run build/signoff-sp: 19.248 mW (clock 6.269), insertion 1.628 ns, spread 0.283 ns, 214 hold cells, line-buffer read 3.054 ns; every check passes but rebuilt (abstract antenna areas, renewed) and record (figures moved)"
ci-fresh-clone-1.4,8a726ea,placement,,,,,,,".ci/run in a fresh clone with empty HOME beside the release run (both flows and sign-off runs of make signoff): exit 0 in 1084 s"
release-1.4,8a726ea,sign-off,0.836,0.000,0.071,0,0,446012,"make signoff from a clean clone with --record (78 min, base and derivative side by side): base PASS (29), 120 MHz PASS (31), 130 MHz PASS (31), derivative PASS (30); --release PASS on all four (30, 32, 32, 31) in 16 min side by side; own checks pass; base, rounds and released views byte-identical to release 1.3; derivative insertion 1.628 ns, spread 0.283 ns, 214 hold cells, 19.248 mW (clock 6.269)"
ci-fresh-clone-1.4-records,e971450,placement,,,,,,,".ci/run in a fresh clone with empty HOME, alone on the machine: exit 0 in 937 s"
ci-fresh-clone-docs,4560215,placement,,,,,,,".ci/run in a fresh clone with empty HOME beside the IR-share sign-off run: exit 0 in 1121 s"
ir-drop-share,e2b269a,sign-off,0.836,0.000,0.071,0,0,446012,"make signoff from a clean clone with --record, IR drop judged at 1% (79 min): base PASS (29), 120 MHz PASS (31), 130 MHz PASS (31), derivative PASS (30); --release PASS on all four (30, 32, 32, 31) in 16 min; worst IR drop 0.081% / 0.084% / 0.090% / 0.109%; signoff.csv and port_timing.rst rewritten identical"
ci-fresh-clone-ir-share,2d76b5f,placement,,,,,,,".ci/run in a fresh clone with empty HOME, alone on the machine: exit 0 in 857 s"
antenna-strict-first,88c1cc9,sign-off,,,,,,,"strict copy of the kit's antenna deck (make check-antenna) on GDS rebuilt byte-identical to release 1.4: base 6_final 36 markers (6 gates in PT0 and PT1, Metal2 up), derivative 6_hold 8 markers (2 gates in line buffer 2, Metal4 up): FAIL as expected"
antenna-diodes-after-repair,d0c5a4e,sign-off,0.379,0.000,0.020,0,0,440143,"make signoff in a fresh clone, diodes placed after the global-route repairs: base PASS (29), strict antenna 0 markers on base and derivative; derivative FAIL electrical (43 SRAM inputs over 0.595 ns slew, A_BIST_BM up to 0.830 ns); stopped during the 120 MHz sign-off"
antenna-diodes-first-pass,working tree,hold round,0.541,0.000,0.088,0,,,"derivative only, diodes before the repairs plus a second pass, no second repair: sign-off electrical FAIL on 9 SRAM inputs (tag buffer A_BIST_DIN at 0.662 ns), slack PASS"
antenna-diodes,0c3518b,sign-off,0.490,0.000,0.042,0,0,442933,"make signoff in a fresh clone (110 min): base PASS (29), strict antenna 0 markers on 6_final, round1 and round2; 120 MHz FAIL on frozen only (round 1 changed nothing: start is the final layout); 130 MHz FAIL on rebuilt only (abstract renewed in bacce26); derivative stopped at global route (diode 68.8 um from its pin), rerun at b7236d4: -0.217 ns setup at slow after the hold round (BIST address chains)"
antenna-diodes-derivative,bacce26,sign-off,0.148,0.000,0.068,0,0,464007,"derivative rebuilt from global route on in the working folder (earlier stages equal release 1.4's): global-route estimate -0.18 ns, hold round starts at 0.148 ns and changes nothing; sign-off FAIL on rebuilt alone (7 abstract antenna gate areas, renewed), --release PASS (31); strict antenna 0 markers; 2,232 macro diodes; 19.284 mW, insertion 1.624 ns, spread 0.327 ns, 207 hold cells, line-buffer read 2.803 ns"
antenna-diodes-release-runs,809d786,sign-off,,,,,,,"signoff run --release in the clean clone of 0c3518b after the abstract and pending commits: base PASS (30), 130 MHz PASS (32), 120 MHz FAIL on frozen alone (31 of 32; a round that changes nothing)"
ci-fresh-clone-antenna,bacce26,placement,,,,,,,".ci/run in a fresh clone with empty HOME beside the derivative's runs: exit 0 in 1275 s (9f47cf7: exit 0 in 1723 s)"
ci-fresh-clone-antenna-records,6035295,placement,,,,,,,".ci/run in a fresh clone with empty HOME, alone on the machine: exit 0 in 695 s"

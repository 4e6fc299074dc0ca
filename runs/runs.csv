run,date,commit,channels,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth-8-10-12,2026-12-24,b6479e3 with unit edits,8/10/12,synthesis,,,,,,973215/1047888/1141579,first_synthesis.rst
place-1,2026-12-24,5199be5,8,detailed placement,-0.092,-2.620,-0.594,not routed,not routed,1074387,first_placement.rst
place-2,2026-12-24,bb8e46c,8,detailed placement,-0.104,-0.104,-0.653,not routed,not routed,1074331,first_placement.rst
cts-1,2026-12-24,0ef0591,8,clock tree,0.060,0.000,0.050 (fast),not routed,not routed,,first_clock_tree.rst

run,record,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,DRC,cells,cell area um2,SLVT %,result
synth-1,synthesis-first.rst,synthesis,,,,,,43151,5498,,first complete RTL at LANES = 2
floorplan-1,floorplan-size.rst,floorplan,,,,,,,6040,,core 111.186 x 177.930 um sized with scan twins
ci-1,ci-place-checks.rst,global placement,,,,,,,,,check_place failed in both modes (supplies and reset inputs in func and 4717 endpoints in shift)
place-1,,detailed placement with repair,+31.1,0,-0.01,,,41702,5942,16.2,first placement with SDF* barred
place-2,scan-flop-sizing.rst,detailed placement with repair,+37.0,0,+0.17,,,41462,5911,15.8,current RTL with SDF* barred
place-3,scan-flop-sizing.rst,detailed placement with repair,+12.6,0,+0.08,,,41421,5909,15.8,SDFL* barred so repair sizes SDFH (33 resized)
place-4,scan-flop-sizing.rst,detailed placement with repair,+12.6,0,+0.08,,,41441,5909,15.5,same settings again and reverted afterwards
place-5,placement.rst,detailed placement with repair,+32.5,0,+0.02,,,41453,5908,15.5,SDF* barred again and all placement checks pass

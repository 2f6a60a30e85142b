run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
001-first-synthesis,synthesis,-1.058,-120.918,,,,67377,1142828,"VC_COUNT 4; 63,967 logic cells and 12,996 flip-flops; slow corner, ideal clocks, wires by fan-out; the layout estimate of synthesis met 8.474 ns with 0.12 ns to spare"
002-synthesis-two-channels,synthesis,-0.900,-37.546,,,,53373,948026,"VC_COUNT 2; 50,502 logic cells and 11,313 flip-flops; slow corner, ideal clocks, wires by fan-out; the layout estimate of synthesis met 8.474 ns with 0.23 ns to spare"

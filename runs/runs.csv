run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
001-first-synthesis,synthesis,-1.058,-120.918,,,,67377,1142828,"VC_COUNT 4; 63,967 logic cells and 12,996 flip-flops; slow corner, ideal clocks, wires by fan-out; the layout estimate of synthesis met 8.474 ns with 0.12 ns to spare"
002-synthesis-two-channels,synthesis,-0.900,-37.546,,,,53373,948026,"VC_COUNT 2; 50,502 logic cells and 11,313 flip-flops; slow corner, ideal clocks, wires by fan-out; the layout estimate of synthesis met 8.474 ns with 0.23 ns to spare"
003-first-placement,detailed placement,-0.185,-2.132,-0.611,0.099,,76324,1394650,"VC_COUNT 4; die 2674 um, core 1953.6 x 1946.7 um, 54.8% placed; slow corner, ideal clocks; failing paths only rst_n to recovery; VSS ring not joined to the pads"
004-placement-two-channels,detailed placement,-0.093,-0.734,-0.615,0.099,,61205,1166600,"VC_COUNT 2; die 2565 um, core 1844.6 x 1837.1 um, 54.8% placed; slow corner, ideal clocks; failing paths only rst_n to recovery; global route before the tree 2 edges over"
005-pad-abutment-drc,DRC of pad rows,,,,,0,,,"IOVDD pad abutting another pad breaks Cnt.b (123 markers); a 1 um I/O filler between pads clears it"
006-placed-equivalence,equivalence,,,,,,61077,,"placed netlist with 24 stitched chains and 24 lockup latches proved equal to the RTL in functional mode in 20 s at 8 threads; before the scan enable and test mode pads were read as their function, 11,264 points differed"

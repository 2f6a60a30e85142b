run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
001-first-synthesis,synthesis,-1.058,-120.918,,,,67377,1142828,"VC_COUNT 4; 63,967 logic cells and 12,996 flip-flops; slow corner, ideal clocks, wires by fan-out; the layout estimate of synthesis met 8.474 ns with 0.12 ns to spare"
002-synthesis-two-channels,synthesis,-0.900,-37.546,,,,53373,948026,"VC_COUNT 2; 50,502 logic cells and 11,313 flip-flops; slow corner, ideal clocks, wires by fan-out; the layout estimate of synthesis met 8.474 ns with 0.23 ns to spare"
003-first-placement,detailed placement,-0.185,-2.132,-0.611,0.099,,76324,1394650,"VC_COUNT 4; die 2674 um, core 1953.6 x 1946.7 um, 54.8% placed; slow corner, ideal clocks; failing paths only rst_n to recovery; VSS ring not joined to the pads"
004-placement-two-channels,detailed placement,-0.093,-0.734,-0.615,0.099,,61205,1166600,"VC_COUNT 2; die 2565 um, core 1844.6 x 1837.1 um, 54.8% placed; slow corner, ideal clocks; failing paths only rst_n to recovery; global route before the tree 2 edges over"
005-pad-abutment-drc,DRC of pad rows,,,,,0,,,"IOVDD pad abutting another pad breaks Cnt.b (123 markers); a 1 um I/O filler between pads clears it"
006-placed-equivalence,equivalence,,,,,,61077,,"placed netlist with 24 stitched chains and 24 lockup latches proved equal to the RTL in functional mode in 20 s at 8 threads; before the scan enable and test mode pads were read as their function, 11,264 points differed"
007-clock-trees,clock tree,1.280,0.000,0.100,,,63014,1196920,"slow and fast corners, placement estimates, after repair with the built trees; core_clk 2.72 to 2.79 ns, lane_clk 2.53 to 3.28 ns at 400 um between tree buffers; the first tree had built the lane registers into core_clk through the test clock multiplexer"
008-first-route-and-gds,detailed route,0.358,0.000,0.068,0,207,63539,1202890,"router extraction at each corner, setup slow, hold worst of slow (+0.181) and fast; global route 3 edges over adjusted capacity, none over real; 196 Off Grid markers at the keep-out rail ends and 11 TopMetal1 spacing at pad straps; lane_clk 4.37 to 4.62 ns at slow, 2.27 ns of it port driver and pad; the kit's density deck passes on the filled GDS"
010-first-signoff,sign-off,1.216,0.000,0.043,0,1573,65160,1213431,"whole sign-off full2 on the layout of commit f3779e6: 26 checks pass; routing fails only top_layer (bond pads on TopMetal2); drc 1,573 markers (1,552 metal3 fill off grid, 11 TM1.b, 10 fill width); mutants open at 24 of 30; power 83.5 mW; IR 0.82%"
011-placement-current,detailed placement,0.740,0.000,,0.182,,,,"placement of the current flow (commit 38ee42e and the fill grid fix) at the slow corner with ideal clocks, scan flops and stitched chains: worst slack +0.53 ns after global placement and +0.74 ns after detailed placement, against the bar of -0.42 ns"
012-landing-drc,sign-off DRC,,,,,0,,,"sign-off drc5 on the landing layout of commit 3116ed8 with the fixed strap and fill scripts: 0 markers with the main deck and density after fill (1,573 in full2); extra rules left out"
013-ports-trunk-eco,ECO and sign-off,1.259,0.000,0.076,0,0,,1210700,"layout of commit 996637d rebuilt with ports on the pad pins' Metal5 shapes, a drawn core_clk trunk to an entry buffer and the ECO stage (108 cells added): routing, LVS, DRC, slack, clocks and electrical pass in sign-off trunk-a and trunk-drc; lane_clk insertion 2.59 to 2.82 ns slow"
014-register-names,rtl check,,,,,,53751,952516,"synthesis names unpacked array bits over the whole array as the RTL reader does: rtl check passes with no [[retimed]] entry (11,311 of 11,313 registers proved, 2 undecided CRC bits on 64 random runs); 450 registers differed before"
015-mutant-tests,mutants,,,,,,,,"new bench checks for mutants 9, 10, 11 and 12: 28 of 30 caught (bar 26), 17 of 20 in control logic; 2 and 29 survive, unreachable at the pins"
016-eco-and-full-signoff,sign-off,1.070,0.000,0.075,0,0,64428,1210912,"whole sign-off full5 of the layout with array names, ports on Metal5, drawn trunk and ECO (195 cells): 29 checks pass, record fails on 844 excepted endpoints against 840 recorded; the ECO had stopped on one marker at an SRAM pin until it rerouted the nets at markers"
017-closing-signoff,sign-off,1.070,0.000,0.075,0,0,64428,1210912,"make signoff from a clean checkout of commit 26c0fb6: SIGNOFF PASS, 29 checks pass, own checks 8 of 8 pass; figures recorded with --record and equal to full5"
018-release,release,1.070,0.000,0.075,0,0,64428,1210912,"signoff run --release at commit 0f46271 in the closing checkout: SIGNOFF PASS, 30 checks pass, record within 2%; make handoff built all 16 views"
019-release-commit-check,sign-off,1.070,0.000,0.075,0,0,64428,1210912,"make signoff from a clean checkout of the release commit 3072f44 in one call: SIGNOFF PASS, 30 checks pass with the record, 8 of 8 own checks; figures equal the README"
020-handoff-lane-windows,hand-off,1.070,,0.075,,,,,"make handoff on the release 1.0 final layout with the lane windows from the timer: 17 views in 9 min 49 s, windows equal the hand-worked ones of full5; release 1.1 views not built, its layout does not exist yet"
021-functional-eco-first-layout,ECO route,-1.181,-16.469,0.088,0,0,,,"release 1.1: 3,540 cone cells copied into the released final layout, 1,106 swept, routed with 0 markers; the timing repair left func slow setup at -1.181 ns extracted by the layout tool and moved 341 released cells; no sign-off"
022-functional-eco-first-signoff,sign-off,0.315,0.000,0.075,0,0,67207,1237323,"release 1.1: cones placed beside the registers they feed, repair with released cells held; whole variant sign-off: 27 checks pass; frozen placement listed the 1,106 swept cells; nets_rerouted 5,976 over a first bound of 4,730 that counted only the new cone; no record yet"
023-functional-eco-signoff,sign-off,0.192,0.000,0.075,0,0,67176,1237363,"release 1.1 at 7ad781f: cones reuse 385 released nets, nets outside the cones' fan-in held, setup repaired to 0.4 ns; whole variant sign-off with --record: 27 checks pass, frozen passes with the 850 swept cells listed, cells_added 3,598 of 3,745, nets_rerouted 5,665 over 5,642 (open); 8 of 8 own checks on the 1.1 layout"
024-both-releases-clean-checkout,sign-off,0.192,0.000,0.075,0,0,67176,1237363,"make signoff from a clean checkout of 8934778 in 91 min 42 s: release 1.0 SIGNOFF PASS and release 1.1 SIGNOFF OPEN (nets_rerouted 5,665 over 5,642), 29 checks pass in each, records 22 of 22, 8 of 8 own checks on each layout; make handoff RELEASE=1.1 built 17 views in 9 min 46 s"
025-held-routing,sign-off,0.036,0.000,0.075,0,,67177,1237368,"release 1.1 at 805afc1: held routing after the repair (released wiring held as special wiring, 4 rounds, 412 held nets routed after all); partial sign-off (slack, goals, frozen): slack and frozen pass, cells_added 3,598, nets_rerouted 5,594 of at most 5,642; setup fell from +0.192 to +0.036 ns on the scrub counter"
026-both-releases-signed-off,sign-off,0.036,0.000,0.075,0,0,67177,1237368,"make signoff ECO1_SIGNOFF_ARGS=--record from a clean checkout of 26e6de5 in 115 min 22 s: release 1.0 SIGNOFF PASS (record 22 of 22) and release 1.1 SIGNOFF PASS (29 checks, goals 4 of 4, nets_rerouted 5,594, record written), 8 of 8 own checks on each layout; 1.1 --release at 8b7bfb6: SIGNOFF PASS, 30 checks, record 22 of 22; make handoff RELEASE=1.1: 17 views in 9 min 42 s"
027-clock-spacing-and-bench,sign-off,0.072,0.000,0.075,0,0,67176,1237363,"held routing keeps the clock nets' non-default spacing (9 pairs at default spacing in run 026, 0 now, own clock spacing check); sharper 1.1 bench; make signoff ECO1_SIGNOFF_ARGS=--record from a clean checkout of 74d22af in 119 min 2 s: release 1.0 SIGNOFF PASS (record 22 of 22) and release 1.1 SIGNOFF PASS (29 checks, nets_rerouted 5,592), 9 of 9 own checks on each layout; 1.1 --release at 8c75fc4: SIGNOFF PASS, 30 checks, record 22 of 22"
028-eco-cells-picture,picture,,,,,,,,"doc/eco1_cells.png had drawn no ECO cell, since the script selected them before the GUI existed; selection and picture now in one headless GUI session: 3,099 eco1* cells highlighted on the 1.1 final DEF of a rebuild, 0 before"
029-end-flag-eco,sign-off,0.103,0.000,0.075,0,0,68744,1251586,"release 1.2 ECO on the 1.1 layout: 186 changed registers, cone 1,437 cells and 9 scan flip-flops, value matches proved by SAT, equivalent to the 1.2 RTL; make signoff-1.2 in the build folder: SIGNOFF FAIL, 28 checks pass, electrical (3 clock leaves at fanout 11, one SRAM output at 80.2 fF) and goals (cells_added 2,113 of 1,735, nets_rerouted 4,593 of 3,877) fail; release 1.1 rebuilt to its released final DEF with the changed scripts"
030-end-flag-eco-electrical,sign-off,0.099,0.000,0.075,0,0,68764,1251745,"release 1.2 with copied clock leaf buffers for the 9 new flip-flops (3 copies) and buffers at the 9 newly read SRAM outputs: make signoff-1.2 in the build folder at 53c11a1: electrical passes, goals open (cells_added 2,133 of 1,735, nets_rerouted 4,636 of 3,877), 10 of 10 own checks; 624 of 681 repair buffers and inverters on released nets that the cone reads; a clean checkout of 53c11a1 rebuilt the released 1.0 and 1.1 final DEFs; make signoff-1.2 --record from that clean checkout (at c6ec417, 74 min 49 s): SIGNOFF OPEN, 29 checks pass, goals open, 10 of 10 own checks, record committed; make signoff-1.1 there: SIGNOFF PASS, 31 checks, record 22 of 22, 9 of 9 own checks"
031-eco-stages-by-content,sign-off,0.099,0.000,0.075,0,0,68764,1251745,"ECO stages of releases 1.1 and 1.2 go by their inputs' content, with a hash file each, and share their routing steps; 1.1 and 1.2 rebuilt byte-equal in the build folder (29 and 82 min); make signoff of all three releases from a clean checkout of 9f1d7e0 (2 h 59 min): 1.0 SIGNOFF PASS (30 checks, 9 of 9 own), 1.1 SIGNOFF PASS (31, 9 of 9), 1.2 SIGNOFF OPEN (30 pass, goals open, 10 of 10 own), every record met; a fourth goals try in scratch copies, cone cells in swept cells' places: 1,867 cells at best with setup met, nets rerouted not lowered"
033-clock-gating,sign-off,1.306,0.000,0.069,0,0,69518,1257686,"release 2.0: release 1.2's function with 167 new clock gates on data banks (7,515 of 11,322 flip-flops behind 215 gates), a new layout with release 1.0's flow; core power 26.83 mW against the goal of 34.0 (release 1.2: 52.11 mW); make signoff-2.0 in the build folder: 29 checks pass, record missing before the first --record; own checks on its layout; releases 1.0 and 1.1 rebuilt byte-equal in a clean checkout after the SRAM clock pin change; --record from a clean checkout of e9e2b03: SIGNOFF PASS, 29 checks, 11 of 11 own checks; --release at 45f4607: SIGNOFF PASS, 30 checks, record 23 of 23"
034-frame-layer-mends,sign-off,0.792,0.000,0.076,0,0,69625,1257810,"release 2.1: release 2.0 with three frame layer mends (damaged IDLE/INIT1/INIT2 counted, CRC and length over every word so a duplicate that does not fit is acknowledged, transmit FIFO check qualified by the FIFO reset), a new layout; SRAM clock pin above the gates where all neighbours are gated, rip-up of the nets at a leftover route marker (one round, 12 nets); make signoff --record from a clean checkout of c153da3 (61 min 29 s): SIGNOFF PASS, 29 checks, core power 27.13 mW; own scan check followed inverter pairs after its change, own checks 11 of 11 at 5561bd4; --release at 4a90698: SIGNOFF PASS, 30 checks, record 23 of 23; hand-off 17 views; CI 12 of 12 in 880 s"
035-layout-rule-mends,sign-off,0.728,0.000,0.074,0,0,69622,1257748,"release 2.1 built again from the floorplan for the kit's rules that run 034's GDS broke: 18 grid TopVia2 arrays on pad and bond pad pins removed (TV2.a, TV2.b), pad straps within 28 um joined width (Slt.c.TM1), supply rings 5 um apart (TM2.bR), GatPoly filler overhanging its Activ square by 0.19 um (GFil.j); new own check of the kit's full rules in 27 windows and of wide TopMetal2 space on the whole die, failing on run 034's GDS; make signoff in the build folder: SIGNOFF PASS, 30 checks, record 23 of 23; --release in a clean checkout of 034e5db: SIGNOFF PASS, 29 checks (lock not applicable there), record 23 of 23, own checks 12 of 12; hand-off 17 views; CI 12 of 12 in 777 s"

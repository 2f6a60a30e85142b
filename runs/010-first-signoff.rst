First whole sign-off
====================

This run (``full2``) was the whole sign-off on the layout built from commit ``f3779e6``: the two-channel
netlist with 24 stitched chains, the clock trees, routing, fill and seal ring of runs 007 and 008, with the
keep-out on the site grid and one pin to each chip port. The extra DRC rules were left out, since a first attempt
(``full1``) ran them for over 40 minutes without finishing.

Results
-------

=====================  ===================================================================
Group                  Outcome
=====================  ===================================================================
function               lock, design, bench, gatesim and coverage pass; mutants open
logic                  size, structure, crossings, equiv and rtl pass
timing                 every check passes: setup +1.216 ns, hold +0.043 ns (both worst)
layout                 placement, macros, grid, antenna, power and ir pass; routing fails
decks                  lvs passes; drc fails
project                goals pass (line rate 99.94%)
=====================  ===================================================================

.. code-block:: text

   FAIL  routing  fail top_layer: 63 nets above Metal5: core_clk on TopMetal2 at 1170.000 2462.000 um ...
   FAIL  drc      rule/M4Fil.a2: 4, rule/M5Fil.a2: 6, rule/TM1.b: 11, rule/metal3_filler_Offgrid: 1552
   OPEN  mutants  24 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL sibillini (not signed off): 26 passed; failed: routing, drc; open: mutants

The top_layer items are the bond pads, whose pin shapes lie on TopMetal2; the locked limit misstates the
requirements there, so the item is listed as open. The DRC markers come from the project's own scripts: the
VSS pad straps left a notch under the TopMetal1 spacing, and the metal fill left pieces wider than 5 um on
Metal4 and Metal5 and off the drawing grid on Metal3 at the die corner.

Figures
-------

=============================  ==================
Figure                         Value
=============================  ==================
die                            2,567 x 2,567 um
core                           1,846.6 x 1,840.9 um
utilization                    56.0%
placed cells                   65,160
power at the workload          83.5 mW
IR drop (sign-off)             0.82%
mean clock arrival, slow       2.19 ns (core_clk), 2.17 ns (lane_clk)
clock skew                     0.79 ns
=============================  ==================

Fix that followed
-----------------

The strap and fill scripts were changed (run 009), and the off-grid fill pieces are now pulled in to the 5 nm
grid. A rerun of the layout gave 0 router markers; its DRC is in the next record.

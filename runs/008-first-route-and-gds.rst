First routed chip and GDS
=========================

This run took the clock tree of run 007 (two channels, 24 stitched scan chains) through ``make route`` and
``make gds``: global route with repair, detailed route on Metal1 to Metal5, fill cells, the final database,
the GDS merged with the SRAM and pad layouts, the kit's seal ring and the project's own density fill. Timing
below is from a session of its own for each corner on the router's extraction of the final database, since
the flow's final report could not extract (see below).

Results
-------

=====================  ==========  ==========  ==========  ==========  ====================================
Stage, corner          Setup WNS   Setup TNS   Hold WNS    Hold TNS    Other
=====================  ==========  ==========  ==========  ==========  ====================================
global route, slow     +1.313      0           +0.100      0           3 edges over adjusted capacity
routed, slow           +0.358      0           +0.181      0           207 router markers
routed, fast           +4.839      0           +0.068      0
=====================  ==========  ==========  ==========  ==========  ====================================

The global route ended with 3 gcell edges 3 tracks over the adjusted capacity, all with free tracks, so no
edge is over its real capacity. Detailed routing took 14 s and stopped after 5 rounds with 207 markers:

.. code-block:: text

   Violations left: 196 Off Grid on Metal1, 11 Metal Spacing on TopMetal1.
   11 at ( 1835.49 1939.36 ) - ( 1835.49 1958.26 ): pins or wires hemmed in by obstructions or supply wires

The Off Grid markers are the ends of the Metal1 supply rails at x = 1835.492 um, the west edge of the
keep-out, which is off the 5 nm grid. The TopMetal1 spacing markers lie on VSS at the straps from the ring to
the pads and at the ring corners. Both come from the floorplan and power grid, not from signal routing, and
are not mended yet.

======================  ===================================================
Figure                  Value
======================  ===================================================
standard cells          63,539, 1,202,890 um2 (44.4% of the core)
utilization             55.7% with the SRAMs
hold buffers            517 after the tree, 123 after global route
wire length             3.17 m (Metal2 0.89 m, Metal3 1.17 m)
======================  ===================================================

The project's trunk check, given a parasitics file of the trunk net from the router's extraction, finds the
rule ``clock_trunk`` at 0.4 um (twice the minimum) on Metal2 to Metal5 and 0.74% of the DC limit at 1.25
times the current, but fails on 13 segments that the router wrote as TAPER where the wire meets the pins
of the pad, the first inverter, the test clock multiplexer and an antenna diode.

Clock insertion on extracted wires
----------------------------------

=====================  =================  =================
Clock, corner          Registers          Arrival ns
=====================  =================  =================
lane_clk, slow         1,479              4.369 to 4.622
lane_clk, fast         1,479              1.835 to 1.944
core_clk, slow         9,848              up to 4.756
core_clk, fast         9,848              up to 1.972
=====================  =================  =================

The lane_clk figure misses the 3.0 ns of the lane budget by 1.6 ns. Of it, 2.15 ns is the board driver that
the constraints put on the clock port (``sg13g2_buf_4``) charging 1.87 pF of pad and bond pad, and 0.12 ns
the input pad; the tree from the pad's ``p2c`` pin to the registers takes 2.15 ns. The placement estimates
had shown 2.65 to 2.91 ns at the slow corner, with much less capacitance on the pad net. Either the budget
counts from the pad, or the tree must lose 1.6 ns, which its 17 levels over 2.4 mm do not allow.

Extraction and fill
-------------------

The flow's final report stops in the router's extraction on every chip port net (RCX-0577), which joins a
pad to its bond pad only where the two abut. A wire drawn from pad pin to bond pad on TopMetal2 did not
change that, so the final report now times on global-route estimates, and sign-off extracts the layout on its
own.

The fill adds Activ squares with a GatPoly strip outside every cell, and metal squares on Metal1 to
TopMetal2 away from the SRAMs, in tiles of 200 um filled by 8 processes in about 4 minutes. A first version
on the whole die at once took 29 minutes. With fill kept out of the pads as well, Metal2 reached only 31.1%,
so metal fill now also goes into the pad cells, clear of their metal and of the kit's no-fill marks.

The kit's density deck (``run_drc.py --density_only``) then passed every global rule but failed the 800 um
windows of the core's middle on Metal2 and Metal3 (rules M2Fil.h and M3Fil.h, 25% at least):

.. code-block:: text

   M2Fil.h  window (800.000,1200.000) - (1600.000,2000.000)  ratio_percent : 18.921
   M3Fil.h  window (800.000,1200.000) - (1600.000,2000.000)  ratio_percent : 21.443

There the wires leave strips of about 1.3 um between them, too narrow for a square. Smaller squares and bars
along the tracks added under 2%. Cutting what is left after the large squares into pieces of at most 4 um
raised that window to 41.7% on Metal2 and 41.0% on Metal3.

==========  ==========  ===========  ==============
Layer       Drawn %     With fill %  Kit's limit %
==========  ==========  ===========  ==============
Activ       29.0        38.3         35 to 55
GatPoly     8.9         16.0         at least 15
Metal1      27.7        47.7         35 to 60
Metal2      17.3        50.7         35 to 60
Metal3      33.7        57.7         35 to 60
Metal4      33.0        53.3         35 to 60
Metal5      31.1        55.8         35 to 60
TopMetal1   34.5        44.3         25 to 70
TopMetal2   29.4        40.4         25 to 70
==========  ==========  ===========  ==============

These are the fill script's own figures over the die. With this fill the kit's density deck passed, every
global and window rule, in 612 s on 8 threads.

Run times on 8 threads: floorplan 10 s, placement 30 s, clock tree 22 s, global route 9 s, detailed route
14 s, GDS merge 11 s, seal ring 10 s, fill 4 minutes; the whole flow from the netlist to the filled GDS about 10
minutes.

Not run: the kit's full DRC and LVS (only its density rules), the strict antenna deck, and sign-off. The keep-out is filled like the
rest of the die, which the monitor's integration will have to undo there.

First floorplan and placement
=============================

This run took the four-channel netlist of run 001 through the floorplan and placement with ``make place``, at
118 MHz under ``constraints/func.sdc``, timed at the slow corner (1.08 V, 125 C) and the fast corner with ideal
clocks. It set the die and showed that the floorplan of the plan holds with the real SRAMs and pads.

Die and floorplan
-----------------

The pad ring alone needs a die of 2,422 um: 22 pads of 80 um with 1 um of I/O filler between them, between two
corners of 180 um and 140 um of bond pad and seal ring on each side. With scan flops counted, the cells and
SRAMs need 2.03 mm2, and at 53% that is a core of 1,958 um and a die of 2,674 um, so utilization set the die.

======================  ==============================
Figure                  Value
======================  ==============================
die                     2,674 x 2,674 um
core                    1,953.6 x 1,946.7 um
utilization, floorplan  53.0% (after scan replacement)
utilization, placed     54.8%
standard cells placed   76,324, 1,394,650 um2
scan flops              12,996 of 12,996 flops
======================  ==============================

The floorplan check passed: pads 22, 22, 22 and 17 per side with their supplies, every signal pin on its side,
the seven SRAMs in the orientation and place of the plan's table scaled by 1.22, the narrowest channel 262.6 um,
and no cell in the keep-out.

Timing
------

Setup at the slow corner, from the flow's reports:

=====================  ==========  ===========
Stage                  WNS ns      TNS ns
=====================  ==========  ===========
global placement       +0.348      0
after repair_design    -0.284      -7.198
detailed placement     -0.185      -2.132
=====================  ==========  ===========

Every failing endpoint after detailed placement is in the asynchronous group: ``rst_n`` from the north pad to
the reset pins of the port 3 transmit FIFO on the east, against the 8 ns bound of ``set_max_delay``:

.. code-block:: text

   u_core.g_port[3].u_lane_if.u_tx_fifo.g_entry[6].entry_data[15]$_DFF_PN0_/RESET_B   7.69   7.87   -0.18 (VIOLATED)

The path crosses the die through some 20 buffers that the repair of slew and capacitance put on the reset
net. The core_clk paths had 0.49 ns to spare and the lane outputs 4.9 ns. Hold was -0.61 ns, into the SRAM
inputs, before any clock tree or hold repair.

Routability
-----------

Global placement ended at an overflow of 0.099. A global route of the placed design, before the clock tree,
left 9 gcell edges one track over their adjusted capacity, all with free tracks, and used 15.6% of the
resources on Metal1 to Metal5.

What it found
-------------

The ring reached the VDD rail of the pad ring at most pads, but nothing joined VSS to its pads: the VSS rail of
the pads lies between their VDD rail and the ring on TopMetal1, and the grid generator drew no strap across the
VDD ring. The grid check passed, since it judges only whether the grid's own shapes connect. The power grid
script now draws those straps (run 004).

Not run: clock tree, hold repair, routing, and IR drop with the workload's power.

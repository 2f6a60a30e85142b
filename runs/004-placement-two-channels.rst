Placement of the two-channel netlist
====================================

This run placed the two-channel netlist of run 002 with ``make place``, with the power grid script that joins
the ring to the VSS rail at every pad and to the VDD pads once more. Timing is at the slow corner with ideal
clocks.

Die and floorplan
-----------------

======================  ==============================
Figure                  Value
======================  ==============================
die                     2,565 x 2,565 um
core                    1,844.6 x 1,837.1 um
utilization, floorplan  53.0% (after scan replacement)
utilization, placed     54.8%
standard cells placed   61,205, 1,166,600 um2
scan flops              11,313 of 11,313 flops
======================  ==============================

The die follows the 53% core again, 109 um smaller than in run 003. The floorplan check passed, and both of its
bad inputs failed as they must.

Timing
------

=====================  ==========  ===========  ==========
Stage                  WNS ns      TNS ns       Hold ns
=====================  ==========  ===========  ==========
global placement       -0.480      -0.875       -0.617
after repair_design    -0.223      -1.778       -0.617
detailed placement     -0.093      -0.734       -0.615
=====================  ==========  ===========  ==========

After global placement the two failing endpoints were ``tail[9]`` and ``tail[17]`` of the port 2 retry buffer.
After detailed placement only the asynchronous group fails, now from ``rst_n`` into the port 2 transmit FIFO:

.. code-block:: text

   u_core.g_port[2].u_lane_if.u_tx_fifo.g_entry[4].entry_data[2]$_DFF_PN0_/RESET_B   7.74   7.83   -0.09 (VIOLATED)

The worst core_clk path starts at the port 3 retry buffer's ``A_DOUT[10]`` (6.77 ns at the slow corner) and
passes three cells to its read register, with 0.71 ns to spare. The lane outputs have 4.6 ns to spare.

Routability and grid
--------------------

Global placement ended at an overflow of 0.099. A global route before the clock tree left 2 gcell edges one
track over, with free tracks, at 14.3% use of Metal1 to Metal5.

A rough drop analysis fed the grid only at the six VDD and six VSS pads, with 10% activity on every net and no
clock tree (73 mW). It gave 0.81% on VDD and 1.97% on VSS, but both worst points are the lane clock multiplexer,
which drives the whole unbuffered lane clock net; the next cells lie at 0.6%. Widening the TopMetal straps from
5 um to 10 um lowered the two figures only to 0.73% and 1.85%, so the straps stay at 5 um until the workload's
power is known. These figures are estimates and not the sign-off drop.

Not run: clock tree, hold repair, routing, sign-off IR drop and EM.

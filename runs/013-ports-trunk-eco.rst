Ports on Metal5, drawn core_clk trunk and the ECO stage
=======================================================

This run rebuilt the layout from the netlist of commit ``996637d`` in its own folder with three changes, and ran
sign-off on it in two parts: ``trunk-a`` (placement, macros, grid, routing, antenna, LVS, parasitics, slack,
clocks, electrical, 6 threads) and ``trunk-drc`` (DRC, 6 threads). The flow took 50 s to detailed routing and
4 min 31 s with the ECO, final stage, seal ring and fill.

Chip ports
----------

The routing check of run full2 failed its top-layer item: the 63 signal ports had their shapes on the bond pads'
TopMetal2. The I/O cell's ``pad`` pin is one 70 x 3 um rectangle on every layer from Metal2 to TopMetal2, so
each port now takes the Metal5 rectangle of that pin, and the bond pad stays cell geometry. LVS compared every
port with its label.

.. code-block:: text

   full2      FAIL top_layer  63 nets above Metal5
   trunk-a    PASS top_layer  0 nets above Metal5
   trunk-a    PASS lvs        compared 347249 instances, 64992 nets and 67 ports

core_clk trunk
--------------

The router kept the trunk's double-width rule except where it entered pins: 13 segments of run 008 were written
as TAPER at the pad, the root buffer and the lane clock multiplexer, and a plain detailed route of a drawn trunk
on this layout routed it again the same way within 2 s. The pad now drives one entry buffer
(``core_clock_entry``, ``sg13g2_buf_16``) on the top row beside the route table SRAM, and the multiplexer's test
arm moved to the buffer's output, so the trunk has two pins. The clock tree stage draws the trunk above the core
as special wiring at 0.4 um, which the router routes round. After detailed routing the piece over the buffer and
the via onto its pin are added, a second detailed route clears the way, and the trunk is written as one fixed
path. The ECO stage's router then left it as it was.

.. code-block:: text

   - _000416_ ( u_pad_core_clk p2c ) ( core_clock_entry A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
     + FIXED Metal3 ( 1169975 2247090 ) ( * 2225160 ) ( 1123200 * ) Via2_YY ( * 2201640 ) Via1_XX ;

The trunk check reads 0.400 um on Metal2 and Metal3, twice the minimum, 0.17% of the DC limit at 1.25 times the
workload, and no taper. ``check_wiring`` reports 0 faults on the final database.

ECO stage
---------

The ECO stage repaired hold to a margin of 0.1 ns at both corners in both modes: 108 cells added (94
``buf_1``, 11 delay cells), 3 resized, 204 nets rerouted, 0 router markers and 0 antenna violations.

==============================  ==========  ==========
Figure                          before      after
==============================  ==========  ==========
ECO hold, fast, extracted        0.038 ns    0.089 ns
sign-off setup, worst            1.216 ns    1.259 ns
sign-off hold, worst             0.043 ns    0.076 ns
lane_clk insertion, slow         2.24-2.53   2.59-2.82 ns
top-layer nets                   63          0
trunk TAPER segments             13          0
DRC markers                      0           0
==============================  ==========  ==========

The "before" column is run full4 on the landing layout for slack, the own clock report on the same layout for
``lane_clk`` and run 008 for the trunk. The own clock report reads core utilization 55.9% and passes in every
mode and corner. Not run on this layout: bench, coverage, mutants, gatesim, equivalence, rtl, crossings, power and
IR; the whole sign-off runs on the final layout.

The project's scan check, run on this experimental layout's final netlist, traced four of the 24 chains (p1[7],
p3[5], p3[6], p3[7]) as broken at their last flop, which reached no scan input. That netlist was deleted by a
rebuild of the folder before the cause was found, so the fault is not explained. On the final layout of run 016
and in the closing run the check traces all 24 chains and shifts them intact.

Clock trees on the placed chip
==============================

These runs built the clock trees with ``make cts`` on the two-channel placement, first without and then with
the 24 stitched scan chains. Timing is at the slow and fast corners, with placement estimates of the wires.

The test clock multiplexer
--------------------------

In the first run the tree builder traced ``core_clk`` through the test arm of the lane clock multiplexer
(``u_core.u_clock_reset.u_lane_clock_mux``) and built every lane register into the ``core_clk`` tree. The
set_disable_timing of the functional constraints does not reach the tree builder:

.. code-block:: text

   Clock net "core_clk" has 11314 sinks.
   Clock net "lane_clk" has 2 sinks.

The hook before the tree now takes the multiplexer's ``A1`` pin off ``core_clk`` together with the SRAM clock
pins, and puts it back after the tree. ``lane_clk`` then has its own tree through the multiplexer's ``A0``
arm. The multiplexer is held as placed (dont_touch), because the tree builder had resized it from
``sg13g2_mux2_2`` to ``sg13g2_mux2_1`` and the constraints find it by its cell.

Distance between tree buffers
-----------------------------

=====================  ============  ==================  ==================  ==========
CTS_BUF_DISTANCE       Clock         Latency ns          Skew ps             Levels
=====================  ============  ==================  ==================  ==========
160 um                 core_clk      3.03 to 3.13        105                 34
160 um                 lane_clk      2.91 to 2.96        46                  29
400 um                 core_clk      2.14 to 2.21        75                  18
400 um                 lane_clk      2.22 to 2.25        34                  20
400 um, scan chains    core_clk      2.72 to 2.79        62                  14
400 um, scan chains    lane_clk      2.53 to 3.28        748                 17
=====================  ============  ==================  ==================  ==========

At 160 um the tree is a string of small repeaters from the north pad, so 400 um is kept: it takes about a
third off both trees. With the stitched chains the tree builder spends skew on the lane tree; no
``-max_skew`` bounds it yet.

SRAM clocks, trunk and gated clocks
-----------------------------------

After the tree, each SRAM clock pin is hung on the branch of its nearest neighbouring register, at the first
net up the branch that switches at least 0.5 ns before the mean of the registers on the SRAM's pins:

.. code-block:: text

   SRAM u_core.g_port\[1\].u_retry_buffer.u_sram.u_macro on clknet_9_2_0__000416_: registers at 3.011 ns over 50 pins, net driven at 2.434 ns.
   SRAM u_core.u_route_table.u_sram.u_macro on clknet_9_4_0__000416_: registers at 3.017 ns over 36 pins, net driven at 2.423 ns.

The ``core_clk`` trunk (pad net and the chain of single inverters down to the first branch, five nets) gets
the rule ``clock_trunk`` of twice the minimum width and spacing on Metal1 to Metal5. The tree builder left all
48 clock gates driving their registers directly, so each gets a buffer behind it. Timing is repaired only
after the constraints are read again with the built trees.

=====================================  ==========  ==========  ==========
After the tree                          Setup WNS   Setup TNS   Hold WNS
=====================================  ==========  ==========  ==========
before repair (flow report)             +0.892      0           -0.229
after repair, scan chains               +1.28       0           +0.10
=====================================  ==========  ==========  ==========

The hold repair added 517 buffers, most on the lane inputs and the SRAM data inputs. The whole stage takes
22 s.

Not checked here: the clock slew limit of sign-off at the typical corner, and the trees on extracted wires
(run 008).

First synthesis
===============

This run is the first synthesis of the whole RTL, with ``VC_COUNT`` at 4. It was run with ``make synth`` on the
flat chip at the slow corner (1.08 V, 125 C) under ``constraints/func.sdc``, with every register kept. Its cell
count was used to choose ``VC_COUNT``.

Figures
-------

Cells and area come from ``build/synth/cell_count.txt``. Logic cells leave out buffers, tie cells, pads and
SRAMs. Slack is setup at the slow corner with ideal clocks, wires estimated by fan-out and no repair, so it is
pessimistic for long nets and optimistic for the clock tree. The layout estimate that synthesis builds for
(wires, clock tree and port buffers) met the 8.474 ns clock with 0.12 ns to spare. Hold is not timed in
synthesis.

==============================  ==================  ==================
Figure                          VC_COUNT 4 (this)   VC_COUNT 2 (next)
==============================  ==================  ==================
logic cells                     63,967              50,502
buffers                         3,408               2,869
standard cells                  67,377              53,373
flip-flops                      12,996              11,313
clock gates (hand-placed)       48                  48
pads                            83                  83
SRAMs                           7                   7
standard cell area              1,142,828 um2       948,026 um2
SRAM area                       690,984 um2         690,984 um2
worst setup slack               -1.058 ns           -0.900 ns
total negative slack            -120.9 ns           -37.5 ns
endpoints below 0 (of 200)      200                 89
==============================  ==================  ==================

The plan counted on about 30,000 cells and 0.63 mm2 of cells. At four channels the logic is 2.1 times that
count and 1.8 times that area, so ``VC_COUNT`` went to 2, the lowest value the specification accepts. That run
is the second column (run 002): the logic is still 1.7 times the planned count, because most of it does not
scale with the channels.

Where the cells are
-------------------

A second run with the eight units kept as modules (67,966 cells, 0.7% more than flat) shows where the cells
of the four-channel design go. Areas include the SRAMs of the buffers.

==================  ==========  ==================  ===================
Unit                Instances   Cells per instance  Area per instance
==================  ==========  ==================  ===================
``router``          1           18,228              263,011 um2
``config_port``     1           9,219               160,559 um2
``frame_layer``     3           6,162 to 6,187      97,916 to 98,144 um2
``retry_buffer``    3           3,121 to 3,136      205,619 to 205,846 um2
``lane_if``         3           2,134 to 2,147      54,418 to 54,531 um2
``rx_buffer``       3           1,621 to 1,636      97,310 to 97,605 um2
``route_table``     1           588                 38,548 um2
``clock_reset``     1           230                 4,130 um2
==================  ==========  ==================  ===================

Flip-flops by unit, all instances together: frame layers 3,006, lane interfaces 2,559, router inputs 2,064,
retry buffers 2,019, configuration port 1,962, receive buffers 807, router outputs 369, routing table 121 and
resets 54.

Failing paths
-------------

Every failing path is a core_clk path inside the router, from the staged word of one router input to the
state of another input, to an output's region credit or to the event counters. Levels count the cells
between the two registers.

======================================================  ===================================================  ==========  ========
Start                                                   End                                                  Levels      Slack ns
======================================================  ===================================================  ==========  ========
``u_router.g_input[3].u_input.stage[74]``               ``u_router.g_input[0].u_input.target[1]``            39          -1.058
``u_router.g_input[3].u_input.stage[74]``               ``u_router.g_input[0].u_input.state[0]``             39          -1.012
``u_router.g_input[3].u_input.stage[74]``               ``u_router.g_input[0].u_input.state[8]``             42          -1.005
``u_router.g_input[2].u_input.stage[74]``               ``u_router.g_input[3].u_input.target[7]``            43          -0.999
``u_config_port.u_injection_queue.request_pointer[3]``  ``u_router.g_input[2].u_input.state[12]``            50          -0.917
``u_router.g_input[2].u_input.stage[74]``               ``u_router.g_event[2].pending[5]``                   not listed  -0.839
``u_router.g_input[2].u_input.stage[67]``               ``u_router.g_output[1].u_output.region_credit[15]``  not listed  -0.738
======================================================  ===================================================  ==========  ========

Outside the router the worst endpoints are in the frame transmitter: ``frame_span`` (-0.431 ns from
``next_sequence``), ``ack_sequence`` (-0.390 ns from the receiver's ``decoded_word``) and ``credit_left``
(-0.224 ns from ``frame_vc``). The CRC registers have 1.21 ns to spare, the SRAM read registers 0.99 ns
(retry buffers) to 2.5 ns (routing table), the lane inputs 7.17 ns and the lane outputs 5.89 ns before any
clock tree.

The crossing bounds from lane_clk to core_clk pass with 6.90 ns to spare. The bounds into the reset pins of
the other clock's registers (soft resets, which assert at once through the reset synchronizers) and from
``rst_n`` fail by up to 31.5 ns, because reset nets are left unbuffered until layout builds their trees.

With two channels the router paths remain the worst (``g_input[1].u_input.stage[62]`` to
``g_event[2].pending[5]``, 41 levels, -0.900 ns, and to ``g_input[1].u_input.target[1]``, 36 levels,
-0.849 ns). They go to the router's owners, since an input's next state reads the staged words of other
inputs through 35 to 50 levels of logic in one cycle.

What was checked
----------------

The netlist of this run was proved equal to the RTL by the equivalence check in functional mode, with
``scan_enable`` and ``test_mode`` held at 0 and both clocks listed. The early sign-off run held both modes'
constraints to the limits: lock, constrained and exceptions passed, and sdc failed only because the sign-off
configuration names no driver for the ports. Hold, the clock trees and port budgets at the pins are not judged
before layout.

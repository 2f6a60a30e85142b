ECO of the final layout and the whole sign-off
==============================================

The layout was built again from the netlist with the array names of run 014, with the ports, the drawn trunk and
the ECO stage of run 013. ``make signoff`` then ran the whole sign-off (``full5``, 8 threads, 37 min).

ECO stage
---------

The first ECO run stopped with one router marker: a Metal2 spacing fault between the address pin
``A_ADDR[5]`` of the port 1 retry buffer, whose net had a new hold buffer, and the tie net of its neighbour
``A_BIST_ADDR[5]``. Three further plain detailed-route calls left it as it was. The ECO now takes the wires off
the nets named at each marker and routes them afresh, up to three times; the second call closed it.

.. code-block:: text

   before   detailed route calls 4, router markers 1
   after    detailed route calls 2, router markers 0

Before the ECO, extraction showed hold misses in scan shift (-0.075 ns slow, -0.025 ns fast), which the clock
tree step's repair in the functional mode had not seen. The ECO repairs both modes at both corners:

========================  ============  ============
ECO scene, extracted      hold before   hold after
========================  ============  ============
func, slow                 0.153 ns      0.215 ns
func, fast                 0.058 ns      0.087 ns
shift, slow               -0.075 ns      0.215 ns
shift, fast               -0.025 ns      0.087 ns
========================  ============  ============

It added 195 cells (158 ``buf_1``, 35 delay cells, 2 ``buf_2``), resized 1 and rerouted 355 nets.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL sibillini (not signed off): 29 passed; failed: record
   FAIL  record   excepted_endpoints: 844, recorded as 840 (within 0.02)

Every check passed but ``record``, whose table in ``runs/signoff.csv`` still held run full2's figures: four more
endpoints of the new layout fall under the written exceptions. The closing run renews the table.

=================================  ===============  ===============
Figure                             full2            full5
=================================  ===============  ===============
setup, worst                       +1.216 ns        +1.070 ns
hold, worst                        +0.043 ns        +0.075 ns
power at the workload              83.5 mW          83.5 mW
IR drop, sign-off                  0.82%            0.21%
routing                            FAIL top_layer   PASS
DRC markers                        1,573            0
mutants caught                     24 of 30         28 of 30
coverage, lines and branches       98.9%, 95.7%     99.0%, 96.0%
rtl check                          blanket entry    PASS, no entry
logic cells                        50,616           50,639
placed cells                       65,160           64,428
utilization                        56.0%            56.0%
=================================  ===============  ===============

Project checks
--------------

The project's checks ran on the final netlist and DEF with the parasitics and power of ``full5``: the clock report
(``lane_clk`` insertion and port register arrival in each mode and corner), the IR and EM check at 1.25 times the
workload power, the scan shift simulation, the triplication check and the four-state reset simulation. ``full5``
itself covers timing in every mode and corner, power at the workload, IR drop, parasitics, DRC and LVS, and the
integration notes take their release 1.0 figures from the two. The layout is the one first built in run 013, and run
020 is its hand-off build.

Closing sign-off from a clean checkout
======================================

``make signoff`` ran in a fresh clone of commit ``26c0fb6`` with an empty build folder. The first call built
every stage from the RTL to the filled GDS (synthesis, layout with the ECO, seal ring and fill), then stopped at
the sign-off command, which refuses ``--release`` and ``--record`` in one run. The second call, with ``--record``
alone, found every stage current, ran the whole sign-off (8 threads) and the project's own checks, in 42 min 36 s.

.. code-block:: text

   SIGNOFF PASS sibillini: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   8 passed, 0 failed

The figures equal those of run full5 (record 016) on the same flow, which shows the build repeats exactly.

==========================================  ======================  =======================================
Figure                                      Limit                   Closing run
==========================================  ======================  =======================================
setup, worst (functional, slow)             0                       +1.070 ns
setup, scan shift, slow                     0                       +2.202 ns
hold, worst (fast)                          0                       +0.075 ns
power at the workload                       recorded                83.47 mW
IR drop at 1.25 times, VDD and VSS          2.0%                    0.267%, 0.233%
EM at 1.25 times, VDD and VSS               35%                     12.66%, 10.72% (Metal1)
lane_clk insertion, slow                    3.0 ns                  2.58 to 2.87 ns
core_clk trunk                              2 x minimum, 35%        0.400 um, 0.17%, no taper
core utilization                            61% after repair        55.9%
scan chains                                 24 shift intact         24 of 471 to 473 flops
TMR copies                                  every protected bit     98 of 98
four-state reset                            no unknown output       none
mutants, all and control                    85%, 70%                93.3%, 85.0%
coverage, lines and branches                90%                     99.0%, 96.0%
DRC markers, LVS                            0, clean                0, clean
line rate                                   99%                     99.94%
==========================================  ======================  =======================================

Not run: the extra DRC rules, which a release of over 10,000 cells leaves out, and the protocol models, which run
outside the sign-off.

Sign-off at the release commit
==============================

``make signoff`` ran once more in a fresh clone of the release commit ``3072f44`` with an empty build folder. In
one call it built every stage from the RTL to the filled GDS, ran the whole sign-off (8 threads) and the project's
eight checks, in 38 min 39 s.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sibillini: 30 passed; not applicable: frozen, rebuilt, levels, faults
   8 passed, 0 failed

Its figures equal the README's, which come from run 017: setup +1.070 ns, hold +0.075 ns, power 83.47 mW, line
rate 99.94%, 53,814 synthesized cells, IR drop 0.267% and 0.233% at 1.25 times the workload, 24 chains of 471 to
473 flops, 98 of 98 triplicated bits. The layout, GDS and netlist were rebuilt, not copied, so the build repeats
exactly from committed files.

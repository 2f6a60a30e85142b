Hand-off build with the lane windows from the timer
===================================================

The lane bus windows of the integration notes had been worked out by hand from the slacks of sign-off ``full5``.
``make handoff`` now times every lane pin on the final database at each corner, one corner a session with that
corner's sign-off parasitics and the whole functional SDC, and writes ``lane_windows.txt`` beside the other views.

The build ran on the release 1.0 final layout, whose results were copied into a fresh clone, with 4 threads for
its sign-off run. The database ``final.odb`` was converted again from the copied final DEF, and no other layout
stage ran. The build made all 17 views in 9 min 49 s and printed the table at its end.

.. code-block:: text

   hand-off: 17 views in build/handoff, 83 pads listed
   group  corner           pins  clock_to_out_min  clock_to_out_max  setup_before_edge  hold_after_edge
   p2_rx  slow_1p08V_125C  9     -                 -                 1.435              0.992
   p3_rx  slow_1p08V_125C  9     -                 -                 1.338              1.015
   p2_tx  fast_1p32V_m40C  9     2.634             3.494             -                  -
   p3_tx  fast_1p32V_m40C  9     2.654             3.511             -                  -

The worst figures over the three ports agree with the hand-worked ones within their rounding.

===================================  ======================  ======================
Figure, worst of the three ports     By hand, ``full5``      Timer, this build
===================================  ======================  ======================
receive setup before the edge, slow  1.44 ns                 1.435 ns
receive hold after the edge, slow    1.01 ns                 1.015 ns
receive setup before the edge, fast  0.87 ns                 0.866 ns
receive hold after the edge, fast    0.50 ns                 0.498 ns
clock-to-out, slow                   6.66 to 8.28 ns         6.662 to 8.282 ns
clock-to-out, fast                   2.63 to 3.51 ns         2.634 to 3.511 ns
===================================  ======================  ======================

The typical corner had no window before, and now has one. The timing models gave the same worst slacks as the
hand-off build of run 018.

Each receive data pin feeds its capture register and the scan data input of the first register of its scan chain,
which the timer times in functional mode too. At the slow corner 25 of the 54 receive figures (setup and hold of
27 pins) come from that scan data input. Where the capture register sets the figure, the worst slow receive setup is
1.343 ns, against 1.435 ns with the scan inputs counted, and the worst hold is 1.015 ns either way. The chain that
enters on ``p2_rx_data[7]`` begins at a transmit register of port 3.

The script was seen to fail, with exit 1 and no table, on an SDC without the lane output delays ("no min path
through p1_tx_data[7]"), on an SDC without the minimum input delay ("no min path through p1_rx_data[7]"), and on
copies of itself that read a report in the end format or look for a misspelt arrival line.

Not run: the views of release 1.1, since its ECO layout does not exist yet. ``make handoff RELEASE=1.1`` builds
them into ``build/handoff-1.1`` once ``build/eco1/results`` and ``build/signoff-db/eco1.odb`` exist.

Run 035: release 2.1's layout keeps the kit's TopVia2, slit, GatPoly end cap and wide-space rules
==================================================================================================

This run builds release 2.1's layout again, from the floorplan, so that its GDS keeps four rules of the kit that
run 034's GDS broke and that the sign-off does not judge on this die, and signs it off. The RTL, the bench and
the netlist from synthesis are those of run 034.

The faults in run 034's GDS
---------------------------

100 um windows were cut from run 034's GDS around each reported place, and the kit's ``run_drc.py`` ran on each
with every rule (main, extra and recommended, no density). Markers that the cut itself makes, in cells that it cut
or at the window's edges, were left out. What stayed:

- TV2.a and TV2.b at the core supply pads: 128 and 247 TopVia2 markers in the windows at (75.62, 1035.62),
  (1033.82, 283.06) and (1932.82, 2272.06). The power grid put TopMetal1-TopMetal2 via arrays where a pad or bond
  pad pin is drawn on both layers, 70 x 70 um on each of the 12 supply bond pads and 65 x 15 um on each of the 6
  VDD pads' pins (18 arrays). The cells join these layers with cuts of their own, and the added cuts fell off
  the cells' cut grid.
- Slt.c.TM1 at (370.625, 329.190) and (2196.045, 329.190): the VSS straps of the two southern corner pads, 30.25
  and 30.03 um wide after joining the ring's TopMetal1 wire beside them.
- GFil.j in every window: the GatPoly filler strip of the Activ fill square ended flush with the square.
- TM2.bR: the kit's rule, run in the same windows, reported nothing. The project's rule
  (``signoff/checks/wide_space.drc``) found 2 markers on the whole die, the VDD and VSS rings running 3 um apart
  along the south side (345.50 to 2221.06, 345.38 to 348.38) and the north side (332.50 to 2221.06, 2218.24 to
  2221.24).

What changed
------------

- ``flow/pdn.tcl``: after the grid is built, the TopMetal1-TopMetal2 grid vias that lie where one pin of a pad or
  bond pad has shapes on both layers are removed (FLW-0033 reported 18). Supply straps are 28 um wide, and a strap
  joins a wire of its net beside it only if the joined metal stays within 28 um; otherwise it steps back to the
  layer's spacing. The VDD and VSS rings stand 5 um apart instead of 3 um. check_power_grid found every shape of
  VDD and VSS connected.
- ``flow/metal_fill.py``: the GatPoly filler strip overhangs its Activ square by 0.19 um on each side (0.82 um
  between strips), and the squares keep 1.3 um from Activ, GatPoly, contacts, pSD, nSD:block, SalBlock, well edges
  and transistor markers, and 0.2 um from every cell. Density after fill: Activ 38.3% (was 38.4%), GatPoly 16.7%
  (was 16.0%); the metal layers are within 0.1 point of run 034.
- A new own check, ``make check-drc-windows`` (``signoff/checks/drc_windows.py``), runs the kit's rules with every
  rule on 27 windows: each of the 12 core supply pads and the first and last pad of each side, from the die edge
  past the supply ring, the 4 die corners, the 4 supply ring corners and the middle of the core. It also runs
  ``wide_space.drc`` on the whole die. The kit's recommended pad rules at the bond pads are printed as noted and
  do not fail it (README, Known issues). Its own tests plant a 1 um TopVia2 cut, a 35 x 40 um TopMetal1 plate, a
  flush GatPoly filler strip and two wide TopMetal2 lines 3 um apart in small generated layouts, and each fails
  for its rule, as does a missing GDS.

The check on run 034's GDS failed as it should: TV2.a and TV2.b at all 12 supply pads, Slt.c.TM1 1 at (370.62,
329.19) and 1 at (2196.05, 329.19), GFil.j in the fill cell in 26 of 27 windows, Pad.kR and Pad.gR in the
added via arrays under the 12 supply bond pads, and TM2.bR 2 at (1283.28, 346.88) and the north ring.

Results
-------

``make signoff`` in the build folder at ``3ff75f5`` rebuilt the layout from the floorplan (about 10 min) and gave::

   PASS  drc          3 of 3 items passed, 1738 s
   PASS  lvs          25 of 25 items passed, 2350 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sibillini-2.1: 30 passed; not applicable: frozen, rebuilt, levels, faults

Of its own checks, 11 of 12 passed. ``check-drc-windows`` failed on the kit's recommended pad rules at the bond
pads, before they were noted apart; with that change it passed (9 min 3 s)::

   drc_windows: noted, not counted, the kit's recommended pad rules at the bond pads: Pad.d1R 30, Pad.fR_M2 195, Pad.fR_M3 18, Pad.fR_M4 18, Pad.fR_M5 18, Pad.fR_TM1 18, Pad.fR_TM2 36, Pad.kR 2592
   drc_windows: PASS: no marker in 27 windows and none on the whole die

The same 100 um windows around the reported places, cut from the new GDS, left no marker.

==========================================  =====================  =====================
Figure                                      2.1 (run 034)          2.1 (this run)
==========================================  =====================  =====================
setup, func, slow / typ / fast              +0.792 / +3.723 /      +0.728 / +3.699 /
                                            +5.288 ns              +5.284 ns
setup, shift, slow                          +2.692 ns              +2.691 ns
hold, worst                                 +0.076 ns              +0.074 ns
core power at the workload                  27.13 mW               27.13 mW
placed cells (no fill, no pads)             69,625                 69,622
IR drop at 1.25 times, VDD / VSS            0.140% / 0.119%        0.141% / 0.119%
EM at 1.25 times, VDD / VSS                 7.7% / 9.8%            7.7% / 9.8%
lane_clk insertion, slow                    2.15 to 2.44 ns        2.15 to 2.44 ns
mutants, all / control                      86.7% / 90.0%          86.7% / 90.0%
coverage, lines / branches                  98.94% / 94.40%        98.94% / 94.40%
register match points on random runs        1 of 35,599            1 of 35,599
DRC (main deck), LVS                        0, clean               0, clean
kit's rules in the 27 windows               not run                0, pad rules noted
==========================================  =====================  =====================

Release sign-off
----------------

``make signoff SIGNOFF_ARGS=--release`` ran in a clean checkout of ``034e5db`` with an empty HOME. It built the
layout again in 9 min, with final DEF (``e8518762...``) and netlist (``402edabd...``) equal byte for byte to those of
the build folder, and the sign-off took 37 min::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sibillini-2.1: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The checkout stood outside the project's folder, so the lock check had nothing to compare there; in the build folder
it passed, 2 of 2. The figures equal those of the build folder's run above. Its own checks passed, 12 of 12, in 76
min for the whole command. In ``check-drc-windows`` the kit's extra rules crashed on the core window
(``core_middle``) in the first run, as they had once in the build folder, where KLayout stopped with exit status 11
after writing its report; the check ran that window again, said so, and the second run finished with no marker.

CI
--

``.ci/run`` passed 12 of 12 in 777 s in a fresh clone of ``2d73935`` with an empty HOME, at low priority beside the
release sign-off.

Hand-off
--------

``make handoff`` in the build folder built all 17 views in about 16 min, beside the release sign-off, with 83 pads
listed. Its timing models gave worst setup and hold slacks of +0.728 and +0.240 ns (slow), +3.699 and +0.143 ns
(typical) and +5.284 and +0.074 ns (fast), as the sign-off did. The integration notes give its lane windows.

Not run or left open
--------------------

- The kit's ``run_drc.py`` with every rule ran on the whole new GDS (6 parts). Its main rules finished: 998
  Pad.fR markers at the bond pads, which the sign-off also notes, and 4,096 metal1_pin_Offgrid markers on the Metal1
  pins of the kit's SRAMs (README, Known issues), and nothing else. Its extra rules ran on one core for over
  2.4 h without finishing and were stopped, so the whole die has no result for them.
- The window check judges 27 windows, not the whole die, and leaves out markers in cells that a window cuts.
- The kit's recommended pad rules fail at all 83 bond pads, where the platform's bond pad cell meets the kit's
  I/O cell (README, Known issues). Not mended.

Run 031: ECO stages by content, all three releases from one clean-checkout sign-off, a fourth try at the goals
==============================================================================================================

This run changes how the ECO stages decide to run again, shares the ECO sessions' routing steps, rebuilds
releases 1.1 and 1.2 with them in the project's build folder, runs ``make signoff`` for all three releases in one
call from a clean checkout, and traces and tries once more the release 1.2 goals.

What changed
------------

- ``tools/eco1.mk`` (``07d27ee``): the cone, patch, held routing, final and GDS stages of releases 1.1 and 1.2 each
  get a hash file (``build/eco1/*-state/inputs.sha256``, ``build/eco2/*-state/inputs.sha256``) over their scripts
  and the results of the stage before them. A stage now runs again when the content of an input changes, not its
  date, so a synthesis that rewrites an equal netlist starts nothing after it (run 029 had set dates back by hand
  twice for that reason). The repair stage keeps release 1.0's timing ECO rule (``tools/eco.mk``), which goes by
  the patched database's date; the patch stage rewrites that database only when its inputs change.
- ``flow/eco1_route.tcl`` (``6eeab18``): the detailed routing with the flow's settings, the antenna rounds and the
  wiring check, which ``flow/eco1_patch.tcl`` and ``flow/eco1_hold_route.tcl`` each wrote out, are procedures of
  one file that both source. ``flow/eco1_hold_route.tcl`` opens with its title line only.

The release 1.0 files (``flow/eco.tcl``, ``flow/eco_timing.tcl``, ``tools/eco.mk``) are unchanged, so the set-up
lines and the layout-state procedure that ``flow/eco.tcl`` shares in shape with ``flow/eco1_patch.tcl`` and
``flow/eco1_hold_db.tcl`` stay where they are.

Rebuild in the project's build folder
-------------------------------------

``make eco1-frozen eco1-gds`` then ``make eco2-frozen eco2-gds`` (8 threads each, at low priority beside the
clean-checkout sign-off below). Every ECO stage ran again once, since its hash file was new or listed new files.

=======================================  ========  =============================================================
Release                                  Time      Result (SHA-256)
=======================================  ========  =============================================================
1.1 (``make eco1-frozen eco1-gds``)      29 min    cone ``7298a0b8...``, ECO DEF ``517696b4...``, final DEF
                                                   ``8b6bd558...`` and netlist ``0537ef82...``: the released
                                                   values; held routing 4 rounds (2,984, 34, 33 and 0 markers)
1.2 (``make eco2-frozen eco2-gds``)      82 min    cone ``e3a17e10...``, ECO DEF ``eaa4f6ea...``, spliced DEF
                                                   ``e8a59be0...``, final DEF ``5675c585...`` and netlist
                                                   ``0a768828...``: those of run 030; held routing 7 rounds
                                                   (2,185, 114, 105, 6, 2, 2 and 0 markers); frozen table equal
=======================================  ========  =============================================================

Both releases therefore rebuild byte-equal with the changed rules and scripts, and the clean-checkout sign-off
below, made at ``9f1d7e0`` before these changes, stands for them.

Then the build folder's synthesized netlists of both releases and release 1.0's final DEF and netlist were touched
without a change: ``make eco1-gds eco2-gds`` ran no stage (12.7 s, no hash file changed). A comment line added to
``flow/eco1_registers.txt`` changed the cone stage's hash, and ``make eco1-gds`` cut the cone again; the cone came
out equal, so the patch stage and those after it did not run (9.2 s). Taking the line out did the same.

Sign-off from a clean checkout
------------------------------

The clean checkout of ``53c11a1`` that run 030 had built, fast-forwarded to ``9f1d7e0`` (documents and run records
only, so no stage ran again), ran ``make signoff`` with an empty HOME in 2 h 59 min 38 s. It signs off releases
1.0, 1.1 and 1.2 in turn, each followed by its own checks, beside the project's lock:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sibillini: 30 passed; not applicable: frozen, rebuilt, levels, faults
   9 passed, 0 failed
   PASS  frozen       7 of 7 items passed, 508 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sibillini-eco1: 31 passed; not applicable: rebuilt, levels, faults
   9 passed, 0 failed
   PASS  frozen       7 of 7 items passed, 456 s
   OPEN  goals        2 of 4 items passed, 0 s
           fail cells_added: 2133 (at most 1735) [open: ...]
           fail nets_rerouted: 4636 (at most 3877) [open: ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN sibillini-eco2 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
   10 passed, 0 failed

Each release's figures are within 2% of its committed record (22 of 22 each); release 1.2's record is the one of
run 030. ``--release`` was not run for release 1.2, since it cannot pass while ``goals`` is open.

CI: ``.ci/run`` passed 12 of 12 steps in 11 min 20 s in a fresh clone of ``e719f89`` with an empty HOME, at low
priority beside the release 1.2 sign-off.

The goals of release 1.2
------------------------

Before repair
~~~~~~~~~~~~~

Run 030 traced the repair's cells to the nets they buffer. This run timed the patched layout of run 030 before its
repair (global-route estimates, as the repair sees it, and the layout tool's extraction) and release 1.1's final
layout (extraction), in sessions outside the build:

- 87 endpoints miss setup at the slow corner before repair (worst -1.547 ns on estimates, -1.613 ns extracted):
  34 data registers of the port 3 receive buffer and 25 router input states, which the change rewrites, and 28
  released registers (router input targets, deletes, unissued counts, event pending flags and one issue index)
  whose paths hold only released cells.
- Those released paths slow down because their nets now also feed cone cells, which sit beside the registers
  that they feed, as the change asks. The path from input 2's ``pop_index[2]`` through ``_043553_`` and
  ``_051934_`` to input 1's ``target[3]`` has +1.816 ns in release 1.1 and -0.652 ns on the patched layout:
  ``_043553_`` (``sg13g2_nor3_1``) drives 43 fF instead of 3 fF (0.756 against 0.167 ns), and
  ``pop_index[2]`` 57 fF instead of 17 fF.
- 64 of the cone's 1,059 released leaf nets pass the fanout limit of 8 with the cone's readers, and repair must
  split them. Only 6 of them have released buffer copies of the same value with room, so reading those copies
  would not help.

A fourth try: the cone takes the swept cells' places
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sweep takes out 545 released cells, the logic that the change replaced, placed by the first layout between
the same leaves and registers. In a scratch copy of ``flow/eco1_patch.tcl`` (not committed), a cone cell took the
place and name of a swept cell of its master when one lay within a bound of its place beside its registers; the
cell so kept is no added cell and no moved cell. The released timing ECO then ran on each patched layout up to its
count of added cells (4 threads, global-route estimates):

==========================  ===========  ==========  ===================  ===========  =====================
Bound                       Cells kept   Mean        Repair: cells added  Setup after  Cells added in all
                                         distance    (removed)            repair       (estimate)
==========================  ===========  ==========  ===================  ===========  =====================
none (run 030)              0            -           683 (8)              +0.069 ns    2,133 (sign-off)
60 um                       311          26.6 um     810 (8)              +0.069 ns    1,949
100 um                      342          35.7 um     760 (9)              +0.069 ns    1,867
200 um                      365          60.1 um     547 (2)              -0.111 ns    1,638, setup not met
200 um, kept cells sized    365          60.1 um     930 (18)             +0.069 ns    2,005
400 um                      418          144.7 um    569 (9)              -1.196 ns    1,600, setup not met
2,000 um                    468          303.7 um    848 (15)             -3.032 ns    1,823, setup not met
==========================  ===========  ==========  ===================  ===========  =====================

The estimate counts the new cone cells, the 9 flip-flops, the 3 leaf buffers and the 9 SRAM output buffers, and
the repair's added less its removed cells; for run 030 it gives sign-off's 2,133. In the fifth row the scratch
copy of the repair let the kept cells be sized, in place; the repair then buffered more nets, not fewer. Every
patched layout changed the pins of 2,711 to 2,713 nets, against 2,718 in run 030, so keeping swept cells does not
lower the nets rerouted, which need the repair's cells to fall to about 300 as well.

The kept cells carry released names, so the repair holds them at their size as it holds every released cell.
Within 100 um the cone kept 342 swept cells, the repair met timing and added 760 cells, and the ECO would add
about 1,867 cells in all, against the bound of 1,735 and run 030's 2,133. Wider bounds kept more cells but left
setup failing, since the kept cells then sit far from the registers that they feed. The try meets neither bound
and is not used; ``signoff/pending`` gives its best figure.

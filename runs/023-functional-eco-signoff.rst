Run 023: release 1.1 layout, goals and sign-off
===============================================

This run set the goals of the ECO from the patch's size, made three attempts to meet the bound on
nets_rerouted, settled the frozen table, and ran the whole sign-off of ``signoff/sibillini-eco1.toml`` with
``--record`` on the layout of commit ``7ad781f``. The project's own checks ran on the 1.1 layout after it.

Goals
-----

Run 022's bounds counted only the new cone and its leaves. ``make eco1-cone`` now also foresees the sweep on the
released netlist and writes the patch's size (``build/eco1/results/size.txt``), before any layout step:

========================================== =======
item                                       count
========================================== =======
cells of the cone                          3,121
nets of the cone                           3,121
leaf nets                                  759
leaf nets computed in the released layout  385
cells and nets that the sweep removes      850
released nets whose readers change         731
nets touched, the three kinds              4,702
========================================== =======

The layout session's sweep matched it exactly (850 cells, 731 released nets changed). The bounds are these counts
with 20% for the buffers and diodes that repair adds, as the released flow's repairs added 15 to 20%: cells_added
at most 3,745, nets_rerouted at most 5,642.

Attempts on nets_rerouted
-------------------------

Each attempt was judged on a full layout build. Where sign-off did not run, the count comes from comparing the
start and final DEFs with a scratch script, which gave 5,831 where sign-off gave 5,829.

1. Reuse of released logic. ``flow/eco1_cone.py`` keys every net of the patched and the released netlists by its
   structure, looking through drive strengths, buffers, delay cells and inverter pairs, and stops the cone at nets
   that the released layout already computes. The cone fell from 3,540 to 3,121 cells and the sweep from 1,106 to
   850. With the repair of run 022, sign-off (``--only frozen,goals,slack,equiv``) read cells_added 3,691,
   nets_rerouted 5,829 and setup slack +0.069 ns; equiv passed.
2. One detailed route. The patch stage left the new nets to the repair stage, so that the router ran once. Repair
   then added 711 buffers and the count rose to about 6,061. The router still re-wired about 400 released nets with
   no pin changed, as with two routes. Dropped.
3. Held nets. The timing ECO held every released net that has no pin on a cone cell. Setup then failed by 0.427 ns
   on the scrub counter, whose path runs from ``u_spi.write_data`` through a released buffer tree that repair could
   no longer buffer. Dropped. Holding instead only the nets outside the fan-in cones of the cone cells, up to the
   registers, keeps that tree free: repair buffered about 125 fewer released nets. This is the final form.

A fourth form of the counter, one sum of three terms beside a comparison, gained 0.33 ns on the scrub counter in
the synthesis estimate but gave a larger cone (3,298 cells) and a setup miss of 1.303 ns with held nets. The
patch stays as released.

Sign-off of run 022's layout, by contrast, read setup 0.32 ns lower than the layout session's extraction on the new
counter paths, since sign-off times the slow corner at 1.12 times the extraction's capacitance. The repair of 1.1
now works to a setup margin of 0.4 ns.

Layout
------

``make eco1-gds`` from the released final layout took 6 min 11 s with 8 threads (1.0's stages rebuilt first, with
unchanged DEF and netlist hashes).

============================================== ===================================================
step                                           result
============================================== ===================================================
cone copy (``flow/eco1_patch.tcl``)            3,121 cells, 850 swept, 0 released cells moved,
                                               legalization 15.0 um mean and 53.7 um most
repair (``flow/eco.tcl``, 0.4 ns margin)       499 buffers and inverters added, 22 cone cells
                                               removed, 61 resized; 63,997 cells and 63,225 nets
                                               held, 3,857 nets of the cones' fan-in free
setup, func slow, layout session's extraction  -5.476 before repair, +0.492 after
hold, fast, layout session's extraction        +0.087
router markers, antenna faults, open nets      0, 0, 0
============================================== ===================================================

Excerpts of the two layout reports (``build/eco1/results/patched.rpt`` and ``eco.rpt``)::

    cone cells added                   3121
    cells swept                        850
    released cells moved               0
    nets with pins changed             3852
    legalization of the new cells      15.0 um mean, 53.7 um most
    router markers                     0

    cells added                    499
    cells resized                  61
    cells removed                  22
    pins over a limit (no pads)    186 before, 0 after
    before, extracted              func_slow      -5.476  -478.803     0.215     0.000
    after, extracted               func_slow       0.492     0.000     0.215     0.000
    after, extracted               func_fast       5.002     0.000     0.087     0.000

The cells that repair resized or removed are cone cells; no released cell changed size or place.

Sign-off
--------

``make signoff-run-eco1 ECO1_SIGNOFF_ARGS=--record`` ran ``signoff run signoff/sibillini-eco1.toml -j 8 --record``
in 37 min 38 s and wrote the 20 record figures of ``sibillini-eco1`` to ``runs/signoff.csv``. 27 checks passed,
among them lock, design, bench (16 of 16), coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement,
grid, routing, antenna, power, ir, drc, lvs, parasitics, electrical, clocks, sdc, constrained and exceptions.
Its verdict was FAIL only because ``signoff/pending`` still held the slack and frozen rows of run 021, which
nothing failed any more; both rows are now gone. The goals check was open::

    OPEN  goals        3 of 4 items passed, 0 s
            fail nets_rerouted: 5665 (at most 5642)
    note: placement: frozen.except allows 850 changes

Release 1.0 (run 017) beside release 1.1 (this run), sign-off figures:

===================================== ======================== ========================
figure                                release 1.0, run 017     release 1.1, run 023
===================================== ======================== ========================
setup, func slow / typical / fast     +1.070 / +3.753 / +5.289 +0.192 / +3.336 / +5.060
setup, shift slow / typical / fast    +2.202 / +4.479 / +5.605 +2.177 / +4.464 / +5.597
hold, func slow / typical / fast      +0.242 / +0.147 / +0.075 +0.243 / +0.147 / +0.075
hold, shift slow / typical / fast     +0.242 / +0.147 / +0.075 +0.243 / +0.147 / +0.075
TNS, every mode and corner            0                        0
cells added / removed / moved         (start)                  3,598 / 850 / 0
nets rerouted                         (start)                  5,665
logic cells synthesized               50,639                   52,910
placed cells                          64,428                   67,176
workload power                        83.47 mW                 83.52 mW
IR drop (sign-off, 1x)                0.21%                    0.214%
DRC (main deck, density after fill)   0                        0
LVS                                   clean                    clean (25 of 25 items)
coverage, lines / branches            99.0% / 96.0%            99.04% / 96.31%
mutants, all / control                93% / 85%                93.3% / 90.0%
===================================== ======================== ========================

Slacks are in ns. The worst setup path of release 1.1 runs from ``u_spi.write_data[1]`` to
``u_scrub_count.count[8]``. The frozen check kept ports, pins, pin order, outline and the clock tree, and found
no released cell moved; placement allowed the 850 swept cells that the frozen table lists.

Own checks on the 1.1 layout
----------------------------

``make eco1-own-checks`` with the 1.1 layout, netlist, sign-off run and patched RTL passed 8 of 8 steps:

- scan: 24 chains of 471 to 473 flops, 11,313 scan flops and 24 lockup latches, each shifting its pattern intact.
- TMR: 98 of 98 triplicated bits complete.
- four-state reset: no control output unknown in 200 samples after reset.
- IR and EM at 1.25 times the variant's workload power (83.52 mW): VDD 0.267% and VSS 0.233% drop; worst EM
  12.67% (VDD) and 10.70% (VSS) of the DC limit, on Metal1 rails.
- trunk: Metal2 and Metal3 at 0.400 um, 2.00 times the minimum, 0.17% of the DC limit.
- clock report: PASS in both modes at all three corners; ``lane_clk`` insertion 2.587 to 2.872 ns at the slow
  corner against 3.0 ns; core utilization 56.7% against 61.0%.
- the checks' own bad inputs failed as they must, the scan check's cut link included.

No scan chain broke, so no netlist had to be kept for a diagnosis.

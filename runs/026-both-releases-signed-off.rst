Run 026: both releases signed off from a clean checkout, and the release run of 1.1
===================================================================================

``make signoff ECO1_SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``26e6de5`` with an empty build folder
and an empty ``HOME``. In one call of 115 min 22 s it built release 1.0 from the RTL to the filled GDS, signed it
off and ran the project's own checks on it, then built the ECO of release 1.1 on that layout (held routing
included), signed it off with ``--record`` and ran the own checks on the 1.1 layout. No stage failed.

========================== ============================================= =============================================
item                       release 1.0 (``sibillini``)                   release 1.1 (``sibillini-eco1``)
========================== ============================================= =============================================
verdict                    SIGNOFF PASS, 29 checks pass                  SIGNOFF PASS, 29 checks pass
record                     22 of 22 within 2% of ``runs/signoff.csv``    20 figures written (``--record``)
goals                      2 of 2                                        4 of 4
setup, worst (func slow)   +1.070 ns                                     +0.036 ns
hold, worst (fast)         +0.075 ns                                     +0.075 ns
workload power             83.47 mW                                      83.58 mW
frozen                     not applicable                                7 of 7, the 850 swept cells allowed
own checks                 8 of 8                                        8 of 8
========================== ============================================= =============================================

Lines of the 1.1 sign-off (``build/signoff/sibillini-eco1``)::

    PASS  frozen       7 of 7 items passed, 348 s
            note: placement: frozen.except allows 850 changes
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sibillini-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check reported itself not applicable in the clone, as in run 024. The record rows that this run wrote
were committed as ``8b7bfb6``.

Figures of release 1.1 (sign-off of this run):

=============================== ========================================
figure                          value
=============================== ========================================
cells added / removed / moved   3,598 / 850 / 0, none resized
nets rerouted                   5,594 (goal: at most 5,642)
setup, func slow/typical/fast   +0.036 / +3.279 / +5.076 ns
setup, shift slow/typical/fast  +2.163 / +4.457 / +5.593 ns
hold, func slow/typical/fast    +0.243 / +0.147 / +0.075 ns
hold, shift slow/typical/fast   +0.243 / +0.147 / +0.075 ns
IR drop, sign-off at 1x         0.214%
workload power                  83.58 mW
DRC, LVS                        0, clean
coverage, lines / branches      99.04% / 96.31%
mutants, all / control          93.3% / 90.0%
placed cells                    67,177
=============================== ========================================

The held routing took the same four rounds as run 025 (2,989, 34, 33 and 0 markers), and the 1.1 figures equal
run 025's partial sign-off. The 1.1 layout was built from its sources in about 19 minutes (synthesis of the
patched copy to the filled GDS).

Own checks on the 1.1 layout (``make eco1-own-checks``, 8 passed, 0 failed):

- scan: "24 chains, 11313 of 11313 scan flops, 471 to 473 a chain, 24 lockup latches"; every chain shifts its
  pattern intact.
- TMR: 98 triplicated bits complete.
- four-state reset: "no control output unknown in 200 samples after reset".
- IR at 1.25 times the workload: VDD 0.268%, VSS 0.234%; EM worst 12.68% (VDD) and 10.89% (VSS) of the DC limit,
  on Metal1 rails.
- trunk: Metal2 and Metal3 at 0.400 um, 2.00 times the minimum, 0.17% of the DC limit (0.33% on its two vias).
- clock report: ``lane_clk`` insertion 2.606 to 2.883 ns at the slow corner against 3.0 ns; core utilization
  56.7% against 61.0%.

Hand-off of release 1.1
-----------------------

``make handoff RELEASE=1.1`` in the clone, on this run's 1.1 layout, built all 17 views into
``build/handoff-1.1`` in 9 min 42 s. Its timing models gave worst setup and hold slacks of +0.036 and +0.243 ns
(slow), +3.279 and +0.147 ns (typical) and +5.076 and +0.075 ns (fast), as the sign-off did::

    hand-off: slow_1p08V_125C worst setup slack 0.036 ns, hold 0.243 ns
    hand-off: typ_1p20V_25C worst setup slack 3.279 ns, hold 0.147 ns
    hand-off: fast_1p32V_m40C worst setup slack 5.076 ns, hold 0.075 ns
    hand-off: 17 views in build/handoff-1.1, 83 pads listed

Its lane windows differ from release 1.0's by up to 0.041 ns (port 3 receive hold at the slow corner, 1.056 ns
against 1.015 ns), where run 024's 1.1 windows were within 0.009 ns. The ``lane_clk`` insertion at the slow corner
moved from 2.587 to 2.872 ns (run 023) to 2.606 to 2.883 ns. Of the 412 held nets that the held routing freed, 39
are ``core_clk`` tree nets and none is named as a ``lane_clk`` net; the change was not traced further (wiring
beside the lane paths, and with it their coupling, changed). The integration notes quote the 1.1 table.

Release run of 1.1
------------------

``signoff run signoff/sibillini-eco1.toml -j 8 --release`` in the same clone at ``8b7bfb6`` (the record rows
committed) ran in 37 min 35 s::

    PASS  frozen       7 of 7 items passed, 338 s
    PASS  coverage     3 of 3 items passed, 440 s
    PASS  mutants      2 of 2 items passed, 1226 s
    PASS  drc          3 of 3 items passed, 1816 s
    PASS  lvs          25 of 25 items passed, 2241 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sibillini-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's folder. In the project's checkout,
``signoff run ... --only lock`` passed for both configurations at ``8b7bfb6``.

``doc/eco1_cells.png`` was not redrawn: the held routing changes wiring, not the places of the cone's cells, and
the picture shows cells only.

Run 027: clock spacing kept in the held routing, a sharper 1.1 bench, both releases from a clean checkout
=========================================================================================================

This run has three parts. The held routing of release 1.1 was changed to keep the clock nets' non-default spacing.
The release 1.1 bench was sharpened. Then ``make signoff ECO1_SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``74d22af`` with an empty build folder and an empty ``HOME``. That call took 119 min 2 s and built, signed off and
checked both releases.

Clock spacing in the held routing
---------------------------------

Tracing why release 1.1's lane windows differed from 1.0's by up to 0.041 ns (run 026) led to the coupling of the
``lane_clk`` tree. Its 158 nets kept their release 1.0 cells and wires, but new and rerouted nets ran beside its
upper nets. The root net ``clknet_0__000444_``, drawn with the tree's double-spacing rule ``CTS_NDR_0``, had
``net5969`` on the next Metal4 track for 74 um, 0.28 um away where the rule asks 0.56 um.

The held routing makes every unchanged net special wiring, and the router spaces special wiring by the layer's own
rule only. A new own check, ``signoff/checks/clock_spacing.py`` (``make check-clock-spacing``), compares every wire
drawn with a non-default rule, taper pieces left out, with the wires and patches of all other nets. It does not
compare vias. It gave these results:

======================================  ==========================================================
layout                                  clock spacing check
======================================  ==========================================================
release 1.0 (final DEF ``55d707ff``)    PASS, 22 rule nets, 115 rule wires, 64,811 other nets
release 1.1 of run 026                  FAIL, 9 pairs (lane_clk root with 3 ECO nets, a core_clk
                                        branch with 4, two more)
1.1 with parallel keep-outs             FAIL, 1 pair, corner to corner (0.356 um on Metal4)
1.1 of this run                         PASS, 67,559 other nets
======================================  ==========================================================

In the fix, ``flow/eco1_hold.py`` lists the segments of held nets drawn with a rule. ``flow/eco1_hold_route.tcl``
gives each of them a wider shape of its own net, grown on every side by the rule's spacing less the layer's, and
keeps those shapes only while the router runs. The first try also counted the wider shapes in the antenna check,
which then failed on 3 clock nets. The second grew the shapes sideways only and left the corner case in the table
above. The third is the committed one.

Each try rebuilt the held routing from the repaired layout in about 20 minutes at 8 threads. The committed
version took 4 rounds (2,984, 34, 33 and 0 markers) and freed 410 held nets. The layout tool's extraction read
func slow setup +0.356 ns, against +0.336 ns for the run 026 layout. The clean checkout rebuilt the same final DEF
as the project's build folder (SHA-256 ``8b6bd558...``). Release 1.0 again rebuilt its released final DEF
(``55d707ff...``).

The 1.1 bench
-------------

The bench patch ``eco/counter_write_bench.patch`` changed in three ways.

- ``counter_poll`` writes back a pseudo-random part of each field that it reads. The sum of what it wrote and the
  last count equals the events for all 18 fields, with partial write-backs on each field that counted.
- ``counter_limits`` feeds every R/WS register with known events in a quiet period and runs the aimed sequence on
  it: read k, write half, read the rest, write 3 more than is left, read 0. The registers are ``SCRUB_COUNT``
  (3 table entries corrected by the scrubber, restarted by ``rst_n``), ``CTRL_ERRORS_1`` to ``_3`` (corrupted FCTs,
  and ACKs outside the window), ``PORT_STATS_1`` to ``_3``, ``DISCARDS``, ``ECC_COUNT_0`` to ``_5`` and
  ``EEP_COUNT``.
- ``reset_round_trip`` checks that port 1's round trip, from a NACK at the pins to the replayed SDF, after two lane
  and two core soft resets equals the one after power-up within one word (80 ns).

A first version of the receive-buffer part of ``counter_limits`` failed on ``DISCARDS``, and misrouted packets
reached port 3. A trace of the router inputs showed that the bench itself was at fault. Its per-port queues of
packet rests kept their words from port to port, so ports 2 and 3 sent the rests of the earlier ports' packets as
well. The router discarded each broken packet to its EOP, as specified, and routed the words after that EOP as new
packets. With the rests built afresh for each port, the check passes.

All 12 bench runs passed on the patched copy in 32 s of wall clock, a run at a time under load. Simulated time rose
from 15.35 ms to 16.09 ms. The new counter tests fail on the release 1.0 RTL:

- ``counter_poll`` fails 9 checks, for example "register 0x08 byte 0 counted 8 of 17 events";
- ``counter_limits`` fails 46, every aimed sequence at its partial write;
- ``counter_meet`` fails 4.

The "clear wins over an increment" case of ``TMR_STATUS`` cannot be aimed from the pins. The only disagreement
that the pins can cause is an ``UPSET`` write, which is itself an SPI transfer, and the count rises a fixed few
cycles after it ends. A clearing write would need its 40th ``spi_sclk`` edge in that cycle, but there is one SPI
slave and a transfer takes about 4.25 us.

Mutant 93 and other findings
----------------------------

Control mutant 93 takes the reset off the receive crossing FIFO's binary read pointer. A probe copy of the RTL
showed why no test sees it. The pointer's Gray copy keeps its reset and is reloaded from the binary pointer every
cycle, so after a soft reset the FIFO pops entries at their reset value until the binary pointer wraps round to
the write pointer. The probe counted 6 such pops, all while the link was down, when the frame receiver takes no
word. ``reset_round_trip`` fails on a FIFO that reads its entries a few words late: a probe copy whose storage was
addressed by a pointer that is never reset gave "1921.0 ns against 181.0 ns after power-up". Mutant 93 leaves no
such delay and survives (``runs/015-mutant-tests.rst``).

Probes of the bench found three more weaknesses, listed in the README.

- A one-word packet whose only receive-buffer word is uncorrectable takes the next packet on its VC with it
  (Design review, F2). The specification now says so, and the integration notes tell the user.
- The ``PORT_STATS`` counts that ``counter_limits`` expects for a cable drop rest on the design's observed
  behaviour, not on the specification. A drop of whole words gives one frame error and one NACK, because the device
  takes the first invalid words as data outside a frame while its link is still active.
- ``reset_phase`` with ``+verilator+rand+reset+2 +verilator+seed+4`` stops at 4 ns on the assertion
  ``transmit_fifo_room`` in ``rtl/frame_layer.sv``, before reset has settled. The bench runs seed 3.

Sign-off of both releases
-------------------------

Both configurations signed off in the clean checkout of ``74d22af``. Release 1.0 again rebuilt its released final
DEF, and release 1.1 rebuilt the same final DEF as the project's build folder.

========================== ============================================= =============================================
item                       release 1.0 (``sibillini``)                   release 1.1 (``sibillini-eco1``)
========================== ============================================= =============================================
verdict                    SIGNOFF PASS, 29 checks pass                  SIGNOFF PASS, 29 checks pass
record                     22 of 22 within 2% of ``runs/signoff.csv``    20 figures written (``--record``)
goals                      2 of 2                                        4 of 4
own checks                 9 of 9                                        9 of 9
========================== ============================================= =============================================

The record rows were committed as ``8c75fc4``. ``signoff run signoff/sibillini-eco1.toml -j 8 --release`` then ran
in the same clone at ``8c75fc4`` in 41 min 9 s::

    PASS  frozen       7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1965 s
    PASS  lvs          25 of 25 items passed, 2454 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sibillini-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The release run shares its output folder with the ``--record`` run, so it replaced that run's report. The figures
below come from the release run, on the same layout and bench. In the project's checkout,
``signoff run ... --only lock`` passed for both configurations at ``8c75fc4``.

=============================== ==================================== ====================================
figure                          release 1.1, run 026                 release 1.1, run 027
=============================== ==================================== ====================================
cells added / removed / moved   3,598 / 850 / 0                      3,598 / 850 / 0
nets rerouted                   5,594 (goal: at most 5,642)          5,592
setup, func slow/typical/fast   +0.036 / +3.279 / +5.076 ns          +0.072 / +3.300 / +5.064 ns
setup, shift slow/typical/fast  +2.163 / +4.457 / +5.593 ns          +2.167 / +4.459 / +5.594 ns
hold, func slow/typical/fast    +0.243 / +0.147 / +0.075 ns          +0.243 / +0.147 / +0.075 ns
IR drop, sign-off at 1x         0.214%                               0.214%
workload power                  83.58 mW                             83.58 mW
DRC, LVS                        0, clean                             0, clean
coverage, lines / branches      99.04% / 96.31%                      99.04% / 96.31%
mutants, all / control          93.3% / 90.0%                        93.3% / 90.0%
=============================== ==================================== ====================================

Own checks on the 1.1 layout (``make eco1-own-checks`` in the clean run, 9 passed, 0 failed):

- scan: "24 chains, 11313 of 11313 scan flops, 471 to 473 a chain, 24 lockup latches".
- TMR: 98 triplicated bits complete; four-state reset: "no control output unknown in 200 samples after reset".
- IR at 1.25 times the workload: VDD 0.268%, VSS 0.233%; EM worst 12.69% (VDD) and 10.95% (VSS) of the DC limit,
  on Metal1 rails.
- trunk: Metal2 and Metal3 at 0.400 um, 2.00 times the minimum, 0.17% of the DC limit.
- clock spacing: "every wire drawn with a rule keeps its spacing to the wires of 67559 other nets".
- clock report: ``lane_clk`` insertion 2.586 to 2.873 ns at the slow corner (2.606 to 2.883 ns in run 026), core
  utilization 56.7% against 61.0%.

The own checks ran at ``74d22af``. The next commit, ``6e9c78c``, moved the DEF net reader that the trunk and clock
spacing checks share into ``signoff/checks/layout_data.py``. In the project's build folder, on the same two final
DEFs, both checks gave the same verdicts and figures, and their own tests failed on every bad input.

Hand-off of release 1.1
-----------------------

``make handoff RELEASE=1.1`` ran in the project's build folder, whose 1.1 final DEF equals this run's, and built all
17 views. Its timing models gave the sign-off's slacks::

    hand-off: slow_1p08V_125C worst setup slack 0.072 ns, hold 0.243 ns
    hand-off: typ_1p20V_25C worst setup slack 3.300 ns, hold 0.147 ns
    hand-off: fast_1p32V_m40C worst setup slack 5.064 ns, hold 0.075 ns

Its transmit windows and the receive windows of ports 1 and 2 lie within 0.005 ns of release 1.0's (0.024 ns in
run 026). The port 3 receive window lies up to 0.040 ns later. The two ``lane_clk`` branch nets above those
registers, ``clknet_8_1_0`` and ``clknet_13_4__f``, carry no rule, and ECO wires beside them add 0.026 and 0.013 pF
of coupling. The integration notes quote the table.

``make eco1-image`` redrew ``doc/eco1_cells.png`` from this layout, and the picture is unchanged, since the
cone's cells did not move. Neither picture showed an ECO cell, as run 028 found later.

CI: ``.ci/run`` passed 10 of 10 steps in 7 min 44 s in a fresh clone of ``8c75fc4`` with an empty ``HOME``.

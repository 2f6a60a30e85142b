Run 030: release 1.2 with room on the clock leaves and buffered SRAM outputs
============================================================================

Run 029 built release 1.2 and failed two sign-off checks, ``electrical`` and ``goals``. This run changes the ECO
patch for the electrical failure, builds release 1.2's layout again in the project's build folder at ``53c11a1``,
and signs it off there. It also rebuilds release 1.1 from a clean checkout of ``53c11a1``.

What changed
------------

Run 029's electrical check found two kinds of fault:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.g_port[2].u_rx_buffer.u_sram.u_macro/A_DOUT[45] 80.23 fF (at most 64)
   fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_leaf_251__000416_/X 11 (at most 8), clkbuf_leaf_986__000416_/X 11 (at most 8)

- Each port's three new flip-flops had gone onto their sibling's clock leaf, and those leaves already drove 8, 8
  and 7 flip-flops. Of the 1,133 leaves of ``core_clk`` in release 1.1, 1,095 drive 8, and the nearest leaf with
  room was 119 um from the port 1 sibling and 672 um from the port 2 sibling. The SRAM's own clock net arrives
  0.6 ns before the leaves (2.48 against 3.08 ns at the slow corner, run 029's parasitics), so a flip-flop on it
  would have taken that skew into its paths.
- The patch now copies a full leaf's buffer (same master, same place, legalized beside it) onto the leaf's parent
  net, which then drives 7, 6 and 8 cells, and hangs the new flip-flops of that port on the copy. A leaf with room
  keeps its new flip-flops. The frozen table names the three copies under ``except``.
- Each SRAM output that no released cell read and that the cone now reads gets a ``sg13g2_buf_2`` just outside
  the macro at its pin: bits 43 to 45 of the three receive buffers, 9 buffers.

``eco1_patch.tcl`` takes neither branch for release 1.1, whose cone adds no register and reads no macro pin.

Layout (project's build folder, ``make eco2-gds``, 90 min)
-----------------------------------------------------------

=========================================  ==============================================================
Stage                                      Figures
=========================================  ==============================================================
patch                                      1,437 cone cells, 9 flip-flops, 3 clock leaf buffers copied,
                                           9 buffers at SRAM outputs; 545 swept; 0 released cells moved,
                                           0 markers, 0 antenna violations
repair (layout tool's extraction)          683 cells added: 174 by the load and fanout repair, the rest
                                           by setup repair (533 buffers inserted, 32 removed); func slow
                                           setup -1.613 to +0.340 ns, hold +0.087 ns (fast)
held routing                               7 rounds (2,185, 114, 105, 6, 2, 2 and 0 markers), 576 held
                                           nets freed; func slow setup +0.378 ns, hold +0.087 ns
=========================================  ==============================================================

Sign-off
--------

``make -o build/eco1/results/final.odb signoff-1.2`` in the project's build folder (48 min). The pending row of the
electrical check was still in place and is removed by ``cc6c04a``; no record row for release 1.2 existed, since
run 029's was not kept.

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 303 s
           fail pending/*: nothing fails under the pending row sibillini-eco2:electrical: remove the row
   PASS  frozen       7 of 7 items passed, 489 s
   OPEN  goals        2 of 4 items passed, 0 s
           fail cells_added: 2133 (at most 1735)
           fail nets_rerouted: 4636 (at most 3877)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sibillini-eco2: run once with --record, and commit it
   SIGNOFF FAIL sibillini-eco2 (not signed off): 28 passed; failed: electrical, record; open: goals

==============================  =====================  =====================
Figure                          run 029                this run
==============================  =====================  =====================
setup, func, slow/typ/fast      +0.103/+3.321/+5.041   +0.099/+3.316/+5.031
setup, shift, slow              +2.167                 +2.167
hold, worst (fast)              +0.075                 +0.075
power at the workload           83.75 mW               83.76 mW
IR drop at 1x (sign-off)        0.215%                 0.215%
utilization                     57.1%                  57.2%
cells added/removed/moved       2,113/545/0            2,133/545/0
nets rerouted                   4,593                  4,636
coverage, lines/branches        99.00/96.25%           99.00/96.25%
mutants, all/control            93.3/90.0%             93.3/90.0%
DRC, LVS                        0, clean               0, clean
==============================  =====================  =====================

Own checks (``eco1-own-checks`` with release 1.2's files, 10 min): 10 of 10 pass. Scan shifts all 11,322 scan
flops through 24 chains of 471 to 474 with 24 lockup latches; TMR 98 of 98; no control output unknown after reset;
IR drop at 1.25 times the workload 0.269% (VDD) and 0.234% (VSS); EM 12.7% and 10.95% of the DC limit on Metal1
rails; trunk 0.17%; the clock spacing holds on 22 nets with 115 rule wires; ``lane_clk`` insertion 2.589 to
2.878 ns at the slow corner; reset from 16 random start states passes.

The goals
---------

The goals were set from the cone before layout (run 029) and are not changed. The repair's cells were traced
back, through other repair cells, to the gate whose net they buffer:

================================================  ======
Net that the repair buffers or inverts            Cells
================================================  ======
driven by a released gate that the cone reads     496
driven by a released flip-flop                    128
driven by a cone cell                             57
================================================  ======

So 624 of the 681 buffers and inverters sit on 434 released nets that the cone reads and whose drivers the
repair holds at their size, as every released cell is. Two changes of the setup repair were tried on this patched
layout, each in a copy of the repair stage outside the build, and neither is used:

- Letting the setup repair move the free cells (no ``-skip_cell_moves``) inserted the same 533 buffers.
- Sizing alone first (``-skip_buffering``) resized 143 cells and left 29 endpoints at -0.577 ns against the
  0.4 ns margin; the full repair after it then inserted 578 buffers, more than without the first pass.
- Leaving the 560 released gates that drive the cone's leaf nets free to be sized (held in place) inserted 550
  buffers and resized 223 cells; this copy stopped after legalization and was not routed.

The bounds therefore stay missed, and ``signoff/pending`` keeps the row with this cause. The repair reaches for
buffers whatever it may size; a cone that reads fewer released nets of weak drivers, or a repair that counts the
cells it adds, is the next thing to try.

Release 1.1 from a clean checkout
---------------------------------

A clean checkout of ``53c11a1`` built release 1.0's layout and release 1.1's final DEF and netlist in 32 min 11 s
(``make build/eco1/results/final.def build/eco1/results/final.v``, empty HOME). Release 1.0's final DEF has
SHA-256 ``55d707ff...`` and release 1.1's final DEF and netlist ``8b6bd558...`` and ``0537ef82...``, the released
values.

The layout is reproducible: its final DEF and netlist from the clean checkout (``make eco2-gds``, 93 min together
with the GDS of releases 1.0 and 1.1) are byte-equal to those of the project's build folder (SHA-256
``5675c585...`` and ``0a768828...``).

Hand-off
--------

``make handoff RELEASE=1.2`` on this layout built all 17 views in 13 min 55 s. Its lane windows lie within
0.017 ns of release 1.1's (port 3 receive setup at the slow corner, 1.285 against 1.302 ns), and the port 1
receive window at the slow corner is 1.326 ns setup and 1.016 ns hold.

Sign-off from a clean checkout
------------------------------

The clean checkout of ``53c11a1``, fast-forwarded to ``c6ec417`` (which changes only ``signoff/pending``, documents
and run records, so no stage ran again), ran ``make signoff-1.2 ECO2_SIGNOFF_ARGS=--record`` with an empty HOME in
74 min 49 s, beside the project's lock:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   OPEN  goals        2 of 4 items passed, 0 s
           fail cells_added: 2133 (at most 1735) [open: ...]
           fail nets_rerouted: 4636 (at most 3877) [open: ...]
   SIGNOFF OPEN sibillini-eco2 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The own checks that follow passed 10 of 10 (``10 passed, 0 failed``). The record that the run wrote is committed in
``runs/signoff.csv``, so that a later run of release 1.2 is compared with it; it is the record of a run that is
not signed off.

The same checkout then ran ``make signoff-1.1`` (61 min 54 s): SIGNOFF PASS for ``sibillini-eco1``, 31 checks,
record 22 of 22, and 9 of 9 own checks. ``make signoff-1.0`` was not run there; release 1.0's stage inputs and
final DEF are unchanged.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sibillini-eco1: 31 passed; not applicable: rebuilt, levels, faults

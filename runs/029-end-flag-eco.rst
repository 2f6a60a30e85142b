Run 029: release 1.2, the end flag ECO on the layout of release 1.1
====================================================================

Release 1.2 keeps three copies of each receive-buffer word's end flag beside the code, so that an uncorrectable
word whose copies vote for an end ends the discard there (Design review, F2). It is a functional ECO on release
1.1's final database, built by release 1.1's stages in a sub-make (``make eco2-gds``) in the project's build folder
of this session.

Change and bench
----------------

The RTL patch ``eco/end_flag_rtl.patch`` writes the flag three times into SRAM bits 43 to 45, registers the three
copies with the read word, and passes an uncorrectable word on as an EEP word or as zero bytes by their majority.
The router takes the end of an uncorrectable word from that word. A review of the change, made with the
specification and the patch alone, worked the cases of the issue through the RTL and a harness of the receive buffer
and the whole router (124 checks, 40 random seeds with about 6% uncorrectable words). It found no functional fault
and four faults in what the specification promised, rows E1 to E4 of the design review.

The bench patch ``eco/end_flag_bench.patch`` adds four tests to the ``test=broken`` run, since the design check
allows 12 runs and all 12 are used. On the release 1.1 RTL they fail, for example:

.. code-block:: text

   [703851.5 ns] ERROR one-word packet: 1 packets still expected after 40000 ns
   [1179301.5 ns] ERROR EOP word, address kept: 2 packets still expected after 40000 ns
   [1737085.3 ns] ERROR port 3 VC 1: packet 290 from port 2 missing or out of order

Reset from a random start state
-------------------------------

``reset_phase`` with seed 4 stopped at the first core clock edge on ``transmit_fifo_room``. The random start set
port 1's soft core reset, so that reset was low from time zero and its synchronizers saw no edge; two of three
copies started at 1 and the frame layer's voted ``reset_n`` read 1, with ``tx_write`` 1 and ``tx_free`` 0:

.. code-block:: text

          0 ps  u_clock_reset.soft_core_reset = 001
          0 ps  u_clock_reset.g_port[1].core_async_n = 0
          0 ps  g_port[1].u_frame_layer.reset_copy_n = 110
          0 ps  g_port[1].u_frame_layer.tx_write = 1
        500 ps  g_port[1].u_frame_layer.tx_free = 0000
       4237 ps  g_port[1].u_frame_layer.reset_n = 0
   [4000] %Error: frame_layer.sv:189: Assertion failed ... transmit_fifo_room: transmit crossing FIFO written while full

The write never happens, since the reset reaches the layer at the same edge. The assertion, and the retry read
check of the frame transmitter, which seeds 13 and 15 of the simulator stopped in the same way, now wait for a reset
to have reached them (``eco/reset_check_rtl.patch``); the logic is unchanged. ``make check-reset-seeds`` runs
``reset_phase`` from 16 random start states of the simulator: all 16 pass on release 1.2 (30 s), and its own test
sees release 1.1 stop on seed 4.

ECO attempts
------------

==========================================  ===========  =================================================
Attempt                                     Cone cells   Outcome
==========================================  ===========  =================================================
603 registers, cone matched by structure    5,308        detailed routing did not converge: 56,726
                                                         markers, areas of "more nets than tracks" around
                                                         (1,230, 1,530) um in the router; stopped
603 registers, nets also matched by values  2,062        a random check with other values found 6 registers
                                                         whose next state differed; the equivalence check
                                                         found 4 differing points; not used
603 registers, value matches proved by SAT  2,536        equivalent to the 1.2 RTL, but the repair left
                                                         setup at -3.28 ns with 1,091 buffers
186 registers (the read issue keeps its     1,437        equivalent; repaired and routed clean
own end test), matches proved by SAT
==========================================  ===========  =================================================

With 603 changed registers the cone held the read issue, the arbiters and the credits, which are the router's
slowest paths. The final RTL keeps release 1.1's end test for the issue of reads: a read issued while an
uncorrectable end word stands at the crossbar stage comes back after the end and is taken as the next packet's
first word. The review's harness passed its 124 checks on it, and its spill queue then reached its depth of 5
(251 times) without an assertion.

Layout
------

=========================================  ==============================================================
Stage                                      Figures
=========================================  ==============================================================
cone (``size.txt``, before layout)         1,437 cells, 9 registers, 606 leaf nets reused (474 by proved
                                           value), 545 cells swept, 3,231 nets touched
patch                                      1,437 cells and 9 registers added, 545 swept, 0 released cells
                                           moved, 0 markers, 0 antenna violations
repair (layout tool's extraction)          func slow setup -1.621 to +0.360 ns, hold +0.087 ns (fast);
                                           677 cells added (548 buffers, 123 inverters,
                                           6 gates)
held routing                               6 rounds (2,140, 103, 91, 6, 1 and 0 markers), 560 held nets
                                           freed; func slow setup +0.385 ns, hold +0.087 ns
=========================================  ==============================================================

The patched netlist was proved equal to the release 1.2 RTL by the project's equivalence rule before repair
(EQUIVALENT, 22 s). Release 1.1 was rebuilt in a separate build folder with the ECO scripts of ``cb05111``: its
final DEF and netlist have the released SHA-256 (``8b6bd558...``, ``0537ef82...``), and release 1.0's stage inputs
did not change. The held routing's database step gained its supply rules later (``1ce0535``), behind a switch
that only release 1.2 sets; release 1.1 was not rebuilt again after that.

The held routing's database step also gives the layout the supply rules of the pad ring and grid. Release 1.1's
final layout was read from DEF and has none, so in a first sign-off of this layout the grid check found the added
cells and the fill on no supply net (545,754 pins); with the rules, 0 power pins are left unconnected.

Two steps of this build were run by hand on byte-equal inputs, so that make did not start the ECO over. After the
supply fix, only the held routing's database step was run again, with the rule's own command, since its routing
rounds do not depend on it, and the stage's input hash was brought up to date. Twice a synthesis rewrote a netlist
equal byte for byte to the one the cone was taken from (after the reset flags gained an else branch), and
the dates of the netlist and the stages after it were set back in the right order. A build from a clean checkout
runs every stage; it was not made.

The three end flag copies of each receive buffer reach the SRAM inputs 43 to 45 from three registers
(``sram_write_data[43]`` to ``[45]``, each through its own hold delay cell), as a query of the final netlist showed
(Design review, E2).

Sign-off
--------

``make signoff-1.2 ECO2_SIGNOFF_ARGS=--record`` ran in the project's build folder (57 min): SIGNOFF FAIL, 28 checks
passed, ``electrical`` and ``goals`` failed. The record it wrote to ``runs/signoff.csv`` was not kept, since the
run did not sign off.

.. code-block:: text

   FAIL  electrical   9 of 19 items passed, 263 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.g_port[2].u_rx_buffer.u_sram.u_macro/A_DOUT[45] 80.23 fF (at most 64)
           fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_leaf_251__000416_/X 11 (at most 8), clkbuf_leaf_986__000416_/X 11 (at most 8)
   FAIL  goals        2 of 4 items passed, 0 s
           fail cells_added: 2113 (at most 1735)
           fail nets_rerouted: 4593 (at most 3877)
   SIGNOFF FAIL sibillini-eco2 (not signed off): 28 passed; failed: electrical, goals

==============================  =====================  =====================
Figure                          release 1.1 (run 027)  release 1.2 (this run)
==============================  =====================  =====================
setup, func, slow/typ/fast      +0.072/+3.300/+5.064   +0.103/+3.321/+5.041
setup, shift, slow              +2.167                 +2.167
hold, worst (fast)              +0.075                 +0.075
power at the workload           83.58 mW               83.75 mW
IR drop at 1x (sign-off)        0.21%                  0.215%
utilization                     56.7%                  57.1%
cells added/removed/moved       3,598/850/0            2,113/545/0 (from 1.1)
nets rerouted                   5,592                  4,593
coverage, lines/branches        99.04/96.31%           99.00/96.25%
mutants, all/control            93.3/90.0%             93.3/90.0%
DRC, LVS                        0, clean               0, clean
register match on random runs   2 points               3 of 35,590 points
==============================  =====================  =====================

The register match rests 3 of its 35,590 compare points on 20,000 random cycles: ``frame_crc[0]`` of the frame
receivers of ports 2 and 3, and ``region_credit[8]`` of router output 1. The mutants that survive are 2, 29, 93
and 100, as in release 1.1.

Causes of the two failures:

- ``electrical``: each new flip-flop went onto its sibling's clock leaf, and the three siblings' leaves already
  drove 8 registers each, the Liberty fanout limit. The new net from the SRAM output ``A_DOUT[45]`` of port 2 runs
  about 180 um to the flip-flop beside its sibling (``word[42]`` at (1,510, 1,055) um), and the held routing left
  it at 80.2 fF. The repair before the held routing had left 3 pins over a limit, the clock leaves among them,
  whose nets it does not touch. The fix, not run: put each new flip-flop on the nearest leaf of the same tree with
  room, and a buffer at each SRAM output that the ECO newly reads.
- ``goals``: the bounds were set from the cone's size before the layout run, with 20% for repair, as release 1.1's
  repair had needed. Release 1.2's cone sits on the router's VC state paths, the design's slowest, and the repair
  added 677 cells to meet setup. The bounds were not changed after the run.

Own checks
----------

The sign-off's failure stopped ``make signoff-1.2`` before the project's own checks, which then ran with release
1.2's variables on its final DEF, netlist and sign-off run (``make eco1-own-checks`` with ``ECO2_CHECK_VARS`` and
``RELEASE_CHECKS=check-reset-seeds``), and passed 10 of 10:

.. code-block:: text

   scan_shift: 24 chains, 11322 of 11322 scan flops, 471 to 474 a chain, 24 lockup latches
   tmr_copies: 98 of 98 triplicated bits complete
   reset_x: PASS: no control output unknown in 200 samples after reset
   VDD IR drop 2.90 mV = 0.268% (limit 2.0%); Metal1 12.70% of the DC limit
   VSS IR drop 2.53 mV = 0.234% (limit 2.0%); Metal1 10.95% of the DC limit
   clock_trunk: Metal2 and Metal3 at 0.400 um, 2.00 times the minimum, 0.17% of the DC limit
   clock_spacing: PASS: every wire drawn with a rule keeps its spacing to the wires of 69127 other nets
   clock_report: lane_clk insertion 2.590 to 2.883 ns at 1479 registers (func, slow)

``make handoff RELEASE=1.2`` then built all 17 views in 13 min 47 s. Its lane windows lie within 0.017 ns of
release 1.1's (port 1 receive hold at the slow corner, 1.018 ns against 1.001 ns).

Not run
-------

The 1.2 ``--release`` run and a clean-checkout ``make signoff`` of all three releases were not made.
``.ci/run`` passed 12 of 12 steps in 12 min 27 s in a fresh clone of ``1ce0535`` with an empty ``HOME``, with the
1.2 bench and the 16 reset seeds.

Run 033: release 2.0, clock gating of the data banks, first layout and sign-off
===============================================================================

This run builds release 2.0, a new layout of the release 1.2 function with clock gates on its data banks, and
signs it off in the project's build folder. The goal of at most 34.0 mW of core power at the workload
(``signoff/sibillini-lp.toml``) was written before the first layout and is unchanged.

Baseline
--------

``flow/power_units.py`` sums a sign-off run's ``power/instances.tsv`` by unit and by register bank, and
``flow/enable_duty.py`` measures each bank's change duty (the share of its clock edges on which any bit changes) by
running the release 1.2 RTL with the workload test over the power window (105,752 to 205,752 ns, 11,800
``core_clk`` edges). The release 1.2 table is ``runs/032-power-units-1.2.tsv``. Flip-flops took 35.4 mW and the
clock tree 13.8 mW of the 52.1 mW of core power, and 4,757 flip-flops (18.0 mW) changed on under 5% of their edges.
The largest banks were the retry buffers' write FIFO words (1,296 flip-flops, 4.17 mW, duty 10.3%), the router's
spill words (720, 2.54 mW, 0.7%) and the packet queues' storage (1,152, 4.64 mW, idle at the workload).

What changed
------------

- Specification revision 2.0, Clock gating, and its review before the RTL (Design review, G1 to G12). The review
  showed that a gate on control state (buffer pointers, credit counts, the frame transmitter's table, statistics
  counters) turns one upset of the gate's latch into an error that lasts until a reset, so only data is gated.
- ``eco/clock_gating_rtl.patch``, applied after release 1.2's patches: 167 gates on the data banks of 14 files,
  each bank in its own ``always_ff`` on the gated clock with its own load condition kept. Three word registers of
  the frame layer and the router's pipeline stage fields, which loaded unused values on every edge, now load only
  when the value is used. The release 1.2 bench passes 16 of 16 on it.
- ``flow/clock_tree_finish.tcl``: an SRAM clock pin goes onto the nearest register branch that reaches the early
  arrival without passing a clock gate and that has room for one more load. The first layout stopped there
  (FLW-0043: the nearest register, ``rx_buffer.word[21]``, sits behind a gate), and the next one hung two SRAMs on
  one leaf, which then drove 9 pins against the fanout limit of 8.
- The synthesis tool's own clock-gating inference was tried first on the release 1.2 RTL. It gated each unit
  synthesized alone but nothing in the whole chip (``tools/README.rst``), so the gates are in the RTL.

Power
-----

The sign-off power check, slow corner, workload window. The fresh layout of release 1.2 is the release 2.0 flow run
on release 1.2's RTL (``make lp-gds`` with release 1.2's patches alone, ``signoff run --only power``, not kept).

==========================  ===================  ======================  ======================
Figure, mW                  1.2 (run 031)        1.2, fresh layout       2.0 (this run)
==========================  ===================  ======================  ======================
total                       83.762               83.526                  58.488
internal                    46.526               46.425                  24.861
switching                   37.157               37.024                  33.547
leakage                     0.079                0.078                   0.080
clock network               13.844               13.620                  8.240
sequential                  35.410               35.386                  15.707
combinational               1.297                1.309                   1.327
macros                      1.558                1.556                   1.557
pads                        31.653               31.655                  31.657
core (total less pads)      52.109               51.871                  **26.831**
==========================  ===================  ======================  ======================

The first complete layout of release 2.0, whose SRAM clock pins broke the fanout limit, gave 26.84 mW of core power
in a ``signoff run --only power`` (8.24 mW clock, 15.71 mW sequential); the SRAM pin change did not move it.

By unit (``runs/033-power-units-2.0.tsv``, port units summed over the three ports):

================================  ==========  ===========  ===========
Unit                              Flip-flops  1.2, mW      2.0, mW
================================  ==========  ===========  ===========
clock tree                        -           13.792       7.931
frame layer                       2,100       7.990        6.312
configuration port                1,929       7.762        2.339
lane interface                    2,559       2.768        2.286
router                            1,988       7.397        2.095
receive buffer                    633         2.338        1.228
retry buffer                      1,938       6.541        1.091
routing table                     121         0.482        0.482
unattributed logic                -           1.269        1.298
================================  ==========  ===========  ===========

The frame layer is now the largest unit: its transmitter's table, offsets, counts, credit and frame context are
control state and stay on the free clock.

Gates and clock tree
--------------------

``make check-clock-gates`` on the final netlist: 7,515 of the 11,322 flip-flops (66.4%) sit behind 215 gates, the 48
of the crossing FIFO entries and 167 new ones. No triplicated copy or synchronizer stage is behind a gate, and every
gate's test enable is ``scan_enable``. No buffer pointer, credit count, table, counter, tail or offset register is
behind a gate; the only sequence register behind one is the receiver's frame sequence, whose error the EDF's checks
catch. The placer put each gate by its registers: in the final DEF a gate stands a median 14.9 um (90th percentile
128 um, largest 326 um) from the centre of the registers behind it, which themselves lie a median 93 um from that
centre. The clock tree has 2,982 buffers, against 1,926 in release 1.2, since the tree builder builds one below each
gate and the flow puts a buffer behind each gate. Sign-off gives a mean ``core_clk`` arrival of 2.50 ns at the slow corner. The
tree step's log puts the registers beside the SRAMs at about 2.67 ns, against about 3.08 ns in release 1.0,
because the tree above the gates has fewer sinks.

Timing
------

The sign-off run in the project's build folder, extracted parasitics, 5% OCV. Release 1.0's layout had +1.070 ns of
setup in functional mode at the slow corner (run 017); release 2.0 has +1.306 ns.

======  ===========  ===========  ===========
Mode    Corner       Setup, ns    Hold, ns
======  ===========  ===========  ===========
func    slow         +1.306       +0.258
func    typical      +3.943       +0.146
func    fast         +5.361       +0.069
shift   slow         +2.686       +0.258
shift   typical      +4.754       +0.146
shift   fast         +5.752       +0.069
======  ===========  ===========  ===========

The layout's own ECO stage added 316 cells (160 buffers for slew, 45 delay cells for hold) and left no pin over a
limit. Utilization is 57.3%, the die outline is unchanged.

Sign-off
--------

``make signoff-2.0`` in the project's build folder (53 min 31 s): 29 checks pass, among them equivalence,
register match (3 of 35,590 compare points rest on random runs), gatesim, crossings, slack, clocks, electrical,
power, IR (0.113%), DRC and LVS. ``goals`` passes with ``core_power_mw`` 26.83. ``record`` fails, since the
configuration has no record yet; the record comes from the clean-checkout run below. Mutants: 90.0% of all and
90.0% of control mutants caught (bars 85% and 70%). Survivors 1 (``queued_count`` never reset), 3 (a bit of the
router input's speculative count), 29 (a reset synchronizer's bypass input), 95 (the receive crossing FIFO's read
pointer never reset) and 102 (``do_push`` stuck at 1 in a spill entry's load condition). Survivors 1, 29 and 95 are the
cases 2, 29 and 93 of the earlier releases (Tests for the surviving mutants, run 015), checked again on the release
2.0 RTL. Mutant 102 loads a returned word into spill entry 3 whenever the input's registered valid is high, push or
not. That harms only while the input's spill queue is full, so that the entry holds the queue's head, and a word
of the other VC returns without a push. A probe of all 12 bench runs saw input 2's queue full for 13 cycles
(``broken``), but never such a word then, so the bench cannot catch it. A bench of the router alone
(``tests/unit/router_spill_tb.sv``, ``make test-router-spill``, in CI) now reaches it. A path-addressed packet's
end word marked uncorrectable lets six reads of the next packet issue, so one becomes its header and five fill the
spill queue, and the other VC's word returns without a push while each of the five entries is the head once. The
bench checks every output word; it passes on the release 2.0 router and fails on the mutant (a copy made by
``tests/cases/router_spill/mutant_102.sed``) with 10 wrong words. The sign-off's mutant check runs the chip's bench
only, so its count of release 2.0 stays as above. Mutant 3 (a bit of the count
of speculative reads of input 0, the injection port) can let the second VC issue a read one or two cycles early
after a stall with injected words interleaved by VC; no change of packet content was found. Coverage: 99.04% of
lines and 94.52% of branches, against 96.25% in release 1.2. The 16 branches that are new in the list of
uncovered ones are the hold arms of gated banks whose gate enable equals their load condition: the gate passes only
edges on which the bank loads, so only a gate fault or scan shift takes such an arm.

Own checks
----------

``make signoff-2.0`` stopped after the sign-off for want of a record, so its own checks ran with the same variables
by hand (``eco1-own-checks`` with the release 2.0 layout, netlist, run and source): 11 passed, 0 failed, in 11 min
16 s.

============================  ===========================================================================
Check                         Result
============================  ===========================================================================
scan shift                    24 chains, 11,322 of 11,322 scan flops, 471 to 473 a chain, 24 lockup latches
TMR copies                    98 of 98 triplicated bits complete
four-state reset              no control output unknown in 200 samples after reset
IR and EM at 1.25 times       VDD 0.141%, VSS 0.122% drop; worst EM 9.09% (VDD) and 9.86% (VSS), Metal1 rails
trunk, clock spacing          pass; every wire drawn with a rule keeps its spacing to 69,897 other nets
clock report                  ``lane_clk`` insertion 2.179 to 2.482 ns at the slow corner (limit 3.0 ns)
reset seeds                   16 random start states pass
clock gates                   7,515 of 11,322 flip-flops behind 215 gates, no triplicated copy behind one
own tests                     every bad input fails for its reason
============================  ===========================================================================

Older releases
--------------

The change to the step after the clock tree redoes release 1.0's clock tree stage and all after it.
``make check-releases`` in a clean checkout of ``0fe97e9`` (whose build folder held run 031's, made before the ECO
stages hashed their inputs, so that every ECO stage ran once more) rebuilt release 1.0's final DEF and netlist
(``55d707ff...``, ``446986f3...``), release 1.1's (``8b6bd558...``, ``0537ef82...``) and release 1.2's
(``5675c585...``, ``0a768828...``), and ``sha256sum --check`` passed all six against ``signoff/releases.sha256``,
in 130 min 52 s at 8 threads beside the other runs.
Record and release
------------------

``make signoff-2.0 LP_SIGNOFF_ARGS=--record`` in a clean checkout of ``e9e2b03`` with an empty HOME, 81 min 43 s in
all: its layout equals the one above (final DEF ``cff06951...``, netlist ``d7b3c62e...``), and the sign-off gave

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS sibillini-lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=1.3055 hold_slack_ns=0.068757 ... core_power_mw=26.831 ...
   11 passed, 0 failed

The record is in ``runs/signoff.csv`` (``45f4607``). Then ``signoff run signoff/sibillini-lp.toml --release`` in
that checkout, pulled to ``45f4607`` (the record and documents only), with an empty HOME, 50 min 48 s:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sibillini-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.0 is signed off.

Continuous integration and hand-off
-----------------------------------

``.ci/run`` in a fresh clone of ``c8c39c9`` with an empty HOME, at low priority beside the clean-checkout sign-off:
14 of 14 steps passed in 20 min 26 s, among them the release 2.0 bench (``ci-lp-function``) and the clock gate
wrapper bench (``ci-clock-gate``). Again in a fresh clone of ``c89b311``, with the router spill queue bench
(``ci-router-spill``): 15 of 15 in 14 min 47 s. ``make handoff RELEASE=2.0`` built the 17 views in 20 min 37 s; the lane windows
stand beside release 1.0's in the integration notes (Lane pin timing).

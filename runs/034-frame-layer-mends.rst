Run 034: release 2.1, three frame layer mends, a new layout and its sign-off
============================================================================

This run builds release 2.1, release 2.0 with three frame layer defects mended, as a new layout of its own, and
signs it off from a clean checkout. The build and CI now make this release alone.

What changed
------------

- ``eco/frame_layer_rtl.patch``, applied after the clock gating patch. The receiver counts a damaged IDLE, INIT1
  or INIT2 with a good check as a control error. Its CRC and length run over every word up to M, and a new
  ``frame_overflow`` flag (one flip-flop a port) stops the writes and keeps a frame with sequence E from being
  committed, so a duplicate that does not fit its region is acknowledged. The transmit FIFO check takes the FIFO's
  write-side reset as a qualifier. The release 2.0 bench passes on it with the same figures (line rate 99.94%,
  43,516 cycles).
- ``eco/frame_layer_bench.patch``: ``damaged_control``, ``soft_reset_outbound`` and ``duplicate_full_region``,
  written from the defect reports by someone other than the RTL's author. With seeds 1 to 13 each failed on
  release 2.0 and passed on release 2.1. The failures on 2.0 were::

     ERROR damaged IDLE, INIT1 and INIT2 on port 1 with a good check byte, CTRL_ERRORS_1: register 0x1d byte 0 is 0, expected 3
     %Error: frame_layer.sv:205: Assertion failed in sibillini_tb.dut.u_core.g_port[1].u_frame_layer.transmit_fifo_room
     port 1 sent NACK 9 / port 1 sent no ACK 8 for the duplicate

- The build makes release 2.1 from ``build/release/source`` (``flow/source.mk``), and CI runs every step on it.
  The ECO rules of releases 1.1 and 1.2 and the sub-make of release 2.0 are no longer included; they run at
  ``17dc421``.
- ``flow/clock_tree_finish.tcl``: the first layout stopped with FLW-0043, since every register on the pins of
  port 3's receive-buffer SRAM sits behind one of three clock gates. Where every branch ends at a gate, the climb
  now goes on above the gates to a free net.
- ``flow/routing_finish.tcl``: both detailed route calls left one Metal2 short between two tie nets of port 1's
  retry-buffer SRAM (``A_BIST_ADDR[2]`` and ``[5]``, 0.57 um apart), and the timing ECO's extraction refused the
  layout (RCX-0577). Ripping up the two nets alone gave the same knot with a third net. The stage now rips up the
  nets with a pin within 6 um of each marker and routes again, up to three rounds; one round, 12 nets, left no
  violation.
- ``signoff/checks/scan_shift.py``: the own scan check failed on this netlist because the timing repair put two
  inverters between the scan output multiplexer of chain p2[7] and its pad. The check now follows inverter pairs,
  and a new own test with one inverter there must fail.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of ``c153da3`` with an empty HOME in 61 min 29 s,
layout included, and gave::

   SIGNOFF PASS sibillini-2.1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its final DEF (``5f7a9774...``) and netlist (``f65d19e2...``) equal those of the build folder. The own scan check
failed there as above. After the check's change, ``make own-checks`` in the same checkout at ``5561bd4`` passed 11
of 11. The figures, with release 2.0 from run 033:

==========================================  =====================  =====================
Figure                                      2.0 (run 033)          2.1 (this run)
==========================================  =====================  =====================
setup, func, slow / typ / fast              +1.306 / +3.943 /      +0.792 / +3.723 /
                                            +5.361 ns              +5.288 ns
setup, shift, slow                          +2.686 ns              +2.692 ns
hold, worst                                 +0.069 ns              +0.076 ns
core power at the workload                  26.83 mW               27.13 mW
synthesized logic cells, registers          54,020, 11,322         53,772, 11,325
placed cells (no fill, no pads)             69,518                 69,625
IR drop at 1.25 times, VDD / VSS            0.141% / 0.122%        0.140% / 0.119%
EM at 1.25 times, VDD / VSS                 9.1% / 9.9%            7.7% / 9.8%
lane_clk insertion, slow                    2.18 to 2.48 ns        2.15 to 2.44 ns
mutants, all / control                      90.0% / 90.0%          86.7% / 90.0%
coverage, lines / branches                  99.04% / 94.52%        98.94% / 94.40%
register match points on random runs        3 of 35,590            1 of 35,599
DRC, LVS                                    0, clean               0, clean
==========================================  =====================  =====================

The worst setup path runs from port 1's ``buffer_write_valid`` to the router's input 0 state at the slow corner.
Mutants 1, 3, 15 and 29 survive in the whole design and 95 in control. Mutant 15 holds bit 4 of the receiver's
frame length at 0 on the path that keeps the length when a data word arrives outside a frame. The length is
read only inside a frame, and the next SDF or a link loss clears it, so no test can see the mutant; the check did
not prove it equivalent. The other four are the cases of earlier releases.

``signoff run signoff/sibillini-2.1.toml -j 8 --release`` in the same checkout at ``4a90698``, with an empty HOME,
took 45 min 2 s::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sibillini-2.1: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` in the build folder built all 17 views in 12 min 31 s. Its timing models gave worst setup and hold
slacks of +0.792 and +0.242 ns (slow), +3.723 and +0.145 ns (typical) and +5.288 and +0.076 ns (fast), as the
sign-off did, and its lane windows are in the integration notes.

CI
--

``.ci/run`` passed 12 of 12 in 880 s in a fresh clone of ``c153da3`` with an empty HOME, at low priority beside
the sign-off. The mutants took 582 s of it. In a fresh clone of ``b0c8377``, alone on the machine, it passed 12
of 12 in 673 s.

Not run or left open
--------------------

- No test sends a damaged IDLE, INIT1 or INIT2 inside a frame, and ``soft_reset_outbound`` shows that the
  transmitter streams, not that it writes in every cycle.
- The bench's runs take 63 s together, over the 40 s that keeps gate-level simulation and mutants quick.
- Reading the reference model for the models note showed that it sends an EEP for a packet whose first
  receive-buffer word is uncorrectable, where the specification discards the packet. It was not changed.

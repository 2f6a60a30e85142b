Equivalence of the placed netlist
=================================

These runs made the equivalence check prove the placed netlist, with its scan flops, equal to the RTL in
functional mode. Before them the check had passed only the synthesized netlist, which has no scan flops.

Cause
-----

On the placed netlist the check ended not equivalent on all 11,313 flip-flops. The check compares pads as
black boxes at their pins, so holding the ``scan_enable`` and ``test_mode`` inputs at 0 stopped at their pads,
and the output of ``u_pad_scan_enable``, which drives every ``SCE`` pin, was left free. With ``SCE`` at 1 a
scan flop loads its scan input, which the RTL does not have.

A second trial, with the scan enable tied low in a copy of the netlist, ended with no answer on 774 points in
the router's event counters and input queues. That copy had been placed from the synthesis of one RTL version
and was compared with a later one, which qualifies the frame layer's checks with reset and clamps the spill
queue, write FIFO and VC start indexes. The same placed netlist, compared with the RTL it was synthesized
from under the fix below, was proved equal in 13 s. The open points came from the RTL change, not from the
layout.

Fix
---

The check now reads the two pads ``u_pad_scan_enable`` and ``u_pad_test_mode`` as the pad's library function
(the core pin follows the pad pin), alike in the RTL reference, the netlist and every synthesis stage that
guides the proof. The other 61 signal pads and the seven SRAMs are still compared at their pins. No
constant is placed on a net of the netlist, and nothing else is taken off. The time budget is 600 s, so that
a run with no answer fails inside the CI budget.

Figures
-------

The placed netlist of this run has 61,077 cells, 11,313 scan flops in 24 stitched chains, 24 lockup latches
and the chain ends on the transmit pad multiplexers under ``test_mode``. Every run used 8 threads.

==============================================  ==================================  ======  ===================
Netlist                                         Points                              Wall    Result
==============================================  ==================================  ======  ===================
placed, before the fix                          11,264 differ                       128 s   not equivalent
synthesized                                     35,768 collected, 1,829 compared    16 s    equivalent
placed                                          58,466 collected, 1,829 compared    20 s    equivalent
placed, AND2 before ``p1_tx_data[0]`` made OR2  1 differs, in frame 1               156 s   not equivalent
placed, NAND2 ``_046999_`` made NOR2            2 differ, no trace found            532 s   no answer, fails
placed, one ``SCE`` tied high                   1 differs, no trace found           530 s   no answer, fails
placed, with two antenna and two filler cells   58,466 collected, 1,829 compared    27 s    equivalent
==============================================  ==================================  ======  ===================

Before the fix the first difference was at ``p1_tx_data[1]`` in frame 1, through the scan output multiplexer
with ``test_mode`` free. All three bad netlists fail, and each names the changed cell as its first suspect
(for ``SCE``, the tie cell that it was moved to, which should be 0).

Not checked
-----------

The routed netlist did not exist yet. The placed one already has the stitched chains, lockup latches and
scan outputs that routing keeps, but not the clock trees or the repair after them. The check compares
functional mode only, so the scan path, the lockup latches and ``test_mode`` are left to the scan shift
simulation. Glitches on clocks and resets are not looked for, because there are two clocks.

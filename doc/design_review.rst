Design review
=============

The plan was reviewed before design work by readers who had no part in it and worked concrete cases through it.
Each finding below gives the failing case, its severity, the fix taken into the specification, and the test or run
that covers it. Bench runs are named by their plusargs (``test=NAME``). Findings S1 to S6 come from a second reading
of the plan. The last column gives the outcome on the frozen RTL in the closing sign-off (run 017), a ``make
signoff`` from a clean checkout. Findings F1 to F3 come from the review of release 1.0 and from the release 1.1
bench, and their last column gives the outcome in release 1.1, or in release 1.2 for F2. Findings E1 to E4 come
from a review of the release 1.2 change (the receive buffer's word format), made with the specification and the
change alone, and their last column gives the outcome in release 1.2. Findings G1 to G12 come from a review of the
release 2.0 change (clock gating), made with the specification and the change alone before the RTL, and their last
column gives the outcome in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome on the frozen RTL
   * - R1
     - A NACK at line rate finds the transmit crossing FIFO full until cycle 11 or 12, and the frame being sent
       needs a closing word first, so the 10-cycle retry loop fails.
     - serious
     - Normal words enter the FIFO only with free entries to spare, the NACK abandons the current frame, and the
       loop is recounted at 9 cycles.
     - Retry-loop assertion in the frame layer in every run, ``test=nack_storm`` (NACK mid-frame at normal fill).
     - Met. The assertion held in every bench run of the closing sign-off, and ``test=nack_storm`` passed.
   * - R2
     - A slow packet on VC 0 opens a frame that no rule closes, and the line idles for about 51 us while other VCs
       wait.
     - serious
     - A frame closes when its VC queue is empty and starts only on a full frame, an EOP or a 640-cycle wait.
     - ``test=slow_vc``.
     - Met. ``test=slow_vc`` passed (``slow_vc_rate_pct`` 94.9).
   * - R3
     - Transmit and replay reads share the retry buffer's single port with crossbar writes, and two outputs can
       grant one input whose buffer serves one read a cycle.
     - serious
     - A 12-word write FIFO with credit for words in flight, one VC picked per input before the per-output
       round-robin, and an 8-word receive crossing FIFO.
     - Router burst unit bench (one word per cycle per output), ``test=workload`` with a replay.
     - Met. The router burst bench moved 0.954 and 0.956 words per cycle per output, and ``test=workload`` passed.
   * - R4
     - Frame 5 is corrupted with frame 6 in flight. Frame 6 draws a second NACK, which restarts the replay, and
       every duplicate draws another NACK.
     - serious
     - One NACK per error, then silent drops until the expected number arrives. Duplicates are dropped and
       acknowledged again.
     - Message model, naive rule shows the storm, ``test=nack_storm`` with back-to-back frames after a corrupted one.
     - Met. ``test=nack_storm`` passed in the closing sign-off. The message model was last run at RTL freeze (``make model``), not in the closing run.
   * - R5
     - Counting non-idle slots passes replays, NACK storms and short frames at 100%.
     - minor
     - ``line_rate_pct`` counts first-time payload words against slots less control words, scaled by (M + 2)/M.
     - ``test=workload`` (``FIGURE line_rate_pct``, goal at least 99).
     - Met. Line rate 99.94% in ``test=workload``, goal at least 99%.
   * - R6
     - A core soft reset of port 2 restarts its sequence numbers and credit while the far end keeps its own, and
       both ends NACK each other forever.
     - serious
     - Either reset of a port takes the link down, and initialization clears sequence numbers, credit and open
       packets at both ends.
     - ``test=soft_reset``.
     - Met. ``test=soft_reset`` passed.
   * - R7
     - An input port reset, an output port reset or an uncorrectable buffer word mid-packet leaves the packet
       without an end, and the next packet is forwarded as its tail.
     - serious
     - All three break the packet: EEP at the output, discard to the end at the input, output VC freed.
     - ``test=soft_reset`` (port resets) and ``test=broken`` (uncorrectable word).
     - Met. ``test=soft_reset`` and ``test=broken`` passed.
   * - R8
     - At N = 8 two lost FCTs stop a VC for good, and wormhole ownership blocks the path.
     - serious
     - Each FCT carries the cumulative count and is repeated in idle slots.
     - Message model with FCT loss, ``test=nack_storm`` (corrupted FCTs).
     - Met. ``test=nack_storm`` passed. The message model is as for R4.
   * - R9
     - Soft-reset bits become scan flops, and shift data reaches the ports' asynchronous resets.
     - serious
     - Every internal reset except ``rst_n`` is held inactive while ``test_mode`` is high.
     - Scan shift simulation through every chain from random register contents (``make check-scan``).
     - Met. All 24 chains shift intact from random contents on the final netlist (``make check-scan``).
   * - R10
     - One-word frames allow 256 unacknowledged frames, more than an 8-bit go-back-N sequence can tell apart.
     - minor
     - At most two unacknowledged frames per VC and a frame table of 2N entries.
     - ``test=sequence_wrap`` (one-word packets through a sequence wrap), message model.
     - Met. ``test=sequence_wrap`` passed.
   * - R11
     - A 2,250 um die holds 20 pads a side, not 22.
     - serious
     - The die is at least 2,400 um, the larger of that and the 53% utilization die.
     - Floorplan check in CI, placed design.
     - Met. The die is 2,567 um with 22 pads on three sides and 17 on the north side. The floorplan check passes in CI.
   * - R12
     - With only the fast-corner tree bounded, the lane clock tree is about 3.4 ns at the slow corner and lane input
       hold fails by about 1.4 ns.
     - serious
     - ``lane_clk`` insertion at most 3.0 ns at the slow corner and about 1.5 ns of delay before each lane input
       register.
     - Sign-off hold at every corner in both modes, port budgets.
     - Met. Hold met at every corner in both modes (worst +0.075 ns), ``lane_clk`` insertion 2.58 to 2.87 ns at the slow corner against 3.0 ns.
   * - R13
     - With both port 2 buffers on the south edge, their pins land in the regions of ports 1 and 3.
     - serious
     - The port 2 retry buffer is centred on the south edge facing north, its receive buffer above it facing
       south.
     - Floorplan check (orientation and pin sides), placed layout picture.
     - Met. The floorplan check passes (orientation and pin sides), as the placed layout picture shows.
   * - R14
     - Rotated retry buffers have east-west Metal4 supply pins, parallel to Metal5's preferred direction.
     - serious
     - Metal5 straps over the rotated buffers run north-south, and those buffers stand against the core edge.
     - Sign-off grid check, IR map.
     - Met. The sign-off grid check passed, with an IR drop of 0.27% at 1.25 times the workload.
   * - R15
     - SRAM inputs need up to 1.05 ns of hold against about 0.35 ns from a register next to the pin.
     - minor
     - SRAM clock pins about 0.5 ns early on the tree, delay cells along the pin edges.
     - Sign-off hold at every corner.
     - Met. Hold met at every corner, SRAM inputs included.
   * - R16
     - No output pad is rated for the 10 pF board load.
     - minor
     - The pad pins are listed as macro pins in the sign-off configuration, held to the table range.
     - Sign-off electrical check.
     - Met. Sign-off electrical check passed with the pad pins listed.
   * - R17
     - The SRAM samples its address one cycle after it is registered, so the retry loop is 9 cycles, not 8.
     - minor
     - The loop table is recounted with one cycle spare.
     - Retry-loop assertion (as R1).
     - Met. The retry-loop assertion held in every bench run.
   * - S1
     - An output link drops mid-packet without a reset. The packet is kept, so after initialization payload is sent
       first and the far end routes it as a header. If the link stays down the input VC is held for good.
     - serious
     - Loss of an output link breaks its packets like a reset: the retry buffer is emptied, packets for it are
       discarded to their end while it is down, and its VCs restart at a header.
     - ``test=broken`` (cable drop on one port mid-packet).
     - Met. ``test=broken`` passed.
   * - S2
     - An uncorrectable retry-buffer word in packet A, which the router has already finished, makes the router cut
       packet B short while A leaves with a bad word and a good CRC.
     - serious
     - The transmitter replaces the bad word with an EEP and skips to that packet's own end. During a replay the
       link restarts instead.
     - ``test=broken`` (double error injected into a retry buffer).
     - Met. ``test=broken`` passed.
   * - S3
     - Synthesis merges the three copies of a triplicated register, the voter becomes a wire, and every planned
       check still passes.
     - serious
     - The copies are kept through synthesis, scan and repair. The final netlist is checked for three registers
       per protected bit, and the ``UPSET`` register flips one copy so the bench can see the voter act.
     - ``test=ecc`` (upset of every set bit via ``UPSET``), netlist copy count in ``make signoff``.
     - Met. ``test=ecc`` passed, and 98 of 98 triplicated bits found in the final netlist (``make check-tmr``).
   * - S4
     - One upset in the single core reset synchronizer clears all three copies of every protected register at once.
     - serious
     - Three reset synchronizers per domain, one for each copy. The majority resets the rest.
     - ``test=chip_reset`` and ``test=reset_phase``, netlist copy count.
     - Met. ``test=chip_reset`` and ``test=reset_phase`` passed, and the copy count is as for S3.
   * - S5
     - A corrected routing-table word is never written back, so a second upset years later makes it
       uncorrectable.
     - serious
     - A scrubber reads every entry in idle cycles and writes back corrected words, with SPI writes first.
     - ``test=ecc`` (single error injected into the table, scrub count).
     - Met. ``test=ecc`` passed with the scrub count checked.
   * - S6
     - With normal words leaving one FIFO entry free, an ACK can take that entry in cycle 5, and the first replayed
       word waits until cycle 12.
     - serious
     - Normal words need three free entries, control words two, the first replayed word one.
     - Retry-loop assertion, replay pipeline model, ``test=broken``.
     - Met. The retry-loop assertion held and ``test=broken`` passed. The replay pipeline model was last run at RTL freeze.
   * - F1
     - Release 1.0 cleared a counter on a write. ``ECC_COUNT_0`` reads 5, a corrected word is counted 100 cycles
       later, the host writes ones to clear, and the field reads 0, so that upset is never reported. Every poll loses
       the events of about 470 core cycles at 10 MHz ``spi_sclk``, and an increment that meets the clear is dropped.
     - serious
     - Release 1.1: a write subtracts the written value, stopping at 0, and an increment in the same cycle is
       added after it. The host writes back the value that it read.
     - Release 1.1 bench: ``counter_poll``, ``counter_meet`` and ``counter_limits`` (run 021).
     - Met in the bench on the patched copy (runs 021, 023, 026, 027), with coverage 99.04% and mutants 93.3%
       there. The ECO layout passes every sign-off check of release 1.1, its goals included (run 027).
   * - F2
     - A one-word packet whose only receive-buffer word is uncorrectable loses its end with it. The router discards
       the packet, as specified, and goes on discarding up to the next EOP on that VC, so the next packet is lost
       too, and no counter shows it. Receive-buffer words, unlike retry-buffer words, keep no copy of their end
       flag. The specification does not say where such a packet ends.
     - moderate
     - Release 1.2: each receive-buffer word keeps three copies of its end flag beside the code, and an
       uncorrectable word whose copies vote for an end ends the discard there. Broken packets gives, for every
       way a packet breaks, where its discard ends.
     - Release 1.2 bench (``test=broken`` run): ``end_flag_one_word`` on both VCs of every lane port,
       ``end_flag_eop_word``, ``end_flag_middle_word`` and ``end_flag_wrap`` (run 029).
     - Open in releases 1.0 and 1.1. Met in the release 1.2 bench and sign-off bench, where every new test
       fails on the 1.1 RTL; the 1.2 layout is not signed off (run 029).
   * - F3
     - The held routing of the release 1.1 ECO held every unchanged net as special wiring, which the router spaces
       by the layer's rule only. New wires ran on the next track beside the clock nets drawn with double spacing:
       9 pairs at 0.28 um where the rule asks 0.56 um, and the ``lane_clk`` root net gained 0.012 pF.
     - moderate
     - The held routing widens each held segment drawn with a non-default rule by the rule's spacing while the
       router runs. The own check ``clock_spacing`` reads every such wire of the final layout.
     - ``make check-clock-spacing`` on both releases (run 027).
     - Met. The check passes on both releases' final layouts and found the 9 pairs on the layout of run 026.
   * - E1
     - ``INJECT`` flips check bits only, so every error that the pins can make leaves the three end flag copies
       equal. A vote that read one copy alone passed a pin-level harness of 124 checks.
     - moderate
     - None. The bench reaches no SRAM cell, and a test field for the copies would add a register. The
       specification states what one and two upset copies do.
     - Not covered: listed as open. The harness of the review showed the mutant surviving.
     - Open in release 1.2.
   * - E2
     - The three write copies are loaded from one end-flag decode of the word, so a transient there in the
       write cycle sets all three wrongly.
     - minor
     - The specification says so. The three copies stay in three registers at the SRAM pins.
     - The final netlist of release 1.2 (run 029): the three inputs of each receive buffer macro are driven by
       three registers.
     - Stated in release 1.2; the netlist query found three registers (run 029).
   * - E3
     - The change adds flip-flops (the copies after the read), while the draft revision said that no register
       was added and the Scan section gave the 1.0 count.
     - minor
     - The revision and the Scan section give the 9 new flip-flops, which the ECO adds as scan flops in their
       neighbours' chains, clocked from copies of their neighbours' leaf buffers.
     - Own scan shift check on the release 1.2 netlist (run 029).
     - Met: the scan check shifts all 11,322 flops through 24 chains of 471 to 474 (run 029).
   * - E4
     - The specification said that every voter reports a disagreement, and the end flag vote reports none.
     - minor
     - The sentence now names the triplicated state machines and registers, and says that the end flag votes
       report nothing. The uncorrectable word is counted in ``ECC_COUNT_i``.
     - Specification text only.
     - Stated in release 1.2.
   * - G1
     - The draft said that an upset in a gate's latch adds or removes one edge and that an added edge changes
       nothing. A latch that flips to 1 in the high phase adds an edge while the router output word's grant is
       still settling, so a half-settled word can load; a latch that flips to 0 cuts the pulse short and can
       load some bits only.
     - moderate
     - The specification gives each latch fault its outcome, one wrong or stale word, and compares the added
       latch with the bank's own flip-flops (3 to 13% more upset rate for the bank).
     - Specification text only.
     - Stated in release 2.0.
   * - G2
     - A removed edge on a retry-buffer FIFO word keeps the word pushed 12 writes earlier; it is sent with a CRC
       computed over it, so the far end takes it, and an EOP in it splits the packet. The same holds for every
       gated word register.
     - serious
     - None in the logic. The outcome is the one of an upset in one flip-flop of that word, which the design
       already has, and the gate adds one latch to the word's 36 flip-flops. The bank table gives the outcome of
       each bank. The proposed wrap bit in every word would widen the buffers and is left out.
     - Specification text only.
     - Stated in release 2.0, not mended.
   * - G3
     - Gated receive-buffer pointers: a removed edge of the write pointer's restore after a bad frame commits that
       frame's words with the next good frame.
     - serious
     - Buffer pointers are never gated.
     - ``make check-clock-gates`` lists the registers behind each gate of the final netlist.
     - Met: no buffer pointer, credit, table, counter, tail or offset register is behind a gate in the final
       netlist of release 2.0 (run 033).
   * - G4
     - Gated router region credit: a removed decrement leaves the room one word high until port K is reset, and
       the crossbar then overwrites an unacknowledged word.
     - serious
     - Credit counts are never gated.
     - ``make check-clock-gates``, as for G3.
     - Met, as for G3 (run 033).
   * - G5
     - Gated frame transmitter table: a removed load at an EDF leaves an old frame's entry, whose replay the far
       end drops as a duplicate, and the VC stalls for good.
     - serious
     - The frame transmitter's table, sequence numbers and timers are never gated.
     - ``make check-clock-gates``, as for G3.
     - Met, as for G3 (run 033).
   * - G6
     - A wider enable built from a register that only the gate reads brings new state whose upset removes loads.
     - moderate
     - A wider enable may use only registers that the load condition itself reads.
     - The bank table of the specification, one enable a bank, written from the RTL.
     - Stated in release 2.0.
   * - G7
     - Gated statistics counters: a removed subtract edge makes the host count v events twice.
     - moderate
     - The statistics counters are never gated; the specification says that they are not triplicated.
     - ``make check-clock-gates``, as for G3.
     - Met, as for G3 (run 033).
   * - G8
     - Gated frame transmitter credit: a removed increment gives one word of credit too many until the link
       restarts, and at full load the far region overflows and frames are replayed.
     - moderate
     - Credit counts are never gated.
     - ``make check-clock-gates``, as for G3.
     - Met, as for G3 (run 033).
   * - G9
     - An enable from another unit ends at the gate's clock pin, which is earlier than the bank's flip-flops, and
       the draft gave no budget for it.
     - moderate
     - The specification gives the enable's budget (about 1 ns before the end of the cycle at the slow corner),
       and sign-off times every enable as a clock gating check.
     - Sign-off ``slack`` (gating checks) in every mode and corner.
     - Met: every gating check passes in both modes at every corner; setup slack is +1.306 ns at the slow corner
       (run 033).
   * - G10
     - A link loss clears the core side of port K synchronously (sequence, credit, frame table, receive buffer);
       an enable without it would keep a stale count over the new link start.
     - moderate
     - Every condition that loads a bank opens its gate, a link loss included; the banks that a link loss clears
       are control state and stay on the free clock.
     - The release 1.2 bench's link-loss and soft-reset tests (``test=soft_reset,reset_round_trip``) on the
       release 2.0 RTL.
     - Met: both tests pass on the release 2.0 RTL (run 033).
   * - G11
     - The draft did not say whether the statistics counters are triplicated, so a planned gate might have sat on
       a triplicated copy.
     - minor
     - The specification says that they are not triplicated, and they are not gated.
     - ``make check-clock-gates`` fails on any triplicated copy behind a gate.
     - Met: the check passes on release 2.0 with 7,515 registers behind 215 gates, and fails on the test netlist with a
       triplicated copy behind a gate (run 033).
   * - G12
     - A stuck-at-1 fault on a gate's enable or latch cannot be seen; the Scan section gave release 1.2's
       figures; the Revisions table had no 2.0 row.
     - minor
     - The specification states the untestable faults, and the Scan section and Revisions table are brought up to
       release 2.0.
     - Specification text only.
     - Stated in release 2.0.

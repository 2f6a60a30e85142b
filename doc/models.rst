Protocol models
===============

The frame layer's acknowledgement, replay and credit rules were checked by two Murphi models before its RTL was
written, and the router's forwarding rules are given by a Python reference model. The Murphi models run in the checker
rumur (Debian package ``rumur``), which you install yourself. Nothing in the build installs it.

Running the models
------------------

=================================  ==========================================================================
Command                            What it does
=================================  ==========================================================================
``make model``                     checks both models with the rules as they stand and fails on any error,
                                   time-out (300 s each) or incomplete search
``make model-counterexamples``     sets one rule at a time back to its first release, checks that the model
                                   fails with the expected message, and compares the counterexample with its
                                   case file in ``tests/cases``
``python3 -m pytest tests``        runs the directed cases of the reference model
=================================  ==========================================================================

The checkers are generated into ``build/model`` and compiled with ``cc -O2 -mcx16``. The models run with 8
threads, the counterexamples with one thread, so that each run gives the same shortest trace.

Link message model
------------------

``model/link_messages.m`` holds one direction of a link: the transmitter with its frame table, the receiver
with its receive regions, a forward link of two words and a reverse link of two control words. Every word on
either link can be lost, and a data word can be corrupted. A corrupted SDF, EDF, ACK, NACK or FCT fails its
check byte and is discarded, so the model treats it as lost. A corrupted data word fails the frame CRC at the
EDF. The other direction of a real link only delays these words, which the model already allows.

==============================  ======================  ==================================================
Quantity                        Model                   Design (N = 2)
==============================  ======================  ==================================================
virtual channels                2                       2
unacknowledged frames per VC    2                       2
frame table                     4 entries               4 entries
maximum frame                   2 words                 64 words
receive region and credit       2 words, unit 1 word    128 words, unit 16 words
sequence numbers                modulo 10               modulo 256
credit counts                   modulo 8                modulo 256
link faults                     1 per delivered frame   unbounded
==============================  ======================  ==================================================

A data word carries a tag that counts the words of its VC modulo 3, which does not divide the region size.
The model checks:

- every frame is released from the frame table only after the receiver has committed it;
- a VC never has more than two frames in the table, and its credit never exceeds its region;
- every committed frame holds the next words of its VC in order, exactly once;
- every replay is paid for by a link fault, at most two replays per fault (one NACK and one time-out);
- from every reachable state each VC can still deliver a frame (a liveness property).

The sequence numbers behind the receiver's expected number are treated as duplicates over the lower half of
the sequence space, as in the design. The scaled model needs at least 10 values for that half to cover the four
frames that can be outstanding. The time-out fires only when no acknowledgement of a sent frame can still
arrive, which stands for 4,096 cycles without a release. To keep the search small, every state is stored
rotated so that the receiver's expected sequence number, its word tags and its credit count are 0. All
comparisons are modular distances, so this merges only states that behave alike.

The model leaves out link initialization and loss of link, resets, frames of more than two words, and two
faults between deliveries. A repeated FCT that carries the count the transmitter already holds is not sent,
because it has no effect.

Replay pipeline model
---------------------

``model/replay_pipeline.m`` steps the transmitter one core cycle at a time: the receive crossing output, the
control-word decode, the frame-table lookup, the read pointer, the SRAM address, sample, ``A_DOUT`` and SEC-DED
registers, a skid queue, the word selection and the transmit crossing FIFO. The frame table has 2N = 4 entries
in link order, and each VC has two slots of its retry region with their fill and send pointers. The lane takes
one word from the FIFO every 9 or 10 cycles. In each cycle the far end may deliver an ACK or a NACK, the local
receiver may ask for a control word, and the ACK time-out may expire.

The far end follows the message model's rules: it never acknowledges a frame that it has not received whole,
its expected sequence number never goes back, and a new NACK comes only after the first replayed word of the
previous one has left the FIFO. The time-out expires only with the window full and the FIFO empty, because
4,096 cycles without a release leave it so. The router keeps every region full.

The model checks that the first replayed word reaches the FIFO within 10 cycles of the NACK, that the FIFO and
the skid queue never overflow, that frame words leave in link order after every replay, and that each live
region slot has exactly one frame-table entry, which is freed only after acknowledgement and never rewritten
while it is read.

It leaves out frames of more than two data words, VCs beyond two, the write FIFO's own timing (replay reads
win the SRAM port, so it cannot delay them) and the reads of frames that are not replayed at a lower rate.

Results
-------

Run times are wall-clock times on this machine with 8 threads, while other jobs were running.

==================  ============  ========  ===========================================================
Model               States        Time      Result
==================  ============  ========  ===========================================================
link messages       14,385,548    191 s     no error, liveness proved for both VCs
replay pipeline     17,326,624    103 s     no error
==================  ============  ========  ===========================================================

Counterexamples
---------------

Each row is an earlier rule of the specification that a model showed to be wrong. The case file
lists the trace, one event per line, for the testbench to replay.

================  ===============================================  ==========================================
Case file         What happens with the first rule                 Rule that fixes it
================  ===============================================  ==========================================
nack_storm        a NACK for every frame error: after one lost     one NACK per error, then silent drops
                  SDF the data words and the EDF each draw a       until the expected frame is committed
                  NACK, and each NACK restarts the replay          (the specification's rule)
stale_nack        an SDF inside a frame is a frame error: after a  an SDF inside a frame drops the open frame
                  lost EDF the time-out's replayed SDF draws a     without a NACK and opens its own; a lost
                  NACK that arrives after the commit, abandons a   frame still shows at the next EDF or by
                  new frame, whose next SDF draws another NACK,    the time-out
                  and the chain can go on
word_lost         the read pipeline has no stall: a control word   a 4-word skid queue between SEC-DED and
                  that wins the word selection overwrites the      selection, bypassed when empty, and a read
                  frame word in the SEC-DED register               issued only while the words in flight are
                                                                   fewer than 4
early_release     an ACK that arrives during a time-out replay     an acknowledged frame keeps its region
                  frees the frame being read, and the write FIFO   until the read pointer has left it and its
                  refills its slot before the read                 last read has been sampled
================  ===============================================  ==========================================

The design takes the fixes of nack_storm and stale_nack as they stand. For word_lost it issues one read at a time
instead of keeping a skid queue, which gives the same guarantee. For early_release it does not keep the region:
a frame that an ACK releases during its own replay may leave with other words and a fresh CRC, and the far end
drops it as a duplicate. The bench checks all four cases at the pins in its ``nack_storm`` run, and for the fourth it logs
how many duplicates left with other words.

Decisions the models fix
------------------------

- An abandoned frame that was being sent for the first time leaves the frame table, its sequence number is used
  again by the next frame, and its words and credit return to its VC.
- A frame whose CRC is good and whose sequence number is behind is a duplicate and is acknowledged again, even
  if its words did not fit the region. A frame with the expected number never overflows its region, because
  credit is counted per word sent for the first time.
- Every frame word, SDF and EDF included, takes one slot of the read pipeline, so the SDF of a replayed frame is
  selected in cycle 8 and written in cycle 9, and its first data word follows one cycle later.
- The frame-table entry of a frame is its sequence number modulo 2N.
- A NACK or time-out empties the read pipeline and the skid queue in the lookup cycle. A word already selected
  is still written.

Reference model
---------------

``model/reference.py`` gives, for packets injected at ports 0 to 3, the words expected at each output port and
VC, listed per input port, since the order between inputs is free. ``is_interleaving`` checks an observed
stream against it. The model covers path and logical addresses, header deletion with its one-byte
realignment, the discards and their counters, and broken packets. When a packet breaks after a deleted header,
the bytes held for realignment are dropped. A failed output sends no EEP, and its part-filled word is lost. A
replay that meets an uncorrectable retry word restarts the link, which the model leaves out.

Sibillini-RTR specification
===========================

Sibillini-RTR is a three-port SpaceFibre routing switch for radiation-tolerant spacecraft networks. It joins an
instrument, a mass memory and an on-board computer over nominal and redundant networks. Each port talks to an
external 8b/10b SerDes over a system-synchronous bus of 8 data bits and a K flag per direction at 50 MHz. A fourth,
internal port (port 0) is the configuration port, which you reach over SPI. The chip is built in IHP SG13G2 as one
flat die with a pad ring of 83 pads, a core clocked at 118 MHz, seven single-port SRAMs and about 30,000 standard
cells.

Every port and register is listed in Sibillini-RTR interface, which also gives the outcome wherever two requests
can meet on one resource.

Overview
--------

.. code-block:: text

             lane_clk domain          |                 core_clk domain
   pads --> lane_if rx  --> crossing FIFO --> frame_layer rx --> rx_buffer --+
                                      |                                     |
   pads <-- lane_if tx  <-- crossing FIFO <-- frame_layer tx <-- retry_buffer <-- router <-- other ports
                                      |                                          ^
                                                              config_port (port 0, SPI) --+
                                                              route_table (256 x 16 SRAM) -+

Each SpaceFibre port (1, 2 and 3) has a lane interface, a frame layer, a receive buffer and a retry buffer. The
router joins the four ports through a 4 x 4 crossbar of 36-bit words.

======================  ==============================================================================
Unit                    Function
======================  ==============================================================================
``lane_if``             symbol capture at the pads, word alignment, lane initialization, crossing FIFOs
``frame_layer``         frame check and generation, ACK, NACK, replay, credit, link state
``rx_buffer``           256 x 48 SRAM, one region per virtual channel, SEC-DED
``retry_buffer``        512 x 64 SRAM, output queue and replay store, SEC-DED, 12-word write FIFO
``router``              header decode, routing table lookup, VC ownership, arbitration, crossbar
``route_table``         256 x 16 SRAM with SEC-DED (16,11), scrubber
``config_port``         SPI slave, triplicated register file, packet injection and extraction
``clock_reset``         reset synchronizers, soft resets, test clock multiplexer
======================  ==============================================================================

Sizes
-----

The sizing parameter is ``VC_COUNT`` (N), the number of virtual channels per port. It may be set from 2 to 8, and
this release uses 2. The SRAM shapes stay fixed, so the depth per channel follows from N.

=================================  =====================  =========  =========
Quantity                           Rule                   N = 2      N = 4
=================================  =====================  =========  =========
receive region per VC              256 / N words          128        64
retry region per VC                512 / N words          256        128
maximum frame M                    min(64, 256 / N)       64         64
frame table entries                2 N                    4          8
credit unit                        16 words               16         16
initial credit per VC              256 / (16 N) units     8          4
=================================  =====================  =========  =========

N was chosen from the first synthesis runs. At N = 4 the netlist held about 64,000 logic cells, and at N = 2 about
50,500, so N = 2 comes nearest the planned 30,000 cells with the function whole. At N = 2 a receive region holds two
maximum frames, so the transmitter can send a second frame on a VC before the credit for the first returns.

A receive region holds at least one maximum frame and a retry region at least two, and at most two frames per VC
are unacknowledged. The frame table then has 2N entries, which is at most 16, and the 8-bit sequence number can never
wrap onto a frame that is still live.

Clocks
------

================  ==========  ===========  ===================================================================
Clock             Source      Period       Domain
================  ==========  ===========  ===================================================================
``core_clk``      north pad   8.474 ns     frame layers, buffers, router, configuration port, SPI sampling
``lane_clk``      north pad   20 ns        lane receive and transmit logic of all three ports
================  ==========  ===========  ===================================================================

The two clocks are asynchronous. Every crossing uses either a Gray-pointer FIFO or a two-register synchronizer.
A lane word of four symbols takes 80 ns, which is 9.44 core cycles.

In scan mode (``test_mode`` high) the clock multiplexer feeds ``core_clk`` to every ``lane_clk`` register, so one
clock shifts all chains at 20 MHz.

Lane pin budgets
~~~~~~~~~~~~~~~~

The lane pins are timed against the ``lane_clk`` edge as the board drives it, the same edge that clocks the SerDes.
The board driver is modelled as an ``sg13g2_buf_4`` on every input, which takes about 0.3 ns into the bond pad
and pad at the slow corner. Every clock figure below counts from that edge, through the driver, the pad and the
tree to the register clock pins, so the pin budgets and the insertion delay share one definition. An output
must be valid 12 ns after the rising edge (20 ns less the SerDes' 8 ns output delay), into 10 pF. The 16 mA pad
takes about 4.3 ns into that load at the slow corner, so the tree, the register and the wire to the pad share about 7.7 ns, and the transmit registers sit near
their pads. An input arrives 11 ns after the edge at the latest and is held until 2 ns after the next one. The
2 ns does not scale with the corner, so input hold is hardest at the slow corner, where the tree is slowest. The
``lane_clk`` insertion is therefore held to 3.0 ns at the slow corner, and about 1.5 ns of delay lies between each
lane input pad and its capture register. Setup keeps about 4 ns after that. In scan shift the lane pins are held to
2 to 20 ns of input delay and 20 ns of output delay against the 50 ns clock.

Clock entry and trunk
~~~~~~~~~~~~~~~~~~~~~

The ``core_clk`` pad drives a single entry buffer (``core_clock_entry``, ``sg13g2_buf_16``) on the top row of the
core, next to the pad. The route table SRAM stands under the pad, so the buffer sits on the nearest row site
beside it. The trunk from the pad's ``p2c`` pin to the buffer's input is drawn by the layout scripts, not routed.
It is 0.4 um wide (twice the minimum of Metal2 and Metal3) on its whole length: down from the pad pin on Metal3,
along the channel between pad ring and core on Metal3, and down on Metal2 onto the buffer's input. Only the pin
shapes at its two ends are narrower than the wire. The chain from the entry buffer to the first branching of the
tree is routed under the same double-width rule. The trunk carries the current of the entry buffer's input, and
it is held to the same 35% of the DC limit as the supply grid at 1.25 times the workload power.

Crossings between the clocks, and the asynchronous ``rst_n`` and SPI pins, are bounded to 8 ns, which keeps every
crossing well inside one ``core_clk`` period plus the synchronizer's resolution cycle.

Resets
------

``rst_n`` is the chip reset. It is asserted asynchronously and released through synchronizers in each domain.
Each domain has three synchronizers, one for each copy of the triplicated registers, and the rest of the logic
is reset by the majority of the three. One upset in a synchronizer therefore resets at most one copy, which
reloads the voted value of the other two in the next cycle.

Each SpaceFibre port also has two soft resets in the ``SOFT_RESET`` register: one for its lane domain and one for
its core domain. Writing a 1 starts a reset pulse of 256 core cycles, which clears itself.

======================  =============================================================  ===================
Reset                   What it clears                                                 Minimum length
======================  =============================================================  ===================
``rst_n``               every register of both domains, SRAM pointers, link states     1 us (50 lane cycles)
lane soft reset, K      lane_if of port K, both crossing FIFOs of port K               256 core cycles
core soft reset, K      frame_layer, rx_buffer and retry_buffer of port K, both        256 core cycles
                        crossing FIFOs of port K, port K's state in the router
======================  =============================================================  ===================

The minimum length covers both synchronizers (three cycles each), the crossing FIFO pointers, which are reset
while either side is in reset, and the far end's detection of the lost link. While a lane domain is in reset its
transmit registers hold the invalid symbol (K flag high, data 0x00), and the far end declares its link lost after
four invalid words (320 ns). When the reset ends the lane sends INIT1, which also takes the far end's link down.

Either reset of a port takes its link down. The router then treats the port as failed in both directions (see
broken packets), and both ends clear their sequence numbers, credit and open packets before the link is active
again.

No port accepts a transfer while the logic behind it is in reset:

- A lane in reset ignores every symbol, and a lane whose core side is in reset stays in the DISABLED state.
- An SPI transaction is accepted only if ``spi_cs_n`` was seen high for at least two core cycles after the core
  reset was released. A transaction that started earlier is ignored until ``spi_cs_n`` rises.

When ``test_mode`` is high every internal reset except ``rst_n`` is held inactive, so soft-reset bits that are
scan flops cannot clear a chain while it shifts. The reset synchronizers are bypassed in that mode.

Words
-----

A word is 36 bits: four bytes, each with its K flag. Byte 0 is the first symbol on the lane.

==========  ==========================
Bits        Meaning
==========  ==========================
[7:0]       byte 0
[15:8]      byte 1
[23:16]     byte 2
[31:24]     byte 3
[35:32]     K flags of bytes 3 to 0
==========  ==========================

A byte with its K flag high is a K symbol. The codes are those of 8b10b:

========  ========  ===========================================================
Symbol    Value     Use
========  ========  ===========================================================
K28.5     0xBC      byte 0 of IDLE
K28.7     0xFC      byte 0 of SDF (start of data frame)
K28.3     0x7C      byte 0 of EDF (end of data frame)
K28.1     0x3C      byte 0 of ACK
K28.2     0x5C      byte 0 of NACK
K28.4     0x9C      byte 0 of FCT (flow control token)
K28.6     0xDC      byte 0 of INIT1
K28.0     0x1C      byte 0 of INIT2
K29.7     0xFD      EOP, end of packet
K30.7     0xFE      EEP, error end of packet
K27.7     0xFB      FILL, after an EOP or EEP up to the end of its word
========  ========  ===========================================================

Any other K symbol is invalid.

Control words
~~~~~~~~~~~~~

A control word has a K28 symbol in byte 0, two field bytes (K flag low) and a check byte (K flag low). The check
byte is a CRC-8 with polynomial x^8 + x^2 + x + 1, initial value 0xFF, no reflection and no final XOR, taken over
bytes 0, 1 and 2 in that order, most significant bit first.

=======  ==============  =======================================  =================================
Word     Byte 0          Byte 1                                   Byte 2
=======  ==============  =======================================  =================================
IDLE     0xBC            0x00                                     0x00
INIT1    0xDC            0x00                                     0x00
INIT2    0x1C            0x00                                     0x00
SDF      0xFC            VC                                       sequence number
EDF      0x7C            CRC bits 15 to 8                         CRC bits 7 to 0
ACK      0x3C            0x00                                     sequence number
NACK     0x5C            0x00                                     sequence number
FCT      0x9C            VC                                       cumulative credit (mod 256)
=======  ==============  =======================================  =================================

Check values for testing: IDLE (0xBC 0x00 0x00) gives 0x3B, SDF for VC 1 and sequence 5 gives 0xB3, ACK for
sequence 7 gives 0x25, and FCT for VC 2 with count 9 gives 0x6D.

A control word whose check fails, whose field bytes carry a K flag, or whose VC is out of range is discarded and
counted as a control error. It has no other effect. A word with a K symbol other than the K28 codes above in
byte 0 and any invalid K symbol elsewhere is an invalid word.

Data words
~~~~~~~~~~

Every word that is not a control word is a data word, carrying four N-chars: data bytes, EOP, EEP or FILL. A packet
starts at byte 0 of a word. Its end marker (EOP or EEP) may sit in any byte, and the bytes after it in that word
are FILL. The next packet starts in the next word.

Lane interface
--------------

Each lane captures one symbol per ``lane_clk`` rising edge and sends one symbol per edge. Four symbols make a word.

Word alignment
~~~~~~~~~~~~~~

Outside the ACTIVE state the receiver looks for INIT1, INIT2 and IDLE codes (0xDC, 0x1C, 0xBC with K high) and
takes the byte that holds one as byte 0. In ACTIVE the alignment is kept. A K28 code in any other byte position is
an invalid word.

Lane initialization
~~~~~~~~~~~~~~~~~~~

The lane state machine is triplicated with voting.

=============  ====================  ===========================================================================
State          Sends                 Leaves when
=============  ====================  ===========================================================================
DISABLED       INIT1                 the core side of the port is out of reset and the port is enabled
WAIT_INIT      INIT1                 two consecutive INIT1 or INIT2 words arrive after the entry: to SEND_INIT2
SEND_INIT2     INIT2                 two INIT2 words have arrived and at least four have been sent: to ACTIVE;
                                     an IDLE or other valid non-INIT control word after one INIT2: to ACTIVE;
                                     1,024 words without progress: to WAIT_INIT
ACTIVE         frame layer words,    an INIT1 arrives, four consecutive invalid words arrive, or the core side
               else IDLE             asks for a link restart: to LOST
LOST           INIT1 for 16 words    then to WAIT_INIT
=============  ====================  ===========================================================================

In ACTIVE, INIT2 words are ignored, because the far end may still be finishing its own count. INIT1, INIT2 and IDLE
are recognized only as exact words (code, zero fields and a good check); a damaged one is passed to the frame
layer in ACTIVE, which counts it as a control error. An invalid word is a K symbol in byte 0 that is neither a K28
code nor EOP, EEP or FILL, or a K symbol in bytes 1 to 3 other than EOP, EEP or FILL. In ACTIVE an invalid word is
passed to the frame layer as a data word, and whether the fourth of a run reaches it is free. A frame that is
still open when the link goes down is dropped without a count. The two INIT2 words that
complete SEND_INIT2 need not be consecutive, and the 1,024 words are counted from the entry into SEND_INIT2. A
disabled port, or a port whose core side is in reset, goes to DISABLED from any state. A restart request from the
core side is ignored outside ACTIVE. In every other state
the receiver forwards nothing to the core side, and the transmitter discards whatever the core side writes.

The core side sees the link as active from two ``core_clk`` cycles after the lane enters ACTIVE (the synchronizer)
until two cycles after it leaves.

Crossing FIFOs
~~~~~~~~~~~~~~

The receive crossing FIFO holds 8 words, the transmit crossing FIFO 8 words. The receive side needs at most three
entries in flight (one word every 9.44 core cycles against a pointer synchronizer of two lane and two core
cycles), and the transmit side needs its fill rule's three spare entries plus room to cover the synchronized read
pointer's delay of about four lane cycles, so 8 words leave margin on both. Both use Gray-coded pointers with
two-register synchronizers. Each FIFO is held in reset while either of its sides is in reset. The receive FIFO
never fills in normal operation, because the frame layer takes one word a cycle. An overflow is counted as a frame
error.

Frame layer
-----------

The frame layer sends and receives data frames for every VC of its port, and the control words that acknowledge
them and return credit. One 8-bit sequence number counts the frames of all VCs of one link direction, in link order.
Both directions start at sequence 0 when the link becomes active.

Frames
~~~~~~

A data frame is an SDF, 1 to M data words of one VC, and an EDF. Control words (ACK, NACK, FCT, IDLE) may stand
between any two words of a frame. They are not part of it.

The frame CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no final XOR. It covers the
16-bit value {VC, sequence} of the SDF, then each data word as the 36-bit value {K[3:0], byte 3, byte 2, byte 1,
byte 0}, most significant bit first. The EDF carries the result. Check values: an SDF for VC 1 and sequence 5 leaves
0x7E9B; a data word 0x0_04030201 then leaves 0x0B54; a data word 0xE_FBFBFDAA (byte 0 data 0xAA, then EOP, FILL,
FILL) then leaves 0x7C5D.

Frame start and close
~~~~~~~~~~~~~~~~~~~~~

The transmitter starts a frame on a VC when all of these hold:

- the VC has at least M words queued, an EOP or EEP queued, or its oldest queued word has waited 640 core cycles
  (one maximum frame time at line rate);
- the VC has credit for at least one word;
- the VC has fewer than two unacknowledged frames, and the frame table has a free entry;
- no replay is in progress.

Eligible VCs are served round-robin. The frame closes with its EDF after M words, when the VC's credit runs out, or
when the VC's queue is empty. A frame never stays open with nothing to send.

Receiving a frame
~~~~~~~~~~~~~~~~~

Data words of a frame are written into the VC's receive region as they arrive. The router can read them only when
the EDF shows a good CRC and the expected sequence number E. Then the frame is committed and E advances.

=====================================================  ===================================================
Frame received                                         Action
=====================================================  ===================================================
good CRC, sequence E                                   commit, E = E + 1, send ACK(E - 1)
good CRC, sequence behind E (E - seq in 1 to 127),     duplicate: drop, send ACK(E - 1)
even when its words do not fit
bad CRC, too long or no data word (whatever the        drop; if no NACK is outstanding, send NACK(E) and
sequence), sequence ahead of E, region overflow, or    mark the NACK outstanding; else drop silently
EDF or data word outside a frame
SDF inside a frame                                     drop the open frame without a NACK
=====================================================  ===================================================

The outstanding mark clears when a frame with sequence E is committed. So each error costs one NACK, and the frames
that were already in flight behind the bad one are dropped without drawing more NACKs (the NACK storm of finding R4
in Design review). If the NACK itself is lost, the transmitter's ACK time-out replays the same frames.

A dropped frame is removed by restoring the region's write pointer to its value at the SDF.

Every frame or word that the third row drops counts as a frame error, whether or not a NACK is sent. These cases
count as well, or are counted as follows:

- an SDF inside a frame, which drops the open frame without a NACK and starts the new frame at this SDF
- a run of data words outside a frame, counted once and dropped up to the next SDF or EDF
- more than M data words, or a word for a full region, after which writing stops and the error is counted at the
  EDF; the CRC and length still run over every word up to M, so a duplicate that does not fit is acknowledged
  and not counted

An SDF inside a frame draws no NACK because, after a lost EDF and a time-out, that SDF is often the replay itself,
and a NACK would abandon a good frame later. A frame that is really missing shows at the next EDF or by the far
end's time-out.

A frame that is committed before a pending NACK has been sent cancels that NACK. A NACK carries E and an ACK
carries E - 1 as they stand when the word is written into the transmit FIFO.

Acknowledgements and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~

ACK(s) acknowledges every unacknowledged frame up to and including sequence s. NACK(s) acknowledges every frame
before s and asks for every unacknowledged frame from s onwards to be sent again. An ACK or NACK whose sequence is
outside the window of unacknowledged frames (NACK may also name the next new sequence) is ignored and counted.

On a NACK the transmitter abandons the frame it is sending, with no closing word, because the far end drops it.
It then replays, in link order, every unacknowledged frame from the one named, with the same VC, sequence number,
words and CRC. A frame that an ACK releases while it is being replayed is the one exception: its region may be
written again while it is read, so it can leave with other words and a CRC computed over them, and the far end
drops it as a duplicate. The abandoned frame's words return to the queue and its credit is given back. New frames start
again after the replay.

The ACK time-out is 4,096 core cycles (34.7 us). An acknowledgement needs at most one maximum frame time on the far
link to reach the wire (66 words, 5.3 us), the far end's decode and the crossing, so the time-out lies well beyond
any ACK that is still on its way, and well inside the time of the four frames that the retry regions can hold at
N = 2. It runs while any frame is unacknowledged and restarts when an ACK or NACK
releases a frame or a replay starts. When it expires, the frame in progress is abandoned as on a NACK, and every
unacknowledged frame is replayed. A NACK that names the next new sequence number abandons the frame in progress and
replays nothing.

A replayed frame's SDF is written as soon as its frame-table entry is loaded. The transmitter issues a retry
buffer read only when it can take the word that returns, one read at a time, so a control word that wins the
selection never overwrites a frame word in the pipeline. That gives one word every 6 cycles, well above the
lane's one word every 9.44 cycles. A frame that an ACK releases during its own replay is still read and sent, as
above. A new frame takes its frame-table entry and sequence number at its EDF, so a frame that is abandoned uses
neither.

A frame leaves the retry buffer only when it is acknowledged.

Retry loop
~~~~~~~~~~

From the NACK at the core side of the receive crossing to the first replayed word written into the transmit
crossing FIFO takes at most 10 core cycles:

=====  ==================================================================
Cycle  Stage
=====  ==================================================================
1      NACK word registered at the receive crossing output
2      control-word decode registered
3      frame-table lookup, read pointer loaded
4      SRAM address and read enable registered (replay reads win)
5      SRAM samples the address
6      SRAM access ends, ``A_DOUT`` registered
7      SEC-DED correction registered
8      transmit word selection registered (the SDF of the replayed frame)
9      write into the transmit crossing FIFO
=====  ==================================================================

One cycle is spare. At the pins the bench's workload run measured 581 ns from the NACK to the first replayed SDF,
which includes the words already queued in the transmit FIFO. The transmit crossing FIFO keeps an entry for this
word. Normal words (SDF, data, EDF) are written only while at least three entries are free, control words (ACK,
NACK, FCT) while at least two are free, and the first replayed word needs one. An assertion in the frame layer checks the bound in every RTL
simulation.

Credit
~~~~~~

Credit is granted per VC in units of 16 words. The receiver's count for a VC starts at 256 / (16 N) after link
initialization and grows by one each time the router has read 16 more words out of that region. Each FCT carries
the count modulo 256, so a lost FCT costs nothing once the next one arrives. The receiver sends an FCT whenever a
count changes, lowest VC first, and repeats the FCTs of its VCs in turn when the transmit FIFO is empty and
nothing else waits, at most one repeat every 152 core cycles (16 word times).

Both ends take the initial count as granted when the link becomes active, so no FCT is needed to start. The
transmitter may send data words on a VC while the words it has sent since link initialization are fewer than 16
times the latest count. Words of a replayed frame are not counted again. An FCT whose count lies behind the current
one is ignored, so a count is taken only when (count - current) mod 256 is below 128.

Control word priority
~~~~~~~~~~~~~~~~~~~~~

When several words wait, the transmitter writes them in this order: the first replayed word, NACK, ACK, a changed
FCT, frame words, then repeated FCTs. IDLE is sent by the lane when the transmit FIFO is empty.

Receive buffer
--------------

The receive buffer of each port is one 256 x 48 SRAM. Region v holds words v * 256/N to (v + 1) * 256/N - 1. Each
region has a write pointer, a commit pointer and a read pointer. Frame words are written at the write pointer, an
accepted frame moves the commit pointer to the write pointer, a dropped frame moves the write pointer back, and
the router reads between the read and commit pointers.

A frame word write wins the SRAM port over a router read in the same cycle. Each SRAM word holds the 36-bit data
in bits 35 to 0 and 7 check bits in bits 42 to 36. From revision 1.2, bits 45 to 43 hold three copies of the word's
end flag (an EOP or EEP in the word), written with the word, and bits 47 and 46 are written as 0. The copies sit
beside the code, as in the retry buffer: the code and its injected errors do not touch them, so a word whose data
or check bits are uncorrectable still tells whether it ended its packet. The copies are registered with the word
at the SRAM pins and their majority is taken in the decoder's cycle. A word that decodes correctly, or with one
corrected bit, ends its packet by its own EOP or EEP, and its copies are not read. An uncorrectable word is passed
to the router with its error flag as a word of EEP and three FILL when the majority is set, and as four zero data
bytes otherwise.

The copies are written from three registers at the SRAM pins, loaded from one end-flag decode of the word. An
upset in one copy is outvoted. An upset in two copies of a word changes nothing while the word itself decodes,
which takes at most one more upset in its 43 coded bits. Only together with an uncorrectable word, four upsets in
one word or more, does it move the end of a discard: copies wrongly set end the discard at that word, and the rest
of the broken packet is then read as new packets, which are routed or discarded by their first byte; copies wrongly
clear let the discard run on to the next end that is read, as in revisions 1.0 and 1.1. The design does not guard
against that case.

Retry buffer
------------

The retry buffer of each port is one 512 x 64 SRAM, the output queue and the replay store at once. Region v holds
words v * 512/N to (v + 1) * 512/N - 1. The crossbar writes into a 12-word write FIFO in front of the SRAM. The
transmitter's reads always win the SRAM port, replay reads first, and the FIFO drains in the other cycles. The
crossbar may send a word to a VC only when that region and the write FIFO have room for it, counting the words in
flight.

Each retry-buffer word keeps three copies of its end flag (an EOP or EEP in the word) beside the code, and the
majority is read with the word. So the transmitter knows whether an uncorrectable word ended its packet, and skips
exactly the rest of that packet.

Router
------

Routing
~~~~~~~

The router looks at byte 0 of the first word of each packet, the leading address.

=============  ===================================================================================
Address        Action
=============  ===================================================================================
0              to port 0; the address byte is deleted
1 to 3         to that port; the address byte is deleted
4 to 31        invalid: the packet is discarded and counted
32 to 255      logical: the routing table entry at that address gives the port and whether the
               address byte is deleted; an invalid or uncorrectable entry discards the packet
=============  ===================================================================================

A packet whose first byte is an EOP, EEP or FILL is empty and is discarded. A packet may leave through the port it
came in on. A packet for a port whose link is not active is discarded to its end and counted.

When the address byte is deleted, the rest of the packet is moved forward by one byte, so an output word takes
bytes 1 to 3 of one input word and byte 0 of the next. A packet never gets longer. A packet that holds only its
address byte and its end marker leaves as a single word of that end marker.

Ownership and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~

The output VC equals the input VC. An output VC belongs to one input VC from the packet's header to its EOP or
EEP. Each input first picks one of its VCs round-robin among those that have a word readable and somewhere to send
it, because its single-port buffer gives one word a cycle. Each crossbar output then grants one of the requesting
inputs round-robin and moves one word a cycle. The crossbar has a register at each input and each output.

Broken packets
~~~~~~~~~~~~~~

A packet breaks when:

- its input link fails, or its input port is reset;
- its output link fails, or its output port is reset;
- an uncorrectable word is read for it from the receive buffer.

The router then sends an EEP on the output VC (a word of EEP and three FILL), unless the output itself has failed,
frees the output VC, and discards the rest of the packet at the input up to its EOP or EEP. For an uncorrectable
word the EEP takes that word's place. At every break, up to three bytes held back for realignment are dropped. An
uncorrectable first word discards the packet and is counted by the buffer's own ECC counter. An input VC that owns
an output VC but has sent nothing when its input fails simply frees it, unless it has deleted the header; then it
sends only the EEP word. After a link failure or reset of the input port, every VC of that input starts again at a
header. While an output port is down, every packet routed to it is discarded to its end, and its VCs all start at a
header when it comes back.

Where the discard of a broken packet ends, from revision 1.2:

=================================================  ==================================================================
The packet breaks by                               Its discard ends
=================================================  ==================================================================
failure or reset of its input link or port         at once: the receive buffer is emptied and every VC of the input
                                                   starts at a header, so the packet's other words are gone with it
failure, reset or inactive link of its output      at the packet's own EOP or EEP, read at the input
an uncorrectable first word                        at that word when its end flag is set (a one-word packet: only
                                                   that packet is lost), else at the packet's own end
an uncorrectable middle word                       at the packet's own EOP or EEP
an uncorrectable word that holds the packet's end  at that word; the EEP takes its place and the next packet on the
                                                   VC is routed as usual
an invalid address or route table entry            at the packet's own end
an empty packet (first byte EOP, EEP or FILL)      at the packet's own end
=================================================  ==================================================================

"Its own end" is the first word after the break whose EOP or EEP is read, from the word itself when it decodes or
from its end flag copies when it is uncorrectable. In revisions 1.0 and 1.1 the receive buffer kept no copy of the
end flag, so an uncorrectable word never ended a discard, and a packet whose end was in an uncorrectable word took
the next packet on its VC with it (Design review, F2).

An uncorrectable word read from a retry buffer is replaced by an EEP, and the transmitter skips the rest of that
packet in the retry buffer up to its own EOP or EEP. The packets before and after it are not touched. If the word
is read during a replay, the frame has been seen once already, so the link is restarted instead.

Routing table
-------------

The routing table is one 256 x 16 SRAM with a SEC-DED (16,11) code. Each entry holds:

==========  ======================================
Bits        Meaning
==========  ======================================
[1:0]       output port
[2]         delete the address byte
[3]         entry valid
[10:4]      reserved, written as 0
==========  ======================================

You write and read entries over SPI. The SRAM content is undefined at power-up, so you must write every entry that
will be used. Lookups from the four router inputs, SPI accesses and the scrubber share the SRAM port in this
order: SPI, lookups round-robin, scrubber.

The scrubber walks the table in idle cycles, one entry every 1,024 cycles on average, so the whole table is read
every 2.2 ms. It writes back the corrected word only when it finds a single-bit error, so that upsets cannot
accumulate to an uncorrectable word, and an armed error is never injected into a write-back. An SPI
write to the entry being scrubbed wins, and the scrubber's write-back is then skipped.

SEC-DED
-------

Every SRAM word is protected by a Hsiao code: (43,36) for the buffers, (16,11) for the routing table. Single-bit
errors are corrected and counted, double-bit errors are flagged as uncorrectable and counted. The decoder takes
the cycle after the read data is registered at the SRAM pins.

The ``INJECT`` register arms an error for the next write of each chosen SRAM: the check bits of that write are
XORed with a pattern. One bit set gives a correctable error, two bits an uncorrectable one. The arm bit clears when
the write has been made.

Protocol models
~~~~~~~~~~~~~~~

The rules above were checked in two Murphi models before the frame layer was written, as Protocol models
describes. The models showed that a NACK for every frame error gives the NACK storm of finding R4 in Design review, that an SDF
inside a frame must not draw a NACK, and that the replay pipeline needs either a stall or one read at a time. The
rules above include all three. The fourth finding, a frame released by an ACK during its own replay, is handled by
the far end's duplicate rule rather than by keeping the region, which the model's fix would do.

Triplication and error reporting
--------------------------------

The link state machines of the lane interfaces and frame layers and the configuration registers are triplicated.
Each copy loads the voted value of all three in every cycle, so an upset in one copy lasts one cycle. Every voter
of these state machines and registers reports a disagreement to a sticky status bit and a counter. The votes of
the end flag copies in the buffers report nothing. Synthesis keeps the three copies, and the final
netlist is checked for them.

The statistics counters (``ECC_COUNT_i``, ``SCRUB_COUNT``, ``DISCARDS``, ``EEP_COUNT``, ``PORT_STATS_K`` and
``CTRL_ERRORS_K``) saturate at their largest value. You poll one by reading it and then writing back the value
that you read. The write takes that value off the count, stopping at 0, and an event counted in the same cycle is
added after the subtraction, so every event counted after the read stays in the field. Writing all ones empties a
field. The disagreement count in ``TMR_STATUS`` is cleared by its bit 31, and that clear wins over an increment.

The ``UPSET`` register flips one bit of one copy of a triplicated configuration register, so that you can test the
voters. The reset majorities in the clock and reset unit report no disagreement, because a copy whose reset
synchronizer is upset reloads the voted value in the next cycle.

SPI
---

The SPI slave works in mode 0 (clock idle low, data sampled on the rising edge of ``spi_sclk``, changed on the
falling edge) with ``spi_sclk`` up to 10 MHz. All three inputs are sampled by ``core_clk`` through two-register
synchronizers. ``spi_cs_n`` must stay high for at least 200 ns between transactions.

A transaction is 40 bits, most significant first: a command byte and 32 data bits.

=========  =================================================
Bits       Meaning
=========  =================================================
[39]       1 = write, 0 = read
[38:32]    register address
[31:0]     write data, or read data on ``spi_miso``
=========  =================================================

For a read, the register is sampled after the eighth rising edge, and ``spi_miso`` shows bit 31 after the eighth
falling edge. A write takes effect after the 40th rising edge. A transaction with fewer than 40 bits is ignored.
``spi_miso`` is low while ``spi_cs_n`` is high. Bits after the 40th are ignored, and read side effects take place
only when the 40th bit arrives.

Packet injection and extraction
-------------------------------

Port 0 is reached through two FIFOs. To send a packet, you write its words one by one: ``INJ_CTRL`` gives the K
flags and VC, and each write of ``INJ_DATA`` pushes one word into the 16-word injection FIFO. Words leave in the
order written. Packets that arrive for port 0 wait in the 16-word extraction FIFO with their VC. ``EXT_STATUS``
shows the word at its head, and reading ``EXT_DATA`` returns that word's data and removes it. A word written for a
VC at or above ``VC_COUNT`` is lost and flagged like a word for a full FIFO.

Clock gating
------------

At the peak workload a port moves one 32-bit word each way about every 9.4 core cycles, so most word, pipeline and
storage registers hold their value on most ``core_clk`` edges. From revision 2.0 these banks take their clock
through a clock gate. A gate is the kit's latch-based gate with a test enable, behind the ``clock_gate`` wrapper,
and serves one bank of one unit. The clock tree runs to the gates, and each gate drives a tree of its own below
it.

Only data is gated: words, pipeline stages, FIFO and spill storage, and the SRAM write registers. Control state
stays on the free clock, because a lost load there lasts until a reset. These banks are never gated:

- the copies of the triplicated state machines and configuration registers, so that each copy keeps loading the
  voted value of all three on every edge and an upset in one copy still lasts one cycle;
- the reset synchronizers and majorities, and every synchronizer of a clock crossing;
- buffer pointers, region and link credit counts, the frame transmitter's table, sequence numbers and timers;
- the statistics counters, which are not triplicated, so that a host's subtracting write is never lost;
- banks of fewer than 8 bits, and every ``lane_clk`` register but the crossing FIFO entries.

The final netlist is checked for the first two kinds.

Every gated bank follows three rules:

- The bank keeps its own load condition in its logic. The gate's enable is that condition, or a wider one made
  only of registers that the load condition itself reads, so the gate takes away only edges on which the bank
  would hold its value.
- Every condition that loads the bank opens its gate, including a synchronous clear at a link loss, a
  configuration write and the first cycle after a reset.
- The test enable of every gate is ``scan_enable``, so every gated flip-flop shifts in scan shift. In capture the
  gates follow their enables.

The enable is timed at the gate's clock pin, which the clock reaches earlier than the bank's flip-flops by the
delay of the tree below the gate, about 0.5 ns at the slow corner. An enable must therefore arrive about 1 ns before
the end of the cycle, and sign-off times it as a clock gating check in every mode and corner.

The chip reset and the soft resets reach every register through the asynchronous clears of the reset
synchronizers' outputs, so a reset needs no clock edge and works with every gate closed. A gate's latch starts at
an unknown value. It takes its enable in the first low phase of ``core_clk``, while the reset still holds the bank
cleared.

An upset in a gate's latch while ``core_clk`` is low is overwritten by the enable before the next edge. In the high
phase, a latch that flips to 1 adds a rising edge within the cycle, and the bank loads what its inputs show at
that moment: the held value once the load condition has settled, or an unsettled word before that. A latch that
flips to 0 cuts the pulse short, and a pulse too short for the flip-flops can leave some bits loaded and others
not. A glitch on the enable just before the latch closes removes an edge, and the bank keeps its old word. In
every case the bank ends up with one wrong or stale word, the same outcome as an upset in one of the bank's own
flip-flops, and the table gives what that word does. The gate adds one latch to a bank of 8 to 36 flip-flops, so
it raises that bank's upset rate by 3 to 13%. A stuck-at-1 fault on a gate's enable or latch cannot be seen at the
pins, because the bank still reloads its own value, and scan tests do not cover it.

=====================  ====================================  ========================================  ================================================
Unit                   Bank                                  Gate enable                               One wrong or stale word
=====================  ====================================  ========================================  ================================================
``retry_buffer``       each write FIFO entry (37 bits)       a push into that entry                    a stale word is sent under a good CRC
                       SRAM write data                       a pop from the write FIFO                 the slot keeps an older word, sent on a replay
                       read word, output data                the SRAM read or word valid               the previous word is passed on again
``rx_buffer``          SRAM write data                       a write request                           the slot keeps an older word with a valid code
                       read word, output data                the SRAM read or word valid               the router gets the previous word again
``router_input``       each spill entry (38 bits)            the registered input valid                a stale word in the packet, not caught
                       held word of each VC                  a live operation of that VC               a stale header or cut word: a misroute
                       pipeline stages 1 to 5                the stage before is valid                 one operation takes its predecessor's fields
                       input word                            the input's registered valid              the previous word is forwarded again
``router_output``      output word                           an operation for this output              the previous word goes out again
``injection_queue``    each entry (37 bits), output data     a push into that entry, a read            a stale injected word
``extraction_queue``   each entry (37 bits)                  a push into that entry                    the host reads a stale word
``config_port``        read data                             a read request                            the host reads the previous value
``spi_slave``          receive and transmit shift registers  a ``spi_sclk`` edge while selected        one bit lost or repeated in that transaction
``frame_transmitter``  word to the lane                      a word written, a link loss               a wrong word: the far end's CRC catches it
                       held retry word                       retry read data due, a link loss          a wrong word under a good CRC, not caught
                       frame CRC                             an SDF or data word written, a link loss  the EDF carries a wrong CRC: NACK and replay
``frame_receiver``     decoded word                          a received word valid                     the CRC check fails: NACK and replay
                       receive buffer word                   a data word decoded, a link loss          an older word is stored, not caught
                       frame VC, sequence, CRC, length       an SDF or data word, a link loss          the EDF's checks fail: NACK and replay
``lane_if``            core-side receive word                the receive FIFO is not empty             the previous word again: a CRC error
=====================  ====================================  ========================================  ================================================

Scan
----

Every register is a scan flop, stitched into 24 chains. Chain b of port side K enters on ``pK_rx_data[b]`` and
leaves on ``pK_tx_data[b]`` while ``test_mode`` is high. The chains are balanced within 10%. A lockup latch sits
where a chain passes between the ``lane_clk`` and ``core_clk`` trees, and no chain ends on the first stage of a
synchronizer. Clock gates are the kit's gate with a test enable, driven by ``scan_enable`` (see Clock gating), and no chain runs through a gate. Synthesis reduces the RTL's scan
output multiplexer to a gate that holds the transmit data low in test mode, so the stitching puts a multiplexer
in front of each of the 24 transmit data pads, selected by ``test_mode``. With 11,322 flip-flops (11,313 up to release 1.1)
the chains hold 471 to 474 flip-flops each, and each passes once from the ``lane_clk`` tree to the ``core_clk`` tree
through a lockup latch. Release 1.2 added its 9 flip-flops one at a time into a chain beside a flip-flop of the same
register. From release 2.0 the chains are stitched anew, and the clock gates, which hold no state, are in no chain.

Floorplan
---------

The die is square with 22 pads on the west, south and east sides and 17 on the north side. Port 1 sits on the west
side, port 2 on the south and port 3 on the east. The north side carries the clocks, SPI, reset and test pads.
Each port side has one pad each of ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``, and the north side three ``VDD``,
three ``VSS``, one ``IOVDD`` and one ``IOVSS``.

The pad rows stand 140 um inside the die edge and each corner cell is 180 um, so 22 pads of 80 um need a die of at
least 2,400 um, and with the 1 um fillers that keep supply pads apart, 2,422 um. The outline was fixed at RTL freeze
at 53% core utilization. Summed from the kit's cell sizes over the synthesized netlist at freeze, the standard cells take 1.116 mm2 once every flip-flop is a scan
flip-flop, and the seven SRAMs take 0.691 mm2, so a 53% core is 1,846.4 um square. The core stands 360 um inside
the die edge (140 um pad row inset, 180 um pad, 40 um to the core), which gives a die of 2,567 um, larger than
the 2,422 um of the pad ring. The core edges are put on the site and row grid, at 1,846.56 x 1,840.86 um from
(360.00, 362.88) um. These figures stand in the layout settings. The die is not recomputed from later netlists and
never grows. Repair and the clock trees raise the placed utilization to about 56%.

Each port's two SRAMs face a region of that port's logic with their pins toward it. The router and crossbar sit in the centre, the configuration port and clock entry
in the north. A square of one fifth of the core edge in the northeast corner is kept free of cells and signal
wires for the total-dose monitor.

The power grid is on TopMetal1 and TopMetal2, fed from the six ``VDD`` and six ``VSS`` core pads. Metal5 straps
cross each SRAM's supply pins. Signals use Metal1 to Metal5.

Revisions
---------

================  ===============================================================================================
Revision          Change
================  ===============================================================================================
1.0               first release
1.1               A write to a statistics counter subtracts the written value instead of clearing the field.
                  In 1.0 every event counted between the host's read and the end of its clearing write was lost,
                  about 470 core cycles at 10 MHz ``spi_sclk`` on every poll, and an increment that met the clear
                  was dropped. These counts are the upset and link error telemetry, so the loss biased the upset
                  rate low when events came fast. Writing all ones still empties a field, so software written for
                  1.0 keeps working. No register was added. Release 1.1 is a functional ECO on the routed
                  layout of 1.0. Broken packets now states where the discard after an uncorrectable
                  receive-buffer word ends; the design of both releases behaves so.
1.2               Each receive-buffer word keeps three copies of its end flag beside the code, and an uncorrectable
                  word whose copies vote for an end ends the discard there. In 1.0 and 1.1 a one-word packet
                  whose only word took a double upset in the buffer was discarded together with the next packet
                  on its VC, and no counter showed the second loss; that is the event the code exists for.
                  Broken packets gives, for each way a packet breaks, where its discard ends. Outcomes at the
                  pins change only after an uncorrectable receive-buffer word. No pin or software-visible
                  register was added. The nine flag copies after the read (three a port) are new flip-flops,
                  added to the scan chains. Release 1.2 is a functional ECO on the routed layout of 1.1. The
                  ``transmit_fifo_room`` assertion of the frame layer now waits for a reset to reach it, since
                  a simulation that starts with a soft reset already asserted gives the frame layer no reset
                  edge before its first clock; the logic is unchanged.
2.0               The release 1.2 function with clock gating (see Clock gating), as a new layout on the same
                  outline and pad ring. Data banks of the buffers, the router, the packet queues, the SPI slave,
                  the frame layer and the lane interfaces' receive words take their clock through 167 new gates;
                  control state, triplicated copies and synchronizers stay on the free clock. A gated bank keeps
                  its own load condition, so outcomes at the pins are those of release 1.2. Some word and pipeline
                  registers that loaded unused values on every edge now load only when their value is used. No
                  pin or software-visible register was added, and the flip-flop count is unchanged.
2.1               The frame receiver counts a damaged IDLE, INIT1 or INIT2 word with a good check as a control
                  error, as Lane initialization asks. Its CRC and length run over every word of a frame up to
                  M whether or not the word is written, so a duplicate that does not fit its full region is
                  acknowledged again, and a region overflow only keeps a frame with sequence E from being
                  committed. The frame layer's transmit FIFO check leaves out the cycles in which a lane soft
                  reset holds the FIFO's write side; that logic is unchanged. One flip-flop a port was added
                  (the region overflow flag). Release 2.1 is a new layout on the same outline and pad ring.
================  ===============================================================================================

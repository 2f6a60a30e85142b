Sibillini-RTR interface
=======================

This is what you see at the pins and registers of Sibillini-RTR. The behaviour behind it is described in
Sibillini-RTR specification.

Chip ports
----------

==========================  =====  ==============  =====================================================================
Port                        Dir    Pad             Function
==========================  =====  ==============  =====================================================================
``core_clk``                in     input           core clock, 118 MHz (scan shift: 20 MHz)
``lane_clk``                in     input           SerDes clock, 50 MHz, asynchronous to ``core_clk``
``rst_n``                   in     input           chip reset, active low, asynchronous
``spi_sclk``                in     input           SPI clock, mode 0, up to 10 MHz
``spi_cs_n``                in     input           SPI chip select, active low
``spi_mosi``                in     input           SPI data in
``spi_miso``                out    output 16 mA    SPI data out, low while ``spi_cs_n`` is high
``test_mode``               in     input           scan test mode; 0 in normal operation
``scan_enable``             in     input           scan shift enable; 0 in normal operation
``pK_rx_data[7:0]``         in     input           symbol from the SerDes of port K (K = 1, 2, 3); scan input b in test mode
``pK_rx_k``                 in     input           K flag of that symbol
``pK_tx_data[7:0]``         out    output 16 mA    symbol to the SerDes of port K; scan output b in test mode
``pK_tx_k``                 out    output 16 mA    K flag of that symbol
==========================  =====  ==============  =====================================================================

The lane pins are timed against the ``lane_clk`` edge as the board drives it. Inputs are valid from 11 ns to 22 ns
after a rising edge (11 ns maximum input delay, 2 ns hold), and outputs are valid 12 ns after the rising edge into
10 pF. Reset and SPI
are asynchronous and synchronized inside.

Registers
---------

Registers are 32 bits wide at 7-bit word addresses. Bits not listed, and write-only registers, read as 0. Bits not
listed ignore writes. Registers marked
TMR are triplicated with voting. A write to a counter field marked R/WS takes the written value off the count,
stopping at 0, and an increment in the same cycle is added after that. Saturation holds the field at its largest
value until a write brings it down. A field marked R/W1C is cleared by a write with any 1 in it. Read
side effects (the ``EXT_DATA`` removal and the ``INJ_STATUS`` [8] clear) take place only when the read reaches its
40th bit.

=======  =================  ======  =====  =========================================================================
Address  Name               Access  TMR    Fields
=======  =================  ======  =====  =========================================================================
0x00     ``ID``             R       no     [31:8] 0x5B1B01, [7:0] ``VC_COUNT``
0x01     ``SOFT_RESET``     W1S     no     [2:0] lane reset of ports 1 to 3, [6:4] core reset of ports 1 to 3; each
                                           written 1 starts a 256-cycle pulse; reads show pulses in progress
0x02     ``LINK_STATUS``    R       no     [2:0] link active, ports 1 to 3 (core view)
0x03     ``INJECT``         RW      yes    [6:0] arm an error for the next write of SRAM 0 to 6, cleared after
                                           that write; [14:8] XOR pattern for the check bits (routing table: [12:8])
0x04     ``TMR_STATUS``     R/W1C   no     sticky disagreement bits, each cleared by writing 1 to it: [2:0] lane
                                           interfaces 1 to 3, [5:3] frame layers 1 to 3, [6] ``PORT_ENABLE``,
                                           [7] ``INJECT``, [8] ``SCRUB_CTRL``; [31:24] count of disagreeing groups
                                           (saturating); writing 1 to bit 31 clears the count
0x05     ``UPSET``          W       no     [4:0] bit, [9:8] copy, [13:12] register (0 ``PORT_ENABLE``,
                                           1 ``INJECT``, 2 ``SCRUB_CTRL``): flips that bit of that copy once;
                                           register 3, copy 3 or a bit that the register does not have
                                           (``INJECT`` [7], for example) flips nothing
0x06     ``PORT_ENABLE``    RW      yes    [2:0] link enable, ports 1 to 3; reset value 0x7
0x07     ``SCRUB_CTRL``     RW      yes    [0] scrubber enable, reset value 1
0x08+i   ``ECC_COUNT_i``    R/WS    no     SRAM i (0 to 2 receive buffers of ports 1 to 3, 3 to 5 retry buffers,
                                           6 routing table): [7:0] corrected words, [15:8] uncorrectable words,
                                           both saturating, counted at every read of a word (router lookups,
                                           scrubber reads, the read that an ``RT_ADDR`` write starts and each
                                           read of a retry-buffer word, replays included); a write subtracts
                                           [7:0] and [15:8] from them
0x10     ``RT_ADDR``        RW      no     [7:0] routing table address; a write also starts a read of that entry
                                           and clears ``RT_RDATA`` [31] until the result returns
0x11     ``RT_WDATA``       W       no     [10:0] writes this entry at ``RT_ADDR``
0x12     ``RT_RDATA``       R       no     [10:0] entry read, [16] corrected, [17] uncorrectable, [31] read done
0x13     ``SCRUB_COUNT``    R/WS    no     [15:0] words corrected and written back by the scrubber
0x14     ``DISCARDS``       R/WS    no     [7:0] invalid address, [15:8] table entry invalid or uncorrectable,
                                           [23:16] packets routed while their output's link is down (not a
                                           packet cut short by its output's failure), [31:24] empty packets; all
                                           saturating
0x15     ``EEP_COUNT``      R/WS    no     [7:0] broken packets ended with an EEP by the router, [15:8] EEPs put in
                                           by transmitters for uncorrectable retry words
0x18+K   ``PORT_STATS_K``   R/WS    no     port K (1 to 3): [7:0] frame errors, [15:8] NACKs sent, [23:16] replays
                                           that resend at least one frame (not a NACK that names the next new
                                           sequence number), [31:24] link losses, each time the link goes down
                                           while the port's core side is out of reset (far-end INIT1 or invalid
                                           words, a link restart, a lane soft reset, a port disable); all
                                           saturating
0x1C+K   ``CTRL_ERRORS_K``  R/WS    no     port K: [7:0] control errors, [15:8] ignored ACK/NACK
0x20     ``INJ_CTRL``       RW      no     [3:0] K flags of the next injected word (bit i for byte i), [10:8] VC
0x21     ``INJ_DATA``       W       no     pushes {``INJ_CTRL`` K flags, data} on VC ``INJ_CTRL`` [10:8]
0x22     ``INJ_STATUS``     R       no     [4:0] free entries of the injection FIFO, [8] a word was lost
                                           (sticky, cleared by a read)
0x24     ``EXT_STATUS``     R       no     [4:0] words waiting, [11:8] K flags of the head word (bit 8 + i for
                                           byte i), [14:12] its VC
0x25     ``EXT_DATA``       R       no     data of the head word; a complete 40-bit read removes it; 0 when empty
=======  =================  ======  =====  =========================================================================

Where requests meet
-------------------

==========================================================  ===========================================================
Case                                                        Outcome
==========================================================  ===========================================================
SPI write of ``RT_WDATA`` and a router lookup in the same   the SPI access goes first; the lookup takes the next free
cycle                                                       cycle and sees the new entry
SPI write and the scrubber on the same entry                the SPI write wins and the scrubber's write-back is
                                                            skipped
a packet for port 0 and an SPI read of ``EXT_DATA`` in one  both happen; the read returns the old head, and the new
cycle                                                       word is queued behind it
an injected word and a full injection FIFO                  the word is lost and ``INJ_STATUS`` [8] is set
two inputs with a header for one output VC                  the output's round-robin pointer decides; the other
                                                            input waits until the EOP or EEP
two inputs with words for one output on different VCs       the output grants one input a cycle, round-robin
a replay read and a crossbar write at one retry buffer      the replay read wins; the write waits in the FIFO
a frame word and a router read at one receive buffer        the frame word write wins; the read goes in the next cycle
a soft reset of a port while traffic flows                  the link goes down; open packets through that port are
                                                            broken as in Sibillini-RTR specification, Broken packets
an increment of an R/WS field and a write of it in one      the written value is taken off first, stopping at 0,
cycle                                                       then the increment is added (a field at 5, written 5
                                                            while one event is counted, holds 1)
an increment of the ``TMR_STATUS`` count and a write of 1    the clear wins, and that increment is lost
to bit 31 in one cycle
an SPI write of ``INJECT`` and a write that uses an armed    the pattern takes the written value, and the arm bit of
error in the same cycle                                     that SRAM is cleared; arm it again to inject once more
a write of a ``SOFT_RESET`` bit during its pulse             the pulse restarts for another 256 cycles
an uncorrectable receive-buffer word that holds its         the EEP takes the word's place and ends the packet; the
packet's end, and the next packet on that VC                next packet is routed as usual (release 1.2; releases 1.0
                                                            and 1.1 discard it too)
an error injection armed for an SRAM that is not written    the arm bit stays set until the next write
==========================================================  ===========================================================

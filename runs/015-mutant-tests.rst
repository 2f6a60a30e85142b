Tests for the surviving mutants
===============================

The mutant check of run full2 caught 24 of 30 mutants, against a bar of 26. Each survivor got a better test in
the bench. The RTL and the draw stayed as they were. A sign-off run of the bench and mutants (4 threads) gave
28 of 30 overall (93.3%) and 17 of 20 in control logic (85%).

======  ========================================================================  ===========================================  ======
Mutant  Change                                                                    New check (run)                              Caught
======  ========================================================================  ===========================================  ======
9       arm kept when an SPI write of INJECT meets the buffer write that used it  ``check_inject_against_spi`` (``ecc``)       yes
10      receive FIFO entry 1 written with entry 0                                 ``check_full_crossing`` (``ordering``)       yes
11      buffer writes go on after a frame fault                                   ``check_fault_stops_writes`` (``ordering``)  yes
12      injection spent flag ignored                                              ``check_full_crossing`` (``ordering``)       yes
2       queued count not reset                                                    none                                         no
29      one copy of a lane reset synchronizer stuck inactive                      none                                         no
======  ========================================================================  ===========================================  ======

The receive crossing FIFO never fills in normal operation, so the bench holds the core clock while an eight-word
frame fills it, at each of the eight start entries; on release the words must leave in order with no frame error,
and an armed error must mark exactly one word. The INJECT test places the 40th SCLK edge of the SPI write on a
counted core cycle after the held clock restarts, found by a sweep. The frame-fault test has the far end send one
frame past its credit into a full region.

Two mutants survive. The queued count (2) is also cleared on every clock while the link is down, and the link is
down through and after every reset, so the missing reset shows only before the first clock edge. The stuck copy of
a lane reset synchronizer (29) reloads the voted value of the other two on the next lane edge; only the voter's
mismatch flag differs, and its reporting path is itself held in reset then. The mutant check simulates a flat
netlist with renamed internals, so assertions bound to internal state do not reach it.

The control logic has a draw of its own, of 20 mutants. Two more of them were caught with new checks: frame starts
taking turns between two loaded VCs (``check_vc_turns``, ``slow_vc``) and SPI table writes that must not cancel a
scrubber write-back (``check_scrub_against_spi``, ``routing``). Three control mutants survive. Mutant 93 takes the
reset off the read pointer of the receive crossing FIFO (rtl/crossing_fifo.sv), as the closing sign-off names it.
Its Gray copy keeps the reset and is reloaded from the binary pointer every cycle, so after a soft reset the FIFO
reads as not empty and pops entries at their reset value until the binary pointer wraps round to the write pointer,
within 16 cycles of release. The frame receiver takes no word while the link is down, so those pops never reach the
pins. A probe of the release 1.1 bench showed 6 such pops after a core soft reset and the first real word 66 cycles
after release, with the pointers equal (run 027). The ``reset_round_trip`` test of the release 1.1 bench, which
compares port 1's round trip after lane and core soft resets with the one after power-up, fails on a FIFO that reads
its entries a few words late, but this mutant leaves no such delay, and it survives. An earlier version of this
record called it a scrub pointer change, which was wrong. The port 0 change (100) sits on an input that is never
down, in operations that never read, and no path to it was found. The spilled last word change (107) survived the
release 1.0 bench. The release 1.1 bench catches it with a short packet spilled behind a long one on one input
(``refill_failure``, run 021), and no output failure is needed for that.

Simulated bench time rose from 12.01 ms to 13.31 ms. Gate-level simulation passed all 12 bench runs on both
netlists (24 items).

Register names for the rtl check
================================

Sign-off's rtl check compares the final netlist with the RTL register by register. Until this run it rested on a
blanket ``[[retimed]]`` entry over the router, the configuration port, the frame layers and both buffers. Without
that entry, on the landing layout (``rtl-noretime``, 1,089 s), it failed:

.. code-block:: text

   FAIL  registers: 450 of 11286 registers' next states differ from the RTL
   note: 12 registers of the RTL have no partner: ...u_transmitter.unacked[2], ...unacked[0], ...
   note: 12 registers of the final netlist have no partner: ...u_transmitter.unacked[0][0], ...

Diagnosis
---------

The RTL reader of sign-off keeps each unpacked array as one flat vector with element 0 at the top. Synthesis
named the bits by element. For an array of one-bit rows this gave the same name to different elements: the
netlist's ``table_vc[0]`` is element 0, the RTL's ``table_vc[0]`` is element 3 of four. ``table_vc`` of the frame
transmitter and ``storage_vc`` of the injection and extraction queues were paired with the wrong registers. Arrays
of wider rows (``unacked``) got names of two indices and no partner. Every other failing register read one of
these: the frame registers read ``unacked``, the router's credit and state registers read ``pop_vc`` and the
queues' ``storage_vc`` through ``release_vc`` and ``available``. No register was trimmed, and no construct was
read differently by the two readers.

Fix
---

Synthesis now names unpacked array bits over the whole array, element 0 highest, as the RTL reader does, and the
equivalence reference is written with the same names. The ``[[retimed]]`` entry is gone, with none in its place.

==============================  ===================  ===================
Figure                          before               after
==============================  ===================  ===================
rtl check                       FAIL, 5 of 6 items   PASS, 7 of 7 items
registers proved                10,836 of 11,286     11,311 of 11,313
registers without a partner     12 and 12            0
undecided points                293                  2 (``frame_crc[0]``)
logic cells                     50,616               50,639
sign-off equiv                  PASS                 PASS
equivalence of the placed net   EQUIVALENT           EQUIVALENT (17 s)
==============================  ===================  ===================

The two undecided points, bit 0 of the CRC register of the port 2 and port 3 frame receivers, rest on 64 random
runs of 20,000 cycles with no difference, as the check allows. The "after" column comes from runs
``regmatch-1`` and ``regmatch-2`` on a placed build of the new netlist; the whole sign-off of the final layout
repeats it.

This record lists only the ``frame_crc[0]`` pair. On the final layouts, sign-off's rtl check notes that it is not a
full proof on either release. In release 1.0, 4 of 35,563 compare points rest on random runs of 20,000 cycles: the
``frame_crc[0]`` pair, bit 7 of ``region_credit`` of router output 1, and one more. In release 1.1, 2 points do.

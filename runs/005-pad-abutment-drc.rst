Pad abutment and the I/O filler
===============================

This run decided the gap between pads that sets the smallest die of the pad ring. Two test layouts were drawn
from the kit's pad cells: rows in which each supply pad (VDD, VSS, IOVDD, IOVSS) stands between an input pad
and a 16 mA output pad, and a row of supply pads side by side. In the first layout the pads abut; in the second
a 1 um I/O filler (``sg13g2_Filler200``) stands between every two pads. Both were checked with the kit's
KLayout rule deck, without the density and extra rules.

==================  ===============  =========================================
Layout              DRC markers      Rules broken
==================  ===============  =========================================
pads abutting       123              Cnt.b, where an IOVDD pad meets another pad
1 um filler         0                none
==================  ===============  =========================================

The markers lie only on the edges where ``sg13g2_IOPadIOVdd`` touches an input pad, an IOVSS pad or a VSS
pad. The pad ring script therefore leaves at least 1 um between any two pads and fills it, and the die sizing
counts 22 slots of 81 um a side, so the pad ring alone needs 2,422 um. At the dies of runs 003 and 004 the gaps
are wider (12.5 um and 7.5 um on the port sides).

Not run: the density rules and the extra rules of the deck, and the full chip.

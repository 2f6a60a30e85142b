Supply straps and fill against the kit's DRC
============================================

This run cleared the DRC markers that the power grid script and the fill script left on the filled GDS of
run 008. The flow was run again from the netlist to the filled GDS (5 min 27 s on 8 threads), and the
rules that had broken were checked on its GDS with the kit's KLayout decks in batch mode on flat data: the
filler and slit rules of the extra deck, the Metal:filler and TopMetal1 tables of the main deck, and the
density deck.

Supply straps
-------------

Each strap from a VSS pad to the ring takes the widest gap between other nets' wires, and so it ignored
the ring and the stripes of VSS itself. On the north and south side a strap ended 0.25 um to 0.3 um from a
TopMetal1 stripe or from the west and east ring, a notch below the 1.64 um of TM1.b. On the west and east
side the TopMetal2 strap of 30 um overlapped the pad's own 20 um connection to the ring, so the joined metal
was 31 um wide and needed a slit (Slt.c.TM2).

The script now fits each strap to the net's own wires on its layer. A wire closer than the spacing is
joined, or where that would leave the gap to other nets, the strap steps back to the spacing. A wire that
runs with the strap over most of its depth keeps the joined metal at 28 um. The router's last check:

.. code-block:: text

   before   Violations left: 11 Metal Spacing on TopMetal1.
   after    [INFO DRT-0199]   Number of violations = 0.

Metal fill
----------

The tiles of 200 um are filled apart, and none saw the fill of its neighbour. Squares and pieces of two
tiles met at the tile lines 0.2 um apart or merged past 5 um. The fill now keeps half its spacing inside
each tile edge. The bars of 0.4 um on Metal1, Metal4 and Metal5 and the cut pieces on Metal2 and Metal3
were narrower than the filler width of 1 um. The bars are gone, and each cut piece now gives its largest
rectangle of at least 1 um by 1 um, and the few rectangles that two parts of one cell leave closer than
0.45 um are dropped.

=================  ==================  ==========  ==========
Rule               Deck                Before      After
=================  ==================  ==========  ==========
TM1.b              main                11          0
M4Fil.a2           main                4           0
M5Fil.a2           main                6           0
M1Fil.a1           extra               41,883      0
M1Fil.b            extra               315         0
M2Fil.a1           extra               294,502     0
M2Fil.b            extra               1,484       0
M3Fil.a1           extra               110,522     0
M3Fil.b            extra               514         0
M4Fil.a1           extra               68,914      0
M4Fil.b            extra               137         0
M5Fil.a1           extra               54,341      0
M5Fil.b            extra               380         0
Slt.c.TM2          extra               2           0
=================  ==================  ==========  ==========

The before column is the filled GDS of run 008 with the cut pieces. The Metal:filler rules M1Fil.c to
M5Fil.c and M1Fil.a2 to M3Fil.a2, and M1Fil.d to M5Fil.d, gave no marker before or after.

Density after the change, from the fill script:

==========  ==========  ===========  ==============
Layer       Run 008 %   This run %   Kit's limit %
==========  ==========  ===========  ==============
Metal1      47.7        47.0         35 to 60
Metal2      50.7        45.2         35 to 60
Metal3      57.7        53.8         35 to 60
Metal4      53.3        52.2         35 to 60
Metal5      55.8        54.8         35 to 60
TopMetal1   44.3        43.5         25 to 70
TopMetal2   40.4        39.4         25 to 70
==========  ==========  ===========  ==============

The kit's density deck (``run_drc.py --density_only``) passed on this GDS, every global rule and every
800 um window rule (M1Fil.h to M5Fil.h among them), in 502 s on 6 threads.

Not run: the kit's whole main and extra decks, LVS and sign-off on this GDS. The rules above were run
alone, so a marker of another rule that these changes could add is not excluded.

Sign-off DRC of the fixed strap and fill scripts
================================================

Sign-off run ``drc5`` (``--only drc``, 6 threads, 1,332 s) read the filled and sealed GDS of the landing layout
of commit ``3116ed8``, the first layout built with the strap and fill scripts of run 009. The kit's main deck and
its density rules ran after fill; the extra rules were left out, as a release of over 10,000 cells does.

.. code-block:: text

   PASS  gds/wires   0 shapes of the database are missing from the GDS
   PASS  gds/cells   0 cells differ between the GDS and the database
   PASS  deck        ran 591 KLayout rules, density
   FAIL  pending/*   nothing fails under the pending row sibillini:drc:*: remove the row
   note: not counted: 998 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)

The 1,573 markers of run full2 are gone: the 1,552 Metal3 fill pieces off the 5 nm grid, the 11 TopMetal1
notches at the VSS pad straps and the 10 fill pieces over 5 um. The only failure is the pending row of the old
markers, which was then removed. The 998 Pad.fR markers lie where the kit's bond pad meets its own I/O cell;
sign-off notes and does not count them.

=================  ==========  ==========
Rule class         full2       drc5
=================  ==========  ==========
metal3 fill grid   1,552       0
TM1.b              11          0
M4Fil.a2           4           0
M5Fil.a2           6           0
total              1,573       0
=================  ==========  ==========

Not run: the extra rules.

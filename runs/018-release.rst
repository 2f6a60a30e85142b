Release run
===========

``signoff run signoff/sibillini.toml --release`` ran on the final design in the clean checkout of the closing run,
at commit ``0f46271``, whose figure record is that of run 017 (8 threads, 35 min 12 s). A release allows nothing
open, and over 10,000 cells it leaves out the kit's extra DRC rules.

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       22 of 22 items passed
   SIGNOFF PASS sibillini: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure lies within 2% of the record of run 017. ``make handoff`` then built all 16 hand-off views from the
same final database in 9 min 23 s, with 83 pads listed and timing models whose worst slacks equal the sign-off's.

Not run: the extra DRC rules, and the protocol models, which run outside the sign-off.

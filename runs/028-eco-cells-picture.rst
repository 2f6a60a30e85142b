Run 028: the picture of the ECO's cells
=======================================

``doc/eco1_cells.png`` showed the release 1.1 layout without a single ECO cell, although ``make eco1-image`` had
redrawn it in run 027. The picture script's log gave the reason:

.. code-block:: text

   [INFO GUI-0001] Command select is not usable in non-GUI mode

The script selected the ``eco1*`` cells before any GUI existed, so the selection was dropped, and ``save_image``
then started a GUI of its own with nothing highlighted. At 5 um a pixel a standard cell is drawn only when it is
highlighted, so the picture held nothing but the pads, the SRAMs and the keep-out.

Fix
---

``flow/eco1_image.tcl`` now counts the cells whose names match the pattern, then selects them into highlight group 1
(yellow) and saves the picture in one headless GUI session. It stops with an error when no cell matches or when
fewer or more cells are highlighted than match. The pattern is ``eco1*`` unless ``ECO_CELLS`` names another, so that
the same script can draw release 1.2's cells (``eco2*``).

.. code-block:: text

   picture: 3099 cells match eco1*
   picture: 3099 cells highlighted

==========================  ==============  ==============
Figure                      before          after
==========================  ==============  ==============
cells that match ``eco1*``  not counted     3,099
cells highlighted           0               3,099
picture size                533 x 533 px    533 x 533 px
==========================  ==============  ==============

The script was seen to fail with exit 1 on the release 1.1 ECO stage's DEF when ``ECO_CELLS`` was ``eco2*`` ("no
cell ... matches eco2*"), and with a copy of itself that highlighted a narrower pattern ("3099 cells match, but 23
are highlighted").

The new picture was drawn by hand with the command of the make rule, read-only on the release 1.1 final DEF of a
rebuild in the project's build folder, and checked by eye before it replaced the committed one. That layout was
not compared with run 027's. The make rule passes no pattern, so release 1.2's picture needs ``ECO_CELLS=eco2*``
in its rule, or the script highlights release 1.1's cells on the 1.2 layout.

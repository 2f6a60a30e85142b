# Write a small layout for the own tests of drc_windows.py: four corner cells, one core supply pad on the
# west side, and one planted fault. The cell names are the kit's, so that the check finds its windows; the
# cells hold only their outline on the kit's prBoundary layer.
#
#   make_case.py FAULT OUTPUT.gds
#
# FAULT is one of
#   topvia2_wide    a TopVia2 cut of 1.0 um beside the pad, in its TopMetal1 and TopMetal2 (kit rule TV2.a)
#   topmetal1_wide  a TopMetal1 plate of 35 by 40 um beside the pad, with no slit (kit rule Slt.c.TM1)
#   gatpoly_flush   an Activ filler square whose GatPoly filler strip ends at its edges (kit rule GFil.j)
#   topmetal2_close two TopMetal2 lines 10 um wide and 100 um long, 3 um apart, in the core (TM2.bR)

import sys

import klayout.db as db

BOUNDARY = (189, 4)
LAYERS = {"Activ filler": (1, 22), "GatPoly filler": (5, 22), "TopMetal1": (126, 0), "TopVia2": (133, 0),
          "TopMetal2": (134, 0)}
FAULTS = {
    "topvia2_wide": [("TopMetal1", (259.0, 489.0, 262.0, 492.0)), ("TopVia2", (260.0, 490.0, 261.0, 491.0)),
                     ("TopMetal2", (259.0, 489.0, 262.0, 492.0))],
    "topmetal1_wide": [("TopMetal1", (240.0, 475.0, 275.0, 515.0))],
    "gatpoly_flush": [("Activ filler", (260.0, 490.0, 263.4, 493.4)), ("GatPoly filler", (260.0, 490.4, 263.4, 493.0))],
    "topmetal2_close": [("TopMetal2", (400.0, 400.0, 500.0, 410.0)), ("TopMetal2", (400.0, 413.0, 500.0, 423.0))],
}


def outline_cell(layout, name, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*BOUNDARY)).insert(db.DBox(0, 0, width, height))
    return cell


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: make_case.py {{{','.join(FAULTS)}}} OUTPUT.gds")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case_chip")
    top.shapes(layout.layer(*BOUNDARY)).insert(db.DBox(0, 0, 1000, 1000))
    corner = outline_cell(layout, "sg13g2_Corner", 180, 180)
    for x, y in ((50, 50), (770, 50), (50, 770), (770, 770)):
        top.insert(db.DCellInstArray(corner.cell_index(), db.DTrans(db.DVector(x, y))))
    pad = outline_cell(layout, "sg13g2_IOPadVdd", 180, 80)
    top.insert(db.DCellInstArray(pad.cell_index(), db.DTrans(db.DVector(50, 460))))
    for layer, box in FAULTS[sys.argv[1]]:
        top.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(*box))
    layout.write(sys.argv[2])


if __name__ == "__main__":
    main()

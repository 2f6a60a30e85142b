# Space beside a wide TopMetal2 line (the kit's recommended rule TM2.bR): where at least one of two
# TopMetal2 lines is wider than 5 um and they run side by side over more than 50 um, they stand at
# least 5 um apart. The markers go to $report, category TM2.bR.
#
# Variables: $input (GDS), $top_cell, $report (lyrdb to write).

source($input, $top_cell)
report("space beside wide TopMetal2 lines", $report)
deep

topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
close = topmetal2.space(5.0.um, projection, projection_limits(50.0.um + 0.001.um, nil))
close.polygons(0.001.um).interacting(wide.sized(0.001.um))
  .output("TM2.bR", "Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")

# Macro placement and keep-out

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# The plan's coordinates are for a core of 1,600 um and scale with this one.
set scale_x [expr {$core_width / 1600.0}]
set scale_y [expr {$core_height / 1600.0}]
set site_width 0.48
set row_height 3.78
set halo 40.0

# Find the one SRAM of a unit by its instance path.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] == "BLOCK"
        && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 20 "Expected one SRAM matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# Place a macro with its lower left corner at x, y in the core, on the site and row grid.
proc place_in_core {inst orientation x y} {
  set x [expr {floor($x / $::site_width + 1e-6) * $::site_width}]
  set y [expr {floor($y / $::row_height + 1e-6) * $::row_height}]
  set name [string map {[ \[ ] \]} [$inst getName]]
  place_macro -macro_name $name -location [list [expr {$::core_x + $x}] [expr {$::core_y + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set_macro_halo -macro_name $name -halo [list $::halo $::halo]
}

# placed width and height
proc footprint {inst orientation} {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  if {$orientation == "R90" || $orientation == "R270"} {
    return [list $height $width]
  }
  return [list $width $height]
}

# retry buffers of ports 1 and 3 against the west and east edges, pins toward their ports
foreach {port orientation} {1 R90 3 R270} {
  set inst [find_macro "g_port\\\[$port\\\]\\.u_retry_buffer\\."]
  lassign [footprint $inst $orientation] width height
  set x [expr {$port == 1 ? 0.0 : $core_width - $width}]
  place_in_core $inst $orientation $x [expr {240.0 * $scale_y}]
}

# receive buffers of ports 1 and 3 above them, pins facing south
foreach port {1 3} {
  set inst [find_macro "g_port\\\[$port\\\]\\.u_rx_buffer\\."]
  lassign [footprint $inst R0] width height
  set x [expr {$port == 1 ? 0.0 : $core_width - $width}]
  place_in_core $inst R0 $x [expr {1100.0 * $scale_y}]
}

# Port 2 keeps its logic between its retry buffer on the south edge, pins facing north,
# and its receive buffer above, pins facing south.
set inst [find_macro {g_port\[2\]\.u_retry_buffer\.}]
lassign [footprint $inst MX] width height
place_in_core $inst MX [expr {($core_width - $width) / 2.0}] 0.0
set inst [find_macro {g_port\[2\]\.u_rx_buffer\.}]
lassign [footprint $inst R0] width height
place_in_core $inst R0 [expr {($core_width - $width) / 2.0}] [expr {450.0 * $scale_y}]

# routing table on the north edge, pins facing south
set inst [find_macro {u_route_table\.}]
lassign [footprint $inst R0] width height
place_in_core $inst R0 [expr {($core_width - $width) / 2.0}] [expr {$core_height - $height}]

# macro outlines
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# Keep cells out of a channel between two facing macros that is wider than both halos but
# under 150 um, so that the wires that run through it find room.
foreach first $macros {
  foreach second $macros {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set gap_x [expr {$bx0 - $ax1}]
    set gap_y [expr {$by0 - $ay1}]
    set overlap_x0 [expr {max($ax0, $bx0)}]
    set overlap_x1 [expr {min($ax1, $bx1)}]
    set overlap_y0 [expr {max($ay0, $by0)}]
    set overlap_y1 [expr {min($ay1, $by1)}]
    if {$gap_y > 2 * $halo && $gap_y < 150.0 && $overlap_x1 > $overlap_x0} {
      create_blockage -region [list $overlap_x0 $ay1 $overlap_x1 $by0] -soft
      utl::info FLW 21 [format "Soft blockage over the channel x %.2f to %.2f, y %.2f to %.2f." $overlap_x0 $overlap_x1 $ay1 $by0]
    }
    if {$gap_x > 2 * $halo && $gap_x < 150.0 && $overlap_y1 > $overlap_y0} {
      create_blockage -region [list $ax1 $overlap_y0 $bx0 $overlap_y1] -soft
      utl::info FLW 21 [format "Soft blockage over the channel x %.2f to %.2f, y %.2f to %.2f." $ax1 $bx0 $overlap_y0 $overlap_y1]
    }
  }
}

# Keep the northeast corner free of cells and signal wires for the total-dose monitor. The
# supply grid on the top metals runs on over it.
# Its west and south edges fall on the site and row grid, so that the rows and rails cut there end on
# the manufacturing grid; it grows by less than a site and a row for that.
set keepout_edge [expr {$core_width / 5.0}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set keepout_x0 [expr {$core_x + floor(($core_width - $keepout_edge) / $site_width) * $site_width}]
set keepout_y0 [expr {$core_y + floor(($core_height - $keepout_edge) / $row_height) * $row_height}]
set keepout_x1 [expr {$core_x + $core_width}]
set keepout_y1 [expr {$core_y + $core_height}]
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [ord::microns_to_dbu $keepout_x0] [ord::microns_to_dbu $keepout_y0] \
    [ord::microns_to_dbu $keepout_x1] [ord::microns_to_dbu $keepout_y1]
}
utl::info FLW 22 [format "Keep-out x %.2f to %.2f, y %.2f to %.2f." $keepout_x0 $keepout_x1 $keepout_y0 $keepout_y1]

# rows cut round the macros and the keep-out
cut_rows -halo_width_x $halo -halo_width_y $halo

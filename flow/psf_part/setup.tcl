# Partition settings, read by each of its stages after the shared ones

# floorplan
set plan(utilization_part) 0.64
set plan(part_width) 1040.64
set plan(part_height) 1806.84
set margin_x [expr {4 * $site_width}]
set margin_y $row_height
set input_band [snap 80.0 $row_height]
set spare_band [expr {10 * $row_height}]
set walk_gap [expr {6 * $row_height}]
set south_band [snap 190.0 $row_height]
set halo_x [expr {12 * $site_width}]
set halo_y $row_height
set rbuf_clearance 20.0

# power grid
# The TopMetal1 straps stay 2.2 um wide, because every via stack from a rail
# up to them blocks Metal2 to Metal5 underneath.
set strap_width 2.2
set strap_spacing 4.0
set strap_pitch 50.4
set strap_offset 10.08

# placement
set place_density 0.68

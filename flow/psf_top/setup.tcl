# Top settings, read by each of its stages after the shared ones

# floorplan
set plan(utilization_top) 0.62
set halo_x [expr {$plan(channel) / 2.0 + $site_width}]
set halo_y $row_height
# The rows keep a row's margin from the south edge and four sites from the
# east and west edges, so that the rails, their via stacks and the cells'
# wells stay inside the die. The core is the whole die, which keeps the
# supply straps where the taps expect them.
set row_margin_y $row_height
set row_margin_x [expr {4 * $site_width}]

# rows of the top's logic
set edge_rows 2
set part_edge_rows 3
set north_rows 2
set north_margin 40.0
set rbuf_west 60.0
set island_length 64.0
# The nets from the logic block into the access band turn the corner at
# u_rbuf's south-east end, where global routing overflowed with the block
# flush against the keep-out. The block starts this far east of it.
set rbuf_mouth 20.0

# power grid
# TopMetal2 pairs of 8 um keep 6 um apart, over the 5 um that the kit wants
# between wide TopMetal2 lines running side by side.
set rail_strap_width 4.0
set rail_strap_spacing 4.0
set strap_width 8.0
set strap_spacing 6.0
set strap_pitch 75.6

# edge buses and taps
set ground_bus_width 28.0
set north_ground_width 2.4
set supply_bus_width 12.0
set mouth_reach [expr {round(60.0 * $dbu)}]
set tap_length 20.0

# placement
set place_density 0.72
# The top's rows are bands along the strip's edges and the north band, so
# the clusters sit near the 150 um limit across the strip: they are placed
# for 140 um, which leaves room for the cells' own offsets in a cluster.
set spare_reach 140.0

# routing
# The top's rows are about a quarter full, so fewer tracks go to pin access
# than in the partition. At the partition's 0.5 on Metal3 the bands above
# and below u_rbuf overflowed. The top's cells have no pins on Metal5, which
# carries the long runs into the bands beside u_rbuf, so it keeps only a
# small margin. With the rows a row above the south edge, the east end of
# u_rbuf's access band, which every net to the memory's pins crosses, went
# over at 0.25 on Metal3, and 0.2 leaves it a few tracks over.
set layer_margins {Metal2 0.4 Metal3 0.2 Metal5 0.05}
set pin_clearance 1000
# The top's rows are three quarters empty, and the die's Activ density stays
# under the kit's 35% with filler cells there, so the top fills most of them
# with decap.
set decap_share 0.4

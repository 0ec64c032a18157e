# Cluster floorplan dimensions

# Tile array (um)
set channel_min 8.0
set channel_max 10.0
set tile_grid_x 0.432
set tile_grid_y 2.16

# Strips and margins (um)
set south_strip 25.0
# East strip: 90 um. At 45 um the sequencer (14,251 cells, most of them its 128 x 48 program store and
# its read selection) lay 45 um wide and about 200 um tall, and after three detailed-routing
# iterations 9,400 of the 10,421 markers lay there, M2 and M3 end-of-line, spacing and shorts
# (run cluster-013). At 90 um it places as a block about 80 x 120 um with room to the north, the
# global route's wire length falls 4 % (903,349 to 866,345 um, probes on the placements of
# cluster-014 and of this width), and the die stays within the aspect limit (430 x 367 um, 1.17).
set east_strip 90.0
set edge_margin 4.32
set macro_halo 1.08
set sram_halo 2.16

# North-east keep-out (um); the halo keeps the grid and the router clear of its edge.
set keepout_size 40.0
set keepout_halo 1.0

# Supply feed points (um): one bump per rail every 50 um, each a 16 um pad over the M9 straps
set bump_pitch 50.0
set bump_pad 16.0

# Legalisation padding (sites on each side of every cell), the tile's figure. With none, 36 % of
# the sequencer's neighbouring cells abutted after the clock stage (run cluster-012, against
# none in the tile), and the first two detailed-routing iterations left 10,212 markers around
# the sequencer, most of them M2/M3 end-of-line and spacing at pin access (run cluster-011).
set legalisation_padding 1

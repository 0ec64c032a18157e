Run cluster-013: the strips legalised with the tile's padding
=============================================================

RTL of commit 25e4211, tile views of the clock-treed tile
(``CLUSTER_TILE_VIEWS=build/cgra_tile/views_cts``), flow of commit 08dd82d.
``make cluster-cts CLUSTER_THREADS=4``, then ``make cluster-route
CLUSTER_ROUTE_THREADS=8 CLUSTER_ROUTE_ITERATIONS=3 CLUSTER_ROUTE_REPAIR=0``,
on a machine shared with the tile's runs tile-018 and tile-019 and CI.

Why
---

Run cluster-011's first two detailed-routing iterations left 11,717
markers, 10,212 of them in the east strip around the sequencer, most M2/M3
end-of-line keep-out, spacing and shorts at pin access. The gap census
(``flow/common/gap_census.tcl``) of run cluster-011's clock stage found 35.7
% of the sequencer's neighbouring cells abutting (gap 0) and 50.5 % at five
sites or more: the global placer spread them with one site of padding, but
the legaliser had none and packed them together. The tile legalises with
one site on each side and routes at 61.8 % utilisation (gaps of two sites
or more only).

Change
------

Commit 08dd82d: ``legalisation_padding`` of one site (``geometry.tcl``) in
every legalisation of the cluster (placement, scan, clock stage and its
repair, routing repair), and none for the fillers.

Placement and clock stage
-------------------------

- Placement (619 s): -18.7 ps, TNS -161.0 ps, 19 endpoints at SS
  (placement parasitics; cluster-011: -25.6 ps, -367.8 ps). Strip
  utilisation 35.5 %. Sequencer's neighbours: none abutting, 28.4 % at two
  sites, 65.2 % at five or more. Picture ``runs/cluster-013-place.png``.
- Clock stage: trees 1,071 s, repair 791 s, reports 196 s. Setup -152.2 ps,
  TNS -1,006.0 ps at SS, 20 endpoints; hold +5.0 ps at FF. Tile clk pins
  630.7 to 641.0 ps (10.3 ps skew) at SS; the top's 12,041 registers 814.6
  to 950.9 ps (136.3 ps spread) at SS and 85.1 ps at FF (cluster-011: 93.9
  and 80.4 ps).
- Worst endpoints at SS: ``u_tile_r3c1/cfg_we`` -152.2 ps; ``u_scol``'s
  output gate enable -125.7 ps and ``read_q`` -78.4 to -100.2 ps;
  ``u_tile_r3c3/scan_in[0]`` -84.8 ps; sequencer fetch -6.97 to -21.9 ps.
  The ``u_scol`` paths start at ``m_axis_tready``: 410 ps of input delay
  from the tree's mean arrival (920.7 ps), about 360 ps through the
  collection logic and two long-wire buffers, into a clock gate whose clock
  pin sits 270 ps earlier in the tree (649.9 ps).

Routing
-------

Global route (8 threads): no overflow; M2 22.1 %, M3 27.7 %, M4 19.8 %,
M5 19.0 %, M7 19.5 %; 1,294,993 um; setup -121.7 ps, hold -102.6 ps
(global-route parasitics, estimate).

Detailed route, capped at three iterations (8 threads). Its log ends
after the first iteration's 40 % (1,284 markers at 20 %, 11,216 at 30 %,
12,609 at 40 %, 12 min 24 s, as in cluster-011): 22 min into the detailed
route, a ``pkill -f`` meant for the tile's extraction matched the stage's
command line, which names ``flow/common/extract.tcl`` among its inputs, and
ended the stage's wrapper. The router ran on with its output going nowhere,
finished the three iterations at 01:30 (2 h 11 min after the stage's
start), wrote ``route/cgra_cluster_detailed.odb``,
``cgra_cluster_first_pass.odb``, the marker report, the extraction and the
antenna report, and stopped at its next message to the closed output,
before the keep-out check and the final write. No stamp was written; the
per-iteration counts and the timing after extraction are lost.

Markers listed in ``route/reports/drc.rpt`` after the three iterations,
against run cluster-011's report after two:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - where
     - cluster-013 (3 iterations)
     - cluster-011 (2 iterations)
   * - all
     - 10,421
     - 11,717
   * - east strip (x > 340 um)
     - 9,400
     - 10,210
   * - of which 80 to 240 um up
     - 8,689
     - 9,091
   * - south strip
     - 890
     - 1,427
   * - array and channels
     - 131
     - 80

By type, cluster-013: M2 end-of-line keep-out 1,890 (2,388), M3 spacing
1,736 (1,966), M3 end-of-line keep-out 1,287 (1,318), M3 shorts 1,083
(1,090), M4 end-of-line keep-out 664, M2 shorts 500. The sequencer's nets
are named 11,633 times (12,028).

Finding
-------

Padding took the sequencer's cells apart and cut the south strip's
markers by a third, but left the sequencer's region nearly as it was. Its
cells are not crowded: about 14,300 cells on some 45 x 180 um, near 1.8
cells per um2, where the tile routes 4.1. The program store is a 128 x 48
register array read through a one-hot AND-OR of 128 inputs per bit and
written from 48 data nets that reach all 128 steps; laid along a strip
45 um wide, its nets run up and down the strip on M3 and M5 beside the
through traffic of the strip, and the markers are M2/M3 end-of-line,
spacing and shorts where those wires meet the pins. The routed picture
(``runs/cluster-013-route-first-pass.png``) shows the strip covered by
vertical M7 from the SRAMs to the top of the store. Next: room for the
store in two dimensions (a wider east strip, or the store beside the
south strip's logic) and a global-route probe of that region's vertical
demand; a different store structure would be an architecture change with
its own review.

Run cluster-014: the signed-off tile's views
--------------------------------------------

The same flow (commit ee89146; padding as in cluster-013) with the views of
run tile-019 (``build/cgra_tile/views``, the flow's default), ``make
cluster-cts CLUSTER_THREADS=8``: synthesis 137 s, floorplan 17 s, placement
820 s, scan 27 s, trees 1,144 s, repair 823 s, reports 261 s.

- Placement: -42.6 ps, TNS -119.4 ps, 15 endpoints at SS (placement
  parasitics); strip utilisation 35.5 %.
- Clock stage: setup -155.0 ps, TNS -1,038.5 ps, 20 endpoints at SS; hold
  +4.8 ps at FF. Tile clk pins 582.1 ps mean at SS, 9.1 ps skew (9.3 ps at
  FF); the tile view's clock-to-register latency 222.8 ps; top registers
  753.0 to 852.5 ps (99.4 ps spread) at SS, 90.5 ps at FF; tiles'
  registers 11.4 ps after the top's mean at SS.
- Worst endpoints at SS: ``u_tile_r3c1/cfg_we`` -155.0 ps, ``u_scol``'s
  gate enable -139.1 ps and ``read_q`` -97.0 to -121.7 ps,
  ``u_tile_r3c3/scan_in[0]`` -89.5 ps, sequencer fetch -5.2 to -11.8 ps:
  the same paths as with the clock-treed tile's views, within a few ps.

Not routed; ``build/cgra_cluster/route/`` still holds run
cluster-013's first pass.

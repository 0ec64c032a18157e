Record 041: the clock trunk read two ways in the ECO stages, runs tile-025 and cluster-028
=========================================================================================

Run cluster-027 (record 040) reached its final database with setup 0 ps
at SS in the kit's extraction, and ``make cluster-trunk-check``, which
extracts the clock trunk at its drawn width, read -2.3 ps there. This
record lands the mend, rebuilds both levels from a clean clone on a new
machine (runs tile-025 and cluster-028) and gives the figures of every
stage that ran.

Flow
----
- The trunk read two ways (commits c74de23, 8e19b6f;
  ``flow/cluster/trunk_readings.tcl``). The kit's extraction rules hold one
  width per metal and read the trunk's 0.544 um M6 and M7 wires at the
  resistance of a 0.032 um wire; sign-off reads the trunk so (pending row
  ``cluster_clock_trunk``), and the wire that will be built is the drawn
  one. The ECO, hold, sizing, clock-ECO, setup-swap and final stages now
  load four corners: ``slow`` and ``fast`` on the kit's extraction and
  ``slow_drawn`` and ``fast_drawn``, whose trunk nets take their
  parasitics from a second extraction of the same copy with the M6 and M7
  resistance scaled by 0.032 / 0.544 (the method of
  ``make cluster-trunk-check``). Both extractions run side by side. Setup
  is judged at both slow corners and hold at all four: in the repair, the
  threshold swaps (``flow/common/vt_swap.tcl`` reads the corners that
  ``::vt_setup_corners`` and ``::vt_hold_corners`` name; the tile keeps
  ``slow`` and ``fast``), the hold swaps, the sizing stage's repeaters and
  tile-pin hold buffers, the clock ECO's removals and hold buffers, and the
  capture-register swaps. The final stage writes
  ``cgra_cluster_slow_drawn.spef`` and reports both readings.
- ``make cluster-trunk-check`` reports setup and hold at SS and at FF (it
  reported setup at SS and hold at FF).
- ``TILE_ROUTE_THREADS`` (commit 45c0e16) sets the tile route's threads
  apart from the other stages'. The tile's detailed route repeated run
  tile-024's markers after every iteration at 14 threads (9,406 / 1,983 /
  1,581 / 237 / 90 / 42 / 23 / 23 / 0), so the router's result does not
  depend on the count.
- Committed tile views (commit 30fa812, after this rebuild): the
  cluster's stages read ``views/cgra_tile``, run tile-025's views, and
  ``make tile-views-check`` holds each rebuilt tile's views to them (see
  Run time).
- The tile's rip-up stage (commit db7a93a, after this rebuild) gives
  ``detailed_route`` no layer options, on which this OpenROAD stops
  (DRT-0509); no run of the rebuild reaches the call, since the tile's
  route ends without a marker.

Probe of the readings
---------------------
Before the ECO stage ran, the new procedures ran at 2 threads on a copy
of run cluster-028's trunk-routed database (every net but the trunk
unrouted): both extractions and the splice (21 trunk nets), the four
corners' figures, ``setup_through`` and ``hold_through`` at each corner,
the threshold swaps, and the hold, setup-swap and final stages end to
end. A first probe stopped on ``setup_through`` (STA-2201), which handed
the list that ``find_timing_paths -through`` returns to ``get_property`` as
one path end; it now takes the worst path end of the list.

Tile, run tile-025
------------------
``make tile-views THREADS=10 TILE_ROUTE_THREADS=14`` in a clean clone of
commit 45c0e16 (the tile's stages read the same inputs at commit
8e19b6f), then ``make signoff-tile`` beside the cluster's stages. Every
stage repeats run tile-024; stage times: synthesis 43 s, floorplan 8 s,
placement 80 s, clock tree 79 s, route 5,208 s (87 min; the last three
iterations ran on about one core, 12 to 15 minutes each), clock entry
224 s, ECO 310 s, final 121 s, views 49 s.

``signoff run signoff/cgra_tile.toml --record -j 6``: **SIGNOFF PASS**,
25 checks, with run tile-023's figures (setup +20.9 ps at SS, hold
+3.9 ps at FF, 8.118 mW, 22,165 cells at synthesis, cell area
3,506.3 um2).

Cluster, run cluster-028
------------------------
``make cluster-route THREADS=10 TILE_ROUTE_THREADS=14 CLUSTER_THREADS=8
CLUSTER_ROUTE_THREADS=14`` in the same clone at commit 7c8acd6 (its
stages to the route read the same inputs at commit 8e19b6f), then ``make
-j3 -o signoff-tile signoff`` with the same settings and
``SIGNOFF_JOBS=12`` at commit 8e19b6f, which skipped every stage that had
run. Synthesis to the detailed route repeat run cluster-027 figure for
figure (the same 19,351 / 1,794 / 892 / 17 / 0 markers). Figures at SS
(setup) and at SS and FF (hold) from the stages' own logs, in the kit's
extraction and with the trunk at its drawn width ("drawn"):

=============================  ==========================  =================================  ============================================
stage                          setup WNS (kit / drawn)     hold WNS SS / FF (kit; drawn)      note
=============================  ==========================  =================================  ============================================
placement (estimate)           -108.5 ps                                                      325 s
clock stage (estimate)         -428.6 ps                   +4.5 ps at FF                      516 + 379 s
global route, repaired         -26.6 ps                    +14.8 ps at FF                     no overflow; 329 s
detailed route                 0 markers                                                      2,566 s (5 iterations)
ECO, routed and extracted      -54.3 / -54.3 ps            -35.2 / -45.4; +5.8 / -34.8 ps
ECO, swaps                     -29.5 / -29.5 ps            -35.2 / -45.4; +5.8 / -34.8 ps     436 cells to LVT, 5 registers to RVT
ECO, after its route           -45.6 / -45.6 ps            -21.1 / -28.5; +15.3 / +9.7 ps     181 port registers' clocks delayed, 260
                                                                                              buffers and 123 cells resized for slew,
                                                                                              47 resized and 2,855 hold buffers for
                                                                                              timing (RSZ-0064: hold not met within its
                                                                                              margin), 45,090 nets routed again
ECO, end                       -27.0 / -27.0 ps            -21.1 / -28.5; +15.3 / +9.7 ps     102 cells to LVT; 3,106 s (run cluster-027:
                                                                                              -16.9 ps, +7.6 / +0.3 ps)
hold stage                     -27.0 / -27.0 ps            -8.2 / -23.6; +17.3 / +9.7 ps      14 cells to RVT; 246 s
sizing stage, end              -6.3 / -6.3 ps              -20.6 / -9.5; -20.6 / -9.5 ps      3,858 s (run cluster-027: 3,186 s on a slower
                                                                                              machine); 979 port delay buffers, 62
                                                                                              tile-pin hold buffers (among them the row-3
                                                                                              scan inputs), 5 splits, 1 repeater sized,
                                                                                              8 clock-pin buffers; 1,367 nets routed again
                                                                                              (run cluster-027: -5.1 ps, -25.4 / -8.0 ps)
clock ECO                      stopped while running                                          after its balance-buffer step, still in its
                                                                                              search for hold buffers to take off the
                                                                                              failing setup paths after 45 minutes
=============================  ==========================  =================================  ============================================

The readings differ where the tiles' clock pins are: the drawn trunk
brings the tiles' clock earlier, so hold into the tiles reads better and
hold out of them worse. At the ECO stage's first extraction setup read
the same at SS in both, and hold at FF -45.4 ps in the kit's extraction
and -34.8 ps drawn.

After the ECO and hold stages the hold misses at FF in the kit's
extraction were the scan inputs of the tiles of row 3 (``u_tile_r3c0/scan_in[0]``
-23.6 ps, ``u_tile_r3c2/scan_in[2]`` -20.0 ps, five more), and the setup
misses at SS ``rst_n``'s paths into ``u_apb_regs/noise_var`` (-27.0 ps at
``noise_var[25]``), as in run cluster-027 (probe of the hold stage's
database at 2 threads, both readings).

Run time
--------
Stage times on this machine (15 cores), from the stages' ``.time``
files: the tile 6,123 s to its views (1 h 42 min; the route 5,208 s).
The cluster: synthesis 63 s, floorplan 8 s, placement 325 + 57 s, scan
13 s, clock stage 516 + 379 + 99 s, trunk route 114 s, global route
329 s, detailed route 2,566 s, ECO 3,106 s (its full detailed route
41 min), hold stage 246 s, sizing stage 3,858 s (its detailed route of
1,367 nets 27 min, the first two iterations 12 min each over the whole die),
the clock ECO still in its search for hold buffers to take out after
45 minutes (run cluster-027's whole stage took 2,483 s on a slower
machine): for each hold buffer on a failing setup path it runs three path
searches a corner, now at four corners, on a database with 2,855 more hold
buffers from the ECO stage. Sign-off took about 45 minutes at the cluster and the
scripts after it about 30 minutes in run cluster-026 (record 039).

With the cluster after the tile, a full rebuild and its sign-off take
more than six hours. Commit 30fa812 commits
the routed tile's views (``views/cgra_tile``, equal byte for byte to run
tile-025's) and lets ``make -j signoff`` lay out the cluster beside the
tile; ``make tile-views-check`` holds the rebuilt views to the copy before
the cluster's sign-off. From the times above the whole then takes about
six hours with the clock ECO as slow as here (an estimate: the two
levels share the cores while the tile routes, which no run has measured
yet), so the clock ECO's search has to get cheaper as well.

A probe of a cheaper tile route (the detailed route capped at six
iterations, then the rip-up stage) did not pay: after six iterations
(42 markers, 48 minutes beside the cluster's stages) the rip-up stage's
router started again over the whole tile, 1,022 markers after its first
iteration of 7 minutes, and was stopped. It found the rip-up stage's
DRT-0509 stop (commit db7a93a).

The stage rows in ``runs/runs.csv`` give setup WNS at SS and its TNS as
the worse of the two readings, and hold as the worst of the four corners.
``runs/cluster-028-stages-excerpt.txt`` holds the stages' figure lines
(``scripts/stage_excerpt.sh``).

CI
--
``.ci/run`` on a clean clone of commit 30fa812 with an empty HOME and
``THREADS=2``, beside the cluster's sizing and clock-ECO stages: 16
passed, 0 failed, 1,696 s of checks (28 min 17 s wall).

What is open
------------
- Run cluster-028's clock-ECO, setup-swap and final stages, its whole
  sign-off, ``make cluster-trunk-check``, flat timing, the hand-off set,
  the flushes and the four-state run. The sizing stage left setup -6.3 ps
  at SS and hold -20.6 ps at SS and -9.5 ps at FF, alike in both
  readings; whether the clock-ECO and setup-swap stages close them with
  the trunk read both ways is not known.
- The ECO stage's repair at four corners left hold at FF at -28.5 ps in
  the kit's extraction (run cluster-027: +0.3 ps), on the row-3 tiles'
  scan inputs, which the sizing stage's tile-pin hold buffers took.
- The clock ECO's search for removable hold buffers
  (``remove_hold_buffers``, ``hold_after_removal``) runs three path
  searches a corner for each buffer; at four corners it had not finished
  after 45 minutes. A full rebuild needs it faster.
- A rebuild on the committed tile views (``make -j signoff``) has not
  run; its time is an estimate.
- Every row of ``signoff/pending``.

Record 032: the routed tile rebuilt, the cluster on its views, ECO by threshold swaps and a whole route
=====================================================================================================

The routed tile is rebuilt on this machine (run tile-020), and the cluster
is built on its views for the first time since run cluster-015 (run
cluster-019). The cluster's ECO stage is reworked after run cluster-017's
incremental route diverged (record 031), and the clock stage's leaf split
after sign-off's clock-slew item. Run cluster-018 tried the new stages on
the clock-treed tile's views first.

Run tile-020: the routed tile rebuilt
-------------------------------------
``make tile-views THREADS=10`` on the clock stage already built (tile flow
unchanged since run tile-019), then ``signoff run signoff/cgra_tile.toml
--record --out build/signoff/cgra_tile -j 4``:

- Detailed route: 9,406 / 1,983 / 1,581 / 237 / 90 / 42 / 23 / 23 / 0
  markers after iterations 0 to 8, exactly as run tile-017; 6,149 s in all
  (1 h 42 min, against 5 h 06 min on the machine of run tile-017, shared
  then with other runs). Rip-up and reroute 1 s (no marker), ECO 45 s (194
  launch registers to RVT, hold -2.2 to +4.7 ps at FF by the stage's own
  extraction), final stage 121 s, views 52 s (one corner a session).
- Sign-off: **SIGNOFF PASS**, 26 checks passed, 494 s. Setup +21.3 ps at
  SS, hold +1.3 ps at FF, power 8.12 mW at SS on the workload, 23,413 placed
  cells, 155,598 um of wire: the figures of run tile-019, which
  ``runs/signoff.csv`` holds unchanged.

Clock stage: leaf split
-----------------------
Run cluster-017's sign-off failed the clock slew at TT on 63 program-store
clock pins (72.8 ps against 60). Its final SPEF at SS (a probe reading every
register clock pin's slew) put the 24 worst pins, 85.6 to 111.9 ps, all on
leaves that the split had made: a ``BUFx4`` driving 6 to 9 flops over 54 to
77 um of half-perimeter. At the kit's ratio there (72.8 ps at TT for
111.9 ps at SS, about 0.65), 60 ps at TT is about 92 ps at SS.

Probes on the clock stage, each from the same placement (placement
parasitics, SS):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - leaf split
     - 30 um, BUFx4, one level (cluster-017)
     - 20 um, BUFx8, two levels
     - 20 um, BUFx8, one level
   * - buffers added by the split
     - 1,020
     - 2,654
     - 1,164
   * - worst top register clock slew
     - 94.9 ps
     - 49.3 ps
     - 60.8 ps
   * - top registers' spread
     - 83.5 ps
     - 104.8 ps
     - 97.8 ps

Two levels brought the twice-split leaves in last, which the balance (it
only adds delay) could not take back; the stage now splits at 20 um behind
a ``BUFx8``, one level (``flow/cluster/cts.tcl``).

ECO stage
---------
``flow/cluster/route_eco.tcl``, each round on the kit's extraction (a child
process extracts from a copy of the block):

1. Threshold swaps, which need no routing (the kit's LVT and RVT cells share
   one layout): the combinational cells of every setup path below 10 ps at
   SS from RVT to LVT, a path's swaps taken back if the worst hold slack
   falls (``swap_setup_paths``, ``flow/common/vt_swap.tcl``); then the
   launch registers of hold misses below 5 ps at FF from LVT to RVT, taken
   back if setup falls (``swap_hold_launches``, as in the tile's ECO).
2. Port registers whose clock comes more than 30 ps before the mean of all
   registers at SS get a ``BUFx2`` in front of their clock pin
   (``flow/cluster/port_registers.tcl``; sign-off's port skew bar is
   50.86 ps).
3. ``repair_design`` and ``repair_timing`` (setup margin 10 ps, hold 5 ps),
   new and resized cells legalised with every other cell locked, and every
   signal net but the trunk's 17 routed again from its guides: run
   cluster-017's incremental route of only the touched nets had diverged
   (12,082 / 5,869 / 12,485 markers), while its full route of the same
   design converged in six iterations.
4. After the last round of buffers (``CLUSTER_ECO_ROUNDS``, default 1), the
   swaps once more on the last extraction.

Found on the way:

- OpenROAD's own threshold move (``repair_timing -sequence vt_swap``)
  crashed twice in ``grt::GlobalRouter::addDirtyNet`` from
  ``dbInst::swapMaster``, with and without the global router's incremental
  mode; a probe's direct ``swapMaster`` on the same database, with and
  without it, did not. The project's own swap replaces it.
- A timing path found before a swap cannot be expanded after it (an
  assertion in ``sta::Path::prevArc``): the swap collects every path's cells
  first.

Run cluster-018: the new stages on the clock-treed tile's views
---------------------------------------------------------------
``make cluster-eco CLUSTER_TILE_VIEWS=build/cgra_tile/views_cts
CLUSTER_THREADS=7 CLUSTER_ROUTE_THREADS=14 CLUSTER_ECO_THREADS=8``, from run
cluster-017's placement (the clock stage ran again as it changed):

- Clock stage (placement parasitics): setup -267.2 ps at SS (the long wire
  to ``u_tile_r3c1/cfg_we``), hold +4.7 ps at FF; top registers 97.8 ps
  spread at SS, 75.1 at FF; worst register clock slew 60.8 ps at SS.
- Global route: no overflow (M2 20.2 %, M7 15.3 % used); after repair setup
  -174.0 ps, hold +2.0 ps, 2,244 hold buffers (estimates).
- Detailed route: 0 markers after five iterations (19,712 / 2,049 / 1,030 /
  12 / 0), 3,006 s on 14 threads beside the tile's route. The trunk's wire
  signatures changed slightly (a few more segments per net, no new layer;
  printed as a warning).
- ECO round 1: extraction setup -82.2 ps (TNS -764.1 ps) at SS, hold -60.2 ps
  (TNS -5,412.0 ps) at FF; 276 setup-path cells to LVT took TNS to -78.3 ps
  (WNS -73.2 ps), no hold launch register was LVT; 38 port registers' clocks
  delayed (``u_scol/m_axis_tvalid`` 54.4 ps early, ``u_scol/skid_valid_q``
  48.1 ps, 36 stream-distribution skid registers 30.6 to 32.3 ps); repair
  110 buffers, 37 resized cells and 1,164 hold buffers (estimates on the
  extraction: setup +2.8 ps, hold -6.3 ps at ``u_tile_r3c0/scan_in[2]``).
- The whole route of 47,531 nets counted 11,961 markers at 80 % of its first
  iteration (the routing stage's first iteration ended at 19,712), and was
  stopped there: with run cluster-019's route beside it the two used 39 of
  the machine's 47 GB.

Run cluster-019: the cluster on the routed tile's views
-------------------------------------------------------
``make cluster-final CLUSTER_BUILD=build/cgra_cluster_v CLUSTER_THREADS=7
CLUSTER_ROUTE_THREADS=14``, the tile's views of run tile-020:

- Synthesis 59 s, floorplan 8 s, placement 205 s (setup -315.4 ps at SS on
  placement parasitics), scan 13 s, clock stage 427 + 154 + 89 s.
- Clock stage: 1,184 split buffers, 679 delay buffers; setup -85.1 ps at SS,
  hold +4.7 ps at FF; top registers 82.8 ps spread at SS and 74.0 at FF;
  worst register clock slew 57.6 ps at SS (94.9 in cluster-017); tile clk
  pins 9.1 ps skew; port registers at most 28.4 ps from the mean.
- Trunk alone 187 s; global route 342 s: after repair setup -19.4 ps at SS,
  hold +14.1 ps at FF (estimates).
- Detailed route: 0 markers after eight iterations (19,483 / 2,092 / 1,057
  / 18 / 4 / 2 / 2 / 0), 3,017 s on 14 threads (beside run cluster-018's
  ECO for its first 45 min). Keep-out empty.
- ECO (``CLUSTER_ECO_THREADS=14``, 2,852 s; the stage was restarted once at
  its start to take the committed default of one round):

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - step (kit's extraction)
       - setup WNS / TNS at SS
       - hold WNS / TNS at FF
     * - routed
       - -25.6 / -300.1 ps
       - -45.3 / -5,956.9 ps
     * - 228 setup-path cells to LVT, 2 launch registers to RVT
       - +15.0 / 0 ps
       - -41.4 / -5,938.3 ps
     * - 15 port-register clock buffers, 96 buffers, 990 hold buffers,
         whole route again (20,013 / 2,073 / 1,020 / 17 / 1 / 1 / 0
         markers, 41 min 53 s), extracted
       - +10.0 / 0 ps
       - -8.5 / -24.5 ps
     * - last swaps (none found)
       - +10.0 / 0 ps
       - -8.5 / -24.5 ps

  The seven hold misses left are top-to-tile paths at FF: ``cfg_wdata[15]``
  and ``cfg_wdata[50]`` into r3c2 and r2c2 (-8.5 to -0.1 ps), and
  ``u_scol`` skid and output registers and two program-store scan inputs
  (-4.1 to -2.6 ps); none is launched by an LVT register, so no swap reaches
  them. Fill, antenna check (0 nets) and keep-out (empty) passed.
- Final stage 432 s: 47,552 cells, 8,469.2 um2 of cell area, SLVT 0 %
  (6,568 LVT, 40,984 RVT; ``scripts/check_slvt.py`` on the final netlist).

Clock figures of the final SPEF (``final/reports/clock_*.txt``,
``port_clock_*.txt``) and at the trunk's drawn width (``make
cluster-trunk-check``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - kit's extraction SS / FF
     - drawn width SS / FF
     - cluster-017 (kit's, SS)
   * - tile clk pins: spread
     - 82.3 / 81.3 ps
     - 10.8 / 10.3 ps
     - 100.9 ps
   * - tile clk pins: slew
     - 275.0 / 271.7 ps
     - 77.8 / 59.0 ps
     - 337.8 ps
   * - tiles' registers after the top's
     - 58.6 / 43.3 ps
     - 24.8 / 4.7 ps
     - 74.4 ps
   * - top registers' spread
     - 113.6 / 125.8 ps
     - (same)
     - 137.6 ps
   * - worst top register clock slew
     - 64.1 / 43.9 ps
     - (same)
     - 111.9 ps
   * - port register farthest from the mean
     - 34.1 ps SS (``u_scol/skid_valid_q``)
     - 
     - 62.4 ps (sign-off)

At the drawn width the design review's plan for DR-9 (at most 15 ps
between tile clk pins at SS) is met: 10.8 ps. Worst slacks there: setup
+10.0 ps at SS, hold -4.0 ps at FF.

Sign-off of run cluster-019
---------------------------
``signoff run signoff/cgra_cluster.toml -D cluster_build=build/cgra_cluster_v
--record --out build/signoff/cgra_cluster -j 10`` (signoff 1.6d), the first
whole run on the routed tile's views and GDS. See
``runs/cluster-019-signoff-excerpt.log``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - result
   * - pass
     - lock, size, structure, bench, design, crossings, coverage, equiv
       (6 of 6), gatesim (18 of 18), placement, rtl, grid (7 of 7),
       parasitics, corners, power (4 of 4), mutants, exceptions, clocks
       (16 of 16: clock slew and port skew now pass), constrained, sdc,
       macros
   * - slack
     - FAIL: setup met at SS, TT and FF in both modes; hold -8.5 ps at FF
       (``g_launch[2].u_launch/cfg_wdata[15]`` to ``u_tile_r3c2``), 7 of
       30,610 endpoints, 24.5 ps in all; the ECO's own figure was the same
       (-8.53 ps)
   * - electrical
     - FAIL: 17 pins over 320 ps of slew at SS (``place10566/A`` 343.5 ps,
       program-store scan inputs), none at TT or FF
   * - ir
     - FAIL: 3.806 % on VDD, 3.502 % on VSS, at ``u_pilot0/u_ram``
       (420.5, 23.3 um), against 2 %
   * - routing
     - FAIL: 48 violations on M6, 32 of them shorts, every one between a
       clock spine (columns 0, 2 and 3) and a broadcast, scan or branch net,
       at the tiles' bottom edges (y 112, 198 and 284 um)
   * - lvs
     - FAIL: 2,240 n-wells without a tap (inside the tiles, as in run
       cluster-015); 3 shorts, each joining column broadcast nets (and in
       one case ``clock_spine_c3_net``)
   * - drc
     - FAIL: 23 markers of M6.AUX.3 ('M6 may not bend') at x 228 to
       231 um, y 24.8 to 25.2 um (the trunk's wide M6 at the foot of
       column 2's spine), on the deck's 326 of 1,628 windows; 225,292
       markers in 19 rules that stock blocks break too are not judged

Power at SS on the workload (``power/instances.tsv``): the top's cells
3.61 mW (leakage 0.24 mW, clock buffers 2.26 mW), the two SRAMs 2.77 mW
each, every tile 8.118 mW as its own run gave it: 145.04 mW in all
(``report.json``).

Findings
--------
- Trunk shorts. The router counted no marker in the routing stage or in
  the ECO's second route, yet sign-off's check of the same database finds
  the spines' wide stubs overlapping other nets' M6 wires. Both routes run
  in processes other than the trunk's own route (``route_trunk.tcl``), which
  keep the trunk's wires; the likely cause, not yet shown, is that the
  router there takes the kept wires at the default width, so that it routes
  other nets through their drawn width. Run cluster-017's partial sign-off
  did not run the routing check, so it may have carried the same fault.
- IR drop. Over 2 % only at the east strip's south end (17,096 of
  1,036,214 pins, all within x 380 to 440 um and y 0 to 100 um): the VDD
  bump array of the feed points stopped at x 376 um, 54 um short of the
  die's east edge, since a bump at x 425 um would overhang it by 2.7 um.
  ``flow/cluster/feed_points.tcl`` now adds a last row and column with the
  pad at the die's edge wherever the array leaves more than half a pitch
  (VDD: 70 bumps and 110 feed points, was 91 feed points; VSS unchanged);
  ``signoff run ... --only ir`` on the same data (613 s): VDD 2.114 %,
  VSS 3.502 %. VSS, whose array is offset by half a pitch, started 50 um
  from the south and west edges; with a first row and column too (VSS: 71
  bumps, 118 feed points): VDD 2.114 %, VSS 2.460 %, both still at
  ``u_pilot0/u_ram``, whose 2.77 mW comes in over its own M4 pins. Open.
- Hold at FF. The seven misses are launched by RVT registers or by the
  broadcast launch's ``QN``; only buffers can mend them, which cost a whole
  route here.
- The trunk in sign-off's view. Tried again ('tool:' row): signoff 1.6d's
  extraction gives the tile clk pins 82.3 ps of spread at SS (10.8 ps at the
  drawn width).

Flat timing
-----------
``make flat-timing`` (run flat-004, 1,668 s, 2 sessions) on sign-off's
netlists and SPEF of both levels (tile-020's and cluster-019's):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - view, func mode
     - SS setup / hold
     - FF setup / hold
   * - flat, worst
     - +10.0 / +10.3 ps
     - +213.0 / -12.9 ps (TNS -257.2 ps)
   * - tile alone
     - +21.3 / +10.3 ps
     - +139.2 / +1.3 ps
   * - top with the tile's Liberty
     - +10.0 / +9.6 ps
     - +220.5 / -8.5 ps

At FF the flat hold misses are config write data into r3c2's context words
(-12.9 ps), a scan input into r3c3 (-6.1 ps), the top's ``u_scol``
(-4.0 ps) and the inside of the copies: +4.6 ps in row 0, -3.1 in row 1,
-7.0 in row 2, -8.8 in row 3 (+4.9 ps in the tile alone). The row order
follows the tile clk pins' slew in the kit's extraction of the trunk (the
final SPEF's 275 ps at SS); link and broadcast classes meet (+44.4 and
+1.9 ps). Shift mode gives the same hold figures.

Pictures and excerpts
---------------------
``runs/cluster-019-final-route.png``, ``runs/cluster-019-final-clock.png``
(final stage), ``runs/cluster-019-signoff-excerpt.log``,
``runs/cluster-019-final-clock.txt``.

Runs cluster-009 and cluster-010: the cluster rebuilt on the frozen RTL
=======================================================================

RTL of commit 25e4211 (the freeze), flow of commit 4e154be, tile views
written from the clock-treed tile of run tile-014 (``make tile-views-cts``:
placement parasitics and the propagated tree, estimate). ``make cluster-cts
CLUSTER_TILE_VIEWS=build/cgra_tile/views_cts``, 4 threads, on a machine
shared with a tile route.

Stage times (cluster-009)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - stage
     - wall time
   * - synthesis
     - 107 s
   * - floorplan and grid
     - 18 s
   * - placement and repair
     - 554 s
   * - placement reports and picture
     - 72 s
   * - scan chains
     - 30 s

Placement (cluster-009)
-----------------------

- Setup at SS, placement parasitics: WNS -5.3 ps, TNS -15.3 ps, six
  endpoints (run cluster-005 on RTL 6f68ce1: -39.9 ps).
- The top's cells by unit: ``u_seq`` 14,181, ``u_sdist`` 8,483, ``u_scol``
  4,761, ``u_prcp`` 4,444, ``u_apb_regs`` 1,516, four column launches about
  545 each, the pilot read paths 211 and 217, the top itself 2,823; 6,359 taps
  and end caps; cell area 7,258.9 um2, 35.2 % of the strips' rows.
- Die 385.344 x 367.200 um (aspect 1.049), tile pitch 85.968 x 86.400 um,
  channels 8.208 and 8.640 um; the keep-out holds no cell, pin, wire or supply
  shape.

Clock stage and the scan chains' end (cluster-009)
--------------------------------------------------

After the clock stage the worst setup endpoint at SS was a lockup latch::

    u_tile_r3c1/scan_out[3] (cgra_tile)    80.5 fF   493.3 ps slew
    scan_lockup_3/D (DLLx1_ASAP7_75t_R)              1594.1 ps slew   -255.5 ps

Each column's chains entered the column at row 0 and left it from row 3,
so the last tile's ``scan_out`` drove the column's height (about 300 um over
the array, where no repeater can stand) down to the lockup latch in the
south strip. The path is timed in the functional mode too, since the
tile's view has an arc from ``clk`` to ``scan_out``. The functional paths
were at -17.3 ps (the output FIFO's gate enable in ``u_scol``), -5.3 ps and
-0.8 ps; hold +2.2 ps at FF after 2,396 hold buffers.

Fix (commit 5de61f1): each chain climbs to row 3 on the top's own input
buffer (``BUFx16f``) and comes down tile by tile, so that it leaves the array
from row 0 next to the latch.

The clock figures of cluster-009 (top registers 892.5 to 956.9 ps at SS, a
spread of 64.3 ps) came from a clock stage script that was being changed
in the same tree at the time (a leaf balance step); they are not
reproducible from a commit and are not used.

Clock stage (cluster-010)
-------------------------

Flow of commit 5de61f1, the same placement. Scan 34 s, tree 443 s, repair
1,042 s, clock reports 124 s.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure (placement parasitics)
     - SS
     - FF
   * - tile clk pins: skew
     - 10.3 ps (694.6 to 704.9 ps)
     - 10.5 ps
   * - tiles' registers after the top's mean
     - 13.5 ps
     - -23.8 ps
   * - top's 12,041 registers: mean, spread
     - 749.1 ps, 632.2 to 864.9 ps (232.7 ps)
     - 430.3 ps, 343.3 to 491.5 ps (148.2 ps)
   * - SRAM clock pins
     - 770.5 and 755.9 ps
     - 424.6 and 444.1 ps
   * - setup WNS, TNS (SS); hold WNS (FF)
     - -121.6 ps, -696.1 ps
     - -1.0 ps
   * - hold buffers
     - 2,303
     -

The scan-out path of cluster-009 is gone from the worst paths; the
register tree's spread (232.7 ps at SS) is what remains, as in run
cluster-007.

Global route (cluster-010)
--------------------------

``route.tcl`` of commit 4df6915 on 6 threads (an earlier start with a cap
of two iterations on 5 threads was stopped in its first iteration): no
overflow with nothing held back; M2 15.8 %, M3 20.4 %, M4 15.2 %, M5
14.2 %, M6 4.3 %, M7 17.7 %; 1,121,009 um. Setup -106.8 ps at SS and hold
-55.3 ps at FF on global-route parasitics (estimate).

Detailed route (cluster-010)
----------------------------

The route stage was started again with ``CLUSTER_ROUTE_ITERATIONS=1
CLUSTER_ROUTE_REPAIR=0 CLUSTER_ROUTE_THREADS=6`` (a first pass of one
iteration without repair; commit 4df6915's ``route.tcl`` run by
``flow/common/stage.py`` on the clock stage above). The first iteration
took 1 h 39 min on 6 threads (9 h 29 min of processor time) and ended with::

    [INFO DRT-0199]   Number of violations = 56705.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1572      0    674      0     54      0     97      0
    EOL                  0   2198      0   1890      0    616      0    137      0     11      0      5
    Metal Spacing      221   1289      0   4089      0    692      0    139      0     35      0      5
    Recheck              9   2656      0   2122      0   1004      0    201      0    111      0     33
    Short                0   5655    597   6643     93   1229     82   1379      6     89      2    147
    eolKeepOut           0  10734      0   5983      0   3272      0    849      0     49      0     18

Its report listed 40,658 markers, and the stage's own consistency check
between the router's count and the report stopped the stage before the
database was written, so the route was lost. The stage now writes the
detailed route before any check, and in a first pass prints such a
difference instead of stopping (commit e16082d).

Where the 40,658 listed markers lie: east strip 26,673 (most between 0 and
200 um from the south edge, around the SRAMs and ``u_scol``), south strip
13,679, channels 187, over the tiles 113, west edge 6. 7,817 involve a clock
net and 4,730 a supply net. The global route had held nothing back on M2
and M3 and read 15.8 % and 20.4 % of them used on average, so it did not
see the strips' local crowding; the tile needed 0.55 and 0.45 held back
on M2 and M3 to route. The placement picture (``runs/cluster-009-place.png``)
shows ``u_seq`` (14,181 cells, its program store most of them) packed
solid in the east strip from the SRAMs up to about mid height, where most
markers lie. Next: read the strips' congestion map, hold M2 and M3 back
inside the strips only, and spread the east strip's placement.

Scan flush of the reordered chains
----------------------------------

``make cluster-scan-test`` on the scan-inserted cluster of commit 5de61f1,
with the tile's gate-level netlist written from its clock-treed database
(run tile-016, ``CLUSTER_SCAN_TILE_NETLIST``; the routed tile's netlist does
not exist yet): nine chains of 8,896 to 8,897 flops on ``clk`` and 88 on
``pclk``, 26,691 shift cycles, 168,962 bits compared, 0 mismatches, PASS
(Verilator, 196 s of simulation after a build of about 30 minutes on a
shared machine).

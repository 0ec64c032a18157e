Run cluster-011: the strips spread, resources held back, clocks from M2
=======================================================================

RTL of commit 25e4211, tile views written from the clock-treed tile
(``CLUSTER_TILE_VIEWS=build/cgra_tile/views_cts``, run tile-016's clock
stage). 4 threads to the clock stage, 8 for routing, on a machine shared
with the tile's routing (run tile-017).

Why
---

The first detailed-routing iteration of run cluster-010 left 40,658 listed
markers (56,705 counted by the router): 26,673 in the east strip, most of
them 0 to 200 um up where the sequencer (14,181 cells, most of them its
program store's flops) had packed solid at a placement density of 0.55
with the strip's upper third empty, 13,679 in the south strip, and 7,817
on clock nets, which were held to M4 and up, so that every clock pin
needed a via stack through M2 and M3 beside the signals' pin access. The
global route had held nothing back and read M2 and M3 15.8 and 20.4 %
used, so it did not see the strips' local crowding.

Changes
-------

- Placement (commit 8d11aa7): target density 0.45 (was 0.55),
  routability-driven, its routability mode reading 30 % of M2, 20 % of M3
  and 10 % of M4 and M5 held back. It found nothing to inflate (GPL-1012,
  0.00 %).
- Routing (commits 8d11aa7 and 2909d3e): clocks allowed on M2 to M7 (were
  M4 to M7); the global router holds back 20 % of M2, 10 % of M3 and 5 % of
  M4 and M5 (was none).
- Not used: a region adjustment on the strips alone. In this OpenROAD
  build ``set_global_routing_region_adjustment`` raised the resources it
  should lower: GRT-0053 reported derated resources of 5 to 28 times the
  original on M2 to M5, with the region given up to the die's edge or 1 um
  inside it (probes on run cluster-010's clock stage).

Global-route probes
-------------------

``flow/cluster/gr_probe.tcl`` with overflow allowed, on the databases
named; ``scripts/congestion_regions.py`` summed the reports.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - database, held back (M2/M3/M4-M5)
     - congestion iterations
     - result
   * - cluster-010 clock stage, 0.55/0.45/0.15
     - 1
     - 12,868 overflow; 11,349 of the summed overflow vertical in the east
       strip 40 to 160 um up, 14,803 horizontal on the gcell row at 112 um
       (the edge of tile row 1)
   * - cluster-011 placement, 0.30/0.20/0.10
     - converged within 10
     - no overflow; M2 20.0 %, M3 21.4 % (no clock tree yet)
   * - cluster-011 clock stage, 0.30/0.20/0.10
     - 2
     - 1,210 overflow, vertical: east strip 120 to 240 um up and the
       array's east edge (x 325 to 340 um), the sequencer's nets
   * - cluster-011 clock stage, 0.20/0.10/0.05
     - 8 (converged, 8 min 42 s on 2 threads)
     - no overflow; M2 21.4 %, M3 27.5 %, M4 19.6 %, M5 19.3 %, M7 19.2 %;
       1,279,990 um

Clock layers, on the cluster-011 clock stage with 0.20/0.10/0.05 held back
(``PROBE_TIMING=1``, global-route parasitics, estimate):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - clocks on
     - setup WNS at SS
     - hold WNS at FF
   * - M2 to M7 (the stage)
     - -153.4 ps
     - -105.8 ps: scan ``SI`` pins of the program store (``u_seq/u_store``),
       ten endpoints -80.5 to -105.8 ps
   * - M4 to M7
     - -157.9 ps
     - -32.6 ps: tile ``r0c2`` pilot and configuration inputs, -23.7 to
       -29.1 ps

Clocks on M2 and M3 cost about 73 ps of hold on the program store's shift
paths, as leaf wires on the thinner layers spread the leaf arrivals. The
routing stage's own global route read -166.5 ps setup and -146.4 ps hold
(8 threads).

The routing stage first ran with 0.30/0.20/0.10 and was stopped after 19
extra congestion iterations (about 35 min) without convergence; it was
started again with 0.20/0.10/0.05.

Placement
---------

``make cluster-place``: 1,221 s, reports and picture 174 s.

- After global placement -251.5 ps (placement parasitics, SS); after
  repair +0.02 ps; after detailed placement -25.6 ps, TNS -367.8 ps, 31
  endpoints (run cluster-009 at 0.55: -5.3 ps, -15.3 ps, 6).
- Strip utilisation 35.5 %, cell area 7,325.9 um2; ``u_seq`` 14,272 cells,
  ``u_sdist`` 8,608, ``u_scol`` 4,801, ``u_prcp`` 4,471.
- The sequencer now spans the east strip from about 30 to 260 um up, the
  reciprocal unit above it (``runs/cluster-011-place.png``).

Clock stage
-----------

``make cluster-cts``: scan 34 s, trees with the balance step 1,648 s,
repair 1,533 s, clock reports 394 s. Placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - SS
     - FF
   * - tile clk pins: skew
     - 10.3 ps (596.4 to 606.7 ps)
     - 10.5 ps
   * - tiles' registers after the top's mean
     - 7.0 ps
     - -30.0 ps
   * - top's 12,041 registers: mean, spread
     - 820.3 ps, 781.8 to 875.7 ps (93.9 ps)
     - 469.8 ps, 417.4 to 497.8 ps (80.4 ps)
   * - port registers (clk): farthest from the mean
     - 34.4 ps
     - 26.4 ps
   * - setup WNS, TNS (SS); hold WNS (FF)
     - -179.5 ps, -1,293.0 ps
     - +0.1 ps
   * - hold buffers
     - 1,593
     -

The register spread is 93.9 ps against 232.7 ps in run cluster-010. The
worst setup endpoints at SS after repair:

- ``u_tile_r3c3/scan_in[0]`` and ``[2]``: -179.5 and -175.1 ps. The tile
  chains' input buffer (``BUFx16f``) stood at the ``scan_in`` ports (x 151
  to 154 um, south edge) and drove column 3's row 3 about 400 um away,
  78.7 fF with 1,297 ps slew at the pin. Fixed for the next run (commit
  748e7b4): the buffer stands in the south strip below its column. On this
  placement with ideal clocks the pin went from -90.2 to +12.9 ps.
- ``u_scol/u_out_gate.u_icg/ENA``: -156.0 ps (the output FIFO's gate
  enable; -17.3 ps after placement in run cluster-009).
- ``u_tile_r3c1/cfg_we``: -147.2 ps (the configuration write enable to
  row 3).
- ``g_launch[0]`` and ``[1]``: ``bc_stall`` -89.6 and -74.0 ps.

The spread placement is longer (1.28 against 1.12 million um of global
route) and these paths, all between the strips and the array's far rows
or across the south strip, lost the most.

Detailed route
--------------

``CLUSTER_ROUTE_ITERATIONS=2 CLUSTER_ROUTE_REPAIR=0 CLUSTER_ROUTE_THREADS=8``
(a first pass of two iterations without repair), commit 2909d3e's
``route.tcl`` on the clock stage above. Global route without overflow:
M2 21.5 %, M3 27.6 %, M4 19.5 %, M5 19.0 %, M6 6.0 %, M7 19.3 %;
1,280,330 um; setup -166.5 ps at SS and hold -146.4 ps at FF on its
parasitics (estimate).

The first iteration took 1 h 06 min on 8 threads (8 h 07 min of processor
time) and ended with 38,172 markers against 56,705 in run cluster-010::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    670      0    350      0     97      0    200      0
    EOL                  0   1667      0    927      0    271      0     81      0     21      0      9
    Metal Spacing      219    853      0   2966      0    428      0     94      0     59      0     81
    Recheck             11   2846      0   2083      0    928      0    216      0    118      0     38
    Rect Only            0      0      0      0      0      0      0      0      0     16      0      8
    Short                0   3572    305   3092     56    640     45    887     14    264      9    468
    eolKeepOut           0   8745      0   2821      0   1472      0    410      0     84      0     30

The M2 end-of-line keep-out markers fell from 10,734 to 8,745 and the M3
shorts from 6,643 to 3,092; the count is a third lower, not a different
order.

The second iteration took 1 h 12 min and ended with 11,717 markers
(a 69 % fall; the tile's second iteration fell 79 %, run tile-017)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    329      0    141      0      9      0     91      0
    EOL                  0    538      0    446      0    127      0     55      0      6      0      6
    Metal Spacing       88    205      0   1966      0    121      0     58      0     20      0      6
    Recheck              1    334      0    250      0     37      0      2      0      0      0      0
    Rect Only            0      0      0      0      0      0      0      0      0      4      0      0
    Short                0    580     59   1090      9    216      7    131      1     14      4     25
    eolKeepOut           0   2388      0   1318      0    713      0    270      0     31      0     21

Where the 11,717 listed markers lie: east strip 10,212 (9,093 of them
between 80 and 240 um up, where the sequencer stands), south strip 1,421,
channels and over the tiles 84; 1,508 name a clock net and 2,468 a supply
net; the sequencer's nets are named 12,031 times, the top's own nets 6,275
times, ``u_sdist``'s 1,409. The sequencer's program store is the hot spot
even spread: the global-route probes found the same region short of
vertical tracks.

The routed first pass (``runs/cluster-011-route-first-pass.png``, drawn
with ``flow/cluster/stage_image.tcl`` from ``cgra_cluster_first_pass.odb``,
supply nets hidden) shows the distribution nets climbing the array on M7
over tile rows 0 to 2, and the east strip dense with vertical M7 beside
the sequencer.

The stage wrote ``route/cgra_cluster_detailed.odb`` and
``cgra_cluster_first_pass.odb`` (2 h 35 min after its start) and then
stopped in the filler placement: ``DPL-0050 No fillers found for LVTN``,
since the clock tree holds LVT buffers (eleven ``BUFx24_ASAP7_75t_L``, one
``BUFx12f_ASAP7_75t_L``) and the stage offered RVT fillers only. Fixed in
commit 799fcfa (LVT fillers too); the pass's extraction, keep-out count
and reports were therefore not run.

Next
----

- The sequencer's region: more room for its cells (padding on its
  instances, or a wider east strip) rather than more held-back tracks, as
  the global route converges only with less held back.
- Clock layers: M2 to M7 against M4 to M7, weighing the clock markers
  (1,508 after two iterations) against the hold they cost.
- A stage that continues a capped pass from its written database, so that
  the cluster's detailed route can run in passes of two or three
  iterations.
- The clock stage again with the scan input buffers below their columns.

Run cluster-012: the scan input buffers below their columns
-----------------------------------------------------------

The same stages with commit 748e7b4's scan stage (``make cluster-cts``,
4 threads; placement identical to cluster-011's: -25.6 ps, -367.8 ps).
Placement 810 s, scan 31 s, trees 1,109 s, repair 714 s, reports 158 s.
Clock figures equal to cluster-011's (93.9 ps spread at SS, 80.4 ps at FF,
tiles' registers 7.0 ps after the top's mean). Setup -147.2 ps, TNS
-869.3 ps at SS (cluster-011: -179.5 ps, -1,293.0 ps); hold +0.1 ps at FF,
1,592 hold buffers. Worst endpoints at SS:

- ``u_tile_r3c1/cfg_we`` -147.2 ps;
- ``u_scol/u_out_gate.u_icg/ENA`` -133.5 ps and ``u_scol/read_q[0..3]``
  -84.5 to -105.7 ps;
- ``u_tile_r3c3/scan_in[0]`` -58.7 ps (was -179.5 ps), ``[2]`` -55.6 ps,
  ``u_tile_r3c0/scan_in[0]`` -19.8 ps: the port's net to the buffer below
  column 3 still runs about 150 um in the south strip;
- ``u_seq/u_fetch/address[6]`` -22.3 ps.

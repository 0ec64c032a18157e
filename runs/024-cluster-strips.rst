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

(running)

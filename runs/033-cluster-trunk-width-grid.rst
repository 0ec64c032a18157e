Record 033: the trunk's drawn width in later routes, the grid at the pilot SRAMs, the tiles' wells
================================================================================================

Run cluster-019's whole sign-off (record 032) failed routing, lvs and drc on
the clock trunk's wide M6 stubs, ir at the pilot SRAMs, lvs on the tiles'
n-wells, slack on seven hold paths at FF and electrical on 17 slews at SS.
This record finds the cause of each, changes the flow where the cause lies
in it, and rebuilds the cluster (run cluster-020) from the floorplan.

Trunk shorts: the router's view of a kept wide wire
---------------------------------------------------
OpenROAD's detailed router reads a routed net's existing wires at each
layer's default width: its database reader (``io::Parser::updateNetRouting``
in ``src/drt``) skips a path's ``RULE`` entry and takes the layer's width
for every segment. The trunk is routed alone on its non-default rule
(0.544 um on M6 and M7, ``route_trunk.tcl``), and every later detailed
route, in the routing stage and in the ECO's second route, reads it back
that way, 0.072 um wide, and routes other nets into its drawn width.
Sign-off's routing check writes the wide segments out as rectangles (its
``nets.def`` has a ``RECT`` beside each ``NONDEFAULTRULE`` path) and so
sees them.

Shown on run cluster-019's final database with
``flow/cluster/trunk_patch_probe.tcl`` (the router's ``check_drc`` in the
box from (50, 270) to (70, 290) um, column 0's stub at row 3, one check a
process):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - trunk wires
     - markers in the box
   * - as routed
     - 0
   * - with a rectangle patch over each wide segment (25 patches)
     - 3: shorts of ``cfg_addr[0]`` and ``cfg_wdata[5]`` with
       ``clock_spine_c0_net`` on M6 at y 284.1 um, as sign-off found

A second ``check_drc`` in the same process judged the router's copy of the
design from the first and found nothing; the probe therefore checks once a
process.

Change (``flow/cluster/trunk_patches.tcl``): once the trunk is routed, each
of its wide M6 and M7 segments gets a patch, a ``RECT`` entry of the net's
wire over the segment's drawn rectangle, which the router keeps as a shape
of the net. The trunk stage stops unless every wide segment has one; the
routing and ECO stages add any patch that their router dropped. The
patches draw nothing new: each lies inside its segment's drawn shape.

Wells inside the tiles: a limit of sign-off's check
---------------------------------------------------
Run cluster-019's lvs counted 2,240 n-wells without a tap, all inside the
tiles. In that run's GDS (KLayout, ``scripts/check_tile_wells.py``) each of
the 16 ``cgra_tile`` instances holds 140 merged n-well polygons, one for
each double row from x 1.08 to 76.68 um, and 983 ``TAPCELL_ASAP7_75t_L``
instances, with a tap over every polygon: 2,240 is 16 x 140, every n-well
of every tile. The tile's own lvs reads 0 on the same GDS (run tile-020),
and sign-off notes at the cluster that the tile is traced to its pins and
not checked inside, while it counts the n-wells inside it. The pending row
``cluster_wells`` is a 'tool:' row now; ``make cluster-wells-check`` stands
in (six test cases in ``scripts/test_checks.sh``, three of them bad
inputs).

IR drop: the grid at the east strip's south end
-----------------------------------------------
With bumps at the die's edges, run cluster-019's data read 2.114 % on VDD
and 2.460 % on VSS, both at ``u_pilot0/u_ram``, while the cells beside it
read 6.7 and 7.5 mV (1.1 and 1.2 %). Over each SRAM the strips' grid gave
three M5 stripes a rail for the SRAM's 55 M4 pins a rail, one or two M7
straps, and M8 straps at 10.8 um.

``flow/cluster/regrid_probe.tcl`` builds the grid of a changed
``pdn.tcl`` again on run cluster-019's final database (supply wires and
the supply nets' M9 pins removed first), and ``signoff run ... --only ir``
judges it with the committed feed points (``runs/cluster-019-regrid-ir.log``):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - grid
     - VDD
     - VSS
   * - run cluster-019 (feed points at the die's edges)
     - 2.114 %, ``u_pilot0``
     - 2.460 %, ``u_pilot0``
   * - SRAM grid: M5 at 1.8 um, M7 at 3.6 um (M5 to M8)
     - 1.954 %, ``u_tile_r3c2``
     - 2.036 %, ``u_pilot0``
   * - the same, and M8 at 5.4 um for 10.8 um
     - 1.542 %, ``u_tile_r2c2``
     - 1.539 %, ``u_tile_r2c2``

A first probe, which left the M9 pins of the old grid in place, lost 29 to
32 of each rail's 40 M9 straps (pdngen keeps clear of the old pins, which
sign-off's IR check read as straps), and the two commits of that hour
(9020d2a, f358261) carry figures and a finding from it: the 2.17 % on VSS
with the SRAM's M5 stripes alone is from that probe, and 'with M8 at 5.4
um pdngen left 7 to 10 of each rail's 40 M9 straps' was the probe's fault,
not the grid's. The deck allows M8 and M9 2 um of width at most (M8.W.5,
M9.W.5), so the M8 straps doubled in number, not in width; M9 stays at
10.8 um under the bumps' pads, and the feed points are unchanged (VDD 70
bumps and 110 feed points, VSS 71 and 118).

ECO margins
-----------
Run cluster-019's repair read +5.0 ps of hold at FF on its own estimate
(new nets on no parasitics), and its second route's extraction -8.5 ps on
seven endpoints: a 13.5 ps gap. Its second route also left 17 pins at SS
over the kit's 320 ps of slew, the worst at 343.5 ps (7 % over), where
``repair_design`` had met the limit on its estimates. The ECO's hold margin
is now 18 ps, and ``repair_design`` runs with a slew margin of 15 % and a
capacitance margin of 10 %.

Run cluster-020
---------------
``make cluster-final CLUSTER_THREADS=7 CLUSTER_ROUTE_THREADS=14`` from the
floorplan (the grid changed), in a copy of run cluster-019's build folder,
the tile's views of run tile-020, flow of commit f5ba798.

- Synthesis 69 s, floorplan 9 s, placement 233 s, scan 16 s, clock stage
  500 + 187 + 102 s: placement and clock stage give run cluster-019's
  figures (setup -85.1 ps at SS, hold +4.7 ps at FF on placement
  parasitics; tile clk pins 9.1 ps apart; top registers 82.8 ps spread at
  SS), since the grid's changes above M5 and over the SRAMs move no cell.
  The floorplan's grid holds 39 VDD and 40 VSS M9 straps, and its feed
  points equal the committed ones (110 VDD, 118 VSS).
- Trunk alone 241 s: 18 nets, 0 markers, 25 width patches. Global route
  402 s: after repair setup -54.8 ps at SS (``u_tile_r3c1/cfg_we``), hold
  +10.8 ps at FF (estimates).
- Detailed route: 0 markers after seven iterations (19,510 / 1,834 / 949 /
  23 / 3 / 3 / 0), 2,928 s on 14 threads; no patch lost; keep-out empty.
  The router's ``check_drc`` on the routed database, around column 0's
  stub at row 3, column 2's foot and column 3's stub at row 1 (the places
  of run cluster-019's shorts), finds 0 markers with the patches in place.
- ECO (2,575 s, 14 threads):

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - step (kit's extraction)
       - setup WNS / TNS at SS
       - hold WNS / TNS at FF
     * - routed
       - -45.7 / -1,171.3 ps
       - -56.7 / -6,777.4 ps
     * - 283 setup-path cells to LVT, 5 launch registers to RVT
       - -17.9 / -34.2 ps
       - -53.6 / -6,751.4 ps
     * - 72 port-register clock buffers (``u_sdist`` skid registers 52 to
         57 ps before the mean), 16 cells resized, 2,179 hold buffers
         (the repair's own figures: setup +10.7 ps, hold +12.7 ps), whole
         route again (20,370 / 2,036 / 1,104 / 27 / 2 / 2 / 0 markers),
         extracted
       - -7.6 / -27.7 ps
       - +8.8 / 0 ps
     * - last swaps: 138 setup-path cells to LVT, 1 launch register to RVT
       - +4.2 / 0 ps
       - +8.8 / 0 ps

- Opens from the last swaps. The final stage read -13.1 ps of hold at FF
  (14 program-store flops behind ``u_apb_regs/window_data[12]``), and a
  first sign-off run on that database (stopped after its lvs) counted
  electrical 13 of 13 (no slew over 320 ps), lvs with 0 shorts, but 337 of
  50,963 nets without parasitics and 337 nets open. All 337 had their wires
  in ``eco/cgra_cluster_round_1.odb`` and none in the ECO's output: ending
  the global router's incremental mode after the last swaps (``global_route
  -end_incremental``) routed the nets that the swaps had marked again and
  took their detailed wires away. Run cluster-019's last swaps found no
  cell, so it kept every wire. The ECO now leaves the incremental mode open
  after swaps, stops on any signal net without a wire, and ran again with
  the same figures, every net wired.
- Hold swaps (new stage ``cluster-eco-hold``, 105 s): extracted afresh,
  setup +7.2 ps at SS, hold +8.8 ps at FF; 89 hold paths below 18 ps, 3
  cells to RVT, no change in the worst figures. (On the database with the
  337 unwired nets the same stage took the -13.1 ps to +1.9 ps with 42
  cells to RVT.)
- Final stage 399 s: setup +7.2 ps at SS, hold +8.8 ps at FF; 48,867 cells,
  8,567.3 um2 of cell area, SLVT 0 % (6,812 LVT, 42,055 RVT;
  ``scripts/check_slvt.py`` on the final netlist); keep-out empty in the
  GDS; ``make cluster-wells-check`` passes (140 n-wells, 983 taps a tile).

Sign-off of run cluster-020
---------------------------
``signoff run signoff/cgra_cluster.toml --record --out build/signoff/cgra_cluster
-j 10`` (signoff 1.6d, 2,183 s to its last check), on the final stage of
commit 3a6088c (``runs/cluster-020-signoff-excerpt.log``): SIGNOFF FAIL,
28 checks passed, one failed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - result
   * - slack
     - PASS, 36 of 36: setup +7.2 ps at SS (``u_seq/queue_live[0]`` to a
       stream-distribution clock gate), hold +8.8 ps at FF, both modes
   * - electrical
     - PASS, 13 of 13: worst slew 315 ps at SS against 320 ps
   * - routing
     - PASS, 5 of 5: 0 shorts, 0 rule violations, 0 of 51,301 nets open
   * - drc
     - PASS: no marker in the judged rules (326 of 1,628 windows)
   * - ir
     - PASS: 1.542 % on VDD, 1.539 % on VSS, both at ``u_tile_r2c2``
   * - lvs
     - FAIL on ``wells`` alone (2,240, the tiles' n-wells, as above); 0
       shorts, 0 opens
   * - others
     - PASS: lock, size, structure, bench, design, crossings, coverage,
       equiv, placement, gatesim, rtl, grid, power (145.11 mW), macros,
       parasitics, corners, mutants, exceptions, clocks (16 of 16),
       constrained, sdc, levels, goals

The pending row of the wells item took the sign-off key
``cgra_cluster:lvs:wells`` only after this run had started; the run was
not repeated, so its verdict reads FAIL, not OPEN.

Clock figures (``runs/cluster-020-final-clock.txt``): tile clk pins 87.1 ps
apart at SS in the kit's extraction, 13.2 ps at the drawn width (12.4 ps
at FF; plan 15 ps); top registers 101.1 ps spread at SS and 118.9 ps at FF
routed; port registers within 32.4 ps of the mean at SS. At the drawn width
setup reads -9.7 ps at SS (the design closes on the kit's extraction).

Flat timing
-----------
``make flat-timing`` (run flat-005, 1,585 s) on sign-off's netlists and
SPEF of both levels: func and shift alike, setup met in every view (+7.2 ps
at SS flat and at the top); hold at SS +13.3 ps flat; hold at FF -9.1 ps
flat, inside the tile copies (row 1 -3.4, row 2 -7.4, row 3 -9.1 ps in
column 0; +1.3 ps in the tile alone), while every class between tiles and
the top meets (config and reset +8.7 ps, was -12.9 ps in run flat-004).

Pictures and excerpts
---------------------
``runs/cluster-020-final-route.png``, ``runs/cluster-020-final-clock.png``
(final stage), ``runs/cluster-020-final-clock.txt``,
``runs/cluster-020-signoff-excerpt.log``, ``runs/cluster-019-regrid-ir.log``.

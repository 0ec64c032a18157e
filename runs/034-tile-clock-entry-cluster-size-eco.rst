Record 034: one load on the tile's clock port, the cluster rebuilt on it, a sizing ECO
=====================================================================================

Run flat-005 (record 033) read hold at FF inside the tile copies at -3.4,
-7.4 and -9.1 ps in rows 1, 2 and 3, and +4.0 to +4.6 ps in row 0, against
+1.3 ps for the tile alone. This record finds the cause in the tile's clock
entry, changes the tile (run tile-021), rebuilds the cluster on the new
tile's views from synthesis (run cluster-021), and adds a sizing stage
after the cluster's hold swaps for the setup and slew misses that the
rebuild left.

The cause: reconvergence credit ends at the spine driver
-------------------------------------------------------
Worst hold path inside ``u_tile_r3c3`` at FF, func mode, in run flat-005
(its ``paths/inside_u_tile_r3c3_hold.rpt``): launch from a context word
through the tile's gated tree, capture at ``b_stall`` through the delay
chain that the tree builder put on the tile's clk port to balance the
ungated registers. The tile's clk port drove two ``BUFx12`` cells,
``clkbuf_0_clk`` (the root of the tree) and ``delaybuf_16_clk`` (the head
of the chain). In the flat netlist the port's net is one net with the
column's spine, so the last pin that launch and capture clocks share is
``clock_spine_c3/Y``. The wire from there to each of the two cells, which
the kit's extraction reads at the trunk's minimum-width resistance ('tool:'
row ``cluster_clock_trunk``), is outside the reconvergence credit
(40.9 ps were credited), and takes the early derate on one side and the
late on the other: the first cell's stage read 115.8 ps on the launch side
and 127.6 ps on the capture side. The longer the spine up to the tile, the
larger that part, which is why the miss grew from row 0 to row 3.

Change: stage tile-clock-entry
------------------------------
``make tile-clock-entry`` (``flow/tile/clock_entry.tcl``, between the
routing and ECO stages of the tile) keeps the load of the port with the
widest output net as its only load and removes every other load, which
must be a buffer of the same master, moving its loads to the root's output.
In run tile-021 it removed ``delaybuf_16_clk`` and moved
``delaybuf_17_clk/A`` to ``clknet_0_clk``; two nets were routed again, with
0 markers after the detailed route. The stage stops unless the port drives
exactly one cell afterwards.

Run tile-021
------------
``make tile-views THREADS=10`` on run tile-020's build, which reused every
stage up to ``tile-route-clean`` (same inputs) and ran the new stage, the
ECO (45 s), the final stage and the views.

- ECO: setup +17.8 ps at SS and hold -8.6 ps at FF after the change, before
  repair (run tile-020: -2.2 ps); 192 launch registers to RVT took hold to
  -1.9 ps; one round of buffers (22 nets routed again, 0 markers) to
  +5.0 ps at FF, setup +17.7 ps at SS.
- The change moves the ungated registers' clock behind the root: the root
  sits at the middle of the tile (45.5, 40.5 um), the chain at the port
  (54.3, 0 um), so their branch now runs up to the root and back. Insertion
  delay at SS rose from 240.6 to 257.3 ps (earliest 201.9 to 219.7 ps,
  latest 264.1 to 287.7 ps, skew 62.2 to 68.0 ps; final stage's clock
  report). The tile's views carry it: ``min_clock_tree_path`` at SS 185.8 to
  203.4 ps, ``max_clock_tree_path`` 259.7 to 279.8 ps.
- Sign-off: ``signoff run signoff/cgra_tile.toml --record --out
  build/signoff/cgra_tile -j 4`` (signoff 1.6d, 508 s): **SIGNOFF PASS**, 26
  checks. Setup +20.9 ps at SS (``bc_valid`` to a stage clock gate), +101.1
  ps at TT, +139.0 ps at FF; hold +19.0 / +9.5 / +3.9 ps at SS / TT / FF
  (``cfg_wdata[32]`` into a context word at FF); both modes alike. Cell area
  3,506.3 um2, power 8.118 mW.

Flat probe: the new tile under the old top
------------------------------------------
``scripts/flat_timing.py --corners FF --modes func --views flat`` (872 s) on
run tile-021's sign-off files and run cluster-020's, a pair that the
cluster was not built for (its trunk balances the old tile's latency):
hold inside the copies +4.9 to +5.0 ps in every row (run flat-005 on the old
pair: -9.1 ps in row 3), the tile's own +4.9 ps for the inside class. The
classes between the top and the tiles missed there (broadcast -11.3 ps,
config -9.8 ps, scan -15.6 ps), as expected of a top balanced to 17 ps less
tile latency; the rebuilt cluster below is balanced to the new views.

Run cluster-021
---------------
``make cluster-final CLUSTER_THREADS=7 CLUSTER_ROUTE_THREADS=14`` in a new
build folder, on run tile-021's views, flow of commit 552e22b; every stage
from synthesis ran, since the views are inputs of each.

- Clock stage: the trunk took two delay buffers fewer than in run
  cluster-020 (31 loads with assigned wire delays against 33), for the
  tile's 17 ps more latency. After repair: setup -93.7 ps at SS, hold
  +3.8 ps at FF (placement parasitics, estimate).
- Trunk alone 241 s, 25 width patches. Global route 380 s: after repair
  setup -85.7 ps at SS (``u_tile_r3c1/cfg_we``, run cluster-020 -54.8 ps),
  hold +14.6 ps at FF (estimates).
- Detailed route: 0 markers after seven iterations (19,712 / 1,988 /
  1,000 / 7 / 2 / 2 / 0), 2,302 s on 14 threads.
- ECO (2,335 s, 14 threads):

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - step (kit's extraction)
       - setup WNS / TNS at SS
       - hold WNS / TNS at FF
     * - routed
       - -61.2 / -797.3 ps
       - -42.5 / -6,282.0 ps
     * - 208 setup-path cells to LVT, 3 launch registers to RVT (2 taken back)
       - -18.8 / -42.5 ps
       - -42.5 / -6,270.7 ps
     * - no port register early enough for a clock buffer; repair_design
         238 buffers on 212 nets for 271 slew misses, 149 resized;
         2,747 hold buffers; whole route again (20,900 / 2,117 / 978 / 27
         / 2 / 2 / 0), extracted
       - -21.3 / -46.0 ps
       - -0.0 / 0 ps
     * - last swaps: 57 setup-path cells to LVT
       - -12.6 / -12.6 ps
       - -0.0 / 0 ps

- Hold swaps (94 s): 103 hold paths below 18 ps, 14 cells to RVT; hold
  +3.5 ps at FF, setup -12.6 ps at SS.

A first sign-off of the final stage at this point (commit 552e22b's flow,
``-j 9``) failed slack on one endpoint, -12.6 ps at SS, ``u_pilot1/u_ram``
``rd_out[27]`` to ``g_launch[0].u_launch/bc_pilot[91]``, and electrical on
15 pins over 320 ps at SS (6 at TT, 3 at FF), the worst 469.7 ps, every one
a ``bc_pilot`` D pin in ``g_launch[0]`` or ``g_launch[1]``; its lvs read
OPEN on the keyed wells row, and the other checks passed
(``runs/cluster-021-presize-signoff-excerpt.log``).

The failing path (final stage's database and SPEF at SS): the SRAM's output,
an ``OA21x2``, a ``BUFx12f``, then two ``BUFx2`` repeaters, ``wire14120``
and ``wire14119``, that the ECO's ``repair_design`` had put on the long net
to the south strip: 38.0 and 36.1 fF driven at 255.1 and 248.0 ps of slew,
65.3 and 203.1 ps of delay, 400.5 ps of slew at the D pin and 92.1 ps of
setup time there. The repeaters were LVT already, so no swap could help.

Change: stage cluster-eco-size
------------------------------
``make cluster-eco-size`` (``flow/cluster/eco_size.tcl``, between the hold
swaps and the final stage; Cluster implementation, ECO): repeaters on
failing setup paths whose output slew is above 150 ps at SS, and repeaters
whose loads see more than 304 ps at SS, take the member of their family
and flavour with at least twice their drive; only they are legalised, their
nets routed again, and a fresh extraction judges the result.

Run cluster-021 with the stage (flow of commit 6082857, 2,282 s, 14
threads; ``eco/reports/size.rpt``):

- Extracted afresh: setup -12.6 ps at SS, hold +3.5 ps at FF.
- Ten repeaters sized up: ``wire14094``, ``wire14100``, ``wire14103``,
  ``wire14113``, ``wire14117``, ``wire14118``, ``wire14119``, ``wire14120``
  and ``place9342``, each ``BUFx2`` to ``BUFx4f`` in its flavour, and
  ``tile_branch_8``, ``BUFx12f`` to ``BUFx24``. Ten were chosen for their
  loads' slew; the two repeaters on the failing setup path were among
  them. On the old wires' parasitics the result was setup +11.8 ps.
- Legalised with 56,565 cells held in place; 18 nets changed. The detailed
  route went 230 / 9 / 1 / 0 markers over four iterations, each over the
  whole die (the first alone 17 min 23 s); no trunk patch lost.
- Extracted again: setup **+14.6 ps** at SS, hold +3.5 ps at FF. The
  stage's own worst load slew is still 540.2 ps at SS, and 2 repeaters
  still drive loads above 304 ps. That count takes in input pins that
  sign-off's electrical check does not judge (the first sign-off's worst
  was 469.7 ps). Sign-off below judges the slews.

Sign-off of run cluster-021
---------------------------
Final stage of run cluster-021 (379 s, reads ``eco/cgra_cluster_size.odb``):
48,924 cells (6,658 LVT, 42,266 RVT; SLVT 0 %, ``scripts/check_slvt.py``),
top registers 96.3 ps spread at SS and 104.2 ps at FF, worst register clock
slew 60.9 ps at SS; tile clk pins 92.3 ps apart at SS (90.1 ps at FF) in
the kit's extraction, and 11.9 ps at SS (11.7 ps at FF, slew 89.0 ps) at the
drawn width (``make cluster-trunk-check``), where setup reads +14.6 ps at SS
(run cluster-020: -9.7 ps).

``signoff run signoff/cgra_cluster.toml --only slack,electrical --out
build/signoff/cgra_cluster_021_partial -j 8`` (382 s) on that database
(``runs/cluster-021-final-signoff-partial.log``):

- slack: PASS, 36 of 36; setup +14.6 ps at SS, hold +1.6 ps at FF.
- electrical: FAIL, 2 pins over 320 ps at SS, ``g_launch[0].u_launch``
  ``bc_pilot[84]`` 340.4 ps and ``bc_pilot[124]`` 339.4 ps; 1 pin at TT and
  at FF. Those are the loads that the stage's own count still reads above
  304 ps.

No whole sign-off run was made on this database. The figures in
``runs/signoff.csv`` for the cluster come from the whole run before the
sizing stage.

Flat timing
-----------
``make flat-timing`` (run flat-006, 1,471 s, two sessions at once) on the
sign-off files of run tile-021 and of run cluster-021 before its sizing
stage:

- Inside the tile copies: hold +4.9 ps at FF in every row (run flat-005:
  -9.1 ps in row 3). The tile alone reads +5.0 ps for that class.
- Misses: scan_chain hold -0.9 ps at FF on one endpoint (``scan_in[2]`` to
  ``u_tile_r3c1/u_fetch.b_pilot[127]`` SI; +3.4 ps at the top with the
  tile's Liberty), and top_only setup -12.6 ps at SS. The sizing stage then
  mended that setup path.
- Every other class meets in both modes. Link hold is +38.1 ps at FF;
  broadcast +10.8 ps and config +12.3 ps at FF.

Flat timing was not run on the sized final database.

Open after this record
----------------------
- Electrical: 2 slews over the limit at SS on the final database.
- Flat scan hold: -0.9 ps at FF on one endpoint.
- A whole sign-off run on the final database.

Pictures
--------
``runs/cluster-021-final-route.png`` and ``runs/cluster-021-final-clock.png``
(final stage of run cluster-021, after the sizing stage).

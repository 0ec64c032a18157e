Run tile-017: the tile's route reaches no marker in nine iterations
===================================================================

RTL of commit 25e4211, flow of commit ac0c614 (routing stage) on the clock
stage of run tile-016 (unchanged stages were not run again). 10 threads,
on a machine shared with the cluster's clock stage and routing (run
cluster-011) and a CI run.

Why
---

Run tile-016's detailed route left 23 markers after iterations 6 and 7
alike, each of its late iterations taking 18 to 42 min on about one core,
and had no database at the landing. The routing stage now stops after the
router's ninth iteration (its first "stubborn tiles" iteration), keeps a
marker report from the second iteration on, and writes
``5_route_detailed.odb`` whatever its markers; the new stage
``tile-route-clean`` removes the wires of the signal nets that the
remaining markers name and routes them again, up to four rounds of at most
six iterations, and writes ``5_route.odb`` only with no marker left.

Detailed route
--------------

The same markers as run tile-016, iteration by iteration, as the flow is
deterministic:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - iteration
     - markers
     - wall time
     - processor time
   * - 0
     - 9,406
     - 24 min 03 s
     - 3 h 14 min
   * - 1
     - 1,983
     - 37 min 12 s
     - 5 h 08 min
   * - 2
     - 1,581
     - 30 min 56 s
     - 4 h 11 min
   * - 3
     - 237
     - 26 min 26 s
     - 2 h 55 min
   * - 4
     - 90
     - 15 min 20 s
     - 1 h 09 min
   * - 5 (guides tiles)
     - 42
     - 37 min 11 s
     - 46 min
   * - 6 (guides tiles)
     - 23
     - 24 min 51 s
     - 32 min
   * - 7 (guides tiles)
     - 23
     - 20 min 44 s
     - 25 min
   * - 8 (stubborn tiles)
     - 0
     - 1 h 29 min 03 s
     - 11 h 00 min

The 23 markers after iterations 6 and 7 (``reports/5_route_drc.rpt-6.rpt``)
lie in the register file between x 38 and 60 um and y 56 and 64 um: M2 and
M3 spacing, end-of-line keep-out and three M2 shorts, most of them between
a word's gated clock (``clknet_0_u_regfile.g_half[h].g_entry[e].u_word.gated_clk``)
and a neighbouring signal.

The ninth iteration, the router's first "stubborn tiles" iteration, cleared
them: 7 markers at 40 % of the iteration, 3 at 70 %, 1 at 90 %, none at
its end. The detailed route took 5 h 06 min in all (29 h 20 min of
processor time); 155,598 um of wire. ``tile-route-clean`` found no marker
to clear and wrote ``5_route.odb`` (2 s). This is the tile's first
routed database without a marker.

ECO on extracted parasitics
---------------------------

Round 0 (extraction only, the routed database as it came): setup WNS
+16.9 ps, TNS 0 at SS; hold WNS -2.2 ps, TNS -4.7 ps at FF. The stage
repairs hold to a 5 ps margin.

Round 1 repaired hold with 196 hold buffers (196 endpoints), legalised them
with every other cell locked and removed the wires of the 392 nets whose
pins changed. Its incremental detailed route counted no marker through
20 % of its first iteration, then 349,728 from 30 % to 50 %, where it stood
for several minutes; it was stopped (its log is not kept in the
repository). The cause is not known: the count jumped within one batch
of workers, not gradually. Open.

The tile was then taken on from the same ``5_route.odb`` without repair
(``TILE_ECO_ROUNDS=0``: extraction, fill and the antenna check only) in a
folder of its own, through ``tile-final`` and ``tile-views`` to a whole
sign-off run (``-D tile_build=FOLDER``), so that the converged route is
judged even with its 2.2 ps hold miss at FF.

Without repair (``TILE_ECO_ROUNDS=0``): ``tile-eco`` 102 s (extraction,
fill, antenna check). ``tile-final`` wrote the final database, DEF,
netlist and SPEF, and then stopped at the GDS merge, as the flow requires
since run tile-013: KLayout's DEF reader reported two M2 paths joined
because of short-edged begin or end segments (at 57.285, 13.383 um and
56.997, 4.977 um), the warning under which run tile-013's GDS lost five M2
wires. Open: the GDS of the converged route.

As a measurement only, the partial GDS of that merge (the two joins kept)
was taken with the stage's other files to the tile's views and a whole
``signoff`` run without ``--record``, in a folder of its own; its result
is not a sign-off of the flow's product.

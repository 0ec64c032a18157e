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

The joins were then avoided at the source (commit 7a1d5f5): the GDS step
reads each routed wire as one joined path, and the merge of the same DEF
gave no warning. That run's ``tile-final`` (222 s), ``tile-views`` (91 s)
and whole sign-off (``signoff run signoff/cgra_tile.toml -D
tile_build=FOLDER --record -j 6``, 10 min 30 s) gave SIGNOFF OPEN, 22
checks passed, open: routing, drc, lvs, slack::

    OPEN  lvs          6 of 7 items passed
            fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 13.383 um
    OPEN  slack        28 of 30 items passed
            fail hold/func/FF: -0.002193 ns ... 6 of 7460 endpoints miss, by 0.004671 ns in all
            fail hold/shift/FF: -0.002193 ns (the same paths)
    OPEN  routing      4 of 12 items passed
            fail rules/Corner_Spacing/M2: 308; M3: 1616; M4: 792
            fail rules/Lef58EolKeepOut/M4: 3; Lef58SpacingEndOfLine/M4: 1
            fail rules/Min_Area/M2: 7946; M3: 316; M4: 327
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    OPEN  drc          2 of 9 items passed
            fail gds/wires: 1 (as LVS)
            fail rule/M2.S.2: 1; M2.S.6: 174; M3.S.6: 808; M4.S.2: 2; V1.M2.EN.2: 12339; V1.S.3: 16
            note: the deck ran on 36 of the die's 64 windows

Figures of that run (``report.json``): setup +21.8 ps at SS, hold -2.2 ps
at FF (+10.9 ps at SS), utilisation 61.84 %, 23,413 placed cells, cell
area 3,505.8 um2, wire 155,598 um, 274,694 vias, power 8.13 mW at SS on
the bench workload (leakage 0.17 mW, clock 1.49 mW), IR drop 0.221 %
(1.39 mV), clock skew 62.2 ps, insertion 240.6 ps at SS; coverage 100 %
lines and branches, mutants 96.7 % (control 95.0 %).

Findings:

- The missing M2 wire is the first of the two 3 nm jogs that the
  segment-wise merge had joined (``( 57000 * ) ( 56997 * 0 )`` in the
  DEF): read joined, the jog no longer warns but its piece is still
  missing. Open.
- The ECO stage had extracted parasitics in its own process before
  writing ``5_eco.odb``, so the database that the final stage, the GDS
  and the sign-off read had lost every router patch: the minimum-area
  markers (8,589 on M2 to M4) and very likely most of the V1-by-M2
  enclosure markers come from that. The same loss explains the ECO's
  incremental route counting 349,728 markers after its hold repair.
  Fixed in commit e40f8ae: a child process extracts from a copy of the
  block (``flow/common/parasitics.tcl``, ``flow/common/extract.tcl``).

ECO with the patch fix
----------------------

``make signoff-tile THREADS=10`` on the main build (routing stamps kept,
ECO stage of commit e40f8ae). Round 0 read the same extracted figures
(+16.9 ps, -2.2 ps). Round 1 (5 ps margin) inserted 196 hold buffers and
rerouted 392 nets: the incremental route counted 350 markers at 30 % of
its first iteration (349,728 before the fix), ended that iteration with
936 and the next with 633, and then stopped on ``DRT-1231 Pin
u_control.a_mac$_SDFF_PN0_/SI does not have access point`` in its third
(1,428 s in all).

A second attempt with ``TILE_HOLD_MARGIN=1.0`` (commit c7b6bb4's
``eco.tcl``) inserted 14 hold buffers for 14 endpoints and rerouted 28
nets; its incremental route still counted 599 markers after its first
iteration and 588 after its second, so most of them do not come from the
repaired nets, and it stopped in its third on the same
``DRT-1231 Pin u_control.a_mac$_SDFF_PN0_/SI does not have access point``.
The error does not depend on the repair's size. Open: the incremental
route of a routed tile in a new process (pin access computed again,
markers the routing stage's own run did not count).

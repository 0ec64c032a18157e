Runs tile-014 to tile-016: routing with half the grid's via stacks
==================================================================

Tile RTL 25e4211, flow of commit 4e154be: the placement, clock tree and
routing flow of run tile-013 with two changes.

- M5 supply stripes at 5.4 um, the kit's own pitch, in place of 2.7 um.
  Each stripe takes a V2-V3-V4 stack down to every rail of its net; at
  2.7 um the stacks' M3 and M4 pads broke the M4 tracks that run level with
  the rails every 1.35 um, and run tile-013's markers after two iterations
  held 319 M3 spacing, 175 M3 and 229 M4 end-of-line keep-out, 123 M4
  spacing and 131 V3/V4 cut-spacing markers.
- Global-route adjustments of 0.55 and 0.45 on M2 and M3 (0.45 and 0.35
  before), 0.15 on M4 and M5: run tile-013's global route used 61 and 64 %
  of M2 and M3 against 37 and 24 % of M4 and M5, and most of its markers were
  M2 end-of-line keep-out.

Runs
----

- tile-014: 60 % (core 75.6 um, die 77.76 um), 8 threads. Stopped during
  iteration 3, when the processes of the machine's shell were ended.
- tile-015: one die-grid step larger (core 77.76 um, die 79.92 um), 4
  threads. Stopped in iteration 1 to free the cores for the cluster; the
  60 % tile was on course.
- tile-016: tile-014 again from synthesis, 10 threads, on a machine shared
  with the cluster's routing (5 to 6 threads) and CI. Every figure up to the
  first iterations equals tile-014's: the flow is repeatable at another
  thread count.

Placement to global route (tile-014 and tile-016)
-------------------------------------------------

- Stage times at 10 threads (tile-016): synthesis 121 s, floorplan 21 s,
  placement 231 s, clock tree 196 s.
- Placement: setup WNS +85.3 ps at SS, hold +2.1 ps at FF, utilisation
  57.9 %, 21,539 cells (3,696 flops; LVT 5,265, RVT 16,274, SLVT 0).
- Static drop at placement (flow's analysis, activity 0.2, 24.2 mW, fed over
  the M5 pins, estimate): VDD 1.02 %, VSS 0.94 % (0.50 % and 0.42 % at
  2.7 um in run tile-013, also at an activity of 0.2).
- Global route: no overflow; M2 66.1 %, M3 67.0 %, M4 42.1 %, M5 28.7 % of
  the adjusted resources; 202,419 um. Setup WNS +3.4 ps at SS and hold WNS
  -5.2 ps at FF on global-route parasitics; utilisation 61.8 %, 23,413
  cells.

Detailed routing
----------------

Markers at the end of each iteration:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - iteration
     - tile-013 (2.7 um, 4 threads)
     - tile-014 (8 threads)
     - tile-016 (10 threads, shared)
     - tile-015 (larger core, 4 threads)
   * - 0
     - 11,438 (1 h 8 min)
     - 9,406 (16 min 19 s)
     - 9,406 (21 min 34 s)
     - 8,804 (33 min 10 s)
   * - 1
     - 2,855
     - 1,983 (35 min 0 s)
     - 1,983 (30 min 49 s)
     -
   * - 2
     - 2,407 (tile-011)
     - 1,581 (28 min 36 s)
     - 1,581
     -
   * - 3
     - 998 at 90 % (tile-011)
     - 917 at 70 %
     - 237 (24 min 17 s)
     -
   * - 4
     -
     -
     - 90 (12 min 41 s)
     -
   * - 5
     -
     -
     - 42 (41 min 48 s, 51 min of processor time)
     -
   * - 6
     -
     -
     - 23 (24 min 7 s, 31 min of processor time)
     -

After iteration 2: M2 end-of-line keep-out 558, M3 spacing 168, M2 shorts
96, M2 spacing 95, M2 end-of-line 92, M4 end-of-line keep-out 93. After
iteration 3: M2 keep-out 84, M2 spacing 37, M3 spacing 27, M2 shorts 23.

From iteration 5 on the router works on a few regions at a time and uses
about one processor: iteration 5 took 41 min 48 s for 51 min of processor
time. After iteration 6 the 23 markers are M2 metal spacing (7), M2
shorts (3), M2 and M3 end-of-line keep-out (3 and 6). Iteration 7 ended
with 23 markers as well, and iteration 8 was running at the landing, so
run tile-016 has no routed database yet, and the ECO, final, GDS, views and sign-off stages of the
tile were not run in it.

What follows
------------

- Let the route finish, then ECO, final files, views one corner a session
  and the tile's whole sign-off run.
- In this run the stage checks its marker count before it writes the
  database, as the cluster's stage did (run cluster-010 lost its route to
  that order); the committed stage now writes ``5_route_detailed.odb``
  first.

Runs cluster-015 and cluster-016: the 90 um east strip
======================================================

RTL of commit a01ce1b (the output FIFO's skid register in ``cgra_scol``),
tile views of run tile-019 (``build/cgra_tile/views``), flow of commits
160c2e6 to cdcc97b. ``make cluster-cts CLUSTER_THREADS=7`` in two build
folders side by side: cluster-015 in ``build/cgra_cluster`` at the default
placement density (0.45), cluster-016 in ``build/cgra_cluster_d38`` with
``CLUSTER_PLACE_DENSITY=0.38``. Then ``make cluster-route CLUSTER_THREADS=7
CLUSTER_ROUTE_THREADS=14`` on cluster-015 alone.

Why
---

- Run cluster-013 (45 um east strip) kept 9,400 of its 10,421 markers after
  three detailed-routing iterations in the east strip around the
  sequencer's program store (128 x 48 flops and a 128-input read
  selection), which lay 45 um wide and about 200 um tall.
- Global-route probes (``flow/cluster/gr_probe.tcl``, five congestion
  iterations) on run cluster-014's placement found no overflow, even with
  M2 0.65, M3 0.60, M4 and M5 0.40 held back: the placement alone does not
  show it. On run cluster-014's clock stage (clock nets on M2 to M7), the
  tile's figures (M2 0.55, M3 0.45, M4 and M5 0.15) overflowed 16,203 edges
  after three congestion iterations, all at x 300 to 400 um and y 80 to 240
  um: the sequencer's region and, on M6 and M7, over column 3 beside it.
  The detailed router had worked from guides with much less held back (M2
  0.20, M3 0.10), which crowd M2 and M3 at the cells' pins.
- On cluster-014's placement, read with cluster-013's three-iteration
  route and its SPEF at SS (tile views of tile-019), ``u_tile_r3c1/cfg_we``
  met with +176.1 ps (wire 109.9 ps, 25.2 fF), where the placement and
  clock-stage estimates read -155.0 ps and worse: the estimate gives the
  265 um rise from the south strip to row 3 the platform's default signal
  RC (32 ohm/um), and the route runs on M7 (12.5 ohm/um). The same read
  gave -142.9 ps and TNS -21,405 ps over the top's paths, with gates sized
  for the estimates driving routed loads at up to 348 ps slew, and the top
  registers' clock arrivals up to 124 ps apart on one path.

Changes
-------

- Commit a01ce1b: ``m_axis_tready`` reaches only ``cgra_scol``'s output and
  skid registers (run cluster-014: -139.1 ps into the output register's
  clock gate, -121.7 ps into the read pointer). Cluster bench passes
  (1.93 cycles per RE, as before); mutants 100 %, control mutants 95 %
  (``signoff run --only lock,design,bench,mutants``).
- Commit 160c2e6: east strip 90 um (die 430.272 x 367.200 um, aspect
  1.172); ``CLUSTER_PLACE_DENSITY``.
- Commits ef26ad0, c8c6f0b: routing repair starts with ``repair_design``;
  the router is capped at 16 iterations, then up to four rounds of rip-up
  and reroute of the marked nets (six iterations each).
- Commit cdcc97b: the global router holds back the tile's figures.

Placement probes (before the change was committed)
--------------------------------------------------

Floorplan and placement of commit 21f5de1 with the east strip set to 72 and
90 um (4 threads each), global route probes with the old and the tile's
figures:

.. list-table::
   :header-rows: 1

   * - east strip
     - placement WNS / TNS (SS, estimate)
     - global-route wire length
     - overflow (old / tile figures)
   * - 45 um (cluster-014)
     - -42.6 / -119.4 ps
     - 903,349 um
     - 0 / 0
   * - 72 um
     - -381.6 / -479.5 ps (one path)
     - 865,729 um
     - 0 / 0
   * - 90 um
     - -49.4 / -134.1 ps
     - 866,345 um
     - 0 / 0

At 90 um the sequencer places as a block of about 80 x 120 um, with the
strip's north part empty up to ``u_scol``; at 45 um it spread over the
strip's height.

Placement and clock stage (cluster-015, cluster-016)
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - cluster-015 (density 0.45)
     - cluster-016 (density 0.38)
   * - placement WNS / TNS, SS (estimate)
     - -315.4 / -364.9 ps (``cfg_we`` to r3c1, see above)
     - -35.7 / -316.0 ps
   * - strip utilisation
     - 20.0 %
     - 20.0 %
   * - clock stage WNS / TNS, SS (estimate)
     - -77.7 / -210.8 ps
     - -115.9 / -271.7 ps
   * - hold WNS, FF
     - +4.8 ps
     - +4.9 ps
   * - top registers' spread, SS / FF
     - 88.3 / 65.9 ps
     - 71.6 / 52.0 ps
   * - tile clk-pin skew, SS
     - 9.1 ps
     - 9.3 ps
   * - global route, tile's figures, clock trees
     - no overflow, demand 1,733,246
     - no overflow, demand 1,831,904
   * - stage times (7 threads): placement, trees, repair, reports
     - 478, 1,088, 307, 228 s
     - 449, 1,019, 336, 225 s

The worst endpoints of both clock stages are long wires from the south
strip into row 3 (``scan_in`` of r3c3 and r3c0, ``cfg_we`` of r3c1); for
``cfg_we`` that is the estimate's artefact described above, and the scan
inputs are read on routed data below; ``u_scol``'s paths from
``m_axis_tready`` no longer appear among the 20 worst. Cluster-015 goes on
to routing (less wire).

Routing (cluster-015)
---------------------

``make cluster-route CLUSTER_THREADS=7 CLUSTER_ROUTE_THREADS=14`` at commit
cdcc97b (the placement stage ran again, since ``route_resources.tcl`` is
one of its inputs, and wrote the same database: the scan and clock stages
were skipped).

- Global route (2 min 28 s): no overflow; M2 20.0 %, M3 22.2 %, M4 19.3 %,
  M5 12.6 %, M6 6.2 %, M7 14.8 %. Setup -68.7 ps, hold -37.3 ps
  (global-route parasitics, estimate).
- Detailed route (1 h 16 min on 14 threads, 23.8 GB peak): markers after
  iterations 0 to 7: 17,841 / 2,236 / 1,396 / 47 / 4 / 3 / 3 / 0. No
  marker; the rip-up rounds were not needed. Wire 997,715 um: M2 101,482,
  M3 184,409, M4 193,469, M5 119,569, M6 82,741, M7 316,043 um.
- Extracted (before the routing repair): setup WNS -116.6 ps at SS, hold
  WNS -54.0 ps at FF.

Scan flush (cluster-015)
------------------------

``make cluster-scan-test CLUSTER_THREADS=7``: the nine chains of cluster-015's
scan-inserted netlist with the routed tile's netlist (run tile-019) in all
sixteen copies: 26,739 shift cycles, 169,264 bits compared, 0 mismatches,
PASS (Verilator, 198 s of simulation).

Routing stage split
-------------------

The routing stage of commit cdcc97b went on, after the detailed route, to
place fillers, extract (setup -116.6 ps at SS, hold -54.0 ps at FF) and
repair; its repair began by removing the fillers again, and after 25 min it
was still in the detailed router's callbacks, one instance at a time
(backtrace: ``dpl::Opendp::removeFillers``, ``dbInst::destroy``,
``drt::DesignCallBack::inDbITermPostDisconnect``). It was stopped. Commit
19f8582 ends the routing stage with the routed database and moves repair
and fill to an ECO stage of their own (``flow/cluster/route_eco.tcl``, as
the tile's). The routing stage of commit 19f8582 runs the same global and
detailed route as that of commit cdcc97b on the same inputs; the database
that cdcc97b's stage wrote right after its detailed route
(``route/cgra_cluster_detailed.odb``) was taken as the new stage's output,
with its stamp written for the new stage's inputs, instead of routing again
for 1 h 20 min. A rebuild from a clean checkout routes it again.

ECO stage (cluster-015, stopped)
--------------------------------

``make cluster-eco CLUSTER_THREADS=7 CLUSTER_ROUTE_THREADS=14`` at commit
19f8582 (log kept beside the run, figures below from it):

- Round 0, extracted: setup WNS -116.6 ps, TNS -5,279.7 ps at SS; hold
  WNS -54.0 ps, TNS -14,226.7 ps at FF. Worst setup: the sequencer's
  ``capture_column`` through ``u_prcp`` into ``u_apb_regs/pivot_error_q``
  (-116.6 ps) and ``u_sdist`` into the column launch registers'
  ``bc_sample`` (-96.0 ps and less), each with the launch clock 80 ps after
  the capture clock. Worst hold: broadcast and ``cfg_wdata`` inputs of tile
  r3c3 (-54.0 ps).
- Repair: 124 slew violations (37 cells resized, 133 buffers); setup on
  150 endpoints reached +0.013 ps in the repair's own reckoning (210 cells
  resized, 165 of them to a faster Vt; 1 cloned); hold on 1,065 endpoints
  with 1,987 hold buffers, leaving -5.4 ps at ``u_tile_r3c3/scan_in[2]``.
- Incremental route of the 3,861 changed nets: the router stopped once on
  DRT-1231 at a program-store flop's SE pin, whose five nets were routed
  again; then 16 iterations: 9,231 / 892 / 689 / 441 / 438 and 438 eleven
  times more (47 min). Of the 438 markers, 105 are M2 shorts and 90 M2
  end-of-line keep-out; they lie at x 360 to 420 um and y 40 to 140 um,
  between the sequencer and the SRAMs' pins, where the hold buffers of the
  SRAM inputs stand, and 335 name a sequencer net.
- The first rip-up round's first iteration left 3,646 markers (17 min).
  The stage was stopped there, with no ECO database, to land the work.

Record 031: cluster clock stage and routing reworked (run cluster-017)
=====================================================================

Run cluster-017 rebuilds the cluster from the committed files on a new
machine, with the clock-treed tile's views (``make tile-views-cts``,
``CLUSTER_TILE_VIEWS=build/cgra_tile/views_cts``): the routed tile (run
tile-019) takes its detailed router about five hours, and it was not rebuilt
in this pass. Every timing figure below is therefore an estimate of the
cluster with a clock-treed tile, whose clock latency and port timing differ
from the signed-off tile's. Record 030 lists what the first whole sign-off
run found; this pass reworks the clock stage and the routing stages against
those findings.

What was run
------------
- ``make tile-views-cts THREADS=10``: the tile's synthesis, floorplan,
  placement, clock tree and clock-treed views (43, 7, 76, 76 and 32 s).
- ``make cluster-scan CLUSTER_THREADS=7 CLUSTER_TILE_VIEWS=build/cgra_tile/views_cts``:
  synthesis 59 s, floorplan 8 s, placement 199 s (setup WNS -391.6 ps at SS
  on placement parasitics, the long wire to ``u_tile_r3c1/cfg_we``), reports
  57 s, scan 12 s.
- ``make cluster-cts`` three times as the clock stage changed (below), then
  ``make cluster-route CLUSTER_ROUTE_THREADS=14``.

Clock stage
-----------
Changes (``flow/cluster/cts.tcl``):

- SRAM clock pins on the nearest leaf of ``clk``'s tree that passes no clock
  gate (``clock_trace.tcl``), each behind a ``BUFx8`` of its own beside the
  pin. The trace found 63 ungated and 646 gated or ``pclk`` leaf nets; the
  stage stops unless it finds both kinds, and stops if an SRAM pin ends off
  the ungated tree (checked again after the repair and at global route).
- Leaf clusters of at most 12 sinks within 25 um, and leaves whose sinks
  span more than 30 um split in two (``leaf_split.tcl``): 1,020 buffers.
- Supply pins connected before ``dont_touch``: 6,602 supply pins on no net
  before ``global_connect`` (the new tree, trunk and delay buffers), none
  after (``supply_check.tcl``).

Figures (placement parasitics, trunk on the wide-rule estimate; the worst
top register clock slew is the new line of ``clock_report.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - clock stage
     - no split, SRAM on leaf
     - split at 20 um, 2 levels
     - split at 30 um, SRAM buffers
   * - buffers added by the split
     - 0
     - 2,654 (stopped)
     - 1,020
   * - worst top register clock slew, SS / FF
     - 117.1 / 110.0 ps (program store)
     - not measured
     - 94.9 / 54.4 ps (program store)
   * - SRAM clock pin slew, SS
     - not measured
     - 260.0 ps (``u_pilot1``, probe)
     - own buffer
   * - top registers' spread, SS / FF
     - 85.3 / 81.9 ps
     -
     - 83.5 / 82.7 ps
   * - tile clk pins: skew, slew at SS
     - 10.3 ps, 37.9 ps
     -
     - 10.3 ps, 37.9 ps
   * - setup WNS at SS, hold WNS at FF
     - -277.7 ps, +1.6 ps
     -
     - -276.0 ps, +4.7 ps
   * - stage times (7 threads): trees, repair, reports
     - 427, 127, 99 s
     -
     - 464, 127, 99 s

The worst setup endpoint at the clock stage is ``u_tile_r3c1/cfg_we``
(-276.0 ps), the long wire from the column launch registers in the south
strip to row 3, as in runs cluster-013 to -015. Of 12,171 top register
clock pins, 78 read 80 to 100 ps of slew at SS and none more (probe on the
stage with the 30 um split; before the SRAM buffers).

Routing
-------
Changes: the trunk routed alone first (``route_trunk.tcl``), then global
routing, balance on the routed trunk and repair (``route_global.tcl``),
then detailed routing (``route.tcl``).

- Trunk: 19 nets, 0 markers after five detailed-routing iterations (220 s on
  14 threads). The four spines run 254.9 to 259.4 um on M7 with a few um of
  via stacks on M3 to M6; the root and level nets run 171.9, 85.9 and 87.2
  um on minimum-width M2. Held to M6 and M7 the global router stopped on
  GRT-0228 and GRT-0229; with M2 and M4 held back at 95 % it overflowed at
  the cells' pins; with M2 held back at 90 % it still took M2.
- Global route: no overflow (M2 20.0 %, M3 21.3 %, M4 19.2 %, M5 12.0 %,
  M6 6.6 %, M7 15.3 %), 1,117,202 um; setup -457.8 ps at SS and hold
  -37.1 ps at FF before repair (global-route parasitics). The tiles'
  registers came 57.5 ps before the top's at SS, so no delay went in front of
  the register tree (the routed trunk takes none: tiles that come early only
  warn).
- Repair at global route (margins 20 ps setup, 15 ps hold): 10 slew
  repairs (17 buffers); setup on 401 endpoints; 1,441 hold buffers on 1,489
  endpoints; 51,864 cells held in place while the rest were legalised. After
  it: setup -206.0 ps at SS (``u_tile_r3c1/cfg_we``; the next endpoint
  -13.8 ps, ``u_scol/m_axis_tvalid``), TNS -219.7 ps, hold +14.4 ps at FF;
  5 slew violations (``scan_lockup_2`` to ``_4`` and two ``u_apb_regs``
  gates, up to 410.1 ps against 320 ps). 264 s on 14 threads.
- Detailed route: no marker after six iterations (18,764 / 1,861 / 926 /
  19 / 3 / 0), 2,573 s for the stage on 14 threads (cluster-015: eight
  iterations, 1 h 16 min). The trunk's wires kept their opcode counts; the
  data of each grew by 4 to 8 entries (``trunk_wire_signatures``, a warning
  only). Keep-out: no cell, pin, wire or supply shape.

Extracted (run cluster-017 final, no repair after routing)
-----------------------------------------------------------
``make cluster-eco CLUSTER_ECO_ROUNDS=0`` (132 s: extraction, fill, checks)
and ``make cluster-final`` (309 s). The tile's GDS does not exist on this
machine, so ``gds.sh`` left ``cgra_tile`` an empty cell (its warning) and the
GDS is incomplete; the keep-out check on it passes.

- Setup WNS -51.4 ps, TNS -729.5 ps at SS (``u_scol/m_axis_tvalid``, then
  the column launch registers' ``bc_stall`` and ``bc_sample``); hold WNS
  -47.8 ps at FF, row 3's tile inputs (``scan_in``, ``cfg_wdata``,
  ``bc_ctx``) and program-store step registers (``final/reports``). The ECO
  stage's own reading was -46.7 ps and -70.3 ps (TNS -16,467.5 ps).
- Tile clk pins at SS: 612.2 ps (row 0) to 713.1 ps (row 3), 100.9 ps of
  spread and 337.8 ps of slew; at FF 99.6 ps. The kit's extraction rules
  give the 0.544 um spines minimum-width resistance.
- ``make cluster-trunk-check`` (the 19 trunk nets extracted with M6 and M7
  resistance scaled to the drawn width): tile clk pins 619.9 to 636.6 ps at
  SS, 16.6 ps of spread (cluster-015: 58.0 ps, all of it r3c3's detour), and
  16.6 ps at FF; slew 101.7 ps at SS (the root and level nets on M2); setup
  -51.4 ps at SS, hold -37.2 ps at FF.
- Top registers: 758.0 to 895.6 ps at SS (137.6 ps), 130.0 ps at FF; worst
  register clock slew 111.9 ps at SS. Tiles' registers 74.4 ps after the
  top's at SS (the global route's estimate had them 57.5 ps before).
- 327 pins over the 320 ps slew limit at SS, most of them program-store
  flop outputs and scan inputs (the global route's estimate found 5).
- Cells 45,956 (top, fill and taps aside), cell area 8,241.0 um2.

Sign-off of the final data (signoff 1.6d, partial)
---------------------------------------------------
``signoff run signoff/cgra_cluster.toml --only structure,equiv,gatesim,slack,clocks,electrical,grid,power,ir,parasitics,placement,macros
-D tile_lib_views=build/cgra_tile/views_cts -j 6`` (814 s), and equiv
alone after its configuration was corrected (45 s). Excerpt:
``runs/cluster-017-signoff-excerpt.log``.

- PASS: gatesim (18 of 18: the SRAMs on the ungated tree; 4 failed in run
  cluster-015), structure (the three unread inputs listed), placement,
  macros, grid (7 of 7: the trunk buffers' supply pins; failed in run
  cluster-015), parasitics, equiv (6 of 6, with the tiles' scan inputs held
  at 0 in the comparison; ``[[inserted]] ports`` takes only ports, and the
  first run stopped on that entry).
- FAIL slack: setup -51.4 ps at SS (54 endpoints); hold -25.9 / -40.2 /
  -48.6 ps at SS / TT / FF (1,348 endpoints at FF), worst from ``scan_in[3]``
  to ``u_tile_r3c1/scan_in[2]``.
- FAIL clocks: clock-pin slew 72.8 ps at TT, 63 of 12,259 pins over 60 ps,
  in the program store (cluster-015: 104.2 ps, 407 pins); port skew 62.4 ps
  at SS, one port register (``u_scol/m_axis_tvalid``, 758 ps against a mean
  of 820 ps).
- FAIL electrical: 327 pins over 320 ps at SS (worst ``scan_lockup_2/D``
  485.4 ps), 3 at TT, 1 at FF.
- ERROR power and ir: ``build/cgra_tile/6_final.gds`` does not exist (the
  tile was not routed on this machine).
- Not run: lvs, drc (the GDS lacks the tile), rtl, and the project checks.

Flat timing's top SPEF
----------------------
Run flat-003 (record 030) stopped on 41,626 of the top's drivers without
parasitics. OpenSTA alone, with the cluster-017 final netlist and SPEF:

- the flow's SPEF (``*DIVIDER /``) and sign-off's (``parasitics/SS.spef``,
  ``*DIVIDER |``, read with the netlist ``layout/final.v``) leave 338
  drivers without parasitics (nets without loads) when read with OpenSTA's
  default divider;
- sign-off's SPEF read with the divider it declares, as
  ``flat_timing_load.tcl`` did, leaves 37,050 (and 6,075 partly
  annotated): its names keep the netlist's escaped ``/``.

``flat_timing_load.tcl`` now reads every SPEF with OpenSTA's divider. Flat
timing was not run again: it needs the routed tile's final netlist and SPEF.

ECO with repair (run cluster-017, stopped)
------------------------------------------
``make cluster-eco CLUSTER_ECO_ROUNDS=1`` on the routed database (14
threads; a first start with 8 threads was stopped at once, since the thread
count is part of the routing stages' command lines and their stamps; the
trunk's stage ran again on 14 threads and wrote the same database, so the
later routing stages were skipped):

- Round 0, extracted: setup -46.7 ps, TNS -698.8 ps at SS; hold -70.3 ps,
  TNS -16,467.5 ps at FF.
- Repair: 108 slew violations (45 cells resized, 114 buffers); setup on 53
  endpoints, +0.077 ps in the repair's own reckoning (41 cells resized, 35
  of them to a faster Vt; 6 pin swaps); hold on 1,509 endpoints with 1,948
  hold buffers, -3.3 ps left at ``u_tile_r3c2/scan_in[2]``; 3,502 nets to
  route again.
- Incremental route: the first attempt stopped after its first iteration on
  DRT-1231 at a program-store flop's SE pin (five nets routed again, as in
  run cluster-015); then 12,082 / 5,869 / 12,485 markers after iterations 0
  to 2. Stopped as diverging (about 35 min); the final data above are those
  of the ECO stage without repair.

Trunk parasitics at global route (probe)
----------------------------------------
``route_global.tcl`` with the trunk's nets extracted before the global route
(only they are routed then) and their SPEF read over the global-route
estimate, in a copy of the build folder: the tile clk pins read 554.4 to
653.7 ps at SS (99.3 ps, against 100.9 ps extracted in the final data), but
the SPEF took the estimate off the other nets, and the top's registers then
read 332.8 ps before the tiles'. The balance step then stopped on ODB-0370:
its list of register-tree roots took the clock stage's first trunk delay
buffer (``dont_touch``) for one; the committed stage now leaves out every
``clock_trunk_*`` and ``clock_spine_*`` instance (in run cluster-017 the step
added nothing, so its result is unchanged). Not adopted.

Record 030: first whole cluster pass to sign-off (run cluster-015)
===================================================================

What was run
------------
- ``make cluster-final CLUSTER_THREADS=7 CLUSTER_ROUTE_THREADS=14 CLUSTER_ECO_ROUNDS=0``
  on run cluster-015's routed database: the ECO stage without repair (report, fill,
  antenna and keep-out checks; 221 s), then the final stage (589 s): database, DEF,
  netlist, SPEF, GDS merged with the tile's, keep-out check on the GDS (PASS, no shape),
  clock reports and pictures. The route stage's stamp was written again by hand twice,
  after two changes that the routing stage does not execute: the fill check in
  ``flow/common/eco.tcl`` now leaves macros out (it read -98,150 um2 free, the tiles'
  and SRAMs' area), and the routed keep-out check moved to
  ``flow/cluster/keepout_routed.tcl`` (dbWire has no shape list in this OpenROAD).
- ``signoff run signoff/cgra_cluster.toml --record -j 8`` on that final data (signoff
  1.6d). Stopped during ``drc`` to land; no line in ``runs/signoff.csv``. Excerpt:
  ``runs/cluster-015-signoff-excerpt.log``.
- ``make cluster-trunk-check``: the trunk nets extracted again with M6 and M7 resistance
  scaled to the trunk rule's width. Figures: ``runs/cluster-015-final-clock.txt``.
- ``make flat-timing FLAT_OUT=build/flat/flat-003``: stopped with an error on the top's
  final SPEF (41,626 loaded drivers without parasitics, limit 10); not analysed.

Sign-off results (run cluster-015 final, SS / TT / FF)
------------------------------------------------------
- PASS: lock, size, design, bench, coverage, crossings, placement, macros, parasitics,
  corners, mutants, exceptions, constrained, sdc.
- gatesim FAIL (4 of 18) and equiv FAIL: the final netlist is wrong. The clock stage hung
  each SRAM's clock pin on the nearest leaf net of the register tree, and the nearest were
  gated branches: ``u_pilot0/u_ram`` on ``u_pilot1/hold_clk``'s leaf, ``u_pilot1/u_ram`` on
  a program-store step clock. equiv names both SRAM clk pins; the workload and back-
  substitution benches mismatch from the first output beat. power and ir could not run
  (the workload fails on the final netlist).
- slack FAIL: setup -116.6 ps at SS (``u_seq/capture_column`` to
  ``u_apb_regs/pivot_error_q``), 150 endpoints; hold -29.1 / -26.4 / -54.0 ps at SS / TT /
  FF, 907 endpoints at FF.
- clocks FAIL: clock-pin slew 104.2 ps at TT (limit 60) in the program store, 407 pins;
  port skew 52.3 ps at SS (limit 50.9), 9 port registers.
- electrical FAIL: slew up to 459.6 ps at SS (limit 320) on the store's scan inputs and
  clock-gate enables, 435 pins.
- grid FAIL: 32 supply pins of the trunk's buffers on no net (dont_touch keeps
  global_connect from them).
- lvs FAIL: 2,240 n-wells reach no tap at x 301 um (wells: fill every row).
- rtl FAIL: 56 registers' next states undecided; macro inputs as equiv.
- structure FAIL: unread inputs apb_paddr[0], apb_paddr[1], s_axis_tlast not listed.

The trunk under the kit's extraction rules
------------------------------------------
The rules hold one width per metal (0.032 um on M6 and M7, 12.5 ohm/um), so the trunk's
0.544 um wires are extracted at minimum-width resistance, about 17 times their drawn value.
On the final SPEF the tile clk pins spread 121.0 ps at SS (551.3 to 672.4 ps) with up to
369.6 ps of slew; rows 1 to 3 read 175 to 290 ps of slew. Extracted at the drawn width
(``make cluster-trunk-check``) rows 0 to 3 of columns 0 to 2 lie within 22 ps, and only
r3c3 stands out (616.8 ps, slew 181.8 ps): column 3's spine runs on M7 only to y = 198 um,
then 24 um east on M2, 83 um up on M3 and back on M4, around the M7 tracks that r3c3's
``cfg_wdata`` and ``cfg_addr`` nets took above r2c3. Hold at FF reads -42.0 ps there
instead of -54.0 ps (the capacitance stays the minimum-width wire's).

A probe routed the sixteen trunk nets alone (``set_nets_to_route``, global and detailed
route, 0 markers after 5 iterations, 18 min on 4 threads): every spine then runs straight
on M7 from the strip to row 3.

Next pass
---------
1. Clock stage: hang the SRAM clock pins on a leaf of the ungated clock only.
2. Routing stage: route the trunk nets first, alone, then the rest.
3. Repair before detailed routing, and the program store's clock-pin and scan-input slew.
4. Trunk buffers' supply pins connected before dont_touch; taps in every row.

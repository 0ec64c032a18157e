Run flat-002: flat timing with the signed-off tile and the clock-treed top
=========================================================================

Commit 4527135. ``make flat-timing FLAT_OUT=build/flat/flat-002
FLAT_ARGS="--estimate --tile-netlist build/cgra_tile/6_final.v --tile-spef
build/cgra_tile/6_final.spef --tile-clock built --top-odb
build/cgra_cluster/cts/cgra_cluster.odb --top-clock built"``: the tile's
final netlist and extracted SPEF of run tile-019 in all sixteen copies, the
top's clock stage of run cluster-013 with parasitics estimated from
placement. Two sessions at once, one thread each: 3,608 s in all, the flat
view 1,139 to 1,864 s a mode and corner (419,413 leaf instances). The top
view reads the tile's Liberty of run tile-019 (``build/cgra_tile/views``).

The first attempt stopped at the top's SDC: ``invalid command name
"parse_key_args"``. The flat view wraps ``all_registers`` so that the port
budgets count from the top's registers only, and had renamed the original
into namespace ``flat``, where its body no longer finds
``parse_key_args``; run flat-001 had an ideal top clock and never took that
branch. Fixed in commit 4527135 (the original stays in namespace ``sta``).

Caveat
------

The estimate gives the top's clock wires the platform's default RC and
none of the trunk's wide-rule wire delays, while the cluster's clock stage
times its trees with M5's RC (``set_wire_rc -clock -layer M5``) and assigns
the trunk's delays (``assign_trunk_wires``). The top's clock arrivals, and
so every hold figure at the top and across the levels below, are not those
of the clock stage: the stage read hold +5.0 ps at FF, this run's top view
-169.8 ps on the same database. The figures inside the copies depend on
the clock at each tile pin in the same way. They are estimates, recorded
for the classes' relative sizes, not for closure.

Figures (ps)
------------

.. list-table:: Mode func
   :header-rows: 1
   :widths: 20 14 14 14 14 12 12

   * - class
     - flat setup SS
     - flat hold SS
     - flat hold FF
     - tile alone hold FF
     - top setup SS
     - top hold FF
   * - link
     - 72.5
     - 41.2
     - -47.2
     - 17.8
     - 158.3
     - -8.1
   * - scan chain
     - 20.7
     - -23.4
     - -11.5
     - 7.8
     - 54.7
     - -0.6
   * - broadcast
     - 365.2
     - -64.6
     - -116.4
     - 8.4
     - 390.3
     - -108.8
   * - configuration and reset
     - 110.8
     - -72.9
     - -119.5
     - 1.3
     - 78.9
     - -109.4
   * - tile to top
     - 38.0
     - 21.2
     - -117.0
     - 17.8
     - 52.6
     - -117.2
   * - top only
     - -84.2
     - -53.9
     - -169.8
     - -
     - -84.2
     - -169.8
   * - inside the copies
     - 45.4
     - -8.2
     - -30.2
     - 4.9
     - -
     - -
   * - accumulate loop
     - 220.6
     - 33.4
     - 5.7
     - 5.8
     - -
     - -

- Inside the copies, hold at SS goes with the row: +19.1 ps in row 0, +9.5
  in row 1, -2.9 in row 2, -8.1 in row 3 (the tile alone: +19.1); the same
  path in each (``u_fetch.u_context.g_entry[15].u_word.word[7]`` to
  ``b_stall``'s ``SI``). The clock at the tile pins comes later and slower
  up each spine in this estimate.
- The top view reads ``cfg_we`` to tile r3c1 at +78.9 ps at SS, where the
  clock stage read -152.2 ps. The difference is the estimate's clock, not
  the tile's views: run cluster-014's clock stage, with the signed-off
  tile's views, reads the same path at -155.0 ps. The top view's worst
  setup is in the sequencer (``u_seq/u_store`` to
  ``u_seq/u_fetch/address[2]``, -84.2 ps).

What follows
------------

- The flat estimate of a top with its tree needs the clock stage's clock
  RC and trunk delays before its hold figures mean anything.
- The cluster's stages read the signed-off tile's views from run
  cluster-014 on.
- Flat timing on both levels' final netlists and SPEF still waits for the
  cluster's route.

Self-test after the fix: ``make flat-timing-selftest
FLAT_OUT=build/flat/selftest-002`` at commit 4527135: the control run
passed, and a missing SPEF, a SPEF cut after half of its nets and a netlist
with an unknown cell each failed as they should (3 of 3).

Runs tile-018 and tile-019: hold without new cells, and the tile's first SIGNOFF PASS
=====================================================================================

Routing of run tile-017 (commit ac0c614's routing stage, ``5_route.odb``
without a marker), RTL of commit 25e4211, 10 threads, on a machine shared
with the cluster's run cluster-013.

Why
---

Run tile-017's ECO stage repaired hold (-2.2 ps at FF on six scan-in
endpoints) with buffers, and its incremental detailed route stopped twice
on ``DRT-1231`` (a scan pin without an access point) after counting about
600 markers, most of them away from the repaired nets (record 025).

The router's view of the clean route
------------------------------------

One detailed-routing iteration in a new process on ``5_route.odb``,
nothing changed (10 threads, 11 min 26 s; the commands that the probe
``flow/tile/route_recheck.tcl`` of commit b112e16 now holds):
587 markers, 309 M1 and 278 M2 spacing. Every one names a clock root or a
gated clock net (``clknet_0_*``, ``u_regfile...gated_clk``) and most a
supply rail beside it::

    violation type: Metal Spacing
        srcs: net:clknet_0_clk_m2 net:VSS
        bbox = (18.6430, 41.0490) - (18.7430, 41.0760) on Layer M2

The 148 clock nets that carry the tree builder's non-default rules
(``CTS_NDR_*``, double spacing) are exactly these. The routing stage's own
process had counted none; read again, the router judges the finished wires
by the rules. The kit's deck lists no such spacing (run tile-017's
sign-off: no M1 spacing rule failed).

Fix (commit 8f07be7): the ECO stage takes the non-default rules off before
any routing; the wires stay as routed.

Run tile-018: buffers, then rip-up
----------------------------------

``make tile-eco THREADS=10`` (commits 8f07be7 and 3674275 in turn):

- Round 1 inserted 196 hold buffers (5 ps margin) and rerouted 392 nets.
  Incremental route: 301 markers after iteration 0, 18 after iteration 1,
  then ``DRT-1231 Pin u_fetch.u_context.g_entry\[9\].u_word.word\[1\]$_DFF_P_/SI
  does not have access point`` in iteration 2.
- The new ``flow/common/reroute.tcl`` caught it, removed the wires of that
  cell's five nets and ran the router again: 335, 41, 50, then 23 markers,
  unchanged for the remaining 60 iterations (878 s in all).
- The 23 markers are M2/M3 shorts and spacings between the new buffers'
  nets (``net47xx``) and their neighbours, at the buffers' pins. A round of
  rip-up and reroute of the 27 nets they name (``reroute_marked_nets``)
  gave the same 23 markers at the same places. The run was stopped.

Buffers inserted into a routed tile at 61.8 % utilisation do not route
clean here; the stage no longer starts with them.

Hold by slower launch registers
-------------------------------

A scratch probe (not kept; run tile-019's ECO stage below repeats it) on
``5_route.odb`` with its extracted SPEF (run tile-017's round 0):
196 endpoints lay below 5 ps of hold at FF, 194 of them launched by an
LVT scan flop (``SDFHx1_ASAP7_75t_L``) and 2 by input ports. The kit's LVT,
RVT and SLVT cells share one layout, so a swap needs no placement and no
routing. With the 194 launch flops swapped to RVT: hold at FF -2.2 ->
+4.7 ps, setup at SS +16.9 ps unchanged.

Fix (commits b112e16 and 44eca24, ``flow/common/vt_swap.tcl``): the ECO stage first
swaps the launch register of every endpoint below the margin from LVT to
RVT, taking back a swap that would lower the worst setup slack at SS below
zero; buffers come only where a miss is left.

Run tile-019
------------

``make signoff-tile THREADS=10 SIGNOFF_JOBS=6`` (ECO of commit 44eca24, final
stage and GDS of commit 7b1d5f4):

- ECO (93 s): 194 launch registers swapped to RVT, none taken back; setup
  +16.9 ps at SS, hold +4.7 ps at FF by the stage's own extraction; no
  routing.
- Final (282 s): the stage's report reads setup +21.4 ps at SS and hold
  +1.5 ps at FF, the worst hold now on port paths
  (``cfg_wdata[50]`` to a context word's ``D``).
- GDS: written from a DEF with one statement per wire segment
  (``scripts/def_split_wires.py``, 537,002 pieces). Read as joined paths,
  the multi-point wire ``( 57285 * ) VIA23 ( 57000 * ) ( 56997 * 0 )`` had
  kept only its end extensions and lost 6 nm of M2 (record 025's LVS
  item).
- Views (114 s), one corner a session.
- Scan flush on ``6_final.v`` (``make tile-scan-test``): 4 chains of 924
  flops, 7,392 bits compared, 0 mismatches. Its self-test on the same
  netlist with one chain broken on purpose (``make tile-scan-selftest``)
  failed as it should: 906 of 7,392 bits differ.

The first sign-off run failed only on the pending rows that no longer had
a failure beneath them (routing, DRC, LVS, hold); with the rows removed
(commit 8057505) the second run of the same data:

::

    SIGNOFF PASS cgra_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

Figures of that run (``report.json``, recorded in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - func
     - shift
   * - setup slack SS / TT / FF
     - +21.3 / +101.6 / +139.2 ps
     - +9,004.1 / +9,084.4 / +9,122.0 ps
   * - hold slack SS / TT / FF
     - +10.3 / +5.6 / +1.3 ps
     - +10.3 / +5.6 / +1.3 ps

- Router and DRC markers 0 (12,253 deck markers in 11 rules that stock
  blocks break too, not judged; the deck ran on 36 of 64 windows).
- Utilisation 61.84 %, 23,413 placed cells, cell area 3,505.8 um2, SLVT 0
  (5,665 LVT, 17,748 RVT cells by the final stage's census).
- Die 77.76 x 77.76 um, core 75.6 x 75.6 um.
- IR drop 0.221 % (1.39 mV, sign-off's figure); the flow's final-stage
  report reads 0.83 % on VDD and on VSS alike, with its own feed model.
- Power 8.12 mW at SS on the bench workload (leakage 0.17 mW, clock
  1.49 mW).
- Clock insertion 240.6 ps SS / 177.6 ps TT / 141.8 ps FF, skew 62.2 ps,
  port skew 38.4 ps, clock slew 25.8 ps.
- Wire 155,598 um, 274,694 vias; coverage 100 % lines and branches,
  mutants 96.7 % (control 95.0 %).

Worst paths of the final stage (``reports/6_final_*``)::

    setup, slow: bc_valid (in) -> u_clocking.g_stage[1].u_gate.u_icg/ENA   +21.4 ps
    hold, fast:  cfg_wdata[50] (in) -> u_fetch.u_context.g_entry[5].u_word.word[50]/D   +1.5 ps

Picture: ``runs/tile-019-final.png``.

Open
----

- Hold at FF is +1.3 ps at sign-off, below the 5 ps that flat timing can
  take from a block (the ports' paths, which no register swap reaches).
  The flat-timing run on final data will tell.
- The tile's views now come from this route; the cluster's runs so far
  read the clock-treed tile's views (estimate).

Repeat
------

With the non-default rules taken off by one shared procedure (commit
fb91cb0's ECO stage; same steps), ``make signoff-tile THREADS=10
SIGNOFF_JOBS=4`` ran the ECO stage again: the same 194 swaps, and a
``5_eco.odb`` byte for byte the same, so the final and view stages were
skipped; the sign-off ran again on the same files: SIGNOFF PASS, 26 checks.

Record 035: wire splits and tile-pin hold buffers in the sizing stage; whole cluster sign-off
=========================================================================================

Record 034 left the cluster's final database (run cluster-021, after the
sizing stage) with two D pins over the 320 ps slew limit at SS, and run
flat-006 with one scan hold miss of -0.9 ps at FF. This record finds the
cause of each, extends the sizing stage, rebuilds the last two stages (run
cluster-022) and runs the whole sign-off and flat timing on the result.

The two slews: the wire, not the driver
---------------------------------------
Final database of run cluster-021 with sign-off's SPEF at SS (its partial
run, ``report_checks -through`` each D pin):

- ``g_launch[0].u_launch/bc_pilot[84]`` D: net ``net14112``, driven by
  ``wire14113`` (``BUFx4f`` after the sizing stage) at (205, 21) um, 42.7 fF
  of wire, three loads at x = 26, 106 and 194 um. Driver output slew
  189.9 ps, 340.4 ps at the far D pin, 105.0 ps of wire delay.
- ``bc_pilot[124]`` D: net ``net12610``, driven by a ``BUFx16f`` at
  (188, 18) um, 33.9 fF of wire, loads at x = 16, 96 and 178 um. Driver
  output slew 20.5 ps, 339.4 ps at the far D pin, 113.0 ps of wire delay.

The far load of each sits 172 to 179 um from its driver, and the wire's own
resistance sets the slew there: a driver with 20 ps of output slew still
gave 339 ps. A stronger driver cannot mend it; the wire must be split.

The scan hold miss: one hold time per tile pin
----------------------------------------------
Run flat-006's worst scan hold path (its ``shift_FF/paths/scan_chain_hold.rpt``):
``scan_in[2]`` through two hold buffers and ``scan_in_buffer_2`` into
``u_tile_r3c1/scan_in[0]``, then two buffers inside the tile to
``u_fetch.b_pilot[127]`` SI, -0.9 ps at FF. The cluster's own sign-off read
the same path at the tile pin +1.6 ps, with the tile's view's single hold
time for the pin (108.5 ps). In flat timing the tile's own clock and data
paths carry the real input slew, and they take 2.5 ps more. The nets into
the tiles are kept from repair (they cross the array), so any delay must go
in front of the pin's driver.

Change: the sizing stage splits long wires and buffers tile-pin hold paths
--------------------------------------------------------------------------
``flow/cluster/eco_size.tcl`` (commit e3e4323; Cluster implementation,
ECO):

- A slow standard-cell load (above 304 ps at SS) more than 80 um from its
  driver gets a ``BUFx6f_ASAP7_75t_L`` at the midpoint between the driver
  and the worst load. The buffer takes over every load nearer to it than
  to the driver. Nearer slow loads keep the sizing of record 034.
- Each path into a tile input pin below 20 ps of hold at FF gets a
  ``BUFx2_ASAP7_75t_R`` in front of the pin's driver, when the driver is a
  buffer or an inverter and setup at SS through it has 60 ps of room. The
  stage's own extraction read the scan path above at +12.3 ps, where
  sign-off read +1.6 ps. The 20 ps margin covers both that difference and
  the view's 2.5 ps.

Run cluster-022
---------------
``make cluster-final CLUSTER_THREADS=7 CLUSTER_ROUTE_THREADS=14`` on run
cluster-021's build: every stage up to ``cluster-eco-hold`` was reused (same
inputs), the sizing stage ran again from ``eco/cgra_cluster_hold.odb`` at the
flow of commit e3e4323 (1,987 s), then the final stage (446 s).

Sizing stage (``eco/reports/size.rpt``, the stage's log):

- Extracted afresh: setup -12.6 ps at SS, hold +3.5 ps at FF; worst load
  slew 540.2 ps at SS, 524 loads above 304 ps, 19 of them on standard
  cells. The other 505 are tile input pins, which carry no slew limit in the
  tile's view (see below).
- 10 nets split, all launch-register nets in the south strip:
  ``net9341``, ``net12610``, ``net14093``, ``net14099``, ``net14102``,
  ``net14112``, ``net14116``, ``net14117``, ``net14118``, ``net14119``.
- 3 repeaters sized up: ``wire14120`` and ``wire14119`` (``BUFx2`` to
  ``BUFx4f``, the failing setup path) and ``tile_branch_8`` (``BUFx12f`` to
  ``BUFx24``).
- 33 hold buffers in front of tile-pin drivers: ``scan_in_buffer_2`` (hold
  +12.3 ps at FF in the stage's extraction) and 32 buffers of the broadcast
  launch units driving ``bc_pilot``, ``bc_sample``, ``bc_ctx``,
  ``bc_rcp_mant`` and ``bc_offset`` pins (+12.4 to +20.0 ps).
- 56,572 cells held in place, 89 nets routed again. The detailed route went
  730 / 47 / 11 / 0 markers; no trunk width patch lost.
- Extracted again: setup +13.6 ps at SS, hold +3.8 ps at FF. 3 loads on
  standard cells remain above 304 ps, the stage's threshold. Sign-off
  below reads none above 320 ps. 2 tile-pin drivers remain below the
  20 ps hold margin.

Final stage: 48,967 cells (6,668 LVT, 42,299 RVT; SLVT 0 %,
``scripts/check_slvt.py`` on the final netlist), cell area 8,578.6 um2. Top
registers spread 96.1 ps at SS and 102.3 ps at FF (final stage's clock
report). ``make cluster-trunk-check``: tile clk pins 11.8 ps apart at SS and
11.7 ps at FF at the drawn width (slew 89.0 ps at SS), where setup reads
+13.6 ps at SS. In the kit's extraction they are 92.2 ps apart. ``make
cluster-wells-check`` on the final GDS: 140 n-wells, 983 taps, 0 n-wells
without a tap in each of the 16 tile instances, PASS.

Whole sign-off of run cluster-022
---------------------------------
``signoff run signoff/cgra_cluster.toml --record --out
build/signoff/cgra_cluster -j 9`` (signoff 1.6d, 3,052 s;
``runs/cluster-022-signoff-excerpt.log``): **SIGNOFF OPEN**, not signed off.
28 checks passed; lvs was open on its keyed 'tool:' row ``wells`` alone
(2,240 tile n-wells counted without the tiles' taps; pending row
``cgra_cluster:lvs:wells``).

- slack: PASS, 36 of 36. Setup at SS / TT / FF: +13.6 / +160.1 / +217.0 ps
  in func mode, +171.6 / +447.5 / +594.9 ps in shift mode. The worst path
  runs from ``u_seq/u_fetch/address[2]`` to ``u_seq/queue_step[126]``
  through the program store's read mux. Hold at SS / TT / FF: +19.3 /
  +15.2 / +3.8 ps in both modes. The worst runs from ``u_scol`` beat
  registers into ``u_seq/u_store/g_step[103].step_q[4]``.
- electrical: PASS, 13 of 13; worst slew 305.7 ps at SS
  (``u_seq/u_store/g_step[88].step_q[39]`` SI).
- routing: 0 router violations; drc PASS (3 of 3); clocks PASS (16 of 16;
  clock skew 102.3 ps, port skew 38.4 ps, clock slew 49.6 ps).
- ir: PASS, 1.54 % on each rail (9.71 mV VDD, 9.70 mV VSS).
- power: 144.94 mW at SS on the workload (macros 141.43 mW, of which each
  tile counts with its own 8.118 mW).
- Die 430.272 x 367.200 um, core 428.112 x 365.040 um, utilisation 68.4 %
  (macros included); 355,969 cells over both levels.
- Also passed: lock, size, design, structure, bench, crossings, coverage,
  equiv, gatesim (18 of 18), placement, rtl, grid, parasitics, corners,
  mutants, macros, exceptions, constrained, sdc, levels, goals.

Flat timing
-----------
``make flat-timing`` (run flat-007, 1,771 s, two sessions at once;
``runs/flat-007-excerpt.txt``) on the
sign-off files of runs tile-021 and cluster-022 (``build/flat/flat_timing.rpt``,
commit e3e4323): **no class with negative slack** in either mode at SS or
FF.

- Worst flat setup: +13.6 ps at SS in func mode (top_only, the same path as
  the cluster's sign-off). The tile's paths read +50.8 ps inside the copies
  against +51.4 ps for the tile alone.
- Worst flat hold: +3.2 ps at FF (scan_chain, ``scan_in[3]`` to
  ``u_tile_r3c1/u_links.lnk_s_o[20]`` SI; +10.9 ps at the top with the
  tile's Liberty). Run flat-006's miss (-0.9 ps into ``u_tile_r3c1`` from
  ``scan_in[2]``) is gone; the hold buffer in front of ``scan_in_buffer_2``
  moved it.
- Hold inside the tile copies: +4.9 ps at FF in every row (tile alone
  +5.0 ps). Broadcast +14.2 ps, config +12.1 ps, link +38.1 ps, top_only
  +3.8 ps at FF.
- Parasitics: 18 unannotated drivers in the flat view, all without a load;
  0 partly annotated.

Clock across levels
-------------------
``make clock-levels`` (349 s; ``runs/cluster-022-clock-levels-excerpt.txt``)
on the same files, in the kit's extraction: tile registers 219.7 to 287.7 ps
from the tile's clock pin at SS (257.3 ps mean); top registers 742.7 to
884.3 ps from the cluster's clock port (mean 790.2 ps, SRAM pins the
latest); the sixteen tile clock pins 565.4 to 657.1 ps, 91.7 ps apart at SS
and 89.6 ps at FF. At the trunk's drawn width they are 11.8 ps apart at SS
(trunk check above).

Known weakness: tile input slews
--------------------------------
The tile's timing view has no ``max_transition`` on its input pins, so
neither sign-off's electrical check nor the repair sees the slew at a tile
pin. After its changes the sizing stage's extraction read 500 tile input
pins above 304 ps at SS, the worst 540.2 ps. The tile's own paths from those pins are timed with the real slew
only in flat timing.

Open after this record
----------------------
- Cluster sign-off: SIGNOFF OPEN on the wells 'tool:' row alone.
- Flat hold margin: +3.2 ps at FF on the scan inputs of row 3, the smallest
  figure of any class.
- Tile input slews above 320 ps at SS, unjudged by sign-off (above).
- ``make signoff`` in one command has not been run.

Pictures
--------
``runs/cluster-022-final-route.png`` and ``runs/cluster-022-final-clock.png``
(final stage of run cluster-022).

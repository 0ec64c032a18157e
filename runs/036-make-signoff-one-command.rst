Record 036: both levels rebuilt and signed off by one ``make signoff`` from a clean clone
=====================================================================================

Record 035 left the whole sign-off of each level standing on databases that
had been built stage by stage over several runs, and ``make signoff`` in one
command not yet run. This record runs it once, from a clean clone of commit
35edf3d on a newly installed machine with an empty build folder (runs
tile-022, cluster-023 and flat-008), and compares the result with runs
tile-021 and cluster-022. It also reports the slew at the tiles' input pins
with a new script.

The run
-------
In a clean clone of commit 35edf3d, with ``build`` a link to an empty
folder::

    make signoff THREADS=10 CLUSTER_THREADS=7 CLUSTER_ROUTE_THREADS=14 SIGNOFF_JOBS=9

The thread counts are those that run tile-021's and run cluster-022's stage
stamps name, so that the stages repeat those runs. The command ran every
stage of both levels, ``signoff run --record`` at the tile and then at the
cluster, flat timing and the clock report across levels, and exited with
status 0. Wall time from the stage stamps and logs (15-core machine, 47 GiB):

============================================  ========  ====================
part                                          time      note
============================================  ========  ====================
tile, synthesis to views                      7,593 s   detailed route 6,703 s
tile sign-off (``-j 9``)                        276 s   SIGNOFF PASS
cluster, synthesis to final                   8,947 s   ECO 2,728 s, sizing 1,769 s
cluster sign-off (``-j 9``)                   2,407 s   SIGNOFF OPEN, drc the last
flat timing and clock report                  1,770 s   1,487 s and 280 s
whole command                                 20,993 s
============================================  ========  ====================

The tile's detailed route took 1 h 52 min for the nine-iteration sequence
(9,406 to 0 markers, as in runs tile-017 and tile-020); the cluster's
detailed route 2,371 s (19,712 markers after the first iteration, 0 at the
end).

Repeatability
-------------
Every figure that both runs print is the same:

- Tile (run tile-022 against tile-021): sign-off figures equal in all 12
  recorded values (setup +20.87 ps at SS, hold +3.87 ps at FF, cell area
  3,506.3 um2, power 8.1179 mW, 15,184 timed endpoints); ``--record``
  rewrote ``runs/signoff.csv`` with the same values.
- Cluster (run cluster-023 against cluster-021 and cluster-022): global
  route after repair -85.66 ps setup at SS and +14.60 ps hold at FF; ECO
  after its route and extraction -21.3 ps, after its last swaps -12.6 ps;
  sizing stage extracted -12.6 ps before and the same 10 splits, 3 sized
  repeaters and 33 hold buffers; final stage +13.6 ps at SS, +3.8 ps at FF,
  48,967 cells, 8,578.6 um2. The final stage's route and clock pictures are
  byte for byte those of run cluster-022 (``runs/cluster-022-final-route.png``,
  ``runs/cluster-022-final-clock.png``).
- Cluster sign-off: the same 17 recorded figures; ``runs/signoff.csv``
  unchanged.

Sign-off
--------
Tile (``build/signoff/cgra_tile.log``): **SIGNOFF PASS**, 25 checks passed;
lock not applicable (see below).

Cluster (``build/signoff/cgra_cluster.log``; excerpt
``runs/cluster-023-signoff-excerpt.log``): **SIGNOFF OPEN**, not signed
off. 27 checks passed; lvs is open on its keyed 'tool:' row ``wells`` alone
(2,240 tile n-wells counted without the tiles' taps; pending row
``cgra_cluster:lvs:wells``), tried again with signoff 1.6d.

- slack: 36 of 36. Setup +13.6 / +160.1 / +217.0 ps at SS / TT / FF in func
  mode, +171.6 / +447.5 / +594.9 ps in shift mode; hold +19.3 / +15.2 /
  +3.8 ps at SS / TT / FF in both modes.
- electrical 13 of 13; routing 5 of 5; drc 3 of 3; clocks 16 of 16 (clock
  slew 49.6 ps).
- ir: 1.542 % VDD (9.72 mV) and 1.539 % VSS (9.70 mV), both at
  ``u_tile_r2c2``.
- power: 144.94 mW at SS on the workload (macros 141.43 mW).
- die 430.272 x 367.200 um (aspect 1.172), cell area 8,578.6 um2, wire
  length 1,009,819 um.

The clone lies where no locked copy of the limits is, so the lock check of
both runs reads not applicable. At the working checkout, where the locked
copy is, ``signoff run signoff/cgra_tile.toml --only lock`` and the same at
the cluster pass (2 of 2 items each, signoff 1.6d; those runs name no build
folder, since lock reads only the configuration).

Flat timing and the clock across levels
---------------------------------------
``make signoff`` ran ``scripts/flat_timing.py`` (run flat-008, 1,487 s,
two sessions at once; ``build/flat/flat_timing.rpt``; excerpt
``runs/flat-008-excerpt.txt``) on the sign-off files of runs tile-022 and
cluster-023: **no class with negative slack** in either mode at SS or FF,
as in run flat-007.

- Worst flat setup +13.6 ps at SS in func mode (top_only,
  ``u_seq/u_fetch/address[2]`` to ``u_seq/queue_step[126]``).
- Worst flat hold +3.2 ps at FF in both modes (scan_chain, ``scan_in[3]``
  to ``u_tile_r3c1/u_links.lnk_s_o[20]`` SI); top_only +3.8 ps at FF.
- Inside the tile copies: setup +50.8 to +51.3 ps at SS, hold +4.9 ps at
  FF (tile alone +51.4 and +5.0 ps).
- Parasitics: 18 unannotated drivers in the flat view, all without a load.

Then ``scripts/clock_levels.py`` (280 s; ``build/flat/clock_levels``):
tile clock pins 565.4 to 657.1 ps from the cluster's clock port at SS,
91.7 ps apart (89.6 ps at FF) in the kit's extraction; tile registers 219.7
to 287.7 ps from the tile's pin; top registers 742.7 to 884.3 ps at SS. The
figures equal run cluster-022's (``runs/cluster-023-clock-levels-excerpt.txt``).

The project's own checks on the same build
------------------------------------------
Run by hand on the clone's build after the final stage, beside the
cluster's sign-off:

- ``make cluster-wells-check``: PASS, 140 n-wells, 983 taps, 0 n-wells
  without a tap in each of the 16 tile instances.
- ``make cluster-trunk-check``: tile clk pins 11.8 ps apart at SS (slew
  89.0 ps) at the trunk's drawn width; setup +13.6 ps at SS, hold +3.8 ps
  at FF on that extraction; top registers spread 96.1 ps at SS.
- ``scripts/check_slvt.py`` is not run again: the netlist's cells are those
  of run cluster-022 (0 % SLVT).

Slew at the tiles' input pins
-----------------------------
``make cluster-tile-pin-slew`` (``flow/cluster/tile_pin_slew.tcl``, commit
9c92b6a; run on this build from the clone with the script of that commit;
``runs/cluster-023-tile-pin-slew-excerpt.txt``): 496 of the 6,336 tile input
pins (clock pins left out) are above 304 ps at SS, the worst 540.2 ps at
``u_tile_r3c3/bc_pilot[127]``.

- 495 of them hang on an ``INVx8_ASAP7_75t_R``, the output inverter of a
  broadcast launch register (``g_launch[c].u_launch``), whose net runs up
  one column to its four tiles: mean distance 227.1 um, fanout 4. The pins:
  283 ``bc_pilot``, 85 ``bc_sample``, 75 ``cfg_wdata``, 30 ``bc_rcp_mant``,
  10 ``bc_offset``, 5 ``bc_rcp_exp``, 4 ``cfg_addr``, 2 ``bc_ctx``, 1
  ``bc_bank``.
- 1 is a scan input (``u_tile_r3c2/scan_in[2]``, 310.6 ps) behind a
  ``BUFx16f`` 289 um away.

The drivers already have the largest drive of their family that the flow
allows for a tiles-only net (Cluster implementation, Nets into the tiles),
and no cell can stand in the channels; the far row's slew is set by the
column wire's resistance, as with the two D pins of record 035. Ways out,
none tried: the column nets on a wider rule on M6 and M7, a launch register
per row pair in the south strip, or a limit on the tile's input slew in its
view with the tile's input stage built for it. Flat timing times these
pins at their real slew; the pending row ``cluster_tile_input_slew`` stays.

Open after this record
----------------------
- Cluster sign-off: SIGNOFF OPEN on the wells 'tool:' row alone.
- Tile input slews above 320 ps at SS, unjudged by sign-off (above).
- Register-tree skew routed: 96.1 ps at SS.
- The trunk 'tool:' row.

Pictures
--------
``runs/tile-022-final.png`` (the tile's final stage) and
``runs/cluster-023-place.png`` (the cluster's placement); the cluster's
final pictures equal those of run cluster-022.

Record 040: full rebuild of both levels, hold at both corners, capture-register swaps, runs tile-024 and cluster-027
==================================================================================================================

Run cluster-026 (record 039) read SIGNOFF FAIL on slack alone: hold at SS
on the stream inputs into the skid registers and setup at SS on ``rst_n``'s
paths. This record lands the mends of the ECO stages, rebuilds both levels
from a clean clone (runs tile-024 and cluster-027) and gives the figures
of every stage. Sign-off's slack and clocks checks pass on run
cluster-027's final database; its whole sign-off has not run yet, so the
cluster is not signed off.

Flow
----
- Hold at both corners (commit 23217fe; ``hold_corners.tcl``): every ECO
  stage (``route_eco.tcl``, ``eco_hold.tcl``, ``eco_size.tcl``,
  ``eco_clock.tcl``, ``eco_swap.tcl``) and the final stage read and report
  hold at SS and at FF, and judge a change by the worse of the two. The
  hold stage's swaps take paths below the margin at either corner; the
  clock ECO's balance-buffer and series-buffer removals keep each
  corner's hold, less that corner's buffer delay, above 18 ps, and its
  hold buffers go before misses at either corner (2,000 endpoints a
  corner).
- Reference register on the extraction (commit 23217fe): the ECO and
  hold stages read the SDC again after their extraction
  (``reread_port_reference``), as the sizing, clock ECO, swap and final
  stages already did.
- Port delays and hold (commits 23217fe, 90294df; ``clock_pins.tcl``): a
  port register's clock delay buffer needs its launched paths to keep
  5 ps of setup at SS beyond its SS delay; where a captured path would
  keep less than 5 ps of hold beyond the buffer's delay at SS or at FF,
  its data pin must keep 60 ps of setup at SS, room for the clock ECO's
  hold buffers.
- Capture-register swaps (commits 5cd329f, a5dec6e; ``eco_swap.tcl``):
  after the combinational swaps, the capture register of each setup path
  still below 5 ps at SS goes from RVT to LVT where the setup at its data
  pin improves, every path through its signal pins keeps 10 ps of hold at
  SS and FF (or no less than before) and the worst hold keeps its floor.
- ``make signoff`` under ``-j`` (commit 2ddc265): with ``signoff`` among
  the goals, the hand-off set, flat timing and the clock report wait for
  the cluster's sign-off, and the cluster's synthesis for the tile's
  views. A first ``make -j3 signoff`` started the hand-off stages before
  the cluster's final database existed and stopped after the cluster's
  synthesis (88 s); the run below started again from there.

CI
--
``.ci/run`` on a clean clone of commit e683cb2 with an empty HOME and
``THREADS=3``, beside the tile's route: 16 passed, 0 failed, 1,432 s of
checks (about 23 minutes).

Tile, run tile-024
------------------
``make tile-views THREADS=10`` in a clean clone of commit e683cb2, then
``make -j2 signoff-tile cluster-final THREADS=10 CLUSTER_THREADS=7
CLUSTER_ROUTE_THREADS=14 SIGNOFF_JOBS=6`` (tile's sign-off beside the
cluster's stages). The stages repeat run tile-023: the route's markers
after each iteration read 9,406 / 1,983 / 1,581 / 237 / 90 / 42 / 23 /
23 / 0, as before. Stage times: synthesis 69 s, floorplan 10 s, placement
106 s, clock tree 102 s, route 6,664 s, clock entry 229 s, ECO 329 s,
final 151 s, views 61 s.

``signoff run signoff/cgra_tile.toml --record -j 6`` (signoff 1.6d):
**SIGNOFF PASS**, 25 checks, with run tile-023's figures: setup +20.9 ps
at SS, hold +3.9 ps at FF, 8.118 mW, 22,165 cells at synthesis, cell
area 3,506.3 um2 (``runs/signoff.csv`` unchanged).

Cluster, run cluster-027
------------------------
Same command, on the tile of run tile-024. The clone was brought to
commit a5dec6e during the ECO stage, before the setup-swap stage started;
the commits between change the setup-swap stage, ``make signoff``'s
ordering and documents, so every other stage ran on the inputs that
commit a5dec6e gives it. Synthesis to global route repeat run
cluster-026 figure for figure. Stage figures at SS (setup) and
at SS and FF (hold), from the stages' own logs:

=============================  ===========  ===================  ============================================
stage                          setup WNS    hold WNS (SS / FF)   note
=============================  ===========  ===================  ============================================
placement (estimate)           -108.5 ps                         330 s
clock stage (estimate)         -428.6 ps    +4.5 ps at FF        port registers of ``clk`` within 19.3 ps of
                                                                 the mean at SS; 748 + 507 s
global route, repaired         -26.6 ps     +14.8 ps at FF       no overflow; 503 s
detailed route                 0 markers                         3,754 s; the trunk route's width check:
                                                                 0 shapes
ECO, routed and extracted      -54.3 ps     -35.2 / -45.4 ps     reference picked on the extraction (run
                                                                 cluster-026's stage read -54.3 ps with TNS
                                                                 -3,481.2 ps, here -1,603.5 ps)
ECO, swaps                     -29.5 ps     -35.2 / -45.4 ps     436 cells to LVT, 5 registers to RVT, 181 port
                                                                 registers' clocks delayed, 45,087 nets routed
                                                                 again
ECO, end                       -16.9 ps     +7.6 / +0.3 ps       4,745 s (run cluster-026: -38.1 ps and
                                                                 +0.8 ps at FF)
hold stage                     -16.9 ps     +7.6 / +0.3 ps       207 s; 132 paths below 18 ps, 14 cells to RVT
sizing stage, end              -5.1 ps      -25.4 / -8.0 ps      3,186 s; 974 port delay buffers in 3 rounds
                                                                 (605, 348, 21), 73 tile-pin hold buffers,
                                                                 5 splits, 1 repeater sized; port registers of
                                                                 ``clk`` from 24.7 ps early to 31.1 ps late at
                                                                 SS, 45.5 ps early at FF; the hold misses at SS
                                                                 are left to the clock ECO's hold buffers
clock ECO                      -1.2 ps      +10.3 / +9.3 ps      2,483 s; 157 buffers taken out (hold buffers on setup
                                                                 paths and the series buffer
                                                                 ``u_scol/rebuffer13399``), delay buffers
                                                                 before the hold misses (most at the skid's
                                                                 data pins), 299 nets routed again; port
                                                                 registers of ``clk`` from 24.8 ps early to
                                                                 31.0 ps late at SS, 45.2 ps early at FF
setup swaps                    0.0 ps       +10.3 / +9.3 ps      182 s; 9 cells to LVT in 2 passes (-1.2 to
                                                                 -0.1 ps), then ``u_apb_regs/noise_var[16]``'s
                                                                 register to LVT (-0.1 to +12.8 ps); the two
                                                                 lockup latches ``scan_lockup_2`` and ``_3``
                                                                 kept RVT, at 0.0 ps (time borrowed);
                                                                 ``m_axis_tvalid`` +3.3 ps
final                          0.0 ps       +10.3 / +9.3 ps      463 s; 51,089 cells, 8,736.2 um2; port
                                                                 registers of ``clk`` within 31.0 ps of the
                                                                 mean at SS (906.1 ps) and 45.2 ps at FF
                                                                 (521.5 ps), ``pclk``'s within 9.0 and 5.8 ps
=============================  ===========  ===================  ============================================

The sizing stage's own estimate after its clock-pin and port delay
buffers, on the old wires' parasitics, read setup -1,388.2 ps at SS
(run cluster-026: -8.8 ps); after the route and a fresh extraction it
read -5.1 ps. The estimate was not looked into; the stage picks the
repeaters that it sizes on failing setup paths from it (1 in this run,
against 2 in run cluster-026).

The cluster's stages took 1.3 to 1.7 times run cluster-026's on this
machine (route 3,754 against 2,648 s, ECO 4,745 against 2,797 s); the
tile's sign-off ran beside the clock stage, and two probes of 2 threads
each beside the ECO stage.

Probe on the routed database
----------------------------
A probe (``report_checks`` at 2 threads on the routed database, extracted
as the ECO stage does, the SDC read again on the extraction) read:

- the port budgets' reference register for ``clk``,
  ``u_seq/u_store/g_step[8].step_q[4]``, 1.75 ps before the mean arrival at
  SS (902.24 against 903.99 ps) and 1.71 ps after it at FF (522.33
  against 520.63 ps): ``at_mean_arrival`` picks, in a session with both
  corners, the register nearest the mean at the worse of the two;
- the worst setup path at SS, -10.2 ps from ``rst_n`` (south edge, x
  191.2 um) through the APB endpoint's ``access`` gate and the write
  decode into ``u_apb_regs/noise_var[25]``: 569 ps of data path, every
  cell LVT, two slow gates (``OR4x2`` 69.5 ps and ``OR5x1`` 64.6 ps), a
  51 ps wire to a ``BUFx12f``; the capture register's clock 134 ps
  before the reference register's (derated late at launch, early at
  capture); its RVT ``SDFHx1`` takes 36.2 ps of setup. The LVT twin's
  table reads about 10 ps less, which the capture-register swaps use;
- ``rst_n`` to ``m_axis_tvalid`` (east edge, y 198.1 um) at -8.9 ps, through
  ``u_scol/rebuffer13399``, the series buffer that the clock ECO took out
  in run cluster-026.

Sign-off's slack and clocks checks on run cluster-027
------------------------------------------------------
``signoff run signoff/cgra_cluster.toml --only slack,clocks -j 12``
(signoff 1.6d) on run cluster-027's final database, in a folder of its
own (12 minutes; ``runs/cluster-027-signoff-slack-clocks.log``):
**SIGNOFF PARTIAL**, both checks pass, the 30 others not run.

- slack passes, 36 of 36 items: setup 0 ps at SS in ``func``
  (``u_tile_r0c1/scan_out[1]`` to the lockup latch ``scan_lockup_2``,
  which borrows), output setup +3.3 ps at SS (``rst_n`` to
  ``m_axis_tvalid``), hold +8.3 ps at SS (``s_axis_tdata[2]`` into
  ``u_sdist/u_skid/skid_q[2]``), +14.5 ps at TT and +9.3 ps at FF
  (``g_launch[3].u_launch/bc_pilot[4]`` into tile r3c3), in both modes.
  Run cluster-026 read setup -11.4 ps and hold -16.2 ps at SS.
- clocks passes, 16 of 16: the port registers of ``clk`` within 31.0 ps of
  the mean at SS, 36.6 ps at TT and 45.2 ps at FF against 50.86 ps, 0 of
  723 over; ``pclk``'s within 9.0 ps; clock-pin slew 56.5 ps at TT
  against 60 ps.
- A second run, ``--only electrical,ir -j 14`` in a folder of its own:
  electrical passes, 13 of 13 items (411 s); ir had not finished when the
  run was stopped at the end of the session
  (``runs/cluster-027-signoff-electrical.log``).
- ``make cluster-trunk-check`` on the final stage's wires, the trunk at
  its drawn width (pending row ``cluster_clock_trunk``): setup -2.3 ps at
  SS and hold +10.0 ps at FF on that extraction.

Scripts on the final database
-----------------------------
Run on run cluster-027's final database and GDS, at 2 threads beside
sign-off's checks:

- ``make cluster-wells-check``: 140 n-wells, 983 taps, 0 n-wells without
  a tap, in each of 16 instances: PASS.
- ``make cluster-tile-pin-slew``: 489 of 6,336 tile input pins above
  304 ps at SS, the worst 580.4 ps (pending row ``cluster_tile_input_slew``).
- ``scripts/check_channels.py``: channels 8.208 to 8.640 um, no cell
  inside: PASS. ``scripts/check_keepout.sh``: no object in the database's
  keep-out and no shape on any layer of the GDS: PASS.
- ``scripts/check_slvt.py``: cluster 0 % (0 of 51,089 cells: 6,889 LVT,
  44,200 RVT), tile 0 % (0 of 23,423: 5,666 LVT, 17,757 RVT): PASS.

Test of the setup-swap stage
----------------------------
``eco_swap.tcl`` as committed, run at 2 threads on a copy of the hold
stage's database (a build folder of its own, before the sizing and clock
ECO stages): setup -16.9 ps at SS after its extraction; the combinational
swaps moved 4 cells (TNS -159.1 to -153.3 ps); the capture-register swaps
moved 17 registers to LVT (all but one ``u_apb_regs/noise_var``, the
worst from -16.9 to -4.8 ps) and kept one (``scan_lockup_3``, a latch
whose setup grew); setup -5.0 ps at SS with TNS -25.3 ps after them,
hold +7.6 ps at SS and +0.3 ps at FF unchanged; 11 minutes.

What is open
------------
- The whole sign-off of run cluster-027 (drc, lvs, ir, routing, power
  and the rest), flat timing, the hand-off set from its
  database and the flushes and four-state run on its final netlists.
  The build folder holds every stage; ``make -j3 -o signoff-tile signoff
  THREADS=10 CLUSTER_THREADS=7 CLUSTER_ROUTE_THREADS=14 SIGNOFF_JOBS=12``
  in it skips them all and runs these.
- ``make cluster-trunk-check`` reads setup -2.3 ps at SS with the trunk
  at its drawn width, where sign-off's extraction (minimum width) reads
  0 ps.
- On this machine the rebuild took 2 h 10 min for the tile and its
  sign-off and 4 h 52 min for the cluster to its final database.
- Every row of ``signoff/pending``.

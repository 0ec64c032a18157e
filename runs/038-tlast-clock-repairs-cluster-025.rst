Record 038: m_axis_tlast after reset, clock-pin and port-register repairs, run cluster-025
=========================================================================================

Record 037 left run cluster-024 without a sign-off, the four-state run
failing on ``m_axis_tlast`` and the hand-off set collected outside the
build. This record signs off run cluster-024 as it stood, mends the RTL,
the flow and the scripts for what that sign-off and the four-state run
found, lays the cluster out again on the tile of run tile-023 (run
cluster-025) and signs it off. The cluster is not signed off: run
cluster-025 reads SIGNOFF FAIL on slack, on port skew at SS and on one DRC
marker.

Sign-off of run cluster-024
---------------------------
``signoff run signoff/cgra_cluster.toml --record -j 8`` (signoff 1.6d) on
run cluster-024's final database (RTL of commit 2afef67): SIGNOFF FAIL, 25
checks passed, clocks and electrical failed, lvs open on its keyed 'tool:'
row ``wells`` (excerpt in ``runs/cluster-024-signoff-excerpt.log``):

- ir passes on the documented bump array alone (182 ``VDD`` and 185 ``VSS``
  feed points): 1.62 % ``VDD`` (10.2 mV) and 1.36 % ``VSS`` (8.55 mV)
  against 2.0 %. The estimate of record 037 read 1.85 % and 1.38 %.
- slack passes, 36 of 36: setup +14.9 ps at SS, hold +4.8 ps at FF.
- electrical fails on one pin: ``scan_lockup_2/D`` at 326.6 ps at SS
  against 320 ps. Its net, from tile r0c1's ``scan_out`` to the lockup
  latch in the east strip, is 260 um long and kept from repair as a tile
  net.
- clocks fails on clock-pin slew at TT (``scan_lockup_7/CLK`` 147.1 ps
  against 60 ps, 108 um from a level-3 buffer of the ungated tree; three
  more pins at 60.1 to 60.8 ps) and on port skew at every corner
  (``u_apb_regs/pilot_lo_q[24]`` 54.8 ps before the mean at SS and 58.7 ps
  at FF, 85 of 723 port registers over 50.86 ps at FF). Since the ``rst_n``
  pin gates the APB access (commit 2afef67), the APB registers of the
  ``clk`` domain are port registers; the ECO's single delay buffer, judged
  at SS alone, left them early.
- power 145.24 mW at SS; ``make cluster-wells-check`` passes on its GDS.

RTL (commit aa38c94)
--------------------
``cgra_scol`` ANDs ``m_axis_tlast`` with the output register's valid bit:
the register has no reset and loads only with a beat, so the port was x
from power-up to the first beat. The cluster bench passes 14 of 14 items
(``signoff run --only design,bench``), coverage 3 of 3 and mutants 2 of 2
items (30 of 30, control 19 of 20, the known power-only survivor).

Flow
----
- Register-tree balance (commit 9cf5a53): its delay buffers are named by
  clock. Run cluster-025's first clock stage stopped when pclk's first
  delay buffer took the name of clk's.
- Sizing stage (commits ada4296, a223262; ``clock_pins.tcl``): register
  clock pins above 55 ps at SS get a ``BUFx8`` at their centre; port
  registers more than 25 ps before the mean at SS or FF get a ``BUFx2``
  a round where their paths have room; a slow standard-cell load on a tile
  net gets its split buffer outside the array. A trial on run cluster-024's
  hold-swapped database buffered 55 clock pins on 11 nets and put 854
  delay buffers before port registers, with one register left beyond the
  bar on the stage's estimate; the trial was stopped by the machine's
  memory in its route, beside run cluster-025's.
- Clock ECO stage (commits 5205621 to dbafbd9; ``make cluster-eco-clock``,
  ``eco_clock.tcl``): balance buffers taken out in front of late port
  registers where the registers below keep room, hold buffers taken off
  failing setup paths where hold allows, and hold misses below 10 ps at FF
  buffered where setup keeps 40 ps.
- Scripts (commit f7d5c50): the four-state run and the cluster flush
  stopped with status 1 and no message on a netlist without physical
  cells, which every final netlist is.
- Hand-off (commits d5965e3, 18c9d9f): the SDC sessions read the kit's
  sequential Liberty with the clock gates' CLK-to-GCLK condition dropped,
  as sign-off and flat timing do. Before, OpenSTA clocked no register
  behind a gate in ``shift``, the ``shift`` files took an ungated reference
  register 40.4 ps before sign-off's at FF, and hold from the scan inputs
  read -35.7 ps where sign-off read +4.8 ps. On run cluster-024's final
  database the ``shift`` files then took sign-off's reference register and
  read hold +4.76 ps at FF, every file reading back at 0.0000 ps.

Run cluster-025
---------------
``make cluster-final CLUSTER_THREADS=7 CLUSTER_ROUTE_THREADS=14`` on the
tile of run tile-023, restarted at the clock stage after commit 9cf5a53 and
at the clock ECO after each of commits c28f3a3 and dbafbd9. The route and
the ECO shared the machine with the sizing trial. Stage figures at SS
(setup) and FF (hold), from the stages' own reports (excerpts in
``runs/cluster-025-stages-excerpt.txt``):

=============================  ===========  ==========  ================================================
stage                          setup WNS    hold WNS    note
=============================  ===========  ==========  ================================================
placement (estimate)           -108.5 ps                ``rst_n`` to ``m_axis_tvalid``
clock stage (estimate)         -441.8 ps    +4.1 ps     column 1's ``cfg_we[3]``, as in run cluster-024;
                                                        port registers up to 68.8 ps after the mean at SS
global route, repaired         -36.4 ps     -11.1 ps    one driver returned from the north margin
detailed route                 0 markers                4,293 s
ECO, routed and extracted      -51.2 ps     -45.6 ps
ECO, end                       -22.2 ps     +2.3 ps     3,768 s; one round of buffers, then swaps;
                                                        hold stage: no change, 102 s
sizing stage                   -5.9 ps      -11.5 ps    2,358 s; 11 clock buffers, 2 port delay buffers,
                                                        3 splits, 51 tile-pin hold buffers
clock ECO                      -7.3 ps      +3.6 ps     1,955 s; 10 balance buffers out, 49 hold buffers
final stage                    -7.3 ps                  478 s; GDS written
=============================  ===========  ==========  ================================================

Port registers of ``clk`` against the mean of all 12,171 registers, final
stage: 21.1 ps early to 66.4 ps late at SS, 13.3 ps early to 30.5 ps late
at FF. The clock ECO kept 30 balance buffers: taking any out would have left
a register below it with less setup room than the buffer's delay, or would
have brought a port register more than 25 ps before the mean.

Sign-off of run cluster-025
---------------------------
``signoff run signoff/cgra_cluster.toml --record -j 10`` (signoff 1.6d)
on run cluster-025's final database: SIGNOFF FAIL, 24 checks passed; drc,
slack and clocks failed; lvs open on its keyed 'tool:' row ``wells``
(excerpt in ``runs/cluster-025-signoff-excerpt.log``; figures in
``runs/signoff.csv``):

- slack, 33 of 36: setup -7.3 ps at SS on 2 of 30,613 endpoints
  (``u_seq/u_fetch/address[6]`` to ``u_seq/queue_step[106]``); hold
  -1.1 ps at FF on 4 endpoints in both modes (``s_axis_tdata[113]`` to
  ``u_sdist/u_skid/skid_q[113]``).
- clocks, 15 of 16: port skew at SS, ``u_apb_regs/cfg_write[8]`` 66.4 ps
  after the mean, 258 of 723 port registers beyond 50.86 ps; port skew at
  TT and FF and clock-pin slew at every corner pass.
- drc, 3 of 4: one M6.W.2 marker (maximum vertical M6 width 640 nm), an
  M6 shape from (144.316, 25.408) to (144.864, 26.464) um at the foot of
  column 1's clock spine; not yet looked into.
- electrical passes (13 of 13), where run cluster-024 failed it.
- ir passes: 1.64 % ``VDD`` (10.3 mV) and 1.36 % ``VSS`` (8.55 mV).
- power 145.1 mW at SS; routing, grid, gatesim, equiv, rtl, bench,
  coverage and mutants pass.

The hand-off session's OpenSTA reads the same slack on the final stage's
SPEF: setup -7.28 ps at SS, hold -1.14 ps at FF, in both modes.

Scripts on the final netlists
-----------------------------
- Tile flush (``tests/scan/run_flush.sh`` on run tile-023's
  ``6_final.v``): 7,392 bits over 4 chains, no mismatch.
- Cluster chain check and flush (``tests/scan/run_final_flush.sh``): 9
  chains, 12,251 top flops, 8 lockup latches and 64 tile chains traced as
  the stitching report gives them; 169,264 bits flushed, no mismatch.
- Four-state run (Icarus, all-x start): every control output 0 or 1 in
  every sample, 284 ``clk`` samples for the stream outputs, 276 ``pclk``
  samples for the APB outputs: PASS.
- ``make cluster-wells-check``: PASS (140 n-wells, 983 taps, 0 without one,
  in each of 16 instances).
- ``make cluster-tile-pin-slew``: 483 of 6,336 tile input pins above 304 ps
  at SS, the worst 576.4 ps, all behind ``INVx8`` broadcast drivers, 225.7 um
  on average.
- Clock figures, final stage: top registers 860.1 to 984.8 ps at SS (124.7
  ps), 94.9 ps at FF; tile clk pins 91.4 ps apart at SS in the kit's
  extraction.

Flat timing (run flat-009)
--------------------------
``make flat-timing`` on the sign-off files of runs tile-023 and cluster-025
(1,930 s; excerpt in ``runs/flat-009-excerpt.txt``): five classes have
negative slack, setup -7.3 ps at SS (top only, the sign-off's path) and
hold -2.3 ps at FF (top only) and -0.8 ps at FF (a scan chain) in both
modes. Inside the tile copies setup is +20.9 ps at SS and hold +3.9 ps at
FF.

Hand-off set
------------
``make handoff THREADS=10 CLUSTER_THREADS=7 CLUSTER_ROUTE_THREADS=14``
collected the hand-off set into ``build/handoff`` from run cluster-025's
final database and run tile-023's: every SDC of both levels, in both modes
and at both corners, reads back with the project's SDC's figures (8 of 8
comparisons pass), the cluster's Liberty models match the database on 380
arcs at each corner, and both LEF abstracts pass the pin check. The
``clk`` mean arrival is 893.67 ps at SS and 508.11 ps at FF, ``pclk``'s
187.44 and 101.13 ps. The set is that of a macro that sign-off reads FAIL.

What is open
------------
- The port skew at SS and the slack misses come from the clock stage:
  the register-tree balance delays port registers up to its latest
  registers, and the stream skid's registers ended 68.8 ps after the mean
  there. Its target for port registers belongs near the mean, a change to
  the clock stage that needs a new layout.
- The DRC marker at the foot of column 1's clock spine.
- The rows of ``signoff/pending``.

Record 039: port registers in the clock stage's balance, trunk M6 width, run cluster-026
========================================================================================

Run cluster-025 (record 038) read SIGNOFF FAIL on slack, on port skew at
SS and on one DRC marker. This record mends the clock stage's balance of
port registers and the trunk rule's M6 width, lays the cluster out again
from the clock stage on the RTL of commit aa38c94 and the tile of run
tile-023 (run cluster-026), and runs its sign-off.

Causes
------
Port skew. A probe on run cluster-025's clock-stage database (placement
parasitics) listed the clock path of each of the 723 port registers of
``clk``: 524 of them lay 50 to 68.8 ps after the mean of all 12,171
registers at SS, each behind five to eight of the balance's delay buffers
(``clk_skew_delay_*``), 251 of them the stream skid's
(``u_sdist/u_skid``). The balance delays every early branch up to the
latest registers' arrival; it brought the port registers there, while the
mean of all registers stayed 57 ps below it. Before the balance the port
registers lay from 79.9 ps before to 112.9 ps after the mean at SS (run
cluster-026's clock-stage log, on the same scan-stage database).

DRC marker. The M6 shape at (144.316, 25.408)-(144.864, 26.464) um is two
via landings of ``clock_spine_c1_net`` on the trunk rule's 0.544 um M6
width, each a 4 nm M6 stub between a VIA56 and a VIA67, at y 25.680 and
26.192 um: 0.512 um apart, so the two 0.544 um pads merge 1.056 um tall,
beyond M6.W.2's 640 nm. The trunk route made it (``route/cgra_cluster_trunk.odb``),
and no later stage changed it. The router does not check the rule: the
tech LEF gives M6 no maximum width. Run cluster-024's trunk database holds
the same flaw on ``clock_spine_c2_net`` at (230.716, 111.488)-(231.264,
112.480) um; sign-off's deck ran on 326 of the die's 1,628 windows and
none of them held it.

Flow
----
- Register-tree balance (commit fb86faa; ``leaf_balance.tcl``,
  ``cts.tcl``): a port register's target is the mean of all the clock's
  registers plus 10 ps (of SS delay), measured again at the start of each
  step, for ``clk`` and ``pclk``; other registers keep the latest
  registers' arrival as their target. The overshoot checks judge each
  register against its own target. The balance reports the port
  registers' spread at SS and FF after each step.
- Trunk route (commit 3a5a3f0; ``route_trunk.tcl``,
  ``trunk_width_check.tcl``): the ``clock_trunk`` rule's M6 width goes
  from 0.544 to 0.288 um before the route; M7, the spines' layer, keeps
  0.544 um. Two landings then merge to 0.544 um at most. A check after
  the width patches merges each trunk net's M6 and M7 wire and via boxes,
  shrinks and grows them by 320 nm across the layer as the deck does, and
  stops the stage on any shape left. On run cluster-025's trunk database
  it finds the marker's shape and no other; on a trunk route of the same
  clock-stage database with the narrowed rule it finds none.
- Sizing and clock ECO stages (commit fdaa5c4; ``port_reference.tcl``):
  after each extraction the SDC is read again, and the parasitics after
  it, so that ``at_mean_arrival`` picks the port budgets' reference
  register on extracted wires, as the final stage already did. Read
  before the extraction, the SDC took a register that lay 69 ps after the
  mean at SS on the extraction of run cluster-026's hold-swapped database
  (probe ``report_checks`` on that database and the sizing stage's SPEF):
  the hold stage, which reads it so, ended at setup -38.1 ps at SS and
  hold +2.1 ps at FF, where the sizing stage reads -23.3 ps and -2.9 ps
  on the same database with the reference picked on the extraction. The
  first run of the sizing stage was stopped and the stage run again with
  the mend.
  The ECO and hold stages (``route_eco.tcl``, ``eco_hold.tcl``) still
  read the SDC before their extraction; they ran before the mend in
  this run, and are left as they ran.
- Clock ECO stage (commits ff22fde to fd31097; ``eco_clock.tcl``): a
  buffer on a failing setup path at SS whose one load is another buffer
  within 20 um comes out of the database where the path keeps 18 ps of
  hold at FF; the resizer's ``remove_buffers`` keeps a buffer on a path
  from an input to an output port (RSZ-0097). The buffer pins of the
  failing paths are now collected before any hold search, in the series
  and the hold-buffer steps alike: a search inside the loop over the
  paths' points freed them and ended a probe with signal 11.
- Setup-swap stage (commit 1d13e42; ``make cluster-eco-swap``,
  ``eco_swap.tcl``): after the clock ECO, a fresh extraction in a process
  of its own, the reference register picked on it, and the RVT cells of
  every setup path below 5 ps at SS swapped to LVT where hold keeps its
  floor; no wire moves. The final stage reads its database.

Run cluster-026
---------------
``make cluster-final CLUSTER_THREADS=7 CLUSTER_ROUTE_THREADS=14`` on the
RTL of commit aa38c94 and the tile of run tile-023, from the clock stage
(synthesis, floorplan, placement and scan stages unchanged since run
cluster-025, so their databases were kept). The first pass was stopped in
global routing to take in the trunk's M6 width, the sizing stage's first
pass after 14 minutes to take in the reference register, and the clock
ECO's first pass at its start to take in the series buffers; each stage
ran to its end once on the committed flow. On commit 5f90f94,
``make cluster-final`` in the build folder skips every stage from
synthesis to the final stage: each stage's inputs are those it ran on. Stage figures at SS (setup)
and FF (hold), from the stages' own reports (excerpts in
``runs/cluster-026-stages-excerpt.txt``):

=============================  ===========  ==========  ================================================
stage                          setup WNS    hold WNS    note
=============================  ===========  ==========  ================================================
clock stage (estimate)         -428.6 ps    +4.5 ps     port registers of ``clk`` within 19.3 ps of the
                                                        mean at SS and 39.7 ps at FF; 552 + 369 s
global route, repaired         -26.6 ps     +14.8 ps    no overflow; 319 s
detailed route                 0 markers                2,648 s; trunk width check: 0 shapes
ECO, routed and extracted      -54.3 ps     -34.8 ps    reference register picked before extraction
ECO, end                       -38.1 ps     +0.8 ps     2,797 s; the same error; hold stage +2.1 ps
sizing stage, extracted        -23.3 ps     -2.9 ps     reference picked on the extraction
sizing stage, end              -9.0 ps      -1.8 ps     2,259 s; 10 clock-pin buffers, 1,011 port
                                                        delay buffers on 709 port registers in 3
                                                        rounds, 5 splits, 2 repeaters sized,
                                                        28 tile-pin hold buffers
clock ECO                      -6.3 ps      +9.4 ps     2,249 s; 1 series buffer out, 66 hold buffers,
                                                        no balance buffer out
setup swaps                    -6.3 ps      +9.4 ps     208 s; 10 cells to LVT, TNS -8.2 to -6.7 ps
=============================  ===========  ==========  ================================================

After the swaps two endpoints fail at SS on the stage's extraction:
``u_apb_regs/noise_var[16]`` at -6.3 ps, from ``rst_n`` through the APB
write decode (its clock already behind one port delay buffer), and
``m_axis_tvalid`` at -0.4 ps, from ``rst_n`` across the die to the east
port (327 ps inside between the pin budgets; -9.0 ps before the series
buffer came out).

The final stage's summary reads hold -14.8 ps, which is at SS: its hold
figure is the worst over both corners, while every ECO stage judges hold
at FF alone. A probe on the final database and SPEF (both SPEFs read
after the SDC was read again) reads hold -14.8 ps at SS and +9.4 ps at
FF: from ``s_axis_tdata[85]`` into ``u_sdist/u_skid/skid_q[85]`` and nine
more skid registers between -8.1 and -12.1 ps at SS. The inputs' hold
budget is 0 ps outside, counted from the mean clock arrival; the sizing
stage put delay buffers in front of the skid registers' clocks because
they were early at FF, and those buffers left them late at SS.

Final stage: 552 s. Clock figures on its extraction (``clock_report.tcl``,
``port_clock_report.tcl``): the 12,171 top registers of ``clk`` within
106.9 ps at SS (847.3 to 954.3 ps) and 115.4 ps at FF; its 723 port
registers from 22.6 ps before to 37.1 ps after the mean at SS (883.3 to
943.0 ps against 905.9 ps) and from 47.6 ps before to 15.0 ps after it at
FF; the 84 port registers of ``pclk`` within 8.8 ps at SS and 5.6 ps at
FF; the sixteen tile clock pins 94.0 ps apart at SS and 91.6 ps at FF in
the kit's extraction. The trunk width check finds no shape over 640 nm
on the final database either.

Sign-off of run cluster-026
---------------------------
``signoff run signoff/cgra_cluster.toml --record -j 12`` (signoff 1.6d)
on run cluster-026's final database: **SIGNOFF FAIL**, 26 checks passed,
slack failed, lvs open on its keyed 'tool:' row ``wells`` (excerpt in
``runs/cluster-026-signoff-excerpt.log``; figures in ``runs/signoff.csv``).
A whole run 43 minutes before read the same slack, clocks, drc and
electrical items, but failed levels too and counted each tile at 0 mW
(16.6 mW, IR 1.65 % and 1.27 %): the tile's own sign-off run (tile-023)
was not in this build folder. It was copied in from the tile's build, whose
GDS it judged, and the run repeated:

- slack fails, 30 of 36 items: setup -11.4 ps at SS on 1 of 30,613
  endpoints (``rst_n`` to ``u_apb_regs/noise_var[16]``), output setup
  -0.4 ps at SS (``rst_n`` to ``m_axis_tvalid``), hold -16.2 ps at SS on 43
  endpoints and -0.06 ps at TT on 1, in both modes (``s_axis_tdata[85]``
  to ``u_sdist/u_skid/skid_q[85]`` the worst). Hold at FF passes (+6.6 ps,
  ``scan_in[4]`` into tile r3c2's ``scan_in[0]``), and so does setup at TT
  and FF (+81.5 and +138.1 ps in ``func``).
- clocks passes, 16 of 16: the port registers of ``clk`` lie within
  37.0 ps of the mean at SS, 39.2 ps at TT and 47.6 ps at FF against
  50.86 ps, 0 of 723 over; ``pclk``'s within 8.8 ps; clock-pin slew 49.8 ps
  at TT against 60 ps.
- drc passes, 3 of 3: the deck ran on 326 of the die's 1,628 windows,
  and the 308,358 markers in 17 rules that stock blocks break too are not
  judged. routing passes: 0 shorts, 0 opens and 0 rule violations on
  53,413 signal nets.
- lvs is open on its keyed 'tool:' row ``wells`` alone (2,240 n-wells
  inside the tiles counted without their taps); ``make cluster-wells-check``
  passes on the same GDS (140 n-wells, 983 taps, 0 without one, in each of
  16 instances).
- ir passes on the documented bump array alone (182 ``VDD`` and 185
  ``VSS`` feed points): 1.67 % on ``VDD`` (10.5 mV) and 1.36 % on ``VSS``
  (8.56 mV) against 2.0 %.
- power 146.49 mW at SS, each tile at its own run's 8.118 mW; levels
  passes; electrical (13 of 13), design, structure,
  bench (14 of 14), crossings, equiv, coverage, gatesim (20 of 20), grid,
  rtl, placement, mutants, parasitics, corners, macros, exceptions,
  constrained and sdc pass.

Sign-off's setup figure at ``noise_var[16]`` is 5.1 ps below the swap
stage's (-6.3 ps on its own extraction of the same wires); the difference
was not looked into.

Scripts on the final netlists
-----------------------------
- Tile flush (``tests/scan/run_flush.sh`` on run tile-023's
  ``6_final.v``): 7,392 bits over 4 chains, no mismatch.
- Cluster chain check and flush (``tests/scan/run_final_flush.sh``): the 9
  chains traced as the stitching report gives them; 169,264 bits flushed,
  no mismatch.
- Four-state run (Icarus, all-x start): the five control outputs 0 or 1 in
  every sample, 284 ``clk`` and 276 ``pclk`` samples: PASS.
- ``make cluster-tile-pin-slew``: 491 of 6,336 tile input pins above
  304 ps at SS, the worst 581.5 ps; 489 of them behind ``INVx8``
  broadcast drivers, 226.4 um from their pins on average.
- Own checks on the final database and GDS: channels 8.208 and 8.640 um
  with no cell, keep-out empty in the database and on every layer of the
  GDS, SLVT 0 % (0 of 50,979 cells: 7,078 LVT, 43,901 RVT).
- ``make cluster-trunk-check`` (the trunk's nets extracted at their drawn
  width): the sixteen tile clock pins 13.5 ps apart at SS and 13.1 ps at FF
  (plan 15 ps), slew 87.8 ps at SS; setup -6.3 ps at SS and hold +10.2 ps
  at FF on that extraction.

Flat timing (run flat-010)
--------------------------
``make flat-timing`` on the sign-off files of run cluster-026 and the
flow files of run tile-023 (the tile's sign-off files were not yet in the
build folder; 1,904 s; excerpt in ``runs/flat-010-excerpt.txt``): three
classes have negative slack, all in the top's own paths and all of them
sign-off's misses: setup -9.9 ps at SS in ``func`` (``rst_n`` to
``noise_var[16]``) and hold -14.8 ps at SS in ``func`` and ``shift``
(``s_axis_tdata[85]`` into the skid). Inside the sixteen tile copies
setup is +50.8 ps at SS and hold +4.9 ps at FF; the accumulate loop
+220.7 ps and +5.7 ps.

Hand-off set
------------
``make handoff`` collected the hand-off set into ``build/handoff`` from
run cluster-026's final database and run tile-023's: every SDC of both
levels, in both modes and at both corners, reads back with the project's
SDC's figures (8 of 8 comparisons), the cluster's Liberty models match the
database on 380 arcs at each corner, the tile's on 792, and both LEF
abstracts pass the pin check. The ``clk`` mean arrival is 905.93 ps at SS
and 521.55 ps at FF, ``pclk``'s 186.54 and 100.63 ps. The set is that of
a macro that sign-off reads FAIL.

What is open
------------
- Hold at SS on the stream inputs. The ECO stages judge hold at FF
  alone, and the sizing stage's port delay buffers, put in front of port
  registers early at FF, left the skid's registers late at SS against the
  inputs' 0 ps hold budget. The mend: every ECO stage judges hold at SS
  and TT as well as at FF, and a port register's clock delay keeps the
  hold of the input paths it captures at every corner.
- Setup on ``rst_n``'s paths. The ECO and hold stages read the SDC before
  their extraction, so their repair saw the ``rst_n`` paths into the APB
  registers 69 ps worse than they are and spent its work there; the paths
  to ``noise_var[16]`` (-11.4 ps) and to ``m_axis_tvalid`` (-0.4 ps) were
  left short. The mend: those two stages read the SDC again on their
  extraction, as the later stages now do.
- The register-tree balance's port target, on a metric that weighs SS and
  FF, left 709 of 723 port registers more than 25 ps early at SS or FF
  after routing; a target per corner would spare most of the sizing
  stage's 1,011 delay buffers.
- These mends change stages that run before the sizing stage, so they
  need the cluster laid out again from the ECO stage (about 2 h 30 min on
  this machine, then 45 min of sign-off).
- The rows of ``signoff/pending``.

Runs cluster-009-skew-0 to -4: the register tree's skew
========================================================

RTL of commit 25e4211, tile timing views from the tile's clock-tree database
(``build/cgra_tile/views_cts``), placement parasitics with clock wires on M5
and the trunk on its wide-rule estimate. Each run is the clock stage run
directly in a build folder of its own, on 2 threads::

    env CLUSTER_BUILD=... CLUSTER_SDC=constraints/cgra_cluster.func.sdc OMP_NUM_THREADS=2 \
        CLUSTER_TIMING_VIEWS=build/cgra_tile/views_cts openroad -threads 2 -exit flow/cluster/cts.tcl
    (then cts_repair.tcl, and clock_report.tcl and port_clock_report.tcl at slow and fast)

Runs cluster-009-skew-0 to -2 took the scan database of the first scan
pass; runs -3 and -4 took the scan database of commit 5de61f1, whose chains
leave the array from row 0. The chains do not change the clock nets: the
committed clock stage gives the same register arrivals on both (the main
build's clock stage on the database of 5de61f1, on 4 threads, is the second
baseline below).

The problem
-----------

The tree builder of this OpenROAD version ignores ``-balance_levels``
(``CTS-0132: -balance_levels is obsolete``). It builds a tree to the 170
clock gates, a tree under each gate and a separate tree to the free flops,
and balances them only by chains of delay buffers (eleven in front of the
free flops' tree). The top's 12,041 registers spread 632.2 to 864.9 ps at SS
and 343.3 to 491.5 ps at FF, and the registers on port paths lie up to
84.3 ps (SS) and 77.5 ps (FF) from the mean (run cluster-009-skew-0).

What the stage does now
-----------------------

After the tree builder, the clock stage legalises the trees and runs
``flow/cluster/leaf_balance.tcl`` on the ``clk`` and ``pclk`` trees before
the tiles' trunk is built:

- Every register's clock arrival is taken at SS and FF, midway between
  early and late. Each register gets the metric
  (SS + FF arrival) / (1 + r), with r the ratio of the mean FF to the mean
  SS arrival (0.575); the target is the largest metric.
- The tree is walked from the port net. On each net, the loads whose whole
  subtree is early by 20 ps or more get a buffer of the net's own driver
  type in front of them, and loads early by a further 40 ps each get a
  further buffer (a staircase), so that a branch early by several buffers
  gets them in one step.
- The buffers are legalised and the tree measured again. A buffer whose
  subtree then lies more than 12 ps past the target takes its LVT twin; the
  deepest buffer of a staircase that still overshoots comes out, and its
  group of loads is split at the next step.
- This repeats until no group is early by 20 ps (7 steps in run
  cluster-009-skew-3, 16 at most).

The metric weighs the corners alike because a delay buffer adds cell delay,
which shrinks at FF to about 0.55 of its SS value, while a wire's delay does
not shrink. In the stock tree the FF arrival less 0.55 times the SS arrival,
which no buffer changes, ranges over 73 ps; the east strip's branches
(``u_scol``), with the longest wires, sit 53 ps above ``u_prcp``'s (one-off
measurement on the stock tree, not a flow run). A tree balanced at SS alone
therefore spreads at FF, and one balanced on the metric splits that residual
between the corners.

The trunk balance then works as before. The top's mean register arrival is
110 ps later at SS than before, so the balance loop puts more delay in front
of the trunk (17 balance steps against 12); the tiles' pins move together
and their skew stays at 10.3 ps (SS) and 10.5 ps (FF).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (placement parasitics)
     - cluster-009-skew-0 (committed stage)
     - main build, 5de61f1 (committed stage)
     - cluster-009-skew-3 (this stage)
   * - top registers at SS: mean, spread
     - 749.1 ps, 632.2-864.9 ps (232.7 ps)
     - 749.1 ps, 632.2-864.9 ps (232.7 ps)
     - 859.0 ps, 823.2-920.2 ps (97.0 ps)
   * - top registers at FF: mean, spread
     - 430.3 ps, 343.3-491.5 ps (148.2 ps)
     - 430.3 ps, 343.3-491.5 ps (148.2 ps)
     - 492.4 ps, 438.1-517.2 ps (79.1 ps)
   * - 409 ``clk`` port registers at SS: spread, farthest from the mean
     - 664.8-821.1 ps, 84.3 ps
     - not measured
     - 838.1-886.7 ps, 27.6 ps
   * - ``clk`` port registers at FF: spread, farthest from the mean
     - 352.8-482.3 ps, 77.5 ps
     - not measured
     - 461.6-513.4 ps, 30.8 ps
   * - 84 ``pclk`` port registers, farthest from the mean (SS, FF)
     - 2.0 ps, 1.5 ps
     - not measured
     - 2.0 ps, 1.5 ps
   * - tile clk pins: mean, skew at SS
     - 537.9 ps, 10.3 ps
     - 537.9 ps, 10.3 ps
     - 652.3 ps, 10.3 ps
   * - tiles' registers after the top's mean (SS, FF)
     - 13.5 ps, -23.8 ps
     - 13.5 ps, -23.8 ps
     - 18.1 ps, -27.3 ps
   * - setup WNS at SS (TNS) after repair
     - -88.4 ps (-622.9 ps)
     - -121.6 ps (-696.2 ps)
     - -81.7 ps (-289.2 ps)
   * - hold WNS at FF after repair
     - -1.0 ps
     - -1.0 ps
     - +3.7 ps
   * - cells added: delay, hold, repair buffers
     - 0, 2,320, 562 + 186
     - 0, 2,303, 562 + 167
     - 705, 2,441, 562 + 33
   * - tree stage, repair stage
     - 413 s, 1,559 s (2 threads)
     - 443 s, 1,042 s (4 threads)
     - 1,593 s, 1,031 s (2 threads)

The port registers are those that capture a timed path from an input
(delay limits left out) or lie in the fan-in of an output, against the mean
of all the clock's registers (``flow/cluster/port_clock_report.tcl``, one
corner a session). Against sign-off's bound for ASAP7 (the larger of 5 % of
the 1,017.2 ps period and 30 ps, so 50.9 ps), the committed stage's port registers were 33 ps (SS) and
27 ps (FF) over it; this stage's lie 23 ps and 20 ps inside it, on placement
parasitics.

Setup after repair ends on the same three endpoints as in the main build:
the scan path into ``u_tile_r3c3/scan_in[0]`` (-81.7 ps) and ``[2]``, and
the output FIFO's gate enable ``u_scol/u_out_gate.u_icg/ENA`` (-76.6 ps,
-62.1 ps before). The worst register data pins improved from -50.2 ps to
-26.2 ps. The hold repair found 911 endpoints (1,856 before) but added
2,441 buffers against 2,303.

Variants tried
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - run
     - balance
     - register spread (SS; FF)
   * - cluster-009-skew-1
     - SS arrivals alone, one buffer per group and step, no overshoot
       control; 10 steps, 731 delay buffers
     - 892.5-956.9 ps (64.4 ps); 462.7-558.5 ps (95.8 ps), tree database
       after the trunk, one-off measurement; repair not run to the end
   * - cluster-009-skew-2
     - the metric, one buffer per group and step, LVT twin and removal on
       overshoot; 10 steps, 413 delay buffers
     - 803.9-888.8 ps (85.0 ps); 423.0-507.1 ps (84.1 ps) at the end of
       the balance, before the trunk; the run was stopped in the trunk
       balance
   * - cluster-009-skew-3
     - the committed stage
     - 823.2-920.2 ps (97.0 ps); 438.1-517.2 ps (79.1 ps) after repair
   * - cluster-009-skew-4
     - as -3, SS arrivals alone (fast-corner weight 0); 618 delay buffers
     - 833.0-877.5 ps (44.5 ps); 411.5-532.4 ps (120.9 ps) at the end of
       the balance, before the trunk; repair not run to the end

Run cluster-009-skew-1 inserted where the need was 20 ps or more and ran
to the latest SS register; run -2 used 15 ps and took buffers out that
overshot by more than 10 ps. A buffer of the driver's type adds 25 to 40 ps
at SS wherever it goes: in run -2, 49 of the first 64 buffers overshot as
RVT and 37 still did as LVT. That step sets the floor of the spread. The
staircase cut the balance from 10 steps to 7.

What is open
------------

- The SS spread is 97.0 ps against the aim of about 60 ps. Balancing SS
  alone meets it (44.5 ps) but spreads FF to 120.9 ps, with the east
  strip's port registers late at FF. The gap is the long wires of the
  branches to the east strip. A shorter repeater spacing on the clock nets
  (``repair_clock_nets -max_wire_length 70``) brought ``u_scol`` and
  ``u_prcp`` from 53 to 30 ps apart in the corner-invariant figure in a
  one-off trial, but not the whole range (67 ps); it was not tried in a
  run.
- The top's insertion grew by 110 ps at SS, and the trunk carries the same
  extra delay; both add on-chip variation to the paths between the top and
  the tiles (10 % of the added delay, about 11 ps, by estimate).
- Hold repair did not get cheaper: 2,441 buffers for 911 endpoints. The
  endpoints were not sorted by kind.
- All figures are on placement parasitics; none is from routed wires.
  Sign-off was not run.
- The clock report's top-register figures and the port figures are the
  project's; sign-off's clock check was not run on these databases.

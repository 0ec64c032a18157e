Cluster implementation
======================

This document describes how the cluster ``cgra_cluster`` is built from the
hardened tile: its stages, constraints by mode, floorplan, power grid, clock
trunk, scan chains and routing. How the tile is built is in *Implementation*.
Measured figures name the run that gave them; the run records are in
``runs/``.

Cluster flow
------------

You build the cluster from the project's root, after ``make tile-views``,
with the targets of ``flow/cluster/cluster.mk``. Each stage writes its
database under ``build/cgra_cluster/`` and runs again only when the contents
of one of its inputs changed (``flow/common/stage.py``; stamps in
``build/cgra_cluster/stamps/``, logs and run times in
``build/cgra_cluster/logs/``). The flow uses 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - target
     - writes
     - work
   * - ``cluster-synth``
     - ``synth/cgra_cluster.v``, ``platform.tcl``
     - Yosys through ORFS with ``flow/cluster/config.mk`` (``synth.sh``)
   * - ``cluster-floorplan``
     - ``floorplan/cgra_cluster.odb``, ``floorplan/feed_points.toml``
     - outline, tile array, SRAMs, rows, blockages, keep-out, taps, power
       grid, feed points, pins and ties (``floorplan.tcl``, ``rows.tcl``,
       ``keepout.tcl``, ``pdn.tcl``, ``feed_points.tcl``)
   * - ``cluster-place``
     - ``place/cgra_cluster.odb``, ``place/reports/``
     - scan swap, port buffers, tile nets, timing-driven placement, repair at
       SS, detailed placement; reports and a picture (``place.tcl``,
       ``tile_nets.tcl``, ``place_report.tcl``, ``image.tcl``)
   * - ``cluster-feed-points``
     - ``flow/cluster/feed_points.toml``
     - the committed copy of the feed points
   * - ``cluster-scan``
     - ``scan/cgra_cluster.odb``, ``scan/cgra_cluster.v``,
       ``scan/reports/scan_chains.txt``
     - the nine scan chains through the tiles and the top's flops, lockup
       latches, scan port buffers (``scan.tcl``, ``scan_chains.tcl``)
   * - ``cluster-scan-test``, ``cluster-scan-selftest``
     - ``scan_flush/``, ``scan_flush_broken/``
     - flush test of the nine chains, and its run on a broken chain
   * - ``cluster-cts``
     - ``cts/cgra_cluster.odb``, ``cts/reports/``
     - register trees, clock trunk, balance, repair at SS and FF
       (``cts.tcl``, ``trunk.tcl``, ``clock_report.tcl``)
   * - ``cluster-route``
     - ``route/cgra_cluster_trunk.odb``, ``route/cgra_cluster_global.odb``,
       ``route/cgra_cluster.odb``, ``route/reports/``
     - the clock trunk routed alone (``route_trunk.tcl``); global routing
       with repair at SS and FF (``route_global.tcl``); detailed routing,
       capped at 16 iterations, then rip-up and reroute of the marked nets
       (``route.tcl``)
   * - ``cluster-eco``
     - ``eco/cgra_cluster.odb``, ``eco/reports/``
     - repair on extracted parasitics: threshold swaps, then (one round by
       default) buffers and sizes with every net but the trunk routed again,
       then the swaps on the last extraction, then fill (``route_eco.tcl``,
       ``eco.tcl``, ``port_registers.tcl``, ``flow/common/vt_swap.tcl``); in
       a process of its own, since removing the fillers for a repair in the
       routing stage's process took over 25 min in the router's callbacks
       (run cluster-015)
   * - ``cluster-final``
     - ``final/`` (database, DEF, netlist, SPEF, GDS), ``final/reports/``
     - final files, GDS merge, clock figures and pictures (``final.tcl``,
       ``gds.sh``, ``clock_report.tcl``, ``stage_image.tcl``)

The cluster's stages read the tile's views from ``CLUSTER_TILE_VIEWS``,
by default ``views/cgra_tile``: a committed copy of the routed tile's LEF
and Liberty, the output of ``make tile-views`` (``views/cgra_tile/README.md``
names the run). A rebuild can then lay out the cluster while the tile
routes (``make -j signoff``). ``make tile-views-check``
(``scripts/check_tile_views.sh``) holds the rebuilt tile's views to the
copy byte for byte, and the cluster's sign-off waits for it; a change that
moves the tile's views fails the check until the copy is written again and
the cluster laid out on it. Runs tile-023, tile-024 and tile-025 repeated
every figure of the tile's stages and sign-off, and two runs of its stages
to the clock tree on one machine wrote byte-identical databases (record
041).

The stages after scan insertion read the tile's timing views from
``CLUSTER_TIMING_VIEWS`` (default: the views that synthesis read), so that a
newer tile with the same ports can be timed without a new synthesis and
placement.

Synthesis reads the top's RTL (``rtl/top``, ``rtl/common``) and no tile RTL:
the tile and ``fakeram_256x64`` are black boxes from their Liberty views, and
the tile's LEF and the SS and FF views come from ``CLUSTER_TILE_VIEWS``
(``views/cgra_tile/``, the committed copy of ``build/cgra_tile/views/``).
It maps at the slow corner with RVT first (flops, ties, and the clock gate
wrapper's ``ICGx1_ASAP7_75t_R``), then LVT; the top uses no SLVT.
``DFFHQx4`` is barred because it has no scan twin. Modules of more than 250
gate equivalents keep their hierarchy, so that every cell of a unit carries
its instance's prefix (``u_seq/``, ``u_sdist/``, ``g_launch[c].u_launch/``).
Adders are mapped without the platform's full-adder map and with ``-noabc``,
which keeps their prefix structure. With the stock map, the sequencer's queue
check and the ``CYCLES`` counter missed by 577.8 ps and 383.4 ps (run
cluster-001); without it, the worst register-to-register slack was -26.5 ps
(run cluster-002). The later stages read the slow corner's views only.

Placement frees ``scan_en`` and ``test_mode`` from case analysis, so that port
buffering and repair build their trees for the shift mode, removes the
synthesis buffers, buffers every port and protects the nets into the tiles
(see `Nets into the tiles`_). It then places timing- and routability-driven
at a target density of 0.45, its routability mode reading 30 % of M2, 20 % of
M3 and 10 % of M4 and M5 held back (see `Routing`_), repairs slew and capacitance, repairs setup at SS, repairs slew and
capacitance again, and legalises; a cell that repair left over the array may
move up to 100 um to the nearest strip. Every legalisation of the cluster
(placement, scan, clock stage and its repair, routing repair) keeps one site
free on each side of every cell, as the tile's does, and the fillers none:
without it 35.7 % of the sequencer's neighbouring cells abutted (run
cluster-011). With it none abut, the south strip's markers after the routing
pass fell by a third, and the sequencer's region kept nearly all of its own
(run cluster-013). ``place/reports/`` holds:

- ``summary.rpt``: WNS and TNS at SS, the worst slack of each clock, the
  violating endpoints, cells by unit, strip utilisation, the tile inputs left
  open to repair, the keep-out's contents and the floorplan's sizes;
- ``setup_paths.rpt`` and ``setup_endpoints.rpt``: the worst setup paths and
  endpoints at SS, through the tiles' SS views;
- ``electrical.rpt``, ``check_setup.rpt`` and ``cell_usage.rpt``;
- the congestion of a global route on M2 to M7, in the stage's log;
- ``cgra_cluster_place.png``: the layout, each unit in its own colour.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure (run cluster-003, SS, ideal clock, placement parasitics)
     - value
   * - setup WNS, TNS
     - -203.6 ps, -863.4 ps (27 endpoints)
   * - worst register-to-register setup
     - -36.9 ps
   * - placed cell area, strip utilisation
     - 7,308.1 um2, 36.4 %
   * - global routing usage, overflow
     - 11.04 %, 0
   * - run time: synthesis, floorplan, placement, reports
     - 146 s, 18 s, 722 s, 109 s

The endpoints below -36.9 ps all start at an input port and reach an output
or the stall decision without a register; record 010 of ``runs/`` lists them.

Cluster constraints
-------------------

The cluster has two modes, each in its own SDC, in ps and fF.

.. list-table::
   :header-rows: 1
   :widths: 12 36 16 16 20

   * - mode
     - file
     - ``clk``
     - ``pclk``
     - case analysis
   * - ``func``
     - ``constraints/cgra_cluster.func.sdc``
     - 1017.2 ps
     - 10000 ps
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``shift``
     - ``constraints/cgra_cluster.shift.sdc``
     - 10000 ps
     - 10000 ps
     - ``scan_en`` 1, ``test_mode`` 1

Both clocks have 30 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5 % early and late, and the pilot SRAM's cell delays by 10 %,
because ``fakeram_256x64`` has a typical view only. Every input, the clocks
included, is driven by ``BUFx4_ASAP7_75t_R``. Every output carries 10 fF: the
receiver's input buffer and about 40 um of M4 to it (estimate).

Port delays count from the mean clock arrival at the top's registers
(``at_mean_arrival``); before the clock tree they count from the ideal edge.
What is left inside the cluster is the period less the setup uncertainty and
the outside delay.

.. list-table::
   :header-rows: 1
   :widths: 34 10 18 18 20

   * - ports
     - clock
     - outside, max
     - outside, min
     - inside (``func``)
   * - ``s_axis_*`` (both directions)
     - ``clk``
     - 460 ps
     - 0 ps
     - 527.2 ps
   * - ``rst_n``
     - ``clk``
     - 250 ps
     - 0 ps
     - 737.2 ps to a register; 277.2 ps to ``s_axis_tready``, 327.2 ps to ``m_axis_tvalid``
   * - ``m_axis_*`` (both directions)
     - ``clk``
     - 410 ps
     - 0 ps
     - 577.2 ps
   * - ``apb_*`` (both directions), ``presetn``
     - ``pclk``
     - 5000 ps
     - 0 ps
     - 4970 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 508.6 ps (``func``), 5000 ps (``shift``)
     - 0 ps
     - 478.6 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 5000 ps
     - 0 ps
     - 4970 ps

The statement of work gives no budget for the resets. ``rst_n`` gates
``s_axis_tready`` and ``m_axis_tvalid`` in the cycle that it is low (cluster
document, Reset cases), so its path runs from the pin under the middle of the
array to the west and the east stream ports within one cycle, beside the
ports' own outside budgets. It takes 250 ps outside, which asks the chip's
reset controller for a flop near the pin (integration notes, Resets); at
placement the path took 174 ps to the west port and 142 ps to the east
port (early build on the placed tile's views, record 037).
``presetn`` takes the APB's 5 ns. The scan ports carry no data
in ``func``, and half of the period each way keeps their paths bounded there.
In ``shift`` the functional ports keep their functional budgets.

The only exceptions are on the crossings between ``clk`` and ``pclk``, in both
directions and in both modes: a ``set_max_delay -ignore_clock_latency`` of
1017.2 ps (one ``clk`` period) and a ``set_false_path -hold``. The clocks are
asynchronous, so every path between them is a crossing of the APB bridge
(Specification of the Spicebush-CGRA cluster, section Cluster, Clock-domain
crossing). The held request, address, data and direction reach the ``clk``
side within one ``clk`` period, before the two-flop synchroniser can show the
request, so the held words are stable when they are used; the acknowledge,
read data and reset flag are bounded in the same way toward ``pclk``. There
are no clock groups, no multicycle paths and no false paths inside a clock.

The flow places and repairs with the ``func`` SDC.

Cluster floorplan
-----------------

The sixteen tiles stand in a 4 x 4 array at the die's north-west corner, all
in R0, so that every link pin faces its neighbour's mirror pin across a
channel. A south strip runs under the array along the whole die, and an east
strip runs up the array's east side to the keep-out in the north-east corner.
The top's own cells are placed in the strips only. The outline follows from
the tile's abstract (77.76 x 77.76 um, views of run tile-019) and
the sizes below. Each size is the floorplan stage's own and is written to
``floorplan/reports/floorplan.rpt``; the values are those of run cluster-015.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - size
     - value
     - derivation
   * - tile pitch, x
     - 85.968 um
     - tile + 8 um, rounded up to 0.432 um, a whole number of sites
       (0.054 um) and of M1, M3 (0.036 um) and M5 (0.048 um) tracks
   * - tile pitch, y
     - 86.400 um
     - tile + 8 um, rounded up to 2.16 um, a whole number of rows (0.27 um)
       and M4 tracks (0.048 um)
   * - channels
     - 8.208 um, 8.640 um
     - pitch less tile; routing only, at most 10 um
   * - west and north margins
     - 4.320 um
     - rows for the ties of the array's edge inputs (``lnk_w_i`` of column
       0, ``lnk_n_i`` of row 3)
   * - south strip
     - 25.920 um
     - 25 um rounded up to 2.16 um
   * - east strip
     - 90.288 um
     - 90 um rounded up to 0.432 um; at 45 um the sequencer lay 200 um tall
       and kept 9,400 of the 10,421 routing markers of run cluster-013
   * - die
     - 430.272 x 367.200 um
     - margin, array and strip in each axis; aspect 1.172 (limit 1.3)
   * - core
     - die less 1.08 um a side
     - keeps every rail inside the die
   * - keep-out
     - 40 x 40 um
     - the die's north-east corner, x from 390.272 um, y from 327.200 um

The two pilot SRAMs stand at the east strip's south end, flush with the
core's east edge, in R0, so that their pins (all on the west edge, M4) face
the array: ``u_pilot0`` at y = 2.16 um and ``u_pilot1`` at y = 47.52 um, which
leaves 72 um of rows between the array's east edge and the SRAMs' pins for
the read path, the pilot memories' hold buffers and the sequencer.

Rows exist only in the strips and margins. The floorplan cuts them 1.08 um
clear of the array (which blocks the channels), 2.16 um clear of the SRAMs,
and away from the keep-out and its 1 um halo, and puts a hard placement
blockage wherever a row was cut, so that neither global nor detailed
placement uses a channel. Well taps stand every 25 um in each row, and every
row ends in a tap.

The keep-out holds a hard placement blockage and a routing obstruction on
every routing and cut layer from M1 to M9, over the keep-out and its 1 um
halo, so that no cell, wire, via or supply shape enters it and the router
keeps its spacing from its edge. The floorplan stage counts the keep-out's
cells, pins and supply shapes and stops unless all are 0.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - pins
     - edge
     - place (M4 on the west and east edges, M5 on the south edge)
   * - ``s_axis_*``
     - west
     - y from 2.08 to 24.92 um, beside the south strip's west end (``sdist``)
   * - ``m_axis_*``
     - east
     - a 40 um window at the middle of the east strip between the SRAMs and
       the keep-out (``scol``)
   * - ``apb_*``, ``pclk``, ``presetn``
     - south
     - under column 3
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - south
     - a 40 um window under the middle of the array, at the clock trunk's
       root

Nets into the tiles
~~~~~~~~~~~~~~~~~~~

The broadcast, configuration, reset and test nets run from their drivers in
the south strip over the array to the tiles' south pins on M6 and M7, with
no repeater, as the plan wants (Spicebush-CGRA cluster: architecture and
implementation plan, section Floorplan). A repeater that repair put on such a
net would land over the array and be legalised into a strip, away from the
wire. Before placement, ``tile_nets.tcl`` therefore:

- gives the driver of a net that feeds tiles alone the largest drive of its
  cell family up to x8 (a launch register's output inverter becomes an
  ``INVx8``), and
- gives a net that also feeds cells of the top (the column resets,
  ``scan_en`` and ``test_mode``) a ``BUFx12f`` of its own for the tiles'
  branch,

and keeps every tiles' branch from repair. The placement report counts the
tile inputs driven from the top by anything else.

The tile's timing view carries no ``max_transition`` on its inputs, so
neither sign-off nor the repair judges the slew at a tile pin. ``make
cluster-tile-pin-slew`` (``tile_pin_slew.tcl``) reports it on the final
database with the SS extraction: every tile input pin above 304 ps, with its
driver, the driver's cell, its distance and the net's fanout, and the counts
by driver cell (``final/reports/tile_pin_slew_slow.txt``). It stops with an
error when it finds no tile input pin or a net with other than one driver.
Run cluster-023 read 496 of the 6,336 tile input pins above 304 ps at SS,
the worst 540.2 ps; 495 of them hang on a launch unit's ``INVx8`` that
drives one column's four tiles over 227 um on average (record 036).

Cluster power grid
------------------

The grid serves one supply pair, ``VDD`` and ``VSS``. The strips have the
standard-cell rails and M5 stripes; M6 to M9 cover the whole die outside the
keep-out. Nothing of the tile lies above M5, so the top's M6 straps cross the
tiles' M5 supply stripes and connect to them. Each pilot SRAM has a macro
grid of its own: M5 stripes at 1.8 um (one net), three times as dense as
the strips', down onto its M4 supply pins, M6 straps at 1.8 um, and M7
straps at 3.6 um from the M6 straps up to M8. M8 and M9 run at 5.4 um: the
deck allows them 2 um of width at most (M8.W.5, M9.W.5) and wants 1 um
beside a wide edge (M8.S.8), so more straps, not wider ones.

The drop is judged from the documented bump array alone (`Feed points`_).
Its ``VDD`` bumps stop at x 375 um, and the pilot SRAMs lie at x 412.1 to
428.8 um, so their current crosses 37 to 54 um of grid. With M9 at 10.8 um
and no M6 straps in the SRAM grid, ``flow/cluster/ir_probe.tcl`` (PDNSim,
an estimate; record 037) read 2.61 % on ``VDD`` and 2.14 % on ``VSS`` at
``u_pilot0/u_ram`` on the cluster's early placed database; with M9 at
5.4 um 1.98 % and 1.52 %, and with the SRAM grid's M6 straps as well
1.85 % and 1.38 %. The same probe read 1.69 % and 1.55 % with the feed
points of run cluster-023, where sign-off read 1.542 % and 1.539 %.
Sign-off on the documented array reads 1.67 % on ``VDD`` and 1.36 % on
``VSS`` on run cluster-026 (record 039), against the 2.0 % share. Earlier steps of the grid and their
sign-off figures are in record 033.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 36

   * - layer
     - width
     - pitch (one net)
     - where
     - connects to
   * - M1, M2
     - 0.018 um
     - 0.54 um (rails)
     - rows
     - each other; M5 through V2 to V4
   * - M5
     - 0.12 um
     - 5.4 um
     - strips and margins
     - M2, M6
   * - M5 (SRAM grid)
     - 0.12 um
     - 1.8 um
     - over each pilot SRAM
     - the SRAM's M4 pins, M6
   * - M6
     - 0.288 um
     - 5.4 um
     - whole die
     - M5, the tiles' M5 pins, M7 (cut pitch 0.078 um)
   * - M6 (SRAM grid)
     - 0.288 um
     - 1.8 um
     - over each pilot SRAM
     - M5, M7 (cut pitch 0.078 um)
   * - M7
     - 0.544 um
     - 10.8 um
     - whole die
     - M6, M8
   * - M7 (SRAM grid)
     - 0.544 um
     - 3.6 um
     - over each pilot SRAM
     - M6 (cut pitch 0.078 um), M8
   * - M8
     - 1.6 um
     - 5.4 um
     - whole die
     - M7, M9 (cut pitch 0.114 um)
   * - M9
     - 1.6 um
     - 5.4 um
     - whole die
     - M8; the block's supply pins

The cut pitches keep pdngen's V6 and V8 arrays at the deck's spacing. The
grid generator trims every strap at the keep-out's obstructions, so the
straps around the keep-out end 1 um short of it, and the east strip's north
end is fed by the M5 to M9 straps beside and below it.

Feed points
~~~~~~~~~~~

The static drop is judged from bump-like feed points, not from the whole
mesh (Spicebush-CGRA cluster: architecture and implementation plan, section
Floorplan). ``feed_points.tcl`` puts one bump of each rail every 50 um in x
and y, ``VDD`` at (25 + 50i, 25 + 50j) um and ``VSS`` offset by 25 um in both
axes, drops the bumps whose 16 um pad would reach the keep-out, and writes
one feed point on each M9 strap of the bump's net under its pad, at the
bump's height. Nothing is added at the die's edges: these are the points
that the integration notes give the chip's bump map. The floorplan stage writes them to
``build/cgra_cluster/floorplan/feed_points.toml`` as ``[power]`` sources, and
``make cluster-feed-points`` copies them to ``flow/cluster/feed_points.toml``,
which the sign-off configuration includes.

Scan chains
-----------

The cluster has the nine chains of *Interface of the Spicebush-CGRA
cluster* (section Cluster ports): chains 0 to 7 on ``clk`` and chain 8 on
``pclk``. ``make cluster-scan`` stitches them on the placed database, after
the placement stage has swapped every flop of the top for ``SDFHx1``
(``flow/common/scan_swap.tcl``). Each chain ``i`` of 0 to 7 runs through the
tiles of column ``i / 2`` and then through one eighth of the top's ``clk``
flops:

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - step
     - element
   * - 1
     - ``scan_in[i]`` and its input buffer (``BUFx16f``), which drives the
       column's height to row 3
   * - 2
     - tile chains ``2(i mod 2)`` and ``2(i mod 2) + 1`` of row 3, then of
       rows 2, 1 and 0 of the column: eight tile chains
   * - 3
     - a lockup latch ``scan_lockup_i`` (``DLLx1``) on ``clk``
   * - 4
     - the top's ``clk`` flops of strip ``i`` (the flops cut into eight
       strips of equal count, west to east), up the strip's west half and
       down its east half in bands of 5.4 um, with the flops of one clock
       net (the port's or one clock gate's) kept together
   * - 5
     - an output buffer (``BUFx4f``) and ``scan_out[i]``

Chain 8 runs from ``scan_in[8]`` through the 88 ``pclk`` flops to
``scan_out[8]`` and crosses no clock. The lockup latch sits where a chain
leaves the tiles' clock trunk for the top's register tree. It is open while
``clk`` is low, so the top's first flop takes the last tile bit half a cycle
after the latch opens, whatever the skew between the two trees; it adds no
shift cycle. The four tiles of a column hang on one trunk spine, so the hops
between them need no latch. The nets into and between the tiles cross the
array, where no cell can stand, and are kept from repair.

A shift hop between two branches of the register tree takes their skew as
hold time; within one branch it takes almost none. The flops of each clock
net therefore follow each other, the nets in the order of their flops' mean
place along the strip, which leaves one such hop per clock net and chain.

A synchroniser's first stage is followed in its chain by its own last stage,
so that it feeds no other flop and no chain ends on it; the three
synchronisers (``u_request_sync`` on ``clk``, ``u_acknowledge_sync`` and
``u_reset_flag_sync`` on ``pclk``) are placed so. ``SDFHx1`` has only ``QN``,
so every flop inverts the shifted bit; the latches and buffers do not.
``scan/reports/scan_chains.txt`` lists each chain's clock, top flops,
latches, tile segments and end flops.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - chains (run cluster-006)
     - top flops
     - tile flops
     - length
   * - 0 to 2
     - 1,505
     - 8 x 924
     - 8,897 flops
   * - 3 to 7
     - 1,504
     - 8 x 924
     - 8,896 flops
   * - 8
     - 88
     - none
     - 88 flops

``make cluster-scan-test`` flushes the nine chains of the scan-inserted
netlist in Verilator, with each tile's gate-level netlist
(``CLUSTER_SCAN_TILE_NETLIST``, default ``build/cgra_tile/6_final.v``) and
its chain report, the kit's cell models from the slow Liberty, and the kit's
model of ``fakeram_256x64``. It first holds the reports to the netlists: the
top's chains must hold every scan flop and latch of the cluster netlist, the
tile's every scan flop of the tile netlist, and the 64 tile chains must each
appear once. It then shifts a pseudo-random stream through every chain for
three chain lengths, with both clocks at 10 ns, and compares each bit at
``scan_out`` with a delay line of the chain's length that inverts once for
each flop. ``make cluster-scan-selftest`` ties the ``SI`` pin of the 100th
scan flop of the netlist to 0 and expects the flush to fail with a count of
differing bits.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - flush (run cluster-006)
     - result
   * - shift cycles, bits compared
     - 26,691, 168,960
   * - differing bits
     - 0 (PASS)
   * - build, simulation (4 threads)
     - 1,424 s, 131 s
   * - broken chain (``SI`` of ``g_launch[0].u_launch/bc_pilot[66]`` at 0)
     - 8,862 of 168,960 bits differ: the flush test fails, as it must

The figures are those of the chains ordered by place alone; the flush of
the chains with each clock net's flops together, as the flow now stitches
them, also passes with 168,960 bits and none differing (run cluster-007).
Run cluster-006 used a tile netlist written from the tile's clock-tree
database, since no routed tile existed; the chains of a routed tile are
those of its placement, so the figures carry over unless the tile is placed
again.

Clock trunk
-----------

The clock reaches the sixteen tiles over a trunk that the flow builds by
script (``flow/cluster/trunk.tcl``), and the top's own registers over trees
that the tree builder makes. The plan's reasons are in *Spicebush-CGRA
cluster: architecture and implementation plan*, section Floorplan, and in
the design review's finding DR-9: a minimum-width M7 net up a column would
give rows 0 and 3 different latencies and a slow far-end slew.

The trunk has these parts, all in the south strip except the spines:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - part
     - cell
     - place and load
   * - root ``clock_trunk_root``
     - ``BUFx16f``
     - x = 185.052 um, midway between the clk pins of columns 0 and 3;
       drives the two level buffers
   * - level buffers ``clock_trunk_west``, ``clock_trunk_east``
     - ``BUFx16f``
     - x = 101.244 and 268.860 um, midway between the clk pins of columns
       0 and 1 and of columns 2 and 3; each drives two column drivers
   * - column drivers ``clock_spine_c0`` to ``clock_spine_c3``
     - ``BUFx24``
     - under each column's clk pins (x = 59.340, 143.148, 226.956 and
       310.764 um); each drives its column's spine
   * - spines
     - wire
     - straight up the column on M7, over the tiles, to the four tiles'
       ``clk`` pins (M5, on each tile's south edge at y = 25.92, 110.16,
       194.40 and 278.64 um)
   * - delay buffers ``clock_trunk_delay_*``
     - ``BUFx4``
     - in front of the root; their number balances the tiles to the top's
       registers (below)

The positions follow from the tile's LEF and the floorplan, so a tile of
another size moves them with it. The root-to-driver paths form a
one-dimensional H-tree: each has 83.8 um plus 41.9 um of wire and the same
loads, so the four column drivers switch together. The four spines are
alike in length (252.7 um from row 0 to row 3) and load (four tile pins), so
the columns see one latency. Within a column, the wide spine keeps row 3
close to row 0.

Every trunk net carries the non-default rule ``clock_trunk``: 0.544 um wide
and 0.144 um apart on M6 and M7 in the clock stage. The kit's width table
for M6 and M7 allows 0.032, 0.16, 0.288, 0.416 and 0.544 um, and the layout
deck rejects an even multiple of the minimum width (M6.W.3, M7.W.3), so
twice the minimum width, 0.064 um, cannot be drawn there. The widest step,
0.544 um, has a seventeenth of the minimum width's resistance, as the plan
asks; the spacing is twice the wide-wire spacing of 0.072 um. The trunk's
cells and nets are kept from repair. The clock stage's figures below assume
the wide rule.

The trunk route narrows the rule's M6 width to 0.288 um before it routes.
The spines run on M7; M6 carries the trunk only in via landings and short
stubs. The deck's M6.W.2 rejects any M6 shape taller than 640 nm, and two
M6 landings of one spine less than 0.544 um apart merge taller than that:
run cluster-025's one DRC marker was such a pair on column 1's spine, 0.512
um apart, 1.056 um tall. At 0.288 um two landings merge to 0.544 um at
most. The added resistance is at most about 1.4 ohm per spine (estimate).

The top's registers, clock gates and lockup latches are clocked by trees
that ``clock_tree_synthesis`` builds from the ``clk`` and ``pclk`` ports
(``BUFx4``, ``BUFx8`` and ``BUFx12``, RVT) while the tiles and SRAMs are off
the clock net. The builder balances the 170 gated branches only in a tree it
builds whole; with ``-clk_nets`` on a tap net it would leave them
unbalanced. The trunk then joins the ``clk`` port net. Each SRAM's ``clk``
pin goes on the nearest leaf net of ``clk``'s tree that passes no clock
gate, so that it is clocked with the flops that feed it rather than on a
tree of its own (``flow/cluster/clock_trace.tcl``): the trace follows the
leaf's drivers up to the ``clk`` port through non-inverting buffers only.
Run cluster-015 took the nearest leaf net of any kind; both SRAMs landed on
gated branches (a pilot memory's hold clock and a program-store step
clock), and the final netlist failed sign-off's gate-level simulation and
equivalence. The clock stage stops if the trace finds no gated leaf (it
would then accept anything) or if an SRAM pin ends off the ungated tree,
and the repair step and the routing stages check the pins again.
``pclk`` has a tree of its own for its 88 flops.

The builder's leaf clusters hold at most 12 sinks within 25 um (its
defaults are 20 and 50 um). Where the sequencer packs densely, legalisation
still leaves leaves longer than that: a program-store leaf buffer drove 13
flops spread over 22 x 42 um from 20 um beside them, 117.1 ps of clock
slew at SS on placement parasitics, against sign-off's 60 ps at TT (run
cluster-015 routed reached 104.2 ps at TT on 407 store flops). After the
builder, ``flow/cluster/leaf_split.tcl`` splits every leaf whose sinks span
more than 20 um at the median of its longer side, each half behind a new
``BUFx8`` at its sinks' centre; the balance step then evens out the added
level. With 30 um halves behind a ``BUFx4`` (run cluster-017) the 24 worst
register clock pins of the final SPEF, 85.6 to 111.9 ps at SS, all hung on
split leaves, and sign-off read 72.8 ps at TT on 63 pins; a second level of
splitting lowered the worst slew further but added 2,654 buffers and
widened the top registers' spread to 104.8 ps, since the balance only adds
delay (record 032).

The trunk's buffers and the balance's delay buffers get their supply pins
(``global_connect``) before they are marked ``dont_touch``, which
``global_connect`` skips: in run cluster-015 the 32 supply pins of the
trunk's buffers stayed on no net and failed sign-off's grid check. Each
clock stage counts the supply pins on no net (``supply_check.tcl``) and
stops on any.

The top's registers are balanced to the tiles' registers, which see the
clock the tile's Liberty view's clock-to-register latency after their pin
(the mean of ``min_clock_tree_path`` and ``max_clock_tree_path``).
``cts.tcl`` compares the mean arrival at the top's registers with the mean
tile pin arrival plus that latency at SS, and puts one delay buffer at a
time in front of the early side (``BUFx4`` before the trunk root, or
``BUFx12f`` before the register tree's root) until the two lie within 8 ps.
Until the trunk is routed, placement parasitics would take its wide wires
at M5's minimum width and make each spine about 200 ps slow, so the stage
assigns the trunk's wires an Elmore delay on the wide rule instead (0.74
ohm/um and an estimated 0.25 fF/um), and the transition at each load from
its driver's. After the tree the flow reads the SDC again, so that the port
budgets count from the tree's mean arrival, repairs slew and capacitance,
repairs setup at SS and hold at FF with 5 ps of hold margin, and legalises.
Each legalisation moves only the cells that are new or have moved, so the
trees keep the places they were measured with.

``make cluster-cts`` ends with ``clock_report.tcl`` at SS and at FF, each
in a session of its own: the arrival of each tile pin, the tiles' registers
(pin arrival plus the view's latency), the SRAM clock pins and the top's
registers, each midway between early and late as sign-off takes it
(``cts/reports/clock_slow.txt`` and ``clock_fast.txt``; after routing,
``final/reports/``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - run cluster-007, placement parasitics, trunk by estimate
     - SS
     - FF
   * - tile clk pins: mean insertion (spread)
     - 439.3 ps (433.6-443.0)
     - 223.5 ps (217.7-227.3)
   * - tile clk pins: skew, worst slew
     - 9.5 ps, 35.8 ps
     - 9.7 ps, 26.6 ps
   * - tiles' registers (pin + 241.1 or 149.4 ps of the view)
     - 680.3 ps
     - 372.9 ps
   * - top's 12,043 registers: mean (spread)
     - 676.2 ps (493.0-820.2)
     - 389.3 ps (270.3-449.3)
   * - top's registers: skew
     - 327.2 ps
     - 179.1 ps
   * - setup WNS, TNS at SS; hold WNS at FF
     - -152.3 ps, -787.2 ps
     - +4.4 ps

``runs/cluster-007-clock.png`` shows the clock nets of run cluster-007
before routing, each drawn from its driver to its loads: the four spines
over the columns in one colour and the register trees in the strips in
another. The east strip's flops hang on long branches from the south
strip.

The tile-pin skew meets the plan's 15 ps at both corners; it rests on the
trunk's wire estimate; no extracted figures exist yet (see `Routing`_).
The top's register tree does not: its skew of 327.2 ps at SS comes from the
tree builder, which takes the 170 clock gates as macros, builds one tree to
them and another to the 747 free flops, and balances the gate trees against
them only coarsely, while the east strip's flops (``u_scol``) lie farthest
from the root. The hold repair closes its effect on hold with 2,847 buffers,
but setup and the port registers' distance from the mean arrival stay open.
The worst setup endpoints are the launch registers' stall bits (-152.3 to
-59.9 ps), the stall decision of run cluster-004 on a skewed tree.

Register-tree balance
~~~~~~~~~~~~~~~~~~~~~

This version of the tree builder ignores ``-balance_levels`` (``CTS-0132``).
Since commit a2d4a6c the clock stage therefore balances the register trees
of ``clk`` and ``pclk`` itself, after the tree builder and before the trunk
(``flow/cluster/leaf_balance.tcl``): it measures every register's arrival
at SS and FF, and puts delay buffers of the driver's own type in front of
the loads that arrive 20 ps or more before their target, legalising
and measuring again after each step. A register's target is the latest
registers' arrival; a port register's is the mean of all the clock's
registers plus 10 ps, measured again at the start of each step, since
sign-off holds port registers within 5 % of the period (50.86 ps) of that
mean at every corner and the port budgets count from it. Balanced to the
latest registers like the rest, the stream skid's registers ended 68.8 ps
after the mean at SS at the clock stage of run cluster-025; the balance
of run cluster-026 held all 723 port registers of ``clk`` within 19.3 ps
of the mean at SS and 39.7 ps at FF at the clock stage (placement
parasitics, ``port_clock_slow.txt`` and ``port_clock_fast.txt``). Run cluster-009-skew-3 (record
*Runs cluster-009-skew-0 to -4*) brought the top's registers from 232.7 to
97.0 ps at SS and from 148.2 to 79.1 ps at FF, and the port registers
within 27.6 ps (SS) and 30.8 ps (FF) of the mean, with 705 delay buffers;
setup at SS went from -121.6 to -81.7 ps. ``make cluster-cts-reports``
writes the port registers' figures (``port_clock_slow.txt``,
``port_clock_fast.txt``). The routed cluster of run cluster-010 was built
before this step and keeps the 232.7 ps spread.

Routing
-------

``make cluster-route`` runs three stages. ``route_trunk.tcl`` routes the
clock trunk's nets alone (global route of those nets, then detailed route;
any marker stops it) and writes ``route/cgra_cluster_trunk.odb``: routed
with every other net (run cluster-015), column 3's spine left M7 at y 198
um and reached tile r3c3 on M2, M3 and M4 around r3c3's ``cfg_wdata`` and
``cfg_addr`` wires, 58.0 ps late at the drawn width; routed alone, the
spines run straight on M7 (probe on the same clock stage: no marker after
five iterations). The stage then lays a rectangle patch (a ``RECT`` entry
of the net's wire) over each of the trunk's wide M6 and M7 segments
(``trunk_patches.tcl``): the detailed router reads a routed net's existing
wires at each layer's default width and ignores the path's non-default rule,
so the later routes took the trunk's 0.544 um wires for 0.072 um ones and
routed other nets into them. Sign-off's routing check counted 48 M6
violations, 32 of them shorts, at the spines' stubs of run cluster-019, and
the router's reports none; ``check_drc`` on that run's final database finds
the shorts around column 0's r3 stub only once the patches are in (0
markers without them, 3 with them, in the box from (50, 270) to (70, 290)
um; ``flow/cluster/trunk_patch_probe.tcl``, one check a process, since a
second ``check_drc`` in one process judged the router's copy of the design
from the first). The routing and ECO
stages add the patches again to any trunk net that their router took up.
``route_global.tcl`` then routes every net globally with
the trunk's wires kept (the stage stops if their lengths change), and
repairs slew, capacitance, setup at SS (20 ps margin) and hold at FF (15 ps
margin) on global-route parasitics, with the global route finished
incrementally around the repair; the margins cover the gap between the
global-route and the extracted figures of run cluster-015 (47.9 ps of setup,
16.7 ps of hold). Repair after the detailed route (run cluster-015's ECO,
1,987 hold buffers) routed again with 438 markers beside the SRAMs, so the
repair now comes before it and the ECO stage is left with what extraction
still finds. ``route.tcl`` then routes the repaired design in detail
from that stage's guides.

Routed alone into an empty die, the trunk's spines run straight on M7, but
the global router takes the lowest free layer for the horizontal root and
level nets: in run cluster-017 they ran 171.9, 85.9 and 87.2 um on
minimum-width M2. Held to M6 and M7 by a layer range, for all nets or for
clock nets, the global router stopped on GRT-0228 and GRT-0229 (edge usage
over its limit beside the SRAMs' pins); with M2 and M4 held back at 95 % it
overflowed at the cells' pins, and with M2 held back at 90 % it still took
M2. Before the repair, ``route_global.tcl`` balances the top's registers to
the tiles again on global-route parasitics, by delay buffers in front of the
register tree's root while the tiles come late; in run cluster-017 the
tiles' registers came 57.5 ps before the top's there, and no buffer went
in. Extracted, they came 74.4 ps after (record 031), so the estimate at
global route does not yet predict the extracted clock arrivals. Signals and clocks use M2 to M7, with M1 for
the cells' pin access only (the clock stage's estimates still read clocks on
M4 to M7); M8 and M9 carry only the supply
grid, and the keep-out's obstructions on every layer keep wires out of it.
Over the tiles only M6 and M7 are free, since the tile's abstract blocks M1
to M5. The channels hold no cells, so every wire through them is a
top-level net between tile pins or over the array.

The global router holds back the tile's figures, 55 % of M2, 45 % of M3 and
15 % of M4 and M5 (``flow/cluster/route_resources.tcl``), and an overflow
stops the stage. On the 90 um east strip they route without overflow and
the detailed router ends without a marker after eight iterations (run
cluster-015); on the 45 um strip they overflowed 16,203 edges in the
sequencer's region and over column 3 beside it (probe on run cluster-014's
clock stage), and with 20 %, 10 %, 5 % and 5 % held back the detailed
router left 9,400 markers there after three iterations (run cluster-013).
Earlier, with the placer's figures (30 %, 20 %, 10 %, 10 %) the global route of run
cluster-011's clock-treed design had 1,210 overflow after two congestion
iterations, vertical in the east strip 120 to 240 um up on the sequencer's
nets, and had not converged after 19 (about 35 min); with the router's it
converged after 8 (probes on the same database). Over the tiles the
abstract blocks M1 to M5 already, so the figures act on the strips and the
channels. History: with 50 % of M2 and 30 % of M3 held back, or 15 % and
10 %, the global route of run cluster-008's placement overflowed between
column 3 and the east strip (175 edges in the second case); with none held
back it routed without overflow at 17 % of M2 and 23 % of M3, but the first
detailed-routing iteration of run cluster-010 then left 40,658 listed
markers in the strips, where the sequencer had packed solid at a placement
density of 0.55. With the tile's figures (55 %, 45 %, 15 %, 15 %) on that
placement the global router still overflowed after its first congestion
iteration, mostly vertically in the east strip beside the SRAMs; the
placement is now spread (density 0.45) and the figures lowered. A region
adjustment on the strips alone is not used: in this OpenROAD build it
raises the resources it should lower (GRT-0053 reported derated resources
5 to 28 times the original on M2 to M5). ``flow/cluster/gr_probe.tcl``
runs the stage's global route on any database with overflow allowed, and
``scripts/congestion_regions.py`` sums its congestion report by region. Only the trunk keeps a non-default rule: the tree builder
gives each of its 358 root nets a double-spacing rule, which the global
router took off again one net at a time, each in an extra iteration of
about a minute. The detailed router runs 16 iterations at most; markers left then go
by up to four rounds of rip-up and reroute of the nets they name, and any
marker after that stops the stage, keeping ``route/cgra_cluster_failed.odb``.
The ECO stage (``route_eco.tcl``) repairs on extracted parasitics and then
fills the rows with fillers (``FILLER`` and ``FILLERxp5``, both Vt
flavours); decaps are left out, because their metal can break the spacing
to a routed wire.

Each round extracts the parasitics with the platform's rules, which
sign-off uses for ASAP7 too, in a child process that works on a copy of the
block (the extraction drops the router's patches from the block it runs
on). If setup at SS or hold at SS or FF misses:

1. Threshold swaps, which need no routing, since the kit's LVT and RVT
   cells share one layout: the combinational cells of every setup path
   below a 10 ps margin go from RVT to LVT, each path's swaps taken back if
   the worst hold slack falls (``swap_setup_paths``); then the launch
   registers of hold paths below the hold margin go from LVT to RVT, taken
   back if setup falls (``swap_hold_launches``, as in the tile's ECO).
   OpenROAD's own threshold move crashed in the global router's callback on
   this database (run cluster-018).
2. Port registers whose clock arrives more than 30 ps before the mean of
   all registers at SS get a ``BUFx2`` in front of their clock pin
   (``port_registers.tcl``): sign-off's port-skew bar is 50.86 ps, and run
   cluster-017's routed tree brought ``u_scol/m_axis_tvalid`` 62.4 ps early.
3. ``repair_design`` with a slew margin of 15 % and a capacitance margin
   of 10 %, and ``repair_timing`` (setup margin 10 ps, hold margin 18 ps).
   In run cluster-019 (margins 0 and 5 ps) the repair's own last hold
   figure at FF was +5.0 ps and the extraction after the second route read
   -8.5 ps on 7 endpoints, and the second route left 17 pins at SS up to
   343.5 ps of slew against the kit's 320 ps. What they added or resized is legalised with every other cell
   locked; then every signal net but the trunk's loses its wires and the
   detailed router routes them again from their guides, as in the routing
   stage. Routing only the touched nets again diverged in run cluster-017
   (3,502 nets, 12,082 / 5,869 / 12,485 markers).

``CLUSTER_ECO_ROUNDS`` (default 1) rounds of buffers are run; the last
extraction then gets the swaps once more, which change no wire. The global
router's incremental mode stays open after those swaps: ending it routes
the nets that the swaps marked again and takes their detailed wires away
(run cluster-020: 138 last swaps left 337 nets without a wire, which the
ECO's own figures did not show and sign-off's lvs read as opens), and the
stage now stops on any signal net without a wire. The stage ends with the
antenna check (ASAP7's LEF has no antenna rules, so it
reports nothing) and the keep-out count, which must be 0 for cells, pins,
wires and supply shapes.

``make cluster-eco-hold`` (``eco_hold.tcl``) then extracts the filled
database in a process of its own, as the final stage does, and swaps the
LVT cells of every hold path below 18 ps at SS or FF to RVT, combinational cells
and buffers too (``hold_swaps.tcl``), taking back a path's swaps that take
the worst setup slack at SS below zero; passes run until one swaps nothing.
It writes ``eco/cgra_cluster_hold.odb``. No wire moves, since the kit's
LVT and RVT cells share one layout (their LEFs differ only in the implant
layers).

``make cluster-eco-size`` (``eco_size.tcl``) extracts that database afresh
and sizes up two kinds of repeater (``BUF`` and ``INV`` cells): those on a
setup path that misses at SS whose output slew is above 150 ps, and those
whose loads see more than 304 ps at SS (the kit's 320 ps less 5 %). Each
takes the member of its family and flavour with at least twice its drive.
A slow load on a standard cell more than 80 um from its driver is behind a
wire whose own resistance sets the slew, which a stronger driver cannot
mend; that net is split instead: a ``BUFx6f`` at the midpoint between the
driver and the worst load takes over every load nearer to it than to the
driver (run cluster-021's sized database kept two D pins at 340.4 and
339.4 ps at SS, 179 and 172 um from their drivers). A path into a tile
input pin whose hold slack at SS or FF is below 20 ps gets a ``BUFx2`` in front
of the pin's driver, when that driver is a buffer or an inverter and setup
at SS through it keeps 60 ps of room. The nets into the tiles themselves
are kept from repair, since they cross the array where no cell can stand.
The reason is the tile's timing view, which gives each input pin one hold
time, taken at the tile's own input slew: flat-006 read one such path
2.5 ps below the cluster's own sign-off figure, and the stage's extraction
read every tile pin above 10 ps where sign-off read +1.6 ps, so the margin
covers both differences. A tile pin driven straight from a register keeps
its slack; the stage prints it.

The last tile net of each scan column, from a row-0 tile's ``scan_out`` to
its lockup latch in a strip, is kept from repair like the other tile nets,
but its load is a standard cell: a slow load there gets the midpoint
buffer too, moved out of the array into the nearer strip (run cluster-024
drew the net to ``scan_lockup_2`` 260 um long, and sign-off read its D pin
at 326.6 ps at SS against 320 ps).

Two clock-pin repairs come first (``clock_pins.tcl``), since sign-off
holds every register's clock pin to 60 ps of slew at TT and every port
register to 5 % of the period (50.86 ps) of the mean clock arrival at each
corner, and the clock stage balances on estimated wires:

- A register clock pin above 55 ps at SS (tiles and SRAMs aside) gets a
  ``BUFx8`` at the centre of its net's slow pins, which drives them. On run
  cluster-024 sign-off's TT figure was 0.86 to 0.94 of the stage's SS figure
  on the four pins over its bar (``scan_lockup_7/CLK``: 156.7 ps here,
  147.1 ps there, 108 um from a level-3 buffer of the ungated tree).
- A port register of ``clk`` more than 25 ps before the mean at SS or at FF
  gets one more ``BUFx2`` in front of its clock pin a round, for up to four
  rounds, while it stays within 25 ps of the mean at the other corner and
  the paths it launches keep 5 ps of setup room at SS beyond the buffer's
  delay (``register_delay_verdict``). A path that it captures (its scan
  input's included) with less than 5 ps of hold room beyond the buffer's
  delay at SS or at FF (about 22 and 11 ps) holds the clock back unless its
  data pin keeps 60 ps of setup at SS, room for the clock ECO's hold
  buffers, which then mend it. The first round measures one buffer's delay. A delay counts about half as
  much at FF as at SS, so the ECO stage's single buffer, judged at SS alone,
  left run cluster-024's ``u_apb_regs/pilot_lo_q[24]`` 54.8 ps early at SS
  and 58.7 ps at FF, and 85 port registers beyond the bar at FF. Since the
  ``rst_n`` pin gates the APB access, the APB registers of the ``clk``
  domain are port registers too (723 in all).

These come before the setup repeaters are collected, so that a path that
the new clock arrivals leave short is among them.
The fillers come out, only the resized and new cells are legalised (every other cell
held in place), the global router's incremental mode routes their nets
again, and the detailed router routes them. Then come the width patches of
the trunk, the fill, the wire and keep-out checks and a fresh extraction,
whose figures go to ``eco/reports/size.rpt``, with the clock pins still
above 55 ps and the port registers' spread at SS and FF. A database
without a setup miss, a slow load, a slow clock pin or an early port
register passes through unchanged. The stage writes
``eco/cgra_cluster_size.odb``, which the clock ECO reads. Run
cluster-021 needed it: its last swaps left one setup endpoint at -12.6 ps
at SS and sign-off counted 15 pins over the slew limit. All of them lay
behind ``BUFx2`` repeaters that the ECO's repair had put on the pilot
SRAMs' read-data nets to the broadcast launch registers, each driving 36
to 38 fF (record 034). Run cluster-022 ran the stage with the wire splits
and the tile-pin hold buffers on the same hold-swapped database: 10 nets
split, 3 repeaters sized up, 33 hold buffers, 89 nets routed again, and
sign-off's electrical and slack checks pass (record 035).

``make cluster-eco-clock`` (``eco_clock.tcl``) then brings late port
registers back toward the mean, where routing and repair moved them
beyond what the clock stage's balance left. The stage takes the balance buffer (``*_skew_delay_*``) out in front
of each port register more than 25 ps after the mean at SS or FF, one
level a round for up to three rounds, where every port register below it
stays within 25 ps of the mean at both corners and every register below
it keeps 5 ps of setup room on the paths it captures beyond the buffer's
delay at SS, and the paths it launches keep their hold beyond its delay at
SS and at FF. Then the hold buffers that repair put on failing setup paths
come out where the path keeps 18 ps of hold at SS and at FF after losing
the buffer's delay at each, and so does a buffer on such a path whose one load is
another buffer within 20 um (run cluster-026: ``u_scol/rebuffer13399`` on
``rst_n`` to ``m_axis_tvalid``, 15.4 um from its load). That buffer is taken
out in the database, since the resizer's ``remove_buffers`` keeps a buffer
on a path from an input to an output port. Hold misses below 10 ps at SS
or FF (up to 2,000 endpoints a corner) get a ``BUFx2`` in front of their
pin where setup keeps 40 ps, one more a round for up to three rounds. The changed
nets are routed again, the database is extracted afresh, and the figures
and every change go to ``eco/reports/clock.rpt``; the stage writes
``eco/cgra_cluster_clock.odb``. A database without a late port register,
a failing setup path or a hold miss passes through unchanged.

``make cluster-eco-swap`` (``eco_swap.tcl``) extracts that database in a
process of its own and swaps the RVT cells of every setup path below 5 ps
at SS to LVT, taking back a path's swaps where hold falls below its floor.
Then the capture register of each setup path still below 5 ps goes from RVT
to LVT: the kit's LVT ``SDFHx1`` needs about 10 ps less setup at SS, and
launches about 18 ps sooner, so the swap stays only where the setup at its
data pin improves, every path through its signal pins keeps 10 ps of hold at
SS and at FF (or no less than before), and the design's worst hold keeps its
floor. The paths through a scan input are among them, since the ``func``
SDC leaves the scan inputs' checks in place. On run cluster-027's routed
database (probe, 2 threads) the worst setup path at SS, ``rst_n`` through
the APB write decode into ``u_apb_regs/noise_var[25]``, went from -10.2 to
+2.1 ps; of 156 capture registers, 117 were swapped and 39 kept for hold.
No wire moves. The stage writes ``eco/cgra_cluster_swap.odb``, which the
final stage reads, and its figures to ``eco/reports/setup_swaps.rpt``.

Every ECO stage reads the SDC again after each extraction, and the
parasitics after it (``port_reference.tcl``), as the final stage does: the
SDC's ``at_mean_arrival`` picks the port budgets' reference register when
the SDC is read, and read before the extraction it picks on wire-less
delays. On run cluster-026's hold-swapped database the register so picked
lay 69 ps after the mean at SS on the extraction, so input paths read
69 ps too little setup and too much hold.

Every ECO stage judges hold at SS and at FF (``hold_corners.tcl``), and
prints and reports both. Sign-off judges hold at SS, TT and FF, and the
SDC's 5 % early and late derates act on a clock insertion of about 900 ps
at SS and 520 ps at FF, so the on-chip variation between two registers is
nearly twice as large at SS: run cluster-026, whose ECO stages judged hold
at FF alone, read -16.2 ps at SS and -0.06 ps at TT at sign-off on stream
inputs into the skid registers, and +6.6 ps at FF. TT is not loaded in the
ECO stages; on these paths it lies between SS and FF.

Every ECO stage and the final stage also read the clock trunk two ways
(``trunk_readings.tcl``). The kit's extraction rules hold one width per
metal, so they read the trunk's 0.544 um wires on M6 and M7 at the
resistance of a 0.032 um wire, about 17 times the drawn value; sign-off
reads the trunk so (pending row ``cluster_clock_trunk``), and the wire
that will be built is the drawn one. The two readings put the tiles'
clock pins up to about 80 ps apart (run cluster-026: 94.0 ps of spread at
SS in the kit's extraction, 13.5 ps at the drawn width), so a layout
closed on one reading alone misses on the other: run cluster-027's final
database met setup at SS in the kit's extraction and read -2.3 ps with the
trunk at its drawn width (``make cluster-trunk-check``). The stages load
four corners: ``slow`` and ``fast`` on the kit's extraction, and
``slow_drawn`` and ``fast_drawn``, whose trunk nets take their parasitics
from a second extraction of the same copy with the M6 and M7 resistance
scaled by 0.032 / 0.544 (``scripts/scale_rules.py``,
``scripts/splice_spef.py``); the rest of the design is the kit's
extraction in both. The two extractions run side by side. Setup is judged
at both slow corners, hold at all four; the repair (``repair_design``,
``repair_timing``) works on all four, the threshold swaps read setup paths
at both slow corners and hold endpoints at both fast ones, and the
figures in each stage's log and report give setup as the worse of the two
readings at SS. The final stage writes ``cgra_cluster_slow_drawn.spef``
beside the kit's SPEF, reports the drawn reading's endpoints in
``final/reports/*_drawn.rpt``, and puts both readings in its summary
(``setup_wns_slow_ps``, ``setup_wns_slow_drawn_ps``, ``hold_wns_*_ps``).

Run cluster-008 reached the detailed route without overflow (15.8 % of the
global router's resources), and was stopped in the detailed route after
about 80 minutes on 4 threads, with no routed database.

For a first pass, ``CLUSTER_ROUTE_ITERATIONS=n`` caps the detailed router at
n iterations and keeps its markers (the database is written, and the stage
reports the count), and ``CLUSTER_ECO_ROUNDS=0`` leaves out the ECO stage's
repair on extracted parasitics, whose detailed route would work through
every marked region again. ``CLUSTER_ROUTE_THREADS`` sets the routing
stages' threads and ``CLUSTER_ECO_THREADS`` the ECO stage's. Run
cluster-010's first iteration took about 80 minutes on 6 threads, on a
machine shared with the tile's routing (record *Runs cluster-009 and
cluster-010*).

Final files
-----------

``make cluster-final`` writes the hand-off files of the routed cluster to
``build/cgra_cluster/final/`` (``flow/cluster/final.tcl`` and
``flow/cluster/gds.sh``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``cgra_cluster.odb``, ``cgra_cluster.def``
     - the routed database with fill and every supply pin on its net,
       written before extraction, which drops the router's patches
   * - ``cgra_cluster.v``
     - the netlist without taps and fillers
   * - ``cgra_cluster_slow.spef``, ``cgra_cluster_fast.spef``
     - the extracted parasitics; ASAP7 has one set of extraction rules, so
       both files hold the same extraction
   * - ``cgra_cluster.gds``
     - the layout, with the kit's cell layouts (RVT and LVT) and the
       tile's GDS (``CLUSTER_TILE_GDS``, default
       ``build/cgra_tile/6_final.gds``) merged in
   * - ``reports/``
     - setup endpoints at SS, hold endpoints at SS and at FF, electrical
       checks, a summary, the clock figures at SS and FF from the extracted
       parasitics, and the pictures
       ``clock.png`` (trunk and register trees) and ``route.png``

The kit ships no layout of ``fakeram_256x64``, so its cell stays empty in
the GDS, as in any ASAP7 design with that macro. While the tile's GDS does
not exist, ``gds.sh`` leaves ``cgra_tile`` empty as well and says so; such
a GDS cannot pass DRC or LVS.

The platform gives M8 and M9 no resistance, so ``final.tcl`` sets them to
the extraction rules' values (8.4e-3 and 8.9e-3 kohm per square unit, as
the platform's other layers are given) before any supply analysis. The
grid's M6-M7 and M8-M9 vias are drawn at cut pitches of 0.078 um and
0.114 um (see `Cluster power grid`_), so that the V6 and V8 arrays keep the
deck's spacing.

``signoff/cgra_cluster.toml`` names ``final/cgra_cluster.odb`` and
``final/cgra_cluster.gds`` under ``[files]``, the tile's GDS under its
``[[macro]]``, and the lockup latches under ``[[allow]]``.

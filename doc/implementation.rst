Implementation
==============

The cluster is built in two levels. The tile ``cgra_tile`` is hardened once,
as a square macro with its own constraints, and is placed sixteen times by
the cluster's flow. This document describes how each level is built: the
flow's stages, the constraints by mode, the budgets at the tile's boundary,
the floorplan, and the views that the cluster reads. Measured figures name
the run that gave them; the run records are in ``runs/``.

Tile flow
---------

You build the tile from the project's root with one ``make`` target a stage.
Each stage writes one database under ``build/cgra_tile/`` and reads the one
before it.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - target
     - writes
     - work
   * - ``tile-synth``
     - ``1_synth.odb``, ``1_synth.v``, ``platform.tcl``
     - Yosys through ORFS with ``flow/tile/config.mk``; the platform's
       library lists for the later stages
   * - ``tile-floorplan``
     - ``2_floorplan.odb``
     - scan flop swap, outline sized from the cell area, rows, ties, taps,
       power grid, pins (``flow/tile/floorplan.tcl``, ``pdn.tcl``,
       ``pins.tcl``)
   * - ``tile-place``
     - ``3_place.odb``
     - timing-driven global placement, scan chains stitched by location, port
       buffers, the reset's buffer tree, electrical repair, setup repair at
       SS, detailed placement, reports and a layout picture
       (``flow/tile/place.tcl``)
   * - ``tile-cts``
     - ``4_cts.odb``
     - clock tree, the SDC read again against the tree, setup and hold repair
       at SS and FF, detailed placement, clock figures a corner
       (``flow/tile/cts.tcl``, ``clock_report.tcl``)
   * - ``tile-route``
     - ``5_route_detailed.odb``
     - global route with its reports, detailed route capped at nine
       iterations, a marker report an iteration (``flow/tile/route.tcl``)
   * - ``tile-route-clean``
     - ``5_route.odb``
     - rip-up and reroute of the nets that the last markers name, up to four
       rounds of at most six iterations; a marker left stops the stage
       (``flow/tile/route_clean.tcl``)
   * - ``tile-clock-entry``
     - ``5_entry.odb``
     - the clk port left with one load, the tree's root: each other load on
       the port, a buffer of the root's master, is removed and its loads move
       to the root's output; the changed nets routed again
       (``flow/tile/clock_entry.tcl``; Tile clock entry)
   * - ``tile-eco``
     - ``5_eco.odb``
     - repair with extracted parasitics: hold first by swapping launch
       registers from LVT to RVT (one layout, no routing); buffers and an
       incremental route only for what is left; fill, antenna check
       (``flow/tile/eco.tcl``, ``flow/common/vt_swap.tcl``)
   * - ``tile-final``
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``
     - final database, DEF and netlist, extraction, reports, GDS with the
       kit's cell layouts from a DEF with one statement per wire segment
       (``scripts/def_split_wires.py``), clock figures a corner
       (``flow/tile/final.tcl``, ``gds.sh``)
   * - ``tile-views``
     - ``views/cgra_tile.lef``, ``views/cgra_tile_ss.lib``,
       ``_ff.lib``, ``_tt.lib``
     - abstract and timing models of the routed tile for the cluster
       (``flow/tile/views.tcl``)
   * - ``tile-views-early``
     - the same files in ``views_early/``
     - the same models of the placed tile, for a short cluster run such as
       CI's
   * - ``tile-views-cts``
     - the same files in ``views_cts/``
     - the same models of the clock-treed tile (placement parasitics, the
       tree propagated), for the cluster's stages while the tile routes

The global route holds back 55 % of M2, 45 % of M3 and 15 % of M4 and M5
(commit 4e154be): with 45 % and 35 % on M2 and M3, the global route used 61
and 64 % of M2 and M3 against 37 and 24 % of M4 and M5, and the detailed
router's markers were mostly M2 end-of-line keep-out (run tile-013). With
the new settings and the 5.4 um stripe pitch the detailed router left 9,406
markers after its first iteration and 23 after its seventh (run tile-016,
record *Runs tile-014 to tile-016*).

The ECO stage works on a routed tile in a new process. Read again there,
the detailed router judged the clock roots' finished wires by the tree
builder's non-default rules (double spacing) and counted 587 spacing
markers on the clean route of run tile-017 that the routing stage had not
counted and the kit's deck does not hold; the stage takes those rules off
before anything else. Hold buffers inserted into the routed tile at 61.8 %
utilisation left 23 shorts at their pins that rip-up and reroute reproduced
exactly (run tile-018), so hold is repaired first with no new cell: the
launch register of every endpoint below the 5 ps margin goes from LVT to
RVT, unless the swap takes the worst setup slack below zero. In run
tile-019 that was 194 registers, none taken back: hold -2.2 -> +1.3 ps at
FF in sign-off, setup unchanged (record *Runs tile-018 and tile-019*).

A stage runs again only when the contents of one of its inputs changed: its
scripts, its constraints, the database before it, or the RTL for synthesis.
``flow/common/stage.py`` keeps a hash of each stage's command and input files
in ``build/cgra_tile/stamps/``; file dates play no part. Each stage's log and
run time are in ``build/cgra_tile/logs/`` and its reports in
``build/cgra_tile/reports/``. The flow uses 8 threads (``THREADS`` in the
``Makefile``).

To build from other sources or into another folder, you give
``TILE_RTL="..."`` and ``TILE_BUILD=build/...`` on the command line; extra
ORFS settings for synthesis go in ``TILE_SYNTH_ARGS``, and
``TILE_CORE_STEPS=n`` makes the core *n* die-grid steps larger than the
utilisation target asks (Tile floorplan).

Tile synthesis
--------------

Synthesis maps at the slow corner (``CORNER = WC``) with LVT first, then RVT,
which the clock gate wrapper needs for ``ICGx1_ASAP7_75t_R``. SLVT is not in
the libraries yet. ``DFFHQx4`` is barred on make's command line, because the
platform overwrites the dont-use list of ``config.mk`` and ``DFFHQx4`` has no
scan twin; every flop is then a ``DFFHQNx1``.

The stock full-adder map builds the 40-bit accumulate and the multipliers'
final adders from ``FAx1`` and ``HAxp5`` cells in ripple order. With an empty
``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc`` the adders keep their prefix
structure. The worst register-to-register slack at the floorplan (SS, no
wires) moved as follows, on the RTL of commit 5547fd3.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - settings
     - cells
     - reg-to-reg slack
     - accumulate loop
   * - stock adder map (run 001)
     - 20,265
     - -530.5 ps
     - -530.5 ps
   * - ``ADDER_MAP_FILE`` empty
     - 23,076
     - +51.5 ps
     - not the worst
   * - ``ADDER_MAP_FILE`` empty, ``-noabc`` (run 002)
     - 23,279
     - +329.5 ps
     - +363.8 ps (601.1 ps of logic)

Tile constraints
----------------

The tile has two modes, each in its own SDC, in ps and fF. Both source
``constraints/cgra_tile.ports.sdc`` for the derates, drivers, loads and port
budgets, which are the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 16 20

   * - mode
     - file
     - ``clk`` period
     - uncertainty
     - case analysis
   * - ``func``
     - ``constraints/cgra_tile.func.sdc``
     - 1017.2 ps
     - setup 30 ps, hold 8 ps
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``shift``
     - ``constraints/cgra_tile.shift.sdc``
     - 10000 ps
     - setup 30 ps, hold 8 ps
     - ``scan_en`` 1, ``test_mode`` 1

Cells and nets are derated by 5 % early and late. Every data input is driven
by ``BUFx4_ASAP7_75t_L`` and ``clk`` by ``BUFx8_ASAP7_75t_L``; the timing
views leave the clock's driver out. Each output carries 4 fF: a channel of
10 um (about 1.9 fF) and the neighbour's input buffer. There is no false or
multicycle path.

The flow itself reads the ``func`` SDC with the case analysis on ``scan_en``
and ``test_mode`` removed, so that the shift paths (``QN`` to ``SI``) are
timed and repaired together with the functional ones. It adds false paths
from both ports (``free_test_pins`` in ``flow/common/load.tcl``), since
sign-off holds them constant in each mode and never times their own paths:
repairing them cost a chain of eleven buffers on ``scan_en`` and 1,078 hold
buffers on the ``SE`` pins (run tile-007). These false paths are the flow's
alone; the SDCs have none.

Tile partition budgets
----------------------

Port delays count from the mean clock arrival at the tile's registers
(``at_mean_arrival``). The budgets split the usable period between the two
sides of each boundary path, so that each level can close alone and the flat
path closes with them. The usable period is the clock period less the setup
uncertainty, 1017.2 - 30 = 987.2 ps.

A link runs from the link register of one tile, out of its ``lnk_*_o`` pin,
across a channel of at most 10 um, into the ``lnk_*_i`` pin of the neighbour
and through its R-stage operand select to an M1 register. Its parts are:

.. list-table::
   :header-rows: 1
   :widths: 10 40 16 34

   * - part
     - path
     - budget
     - basis
   * - O
     - mean clock arrival to the ``lnk_*_o`` pin, launching tile
     - 250 ps
     - clock-to-output of the link register (about 60 ps at SS), an
       inverter, up to half the tile's width of wire and the port buffer at
       the pin: 132 ps after placement (run tile-004); a register up to
       30 ps after the mean and repair after the clock tree take the rest
   * - W
     - channel wire
     - 5 ps
     - 10 um of M4 or M5, about 0.2 kOhm and 1.9 fF (estimate)
   * - S
     - ``clk`` pin skew between two tiles
     - 15 ps
     - the cluster's clock plan: at most 15 ps between tile pins at SS
   * - I
     - ``lnk_*_i`` pin to the M1 register, capturing tile
     - 717.2 ps
     - the rest: 987.2 - O - W - S; the operand select and the forward to
       the link registers took 480 ps after placement (run tile-003)

The tile's SDC gives ``lnk_*_i`` an input delay of O + W + S = 270 ps and
``lnk_*_o`` an output delay of W + S + I = 737.2 ps. A launching tile that
meets its output delay spends at most O, and a capturing tile that meets its
input delay spends at most I, so the flat path takes at most
O + W + S + I = 987.2 ps and closes.

For hold, ``lnk_*_i`` has a minimum input delay of 0 ps and ``lnk_*_o`` a
minimum output delay of -15 ps. The launching tile then holds its output for
at least 8 + 15 = 23 ps after its mean clock arrival, and the capturing tile
needs at most 8 ps after its own, so the flat hold check keeps
23 + 0 - 15 = 8 ps of margin against a later capture clock.

The broadcast runs from a launch register in the cluster's south strip over up
to about 250 um of M6 and M7 (about 3 kOhm and 45 fF) to the tile's ``bc_*``
pins and into the B register at the tile's edge. The cluster's side takes the
launch register's clock-to-output (about 50 ps), its driver (about 30 ps), the
wire (65 to 120 ps) and the skew to the tiles (15 ps): 160 to 215 ps
(estimate). The tile's side is an input buffer, the hold delay that a minimum
input delay of 0 ps asks at FF (three hold buffers, about 110 ps at SS after
the clock tree) and the B register's setup: 250 ps are given to it.
``bc_valid`` also enables the B stage's clock gate through one gate; that
gate's clock pin runs about 150 ps ahead of the registers at SS, since its
gated subtree is below it, and it needs 67 ps of setup, so ``bc_valid`` gets
350 ps (run tile-007).
The configuration port and the reset fan out further inside the tile and get
more. ``cfg_addr`` and ``cfg_we`` reach the context words' clock gate enables,
whose clock pins run ahead of the registers like the B stage's: with 350 ps
they missed by 3.6 ps after global route (run tile-008), so the port gets
450 ps. The reset also clears both inputs of the 40-bit accumulate adder, so it
passes that adder (about 490 ps at SS after placement, run 002). The test
enables are taken like the reset; ``scan_en`` reaches 3,696 scan flops through
a buffer tree.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - ports
     - inside the tile
     - input delay, max
     - input delay, min
     - output delay, max / min
   * - ``lnk_*_i``, ``scan_in``
     - 717.2 ps
     - 270 ps
     - 0 ps
     - ---
   * - ``lnk_*_o``, ``scan_out``
     - 250 ps
     - ---
     - ---
     - 737.2 / -15 ps
   * - ``bc_*`` but ``bc_valid``
     - 250 ps
     - 737.2 ps
     - 0 ps
     - ---
   * - ``bc_valid``
     - 350 ps
     - 637.2 ps
     - 0 ps
     - ---
   * - ``cfg_*``
     - 450 ps
     - 537.2 ps
     - 0 ps
     - ---
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - 600 ps
     - 387.2 ps
     - 0 ps
     - ---

The broadcast leaves the cluster's side at least 737.2 - 215 = 522 ps of
margin (estimate), and 637.2 - 215 = 422 ps for ``bc_valid``, which covers a
slower wire than planned. The cluster's
configuration and reset registers drive the same distances as the broadcast
and keep at least 537.2 - 215 = 322 ps and 387.2 - 215 = 172 ps (estimate). The scan ports are timed like links, because a
chain runs from one tile to the next. The shift mode keeps the same absolute
budgets.

Tile floorplan
--------------

The core is square and sized from the cell area after the scan swap, for a
routed utilisation of 60 %. The flow assumes that taps, port buffers, the
clock tree and repair add 7 % to the cell area once the synthesis buffers are
removed (7.2 % from the floorplan to global route in runs tile-008 and
tile-009). The core's side is rounded to
the nearest multiple of 2.16 um, which is a whole number of sites (0.054 um),
rows (0.27 um) and M4 and M5 tracks (0.048 um), so the utilisation lands
within about 1.7 points of the target. The die adds a margin of 1.08 um on
each side. Tiles placed on any multiple of 2.16 um then keep their pins on
the cluster's tracks.

Pins
~~~~

Signal pins lie on M5 on the north and south edges and on M4 on the east and
west edges, 0.024 um wide and 0.4 um deep, three tracks apart (two when an
edge is too short), clear of the supply stripes and at least 2 um from a
corner.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - pins, from west to east or from south to north
   * - north
     - ``lnk_n_o[i]``, ``lnk_n_i[i]`` alternating by bit, at the x of the
       south edge's ``lnk_s_i[i]``, ``lnk_s_o[i]``
   * - south
     - ``bc_pilot[127]`` down to ``bc_valid``; then ``lnk_s_i[i]``,
       ``lnk_s_o[i]`` alternating by bit; then ``rst_n``, ``clk``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``cfg_we``,
       ``cfg_addr``, ``cfg_wdata``, with 8 slots between groups; the whole
       row is centred on the edge
   * - east
     - ``lnk_e_o[i]``, ``lnk_e_i[i]`` alternating by bit, centred
   * - west
     - ``lnk_w_i[i]``, ``lnk_w_o[i]`` at the y of ``lnk_e_o[i]``,
       ``lnk_e_i[i]``

So ``lnk_n_o[i]`` of a tile faces ``lnk_s_i[i]`` of the tile to its north
across the channel, and ``lnk_e_o[i]`` faces ``lnk_w_i[i]`` of the tile to its
east, when the tiles stand in the same orientation on a common grid.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails on every row boundary (0.54 um pitch) and
vertical M5 stripe pairs, 0.12 um wide, 0.072 um apart, at a pitch of
5.4 um (the kit's own), joined to M2 by via stacks at every rail. The M5 stripes are the
tile's ``VDD`` and ``VSS`` pins; nothing of the tile lies above M5, and the
cluster joins the stripes from M6.

The rails, 18 nm wide, set the drop, so the stripe pitch follows from the
tile's share of the static IR drop, 1.0 % of 0.63 V (6.3 mV). The placement
stage measures it with OpenROAD's analysis, fed over the whole M5 pins as
sign-off does, at SS with an input activity of 0.2 and an ideal clock, so the
figures are estimates until the workload's activity is read.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - M5 stripe pitch
     - worst drop on ``VDD``
     - run
   * - 10.8 um
     - 17.8 mV (2.82 %), 24.8 mW
     - tile-004
   * - 5.4 um
     - 7.5 mV (1.19 %)
     - tile-003, grid rebuilt
   * - 2.7 um
     - 3.6 mV (0.57 %)
     - tile-003, grid rebuilt
   * - 5.4 um
     - 1.02 % ``VDD``, 0.94 % ``VSS``, 24.2 mW
     - tile-014, placement

The pitch was 2.7 um up to run tile-013. Each stripe takes a V2-V3-V4 stack
down to every rail of its net, and the stacks' M3 and M4 pads broke the M4
tracks level with the rails every 1.35 um; M3 and M4 spacing and keep-out
markers followed (run tile-013). At 5.4 um the stacks are half as many.
Sign-off reads the drop on the workload's activity: 0.087 % at 2.7 um (run
tile-013, 8.12 mW). The flow's figure at an activity of 0.2 draws three
times the workload's power and is an upper estimate.

Well taps stand every 25 um in each row, and every row ends in a tap.

Scan flops
~~~~~~~~~~

Before the core is sized, ``flow/common/scan_swap.tcl`` replaces every
``DFFHQN`` by an ``SDFHx1`` of the same Vt, with the same instance name,
place and nets. ASAP7's ``scan_replace`` crashes, and ``swapMaster`` needs
equal pins, so the script destroys and recreates each flop in the database.
``SE`` joins ``scan_en``. Until the chains are stitched, each flop's ``SI``
takes its own ``QN``, so that no input floats and a shift holds every flop.
The script stops on any other register, because no scan flop of the kit has
an asynchronous pin.

Tile placement
--------------

Placement removes the synthesis buffers and places timing- and
routability-driven, with one free site on each side of every cell (padding)
and a target density of the padded utilisation plus 0.03, so that the cells
spread evenly over the core. At a fixed target of 0.68 the placer had left
about a tenth of the core under 30 % and packed the south edge and a few
spots to 83-99 % (run tile-010). The padding keeps each cell's M1 pins
reachable from M2 past its neighbours; every later legalisation (tree,
repair after routing) keeps it. Placement then buffers every port,
so that each buffer stands at its pin: placed before global placement, the
input buffers moved toward the operand logic, and a link input pin carried up
to 10.3 fF of wire (run tile-003). It then repairs slew, capacitance and
fanout, legalises, repairs setup (the worst corner is SS), and legalises
again. The signal layers are M2 to M5.

The stage reports, in ``build/cgra_tile/reports/``:

- ``3_place_setup_slow.txt``: the ten worst setup paths at SS;
- ``3_place_hold_fast.txt``: the ten worst hold paths at FF (ideal clock);
- ``3_place_check_setup.txt`` and ``3_place_electrical.txt``;
- ``3_place_summary.txt``: WNS and TNS at SS, hold at FF, cell count, flops,
  cells by Vt, SLVT share, utilisation (cells and taps over the core), static
  IR drop of each supply;
- ``3_place_power.txt`` and ``3_place_ir_VDD.csv``, ``3_place_ir_VSS.csv``:
  the power and the voltage at every supply pin behind the IR figures;
- ``3_place.png``: the layout, cells and pins without the supply grid.

Tile results
~~~~~~~~~~~~

Run tile-005 (RTL of commit a009fc3, ``make tile-views``) gave the following
at placement, with an ideal clock and parasitics estimated from the placement.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - cells after synthesis
     - 22,165
   * - die
     - 75.60 x 75.60 um
   * - placed cells, flops
     - 21,498, 3,696
   * - utilisation, cells and taps over the core
     - 61.1 %
   * - setup WNS, TNS at SS
     - +5.9 ps, 0 ps (``scan_en`` to the scan enables)
   * - accumulate loop slack at SS
     - +241.6 ps
   * - hold WNS at FF
     - +1.9 ps
   * - SLVT share
     - 0 %
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.40 / 0.46 % (estimate)
   * - run time: synthesis, floorplan, placement, views
     - 125 s, 14 s, 255 s, 38 s

Tile scan chains
----------------

The placement stage stitches the 3,696 scan flops into four chains right
after global placement (``flow/common/scan_stitch.tcl``), so that each link
is short. The core is cut into four vertical strips of 924 flops each. Chain
*i* runs from ``scan_in[i]`` up the west half of strip *i* and back down its
east half, through bands of 2.16 um in serpentine order, to ``scan_out[i]``:
it starts and ends near the south edge, where the scan pins are. The tie
cells that hold ``scan_out`` at 0 in the RTL are removed, and the port
buffers come after the chains. The stage writes each chain's length, first
and last flop to ``reports/scan_chains.txt``.

``SDFHx1`` has only ``QN``, and each flop's ``QN`` feeds the next flop's
``SI``, so every link inverts:

- the *k*-th flop of a chain (from 1) holds ``scan_in`` inverted *k* - 1
  times, so a pattern loads odd positions true and even positions
  complemented;
- ``scan_out[i]`` is ``scan_in[i]`` inverted once per flop; with 924 flops a
  chain it is ``scan_in[i]`` delayed by 924 shift cycles, not inverted.

The tile has no synchroniser, so no chain can end on a synchroniser's first
stage; the script stops on a flop whose name says it belongs to one.

Chain flush test
~~~~~~~~~~~~~~~~

``make tile-scan-test`` shifts a pseudo-random stream (a 31-bit LFSR a chain)
through each chain of the tile's final netlist (``SCAN_NETLIST``, by default
``build/cgra_tile/6_final.v``) for three chain lengths, with ``scan_en`` and
``test_mode`` at 1, and compares every bit at ``scan_out`` with the model: a
delay line of the chain's length that inverts once per flop. The bench is
``tests/scan/cgra_tile_scan_tb.sv``, built by Verilator; the cell models come
from the kit's slow Liberty through Yosys's ``read_liberty``
(``tests/scan/cell_models.sh``), and the clock gate, whose latch Yosys leaves
out, from ``tests/scan/clock_gate_model.v``. The script first holds the chain
lengths of the stitching report to the netlist: together they must hold every
scan flop of it, and differ by one at most.

``make tile-scan-selftest`` ties the ``SI`` of one scan flop to 0 in a copy of
the netlist (``tests/scan/break_chain.py``) and passes only if the flush test
then fails on mismatching bits.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - netlist
     - result
   * - ``make tile-scan-test``
     - placed tile, run tile-006
     - pass: 7,392 bits, 0 mismatches
   * - ``make tile-scan-selftest``
     - same, ``SI`` of ``u_accumulator_i.acc[0]`` tied to 0
     - caught: 942 of 7,392 bits differ

The cell models have no delay, so the test proves the chains' order and
continuity, not shift timing; the ``shift`` mode's static timing judges that.

Tile clock tree
---------------

``make tile-cts`` builds the tree on the placed tile (``flow/tile/cts.tcl``):

- clock wires estimated as M5 (``set_wire_rc -clock -layer M5``, about
  19 ohm/um, against the platform's 51 ohm/um); the tree is routed on M2 to
  M5 like the signals (Tile routing);
- LVT buffers, the flops' Vt: ``BUFx4``, ``BUFx8`` and ``BUFx12``, a
  ``BUFx12`` root, sink clustering, no dummy loads (the tree builder found no
  master for its ``INVx2`` dummy, CTS-0118);
- detailed placement, then the ``func`` SDC read again with
  ``::clock_tree_built 1``, so that the port budgets count from the tree's
  mean register arrival at every corner;
- ``repair_design``, then ``repair_timing -setup -hold`` at SS and FF
  together with a hold margin of 5 ps, which the cluster's flat reading of
  the tile needs (hold inside a block read 4 to 6 ps worse flat), and detailed
  placement.

The tree has its own root under each of the 68 clock gates: the gates sit at
the leaves of the main tree, and each drives a subtree of its own registers,
so a gate's clock pin runs 100 to 150 ps ahead of the registers' mean arrival
at SS. That is why the ports that reach gate enables (``bc_valid``,
``cfg_*``, ``rst_n``) have the larger budgets inside the tile (Tile partition
budgets).

Tile clock entry
~~~~~~~~~~~~~~~~

The tree builder hangs two ``BUFx12`` on the clk port: the root of the tree
(``clkbuf_0_clk``) and the head of a delay chain of eight buffers that
balances the ungated registers against the gated ones (``delaybuf_16_clk``
in run tile-020). In the cluster the port's net is one net with the column's
spine, so the last pin that a launch and a capture clock share is the spine
driver's output; the trunk's wire up to the tile then lies outside the
reconvergence credit and takes the early and the late derate. Flat timing of
run flat-005 read hold at FF inside the tiles at -3.4, -7.4 and -9.1 ps in
rows 1, 2 and 3, growing with that wire, and +4.0 to +4.6 ps in row 0.

``make tile-clock-entry`` (``flow/tile/clock_entry.tcl``) removes each load
of the port other than the root, which must be of the root's master, and
moves its loads to the root's output: the root's delay takes the place of the
removed buffer's. The stage takes off the clock nets' non-default rules, as
the ECO stage does, routes the changed nets again incrementally and stops if
the port has more than one load after the change or if a marker remains.

``flow/tile/clock_report.tcl`` measures the tree as sign-off does, in one
session a corner: the insertion delay is the mean of the 3,696 registers'
arrivals, each midway between its early and late latency; the skew is the
latest less the earliest of them; the slew is the worst at any register clock
pin. The stage writes ``reports/4_cts_clock_slow.txt``, ``_fast.txt`` and
``_typical.txt``, and ``reports/4_cts_tree.txt`` (``report_cts``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run tile-010, after the tree stage
     - SS (0.63 V, 100 C)
     - TT (0.70 V, 0 C)
     - FF (0.77 V, 25 C)
   * - insertion delay
     - 253.2 ps
     - 185.9 ps
     - 147.8 ps
   * - earliest to latest register
     - 218.4 to 271.7 ps
     - 160.8 to 199.2 ps
     - 128.2 to 159.3 ps
   * - skew
     - 53.3 ps
     - 38.4 ps
     - 31.1 ps
   * - worst clock-pin slew (limit 60 ps at TT)
     - 28.8 ps
     - 22.7 ps
     - 20.0 ps
   * - setup WNS, TNS
     - +1.3 ps, 0 ps
     - ---
     - ---
   * - hold WNS, TNS
     - ---
     - ---
     - +3.3 ps, 0 ps

The tree has 561 buffers for 3,764 sinks (3,696 registers and 68 gates) and
70 roots; hold repair added 992 buffers, 592 of them straight before an
``SI`` pin: the scan links join neighbours by place, not by clock branch, so
many links cross from one gate's subtree to another's.
Placement parasitics; the routed figures are under Tile sign-off results.

Tile abstract views
-------------------

``make tile-views`` writes the views of the routed tile (``6_final.odb``) into
``build/cgra_tile/views/``. Each timing model comes from a session with one
corner's Liberty alone, because a session with several gives every view the
slow corner's clock-to-output. The session reads the ``func`` SDC without the
clock's driving cell, which ``write_timing_model`` would add to every arc,
and with the test pins free, so that the views keep their arcs for the
cluster's shift mode. Parasitics are the extracted ones
(``6_final.spef``), and the clock is propagated through the built tree, so
that every arc carries the tile's insertion delay and the cluster can balance
its clock to it. A copy of these four files is committed in
``views/cgra_tile/`` for the cluster's stages, and ``make tile-views-check``
holds each rebuilt set to it byte for byte (*Cluster implementation*,
section Cluster flow).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``cgra_tile.lef``
     - outline, signal pins, M5 supply pins, M1 to M5 obstructions
   * - ``cgra_tile_ss.lib``
     - timing model at SS (0.63 V, 100 C)
   * - ``cgra_tile_ff.lib``
     - timing model at FF (0.77 V, 25 C)


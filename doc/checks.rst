Physical checks
===============

The cluster ``cgra_cluster`` and its hardened tile ``cgra_tile`` have
floorplan, cell-mix and scan targets that the sign-off command does not
measure. The project measures them with its own scripts in ``scripts/``. Each
script reads a database (``.odb``, or ``.def`` with the kit's LEFs), a netlist
or the final GDS, prints its figures as ``FIGURE name value unit (detail)``
lines and ends with a ``PASS`` or ``FAIL`` line. It exits with 0 on a pass,
1 on a failure and 2 when it cannot run. A missing file, layer, die outline or
setting, an unparsed netlist statement or a crash is a failure, never a pass.

Checks and targets
------------------

The limits come from the statement of work (Requirements: statement of work,
sections Interfaces and floorplan, and Targets) and the plan's floorplan
(Specification of the Spicebush-CGRA cluster, section Units, which names the
instances).

.. list-table::
   :header-rows: 1
   :widths: 22 26 28 24

   * - script
     - limit
     - requirement served
     - input
   * - ``check_utilisation.py``
     - 55 to 65 % (target 60 %)
     - Targets: tile utilization 60 %
     - placed tile database
   * - ``check_slvt.py``
     - at most 32 % of cells, each level alone
     - Targets: SLVT at most 32 % of cells in the tile and at the top
     - database or netlist of one level
   * - ``check_channels.py``
     - channel at most 10 um wide, no placed cell in it
     - Targets: plain channels between tiles at most 10 um
     - placed or routed cluster database
   * - ``check_keepout.sh``
     - no object or shape in the 40 x 40 um north-east corner
     - Interfaces and floorplan: keep-out
     - final cluster database and final GDS
   * - ``check_floorplan.py``
     - pin edges, SRAM pin side, routing layers, die aspect at most 1.3,
       SDFH scan flops, chain continuity
     - Interfaces and floorplan; Targets: routing layers, full scan
     - placed database and the flow's settings
   * - ``check_scan.py``
     - SDFH scan flops and chain continuity alone
     - Targets: modes, full scan
     - database of one level
   * - ``check_tile_wells.py``
     - every n-well inside the tile cell overlaps one of its taps
     - sign-off's lvs ``wells`` item inside the hardened tile, which the
       cluster's run does not judge (pending row ``cluster_wells``)
     - final cluster GDS
   * - ``check_tile_views.sh``
     - the rebuilt tile's LEF and Liberty views equal their committed copy
       (``views/cgra_tile``) byte for byte
     - Hand-over and acceptance: one full rebuild, the cluster laid out on
       the views of the tile that the rebuild signs off
     - ``build/cgra_tile/views`` and ``views/cgra_tile``

How to run
----------

The Python checks run in OpenROAD's Python (``openroad -python``) and start
it themselves through their first line, with one thread. The GDS half of the
keep-out check runs in the Python that has KLayout (``$PYTHON_EXE``). For a
``.def`` you add ``--lef`` for every LEF that the kit does not give (the tile
abstract at the cluster level); the kit's technology, R, L and SL cell LEFs
and ``fakeram_256x64`` are read by default.

.. code-block:: sh

   scripts/check_utilisation.py build/cgra_tile/<placed>.odb
   scripts/check_slvt.py build/cgra_tile/<placed>.odb
   scripts/check_slvt.py build/cgra_cluster/<netlist>.v
   scripts/check_channels.py build/cgra_cluster/<placed>.odb
   scripts/check_keepout.sh build/cgra_cluster/<final>.odb build/cgra_cluster/<final>.gds
   scripts/check_floorplan.py build/cgra_tile/<placed>.odb --settings flow/tile/config.mk
   scripts/check_floorplan.py build/cgra_cluster/<placed>.odb --settings flow/cluster/config.mk --chains 9
   scripts/test_checks.sh

Give ``--chains N`` once scan chains are stitched (4 in the tile, 9 in the
cluster, from the port widths in Interface of the cluster and the tile,
sections Tile ports and Cluster ports). Without it an unstitched level passes
with a note that continuity was not judged.

Tile utilisation
----------------

The figure is the area of the logic cells over the core area. Logic cells are
the placed instances of CLASS CORE masters, tie cells included. Taps (CORE
WELLTAP), fill and decap (CORE SPACER, which is how the ASAP7 LEF classes its
decap cells), end caps and antenna cells are not counted. The core area is
the database's core box less the area of any block macro (the tile has none).
An unplaced instance fails the check.

The statement of work gives a single figure and no band. The pass band is
60 % plus or minus 5 points, because the floorplan is sized from the
synthesised area, and timing repair and resizing after placement add a few
percent of cell area (estimate). Five points of utilisation move the tile's
edge by about 4 % at a fixed cell area, which keeps the cluster's die
estimate within its margins.

This figure differs from the sign-off's ``utilisation_pct``, which counts
taps and macros. Both are reported.

SLVT share
----------

The figure is the number of logic cells whose master ends in
``_ASAP7_75t_SL`` over all logic cells of the level. Taps, fill and decap are
left out because they take no part in the function; hardened blocks and
SRAMs are left out because they are judged at their own level. From a
database, logic cells are classified by LEF class as above. From a
structural Verilog netlist, cells are the instances of ASAP7 masters, every
submodule counts once per instance, and any other undefined module (a tile,
an SRAM) is a macro. A netlist statement that is neither a declaration nor an
instance stops the check.

Channels between tiles
----------------------

Tiles are the instances named ``u_tile_r{R}c{C}``. A channel is the gap
between the east edge of r\ *R*\ c\ *C* and the west edge of
r\ *R*\ c\ *C+1* over the height that both share, or between the north edge of
r\ *R*\ c\ *C* and the south edge of r\ *R+1*\ c\ *C* over the shared width.
The square where four tiles meet is a crossing. Each channel must be at most
10 um wide, and no placed instance of any kind (taps and fill included) may
overlap a channel or a crossing with area. A missing tile of the array and
tiles that overlap or do not face each other fail. The widest and narrowest
channel are reported.

The check judges the result, not the blockages that produce it. It does not
judge routing congestion in the channels, or the gaps between the array and
the strips or the die edge.

North-east keep-out
-------------------

The keep-out is the 40 x 40 um square at the die's top-right corner. In the
database the check reports every placed instance, block pin, supply or
special wire and via, signal wire and via, and metal fill that overlaps it
with area. In the GDS it reads every layer through the whole hierarchy:
polygons, boxes and paths that overlap it with area, and labels whose origin
lies inside it. The die comes from the top cell's own outline on layer 235/0,
which is where ORFS writes DIEAREA for ASAP7; that outline is the one shape
left out. A layout without the outline cannot be checked unless you give
``--die``. Shapes that only touch the keep-out's edge pass.

``check_keepout.sh`` runs both halves (``check_keepout_db.py`` and
``check_keepout_gds.py``) and fails when either fails. The check does not
judge blockages, which are allowed inside the keep-out, rows, which are not
shapes, or a die that is not a rectangle (that fails).

Floorplan and scan targets
--------------------------

``check_floorplan.py`` takes the level from the block's name and judges the
following.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - cgra_tile
     - cgra_cluster
   * - north edge
     - ``lnk_n_*``
     - ---
   * - east edge
     - ``lnk_e_*``
     - ``m_axis_*``
   * - south edge
     - ``lnk_s_*``, ``bc_*``, ``cfg_*``, ``clk``, ``rst_n``, ``scan_*``,
       ``test_mode``
     - ``apb_*``
   * - west edge
     - ``lnk_w_*``
     - ``s_axis_*``
   * - ports without a planned edge
     - fail
     - listed, not judged
   * - SRAM macros
     - none
     - two ``fakeram*``, every signal pin on the macro's west side
   * - top layer of signals (settings, pins, wires)
     - M5
     - M7
   * - top layer of supply
     - M5
     - not judged (M8 and M9 carry power)
   * - die aspect
     - at most 1.3
     - at most 1.3

A pin is on an edge when one of its shapes lies on that side of the die, and
a pin on two edges (a corner) fails. An SRAM pin's side is the side of the
macro nearest to the pin's centre, so the check follows the orientation
that the floorplan chose. The routing layers come from
``MAX_ROUTING_LAYER``, ``IO_PLACER_H`` and ``IO_PLACER_V`` in a make-style
settings file, and from the ``-signal`` and ``-clock`` ranges of
``set_routing_layers`` in a Tcl file. A Tcl range given by a variable is
reported and left to the make settings. Settings without a top routing layer
fail.

The scan part (``check_scan.py``, also run alone) requires every flip-flop
(masters ``DFF*``, ``SDF*``, ``ASYNC_DFF*``) to be an ``SDFH`` scan flop. A
level counts as stitched when some ``scan_out`` port is driven by a
flip-flop or a ``scan_in`` port, directly or through buffers, inverters and
latches. Before stitching, the flow's scan swap connects each ``SI`` to its
own flop's ``QN`` and a tie cell drives ``scan_out``, so that level passes
with a note unless ``--chains`` is given. Each chain is then followed from ``scan_in[k]`` through buffers,
inverters and lockup latches to an ``SI`` pin, from that flop's output to the
next ``SI`` pin, and on to ``scan_out[k]``. A chain that ends, forks, loops or
leaves on another port fails, and so does a scan flop on no chain.

Not covered: the alignment of each link output with its neighbour's mirror
input, the cluster ports that the plan places on no edge (``clk``,
``rst_n``, ``pclk``, ``presetn``, ``scan_*``, ``test_mode``), chain lengths and
balance, the clock domain of each chain and whether a lockup latch sits at
each clock change, and the test enable of the clock gates. The die aspect is
also a goal of the cluster's sign-off; this check applies it to the tile and
to placed databases as well.

Tests
-----

``scripts/test_checks.sh`` runs every check on good inputs, which must pass,
and on bad ones, which must fail with the expected message. It prints one
line a case and ends with ``N passed, N failed``; its logs are in
``build/checks/logs/``. The inputs are small layouts in ``tests/cases/checks/``:
DEF files, a tile abstract LEF, settings files and netlists written by
``make_cases.py``, and GDS files that ``make_gds.py`` writes into
``build/checks/cases/`` at each run. The runner first checks that the
committed files equal a fresh run of the generator.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - bad inputs it is seen to fail on
   * - utilisation
     - 49.5 % and 70.0 % layouts whose taps and fill would read 100 % if
       counted; an unplaced cell; a missing file
   * - SLVT
     - 33 % SLVT in a database whose SLVT taps would raise a miscount to
       41.7 %; 33 % in a hierarchical netlist; an ``always`` block; a missing
       file
   * - channels
     - an 11 um channel; a buffer in a channel; a missing tile; a missing file
   * - keep-out
     - a cell, an M9 strap, an M7 signal wire, a pin and a fill shape inside,
       in the database; a V8 shape in a subcell, a label, and no die outline,
       in the GDS; a layout missing from the wrapper
   * - floorplan and scan
     - a link pin on the wrong edge, an APB-stream pin on the wrong edge, a
       tile supply stripe on M6, ``MAX_ROUTING_LAYER`` M6, a cluster pin and
       wire on M8, an SRAM mirrored so that its pins face east, a 1.54 die
       aspect, a plain ``DFFHQN`` flop, a chain that ends, a chain that
       forks, an unstitched level when chains are required, a missing
       settings file
   * - tile views
     - a copy of the committed views with one Liberty figure changed, and
       one with a Liberty view missing (the committed copy against itself
       passes)

Results
-------

The checks were run on two placed tiles from ``make tile-place``, runs
tile-001 (RTL at commit 5547fd3) and tile-005 (RTL at commit a009fc3), each
read from ``build/cgra_tile/3_place.odb`` as it stood after that run.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - tile-001
     - tile-005
   * - utilisation
     - 53.10 %, FAIL (3034.74 um2 of 20207 logic cells over a
       75.6 x 75.6 um core; 983 taps not counted)
     - 60.64 %, PASS (3270.56 um2 of 21498 logic cells over a
       73.44 x 73.44 um core; 818 taps not counted)
   * - SLVT share
     - 0.00 %, PASS (LVT 6730, RVT 13477)
     - 0.00 %, PASS (LVT 5285, RVT 16213)
   * - floorplan
     - PASS: 529 pins on their planned edges, aspect 1.000, signals and
       supply up to M5, 3681 SDFH flops of 3681
     - PASS: 529 pins on their planned edges, aspect 1.000, signals and
       supply up to M5, 3696 SDFH flops of 3696

Chains were not stitched in either run, so continuity was not judged.

The cluster has no placed database yet. Its floorplan database from a trial
of the cluster flow on the RTL of 20 December, 16:50 (before the flow was
committed; grid on M1 to M9, no placement) gave the following. The channel,
keep-out and pin figures hold for a floorplan; the scan figure does not,
because that flow swaps the scan flops at placement.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - check
     - figure
     - verdict
   * - channels
     - widest 9.180 um, narrowest 8.370 um, 24 channels and 9 crossings,
       no cell inside
     - PASS
   * - keep-out, database
     - no object in (334.544, 318.560, 374.544, 358.560) um
     - PASS (no GDS yet)
   * - floorplan
     - 344 pins on their planned edges, both SRAMs R0 with 139 signal
       pins west, aspect 1.045 (374.544 x 358.560 um), signal pins up
       to M5
     - FAIL: 9046 flops are DFFHQN, not yet swapped
   * - SLVT share
     - 0.00 % of 34384 cells (LVT 8896, RVT 25488)
     - PASS

A later trial placement of the cluster (20 December, 17:32, stopped by
DPL-0036 in detailed placement) was read as the flow left it. The channel
check found two timing-repair buffers (``place17910`` and ``place17912``,
BUFx2) at about (28.95, 191.95) um in channel r1c0-r2c0, which are the two
instances that detailed placement could not legalise. The keep-out was
empty, and all 12123 flops were SDFH scan flops.

Wells inside the tiles
----------------------

``check_tile_wells.py`` reads the cluster's GDS with KLayout, merges the
n-well shapes (layer 1/0) of the ``cgra_tile`` cell and all cells below it,
and requires each merged polygon to overlap a ``TAPCELL_ASAP7_75t*``
instance placed in that cell; a tap in the next row only touches a well and
does not count. No such cell, no n-well or no tap fails. ``make
cluster-wells-check`` runs it on ``final/cgra_cluster.gds``. Sign-off's lvs
at the cluster counts the tiles' n-wells but not their taps (2,240 = 16 x
140 wells in run cluster-019, every n-well of every tile), while the tile's
own run finds each n-well tapped; this check stands in for that item.

Integration notes
=================

These notes tell the chip's integrator how to place, connect, supply and time
the hardened macro ``cgra_cluster`` and its hardened block ``cgra_tile``.
Units are um, ps and fF. The ports' functions are in *Interface of the cluster
and the tile* (section Cluster ports); how the macro is built is in *Cluster
implementation*.

Hand-off files
--------------

``make handoff`` collects the hand-off set into ``build/handoff/`` from the
signed-off databases (the cluster's ``final/cgra_cluster.odb``, the tile's
``6_final.odb``) and their SPEF; run it after ``make tile-views`` and ``make
cluster-final``. Each of its stages runs again only when the contents of its
inputs change. ``MANIFEST.txt`` lists every file with its SHA-256, its size
and its source.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file (in ``cgra_cluster/``; the same names in ``cgra_tile/``)
     - content
   * - ``cgra_cluster.gds``
     - layout with the kit's cells and the tile's GDS merged in; the cell of
       ``fakeram_256x64`` is empty, since the kit ships no layout of it
   * - ``cgra_cluster.lef``
     - abstract: outline, signal pins, ``VDD`` and ``VSS`` pins, obstructions
   * - ``cgra_cluster.ss.lib``, ``cgra_cluster.ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``cgra_cluster.v``
     - netlist, without taps and fillers
   * - ``cgra_cluster.slow.spef``, ``cgra_cluster.fast.spef``
     - extracted parasitics; ASAP7 has one set of extraction rules, so both
       hold the same extraction
   * - ``cgra_cluster.func.ss.sdc``, ``.func.ff.sdc``, ``.shift.ss.sdc``,
       ``.shift.ff.sdc``
     - constraints of each mode at each corner, self-contained
   * - ``reports/``
     - the checks below: pins by edge, setup arcs against the database, SDC
       read-back comparisons
   * - ``doc/integration.rst``
     - these notes

The targets behind it, in ``flow/handoff/handoff.mk``:

- ``handoff-cluster-views``: the cluster's LEF and its Liberty at SS and at
  FF, each corner in an OpenROAD session of its own (with several corners
  loaded, the fast model gets the slow delays);
- ``handoff-cluster-sdc``, ``handoff-tile-sdc``: the self-contained SDC of
  each mode and corner, each read back in a fresh session;
- ``handoff-cluster-check``, ``handoff-tile-check``: each level's models
  against its LEF and its database;
- ``handoff-sdc-selftest``: the read-back check run on an SDC with one port
  delay changed, which must fail.

The tile's LEF and Liberty are those of ``make tile-views``. The databases
are make variables (``HANDOFF_CLUSTER_DB``, ``HANDOFF_TILE_DB`` and their
``*_PARASITICS_SLOW`` and ``*_FAST``), so that the same targets run on
earlier databases; ``placement`` in place of a SPEF estimates the parasitics,
and ``make handoff`` then refuses to collect unless ``HANDOFF_STANDIN=1``,
which marks the manifest as a stand-in.

Timing models
~~~~~~~~~~~~~

Each model is OpenSTA's ``write_timing_model`` of the routed database with
its SPEF and the clocks propagated through the built tree, so the arcs carry
the macro's insertion delay; ``clk`` and ``pclk`` carry it as
``min_clock_tree_path`` and ``max_clock_tree_path``. The session reads the
``func`` SDC with the test pins free (the arcs of ``scan_en``, ``test_mode``
and the scan ports serve the shift mode too) and without the clock ports'
driving cell, which the model would add to every arc. Setup and hold arcs are
single values. Three properties of the models matter at the chip:

- they carry no on-chip-variation derate: ``write_timing_model`` sets the
  SDC's derates (5 % on cells and nets, 10 % on the SRAM) aside, so the
  chip's timer must derate the macro's arcs itself, or time the macro from
  its netlist, SPEF and SDC;
- ``area`` is the area of the cells, not of the outline: the footprint is
  the LEF's ``SIZE``;
- ``VDD`` and ``VSS`` appear as plain input pins without arcs, not as
  ``pg_pin`` groups.

``handoff-cluster-check`` and ``handoff-tile-check`` hold each model to its
level: every signal pin of the LEF is a pin of both models with the same
direction, and every setup arc from an input to a register equals the
database's own margin at the model's corner (the data arrival from the pin
less the register's clock arrival plus its setup time, timed as the model
was made) within 0.1 ps. The reports list each arc, and the worst ones timed
again with the SDC's derates, which shows how much the derate adds.

Constraints
~~~~~~~~~~~

The project's SDCs source the sign-off tool's own Tcl to find the port
budgets' reference, so no other timer can read them. Each hand-off SDC is
OpenSTA's ``write_sdc`` of the project's SDC as read on the final database
with its SPEF, at one corner: every value is a number and nothing is
sourced. Port delays keep their ``-reference_pin``, the clock pin of the
register nearest the mean arrival at that corner on the extracted
parasitics (see `Clocks`_), so each corner has its own file; the two differ
only there. Read them with the
netlist and the SPEF; to time the macro with its tiles, read the tile's
netlist too and its SPEF for each of the sixteen instances (``read_spef
-path``). Each file is read back in a fresh OpenROAD session without the
sign-off tool's Tcl, and the worst setup and hold slack and their totals,
the worst slack and the endpoint count between each pair of clocks, and each
port's worst setup and hold slack must equal those of the project's SDC
within 0.1 ps, or the stage fails.

The kit's clock gates (``ICGx*``) time ``CLK`` to ``GCLK`` only ``when
(ENA) + (!ENA * SE)``, and OpenSTA reads that condition as off where the
test enable is held at 1 and ``ENA`` is free: with ``test_mode`` at 1 it
would clock only the registers behind no gate. Sign-off reads the kit's
sequential Liberty with that condition dropped from the arc (the
pulse-width and power groups keep theirs), and the sessions that write
and read back the SDC files do the same on a copy in the work folder, so
the ``shift`` files' reference pins and figures are sign-off's. Time the
``shift`` files with Liberty edited the same way; with the kit's Liberty as
it stands, the gated registers have no clock in ``shift``.

Outline
-------

The macro is 430.272 x 367.200 um, origin at its south-west corner; the tile
is 77.76 x 77.76 um. The north-east keep-out is the square from x 390.272 to
430.272 um and y 327.200 to 367.200 um. It holds no shape of the macro on any
layer (*Physical checks*, section North-east keep-out); the macro's own shapes
end at least 1 um outside it, and the abstract leaves it open on every layer.

Pins
----

The cluster's signal pins are 0.024 um wide on the routing grid and reach
0.084 um in from the edge. ``reports/pins_cluster.txt`` gives each pin
group's layer and span as placed; the windows below are the floorplan's
(*Cluster implementation*, section Cluster floorplan).

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 40

   * - edge
     - layer
     - window
     - pins
   * - west
     - M4
     - y 2.08 to 24.92 um, beside the south strip
     - ``s_axis_*``
   * - east
     - M4
     - y 187.86 to 227.86 um, between the pilot SRAMs and the keep-out
     - ``m_axis_*``
   * - south
     - M5
     - x 152.152 to 192.152 um, under the middle of the array
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8:0]``,
       ``scan_out[8:0]``
   * - south
     - M5
     - x 262.224 to 339.984 um, under column 3
     - ``apb_*``, ``pclk``, ``presetn``

The north edge has no pin. ``VDD`` and ``VSS`` are the M9 straps (see
`Supply`_).

Routing layers
--------------

The macro's signals use M2 to M7, with M1 for the cells' pin access only, and
over the tiles M6 and M7 only; M8 and M9 carry the supply grid alone. The
abstract obstructs M1 to M9 (and the threshold implant layers) over the whole
outline but the keep-out, so the chip routes nothing across the macro and
reaches it only at the pins. The tile's abstract obstructs M1 to M5; its
supply pins are its M5 stripes, and the cluster's M6 straps cross them.

Clocks
------

``clk`` (983.04 MHz, 1017.2 ps in ``func``) enters on the south edge, M5, at
the clock trunk's root buffer in the south strip, which feeds the sixteen
tiles and the top's register trees (*Cluster implementation*, section Clock
trunk). ``pclk`` (100 MHz) enters on the south edge under column 3 and clocks
88 flops on a tree of its own. The clocks are asynchronous to each other.
The constraints drive each clock, like every input, from
``BUFx4_ASAP7_75t_R``.

Port budgets count from the mean clock arrival at the top's registers, not
from the clock pin. An input with *d* ps outside must be at its pin within
*d* ps after the edge reaches the top's registers (their mean arrival), and
must not change before it; an output with *d* ps outside is due *d* ps
before the next edge reaches them. Each SDC's header names its reference
register and gives the arrival at it and the mean. As the ``func`` SDC
computes it on run cluster-026's final database and SPEF (``make
handoff-cluster-sdc``), each arrival midway between early and late:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - mean arrival after the pin
     - registers
     - SS
     - FF
   * - ``clk``, the top's registers
     - 12,171
     - 905.93 ps
     - 521.55 ps
   * - ``pclk``
     - 88
     - 186.54 ps
     - 100.63 ps

The tile's files count from the mean arrival at the tile's 3,696 registers,
257.28 ps at SS and 153.79 ps at FF after its ``clk`` pin (run tile-023,
``make handoff-tile-sdc``).

Port budgets
------------

Outside budgets of the ``func`` SDC (``constraints/cgra_cluster.func.sdc``),
maximum and minimum, against the clock's mean arrival; inside is the period
less 30 ps of setup uncertainty and the outside budget. Every input is driven
by ``BUFx4_ASAP7_75t_R``; every output carries 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 12 30

   * - ports
     - clock
     - outside, max
     - min
     - inside
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid`` (in), ``s_axis_tready`` (out)
     - ``clk``
     - 460 ps
     - 0 ps
     - 527.2 ps
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid`` (out),
       ``m_axis_tready`` (in)
     - ``clk``
     - 410 ps
     - 0 ps
     - 577.2 ps
   * - ``rst_n`` (in)
     - ``clk``
     - 250 ps
     - 0 ps
     - 737.2 ps to a register; 277.2 ps to ``s_axis_tready``, 327.2 ps to
       ``m_axis_tvalid``
   * - ``apb_*`` (both directions), ``presetn`` (in)
     - ``pclk``
     - 5000 ps
     - 0 ps
     - 4970 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 508.6 ps
     - 0 ps
     - 478.6 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 5000 ps
     - 0 ps
     - 4970 ps

In ``shift`` both clocks run at 10000 ps, the scan ports take 5000 ps each
way on their chain's clock, and every other port keeps its ``func`` budget.
Paths between ``clk`` and ``pclk`` are crossings of the APB bridge, bounded to
1017.2 ps without clock latency and not checked for hold, in both modes.

Scan and test controls
----------------------

``scan_en`` selects the scan flops' scan input; ``test_mode`` opens every
clock gate. Both are 0 in ``func`` and 1 in ``shift``, held constant by case
analysis in each SDC, so neither has a budget. Nine chains run from
``scan_in[i]`` to ``scan_out[i]``: chains 0 to 7 on ``clk``, chain *i*
through two of the four chains of each tile in column *i* / 2 and then one
eighth of the top's ``clk`` flops, and chain 8 through the 88 ``pclk`` flops
(*Cluster implementation*, section Scan chains). Every scan flop inverts the
shifted bit (``SDFHx1`` has only ``QN``); lockup latches sit where a chain
leaves the tiles for the top's register tree and add no shift cycle. Shift
at 100 MHz on both clocks, as the ``shift`` SDC constrains it. No SDC covers
capture cycles (``scan_en`` 0 with ``test_mode`` 1).

Resets
------

``rst_n`` is an active-low reset synchronous to ``clk``; its shortest pulse
is 8 ``clk`` cycles (*Interface of the cluster and the tile*, section
Resets). Besides the registers that it resets, the pin gates
``s_axis_tready`` and ``m_axis_tvalid`` in the cycle that it is low, so its
path runs from the south edge to both stream ports within one cycle, beside
the ports' own budgets: drive it from a flop near the pin, within the 250 ps
of the table above. ``presetn`` is an active-low reset synchronous to
``pclk``, shortest pulse 2 ``pclk`` cycles, with the APB's 5000 ps. Either
reset alone leaves the other domain running.

Supply
------

One supply pair, ``VDD`` and ``VSS``. The macro's supply pins are its M9
straps, 1.6 um wide, running north to south over the whole die except the
keep-out (*Cluster implementation*, section Cluster power grid); run
run cluster-026's abstract has 79 of each net. The chip
feeds them from bumps on the documented array (*Cluster implementation*,
section Feed points): one bump of each rail every 50 um in x and y, ``VDD``
at (25 + 50i, 25 + 50j) um and ``VSS`` offset by 25 um in both axes, each a
16 um pad over the M9 straps of its net, none whose pad would reach the
keep-out, and none added at the die's edges. That makes 56 ``VDD`` bumps,
x 25 to 375 um by y 25 to 325 um, and 55 ``VSS`` bumps, x 50 to 400 um by
y 50 to 350 um without the one at (400, 350) um beside the keep-out. The
sign-off judges the drop with a feed point on each M9 strap under each pad,
182 for ``VDD`` and 185 for ``VSS`` (``flow/cluster/feed_points.toml``); a
chip that feeds the straps elsewhere changes the drop.

The statement of work allows 3 % of static drop per rail, from the bumps to
a tile's cells. It is shared as 2.0 % in the cluster's grid, from the bumps
to each cell and tile pin, and 1.0 % inside the tile, from its M5 pins to its
cells (*Design review*, finding DR-8); the drops add.

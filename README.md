# Spicebush-CGRA cluster

`cgra_cluster` is a hardened macro for channel estimation and MIMO
equalisation in the uplink receiver of a 5G base-station modem: sixteen
complex multiply-accumulate tiles (`cgra_tile`) in a 4x4 array, a sequencer,
a pivot reciprocal unit, two 256x64 pilot SRAMs (`fakeram_256x64`), stream
distribution and collection, and an APB3 register block. It targets ASAP7 at
983.04 MHz (SS, 0.63 V, 100 C; hold also at FF). The tile is hardened once
and placed sixteen times.

![Routed cluster, run cluster-026: sixteen tiles, the 90 um east strip with the pilot SRAMs, the top's logic in the south and east strips](runs/cluster-026-final-route.png)

![Signed-off tile, run tile-019: 75.6 x 75.6 um core, routed without a marker, M5 stripes at a 5.4 um pitch](runs/tile-019-final.png)

The tile is **signed off**; the cluster is **not**. The tile's whole
`signoff` run passes: SIGNOFF PASS, 25 checks, the same figures in runs
tile-023, tile-024 and tile-025 (records 037, 040, 041). The cluster's
layout of record, run cluster-026 (record 039), reads **SIGNOFF FAIL** on
slack alone (26 checks pass): setup -11.4 ps at SS on one endpoint
(`rst_n` to `u_apb_regs/noise_var[16]`) and -0.4 ps at one output
(`rst_n` to `m_axis_tvalid`), and hold -16.2 ps at SS on 43 endpoints
(`s_axis_tdata` into the stream skid's registers). Its clocks (port skew at
every corner, clock-pin slew), drc, electrical and IR pass; lvs is open on
its keyed 'tool:' row `wells`. The final netlists' chains flush and the
four-state run passes. See Status.

Two later rebuilds have not finished their sign-off. Run cluster-027
(record 040) passes sign-off's slack and clocks checks, but with the clock
trunk at its drawn width (`make cluster-trunk-check`) it misses setup at
SS by 2.3 ps. The ECO stages now time the trunk both ways, as sign-off's
extraction reads it (minimum-width resistance) and at its drawn width, and
judge setup and hold in both. Run cluster-028 (record 041) is the full
rebuild of commit 8e19b6f with that mend. Its stages ran through the
sizing stage: setup -6.3 ps at SS and hold -20.6 ps at SS and -9.5 ps at
FF, alike in both readings of the trunk; in run cluster-027 the
clock-ECO and setup-swap stages took misses of that size to 0 ps or
better. The run was stopped in its clock-ECO stage; its later stages and
its sign-off have not run.

A full rebuild with its sign-off takes more than six hours on this
machine when the cluster waits for the tile (record 041: tile 1 h
42 min to its views; cluster 3 h 15 min through its sizing stage, then a
clock-ECO stage that had not finished after 45 minutes; sign-off about
45 min and the scripts after it about 30 min in run cluster-026). The
cluster's stages now read a committed copy of the routed tile's views
(`views/cgra_tile`) and run beside the tile's; `make tile-views-check`
holds the rebuilt views to the copy. That takes the tile off the
cluster's path, but with the clock ECO as slow as in run cluster-028 the
whole still comes to about six hours (an estimate; no rebuild has run that
way yet), so the clock ECO's search must get cheaper too (Known
weaknesses).

## Targets and measured results

Figures come from the runs named beside them (records in `runs/`, table in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`). The tile's are
from run tile-023 (RTL of commit 7063e67; record 037), the cluster's from
run cluster-026 (RTL of commit aa38c94, flow of commit 1d13e42;
record 039), each in its `signoff` run (signoff 1.6d) unless the row says
otherwise.

| target | limit | measured | run |
|---|---|---|---|
| compute clock, tile | 1.0172 ns at SS | setup +20.9 ps at SS, +139.1 ps at FF, in both modes (sign-off PASS) | tile-023 |
| hold, tile | >= 0 at SS, TT, FF | +19.0 ps at SS, +3.9 ps at FF (sign-off PASS) | tile-023 |
| tile routing | no marker | 0 shorts, 0 opens, 0 rule violations; drc passes | tile-023 |
| tile port registers | 5 % of the period (50.86 ps) from the mean | 37.1 ps at SS, 25.6 ps at FF, 0 of 2,660 over | tile-023 |
| compute clock, cluster | 1.0172 ns at SS | setup -11.4 ps at SS on 1 of 30,613 endpoints (`rst_n` to `u_apb_regs/noise_var[16]`) and output setup -0.4 ps at SS (`rst_n` to `m_axis_tvalid`), func mode; TT and FF and the `shift` mode pass (setup +81.5 ps at TT, +138.1 ps at FF in func mode) | cluster-026 |
| hold, cluster | >= 0 at SS, TT, FF | -16.2 ps at SS on 43 endpoints and -0.06 ps at TT on 1, in both modes (`s_axis_tdata` into the stream skid's registers, `u_sdist/u_skid/skid_q[85]` the worst); +6.6 ps at FF (`scan_in[4]` to tile r3c2's `scan_in[0]`) | cluster-026 |
| cluster routing | no marker | sign-off's routing check: 0 shorts, 0 opens, 0 rule violations of 53,413 signal nets; drc passes on the 326 windows that the deck ran (17 rules that stock blocks break left aside, as sign-off does); every detailed route of the flow ended at 0 markers; no trunk shape over 640 nm on M6 or M7 (the trunk route's own check, and on the final database) | cluster-026 |
| cluster port registers | 5 % of the period (50.86 ps) from the mean, every corner | `clk` 37.0 ps at SS, 39.2 ps at TT and 47.6 ps at FF, 0 of 723 port registers over; `pclk` within 8.8 ps; clock-pin slew 49.8 ps at TT against 60 ps (sign-off's clocks check passes, 16 of 16) | cluster-026 |
| cluster register tree | | top registers within 106.9 ps at SS and 115.4 ps at FF (final stage's extraction) | cluster-026 |
| tile clock pins (trunk) | 15 ps skew at SS (plan) | 94.0 ps at SS and 91.6 ps at FF in the kit's extraction, which reads the trunk's 0.544 um wires at minimum-width resistance ('tool:' row); 13.5 ps at SS and 13.1 ps at FF at the drawn width, slew 87.8 ps at SS (`make cluster-trunk-check` on the final stage's wires) | cluster-026 |
| top cells | planned 28,000 (ceiling) | 26,110 at RTL synthesis (Yosys, tiles and SRAMs as black boxes, estimate); 50,979 logic cells in the final database, with the flow's clock, delay, hold and repair buffers | top RTL synthesis, cluster-026 |
| SLVT share | <= 32 % per level | tile 0 % (0 of 23,423 cells: 5,666 LVT, 17,757 RVT); cluster 0 % (0 of 50,979: 7,078 LVT, 43,901 RVT) | `scripts/check_slvt.py` on the final databases of tile-023 and cluster-026 |
| throughput | <= 2.0 cycles per RE | 1.930 over 8 RBs, each with a new channel (RTL bench, plain workload; model 1.930) | bench `case=workload`, cluster sign-off |
| 4x4 back-substitution cycles | equal to the model | 110 on the RTL, 110 in the model | bench `case=backsub`, cluster sign-off |
| tile cells | about 26,000 (ceiling 52,000) | 22,165 at synthesis (sign-off figure); `RF_DEPTH` = 32 | tile-023 |
| tile utilisation | 60 % | 61.35 % (cell area 3,506.3 um2 over core 5,715.4 um2, sign-off figures) | tile-023 |
| die aspect | <= 1.3 | 1.172 (430.272 x 367.200 um, 90 um east strip; sign-off figure) | cluster-026 |
| tile die, core | | 77.76 x 77.76 um, core 75.6 x 75.6 um | tile-023 |
| channels between tiles | <= 10 um | 8.208 and 8.640 um, no cell inside | `scripts/check_channels.py` on cluster-026's final database |
| north-east keep-out 40 x 40 um | empty on every layer | empty in the final database and on every layer of the final GDS | `scripts/check_keepout.sh` on cluster-026's final database and GDS |
| static IR drop | tile 1.0 %, top 2.0 % | tile 0.221 % VDD, 0.198 % VSS (fed over its M5 pins); cluster on the documented bump array alone: 1.67 % VDD (10.5 mV) and 1.36 % VSS (8.56 mV), sign-off | tile-023, cluster-026 |
| power at SS | | tile 8.12 mW on the bench workload; cluster 146.49 mW on the workload, each tile at its own run's 8.118 mW | tile-023, cluster-026 |
| coverage | >= 90 % lines and branches | tile 100 % and 100 %; cluster 99.7 % and 99.6 % | tile-023, cluster-026 |
| mutants | 85 % all, 70 % control | tile 29 of 30, control 20 of 20; cluster 30 of 30, control 19 of 20 | tile-023, cluster-026 |

## Building and testing

You need the machine's EDA tools on `PATH`: `signoff` (the project's
sign-off command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, KLayout, and Python 3.11 with NumPy and
pytest. Make `build/` a link to a roomy folder if you like; every result is
rebuilt from the committed files.

The test command, which CI runs, is:

    bash scripts/ci.sh

It runs the model's unit tests, checks that the committed vectors equal a
fresh run of their generators, runs `signoff run --only
lock,design,bench,mutants` at both levels, the project's own physical checks
on their test inputs, the tile flow through placement with a gate on
unconstrained endpoints, unmatched constraints, illegal placement and
unconnected supplies, the floorplan, utilisation and SLVT checks on the
placed tile, the tile's views from its placed database, the cluster's
synthesis on them, and `signoff run --early` at both levels. It ends with the
line `ci: N passed, N failed`. Its checks took 1,696 s together (about
28 minutes) with `THREADS=2` on a 15-core machine beside the cluster's
sizing and clock-ECO stages (16 passed, 0 failed, `.ci/run` at commit
30fa812, from a clean clone with an empty HOME). Later commits change
documents and records only.

Flow targets, one database per stage under `build/` (a stage runs again only
when the contents of its inputs change):

| target | result |
|---|---|
| `make tile-synth`, `tile-floorplan`, `tile-place`, `tile-cts` | the tile's stages to its clock tree |
| `make tile-route`, `tile-route-clean` | global and detailed routing capped at nine iterations (`TILE_ROUTE_ITERATIONS=n` sets another cap), then rip-up and reroute of the nets that the last markers name; `TILE_ROUTE_KEEP_MARKERS=1` passes a route that keeps markers on, for a first pass; `TILE_ROUTE_THREADS` sets the route's threads apart from the other stages' (default `THREADS`) |
| `make tile-clock-entry` | the clk port left with one load, the tree's root (the delay chain's head buffer removed behind it), changed nets routed again |
| `make tile-eco`, `tile-final` | repair on extracted parasitics (`TILE_ECO_ROUNDS=0`: report only): hold first by LVT-to-RVT swaps of launch registers, which need no routing; fill, final database, SPEF, GDS |
| `make tile-views`, `tile-views-early`, `tile-views-cts` | the tile's LEF and Liberty at SS, FF and TT (one corner a session), from the routed, the placed or the clock-treed tile |
| `make tile-views-check` | the rebuilt tile's views equal, byte for byte, the committed copy in `views/cgra_tile` that the cluster's stages read (`scripts/check_tile_views.sh`) |
| `make tile-scan-test`, `tile-scan-selftest` | the tile's chain flush test, and the same on a broken chain (must fail) |
| `make cluster-synth`, `cluster-floorplan`, `cluster-place` | the cluster's stages to placement |
| `make cluster-scan`, `cluster-cts` | the cluster's chains and its clock trunk and trees |
| `make cluster-route`, `cluster-eco`, `cluster-eco-hold`, `cluster-eco-size`, `cluster-eco-clock`, `cluster-eco-swap`, `cluster-final` | the cluster's routing, then its repairs and final files, every stage after the route timed with the clock trunk read two ways (the kit's extraction, as sign-off reads it, and the trunk at its drawn width), setup judged at SS and hold at SS and FF in both: the clock trunk alone (its rule's M6 width narrowed to 0.288 um, then width patches over its wide segments, so that later routes see its drawn width), global route with repair at SS and FF, detailed route (16 iterations at most, then rip-up and reroute); repair on extracted parasitics (threshold swaps, port-register clock buffers, then buffers and sizes with every net but the trunk routed again, `CLUSTER_ECO_ROUNDS` rounds, default 1) and fill; hold swaps LVT to RVT along whole hold paths, extracted in a process of its own; repeaters on failing setup paths or before slow loads sized up, long wires to slow loads split by a midpoint buffer, delay buffers in front of the drivers of tile pins short of hold, clock buffers before register clock pins above 55 ps of slew and delay buffers before early port registers, and their nets routed again; balance buffers taken out in front of late port registers, hold buffers and series buffers off failing setup paths, delay buffers before hold misses, their nets routed again; RVT cells of setup paths below 5 ps at SS swapped to LVT, then the capture registers of those still below it where the holds through their pins keep 10 ps, extracted in a process of its own; final files and GDS merged with the tile's; `CLUSTER_ROUTE_ITERATIONS=n` and `CLUSTER_ECO_ROUNDS=0` make a first pass that keeps its markers, `CLUSTER_ROUTE_VIEWS`, `CLUSTER_ROUTE_THREADS` and `CLUSTER_ECO_THREADS` set the tile views and threads from routing on; `CLUSTER_BUILD` sets the build folder (sign-off then takes `-D cluster_build=FOLDER`) |
| `make signoff` | both levels to GDS (with `-j`, the cluster's stages on the committed tile views beside the tile's), `signoff run --record` at the tile, the tile views check, then `signoff run --record` at the cluster, then the hand-off set (`make handoff`), flat timing, the clock report, the scan flush of both final netlists and the four-state reset run; with `-j` the scripts after the cluster's sign-off run side by side and wait for it; the run time is at the top of this file and in record 041 |
| `make cluster-tile-pin-slew` | the slew at every tile input pin above 304 ps at SS on the final database, with its driver, distance and fanout (sign-off does not judge a tile pin's slew) |
| `make cluster-wells-check` | every n-well inside the tiles of the cluster's GDS reaches a tap of the tile (sign-off's cluster lvs counts the tiles' n-wells but not their taps) |
| `make cluster-trunk-check` | the cluster's clock figures and worst slacks with the trunk nets extracted at their drawn width (the kit's rules know only the minimum width) |
| `make flat-timing`, `clock-levels` | flat timing across both levels, and the clock report across levels |
| `make cluster-scan-test-final`, `cluster-scan-selftest-final` | the chains of the cluster's and the tile's final netlists traced against their stitching reports and the netlists they were stitched in, then flushed (`make signoff` runs it with the tile's flush, after the cluster's sign-off); the self-test must fail on a reordered chain, a broken chain and a broken flush |
| `make cluster-fourstate`, `cluster-fourstate-selftest` | four-state reset run (Icarus) of the cluster's final netlist with the tile's from its all-x start: no control output x or z once its reset has reached the registers (`make signoff` runs it after the cluster's sign-off); the self-test must fail on a copy with one output register's reset removed |
| `make handoff` | the hand-off set of both levels in `build/handoff/` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode and corner, check reports, integration notes) with a manifest, after `tile-views` and `cluster-final` |
| `make handoff-cluster-views` | the cluster's LEF abstract (keep-out open) and its Liberty at SS and at FF from the final database, one corner a session |
| `make handoff-cluster-sdc` | the cluster's self-contained SDC of each mode and corner, each read back without the sign-off tool's Tcl and held to the original constraints' slacks within 0.1 ps |
| `make handoff-tile-sdc` | the same for the tile, from its final database |
| `make handoff-cluster-check` | the cluster's Liberty against its LEF (pins, directions) and its input-to-register setup arcs against the final database at each corner |
| `make handoff-tile-check` | the same for the tile's views |
| `make handoff-sdc-selftest` | the SDC read-back check on an SDC with one port delay changed (must fail) |

## Documents

- `doc/specification.rst`: the plan, units, arithmetic, tile pipeline.
- `doc/interface.rst`: ports, context and step formats, timing at the ports, resets, register map.
- `doc/tile.rst`, `doc/cluster.rst`: micro-architecture of each level.
- `doc/model.rst`: the reference model, the workload program and the cases.
- `doc/verification.rst`: vector formats, benches and runs.
- `doc/implementation.rst`: the tile's flow, constraints, budgets, floorplan.
- `doc/cluster_implementation.rst`: the cluster's flow, constraints, floorplan, power grid.
- `doc/checks.rst`: the project's own physical checks.
- `doc/design_review.rst`: the review findings and the tests that close them.

## Status

The README states the project as of 26 December 2026. Its figures come
from run tile-023 (commit 7063e67, signoff 1.6d; record 037) and run
cluster-026 with its sign-off, flat timing (run flat-010) and the scripts
on its final netlists (RTL of commit aa38c94, flow of commit 1d13e42,
signoff 1.6d; record 039). Runs tile-024 and cluster-027 (record 040) and
runs tile-025 and cluster-028 (record 041) are later rebuilds whose
cluster sign-off has not run in full; their figures are in those records
and in `runs/runs.csv`. Run cluster-028 is the full rebuild of commit
8e19b6f: the tile stages were run at commits 45c0e16 and 7c8acd6 and the
cluster's stages to the detailed route at commit 7c8acd6, whose inputs to
those stages are the same as 8e19b6f's. Later commits change the tile's
rip-up stage (not reached, since the tile's route ends without a marker),
the cluster's source of tile views (`views/cgra_tile`, equal byte for
byte to run tile-025's) and documents. Earlier runs and their figures are
in the records of `runs/` and in `runs/runs.csv`. The project's own open
items and the sign-off items that fail are listed with their reasons in
`signoff/pending`.

RTL freeze: commit 25e4211 (tile and cluster RTL). Later RTL changes need a
reason from a report, a review or a failing test. Changes since the freeze:
- commit a01ce1b (`cgra_scol`): `m_axis_tready` reaches only the output and
  skid registers. Reason: run cluster-014's clock-stage report, -139.1 ps
  from the port into the output register's clock gate.
- commit 2afef67 (`cgra_skid`, `cgra_scol`, `cgra_apb_endpoint`,
  `cgra_cluster`): the `rst_n` pin gates `s_axis_tready`, `m_axis_tvalid`
  and the APB access on every edge that samples it low. Reason: failing
  bench cases (both ports 1 at power-up and in mid-traffic, 8 waiting
  accesses acknowledged without `apb_pslverr`).
- commit aa38c94 (`cgra_scol`): `m_axis_tlast` ANDed with the output
  register's valid bit. Reason: the four-state run of the netlist found it
  x after reset.

On the RTL of commit aa38c94 the cluster bench passes 14 of 14 items,
coverage 99.7 % of lines and 99.6 % of branches, mutants 30 of 30 and
control mutants 19 of 20 (sign-off of run cluster-026).

### Closed

- Specification, interface, review table; reference model with unit
  tests; RTL of both levels; self-checking benches of both levels; coverage
  and mutant bars at both levels (tile-023 and cluster-026 sign-offs).
- Throughput on the RTL: 1.930 cycles per RE; 4x4 back-substitution in 110
  cycles, equal to the model.
- Tile: SIGNOFF PASS, 25 checks (run tile-023; runs tile-024 and tile-025 repeat it): setup +20.9 ps at SS, hold
  +3.9 ps at FF, no marker, IR drop 0.221 %, 8.12 mW at SS; utilisation
  61.35 % and SLVT 0 % (own scripts on its final database).
- Tile netlist: its chains flush, 7,392 bits over 4 chains, no mismatch
  (`tests/scan/run_flush.sh` on run tile-023's final netlist, after run
  cluster-026).
- Cluster floorplan: 430.272 x 367.200 um (aspect 1.172), channels of
  8.208 and 8.640 um with no cell, the north-east keep-out empty in the
  final database and on every layer of the final GDS, SLVT 0 % (own
  scripts on run cluster-026's final database and GDS).
- Cluster clocks: sign-off's clocks check passes, 16 of 16 (run
  cluster-026). The clock stage's register-tree balance holds port
  registers near the mean of their clock's registers, and the port
  registers of `clk` end within 37.0 ps of it at SS, 39.2 ps at TT and
  47.6 ps at FF (bar 50.86 ps); clock-pin slew 49.8 ps at TT (bar 60 ps).
- Cluster layout checks: sign-off's drc passes and its routing check
  reads 0 shorts, 0 opens and 0 rule violations (run cluster-026). The
  clock trunk's rule is 0.288 um on M6, and the trunk route stops on any
  trunk shape over 640 nm across M6 or M7.
- Cluster electrical and IR: sign-off's electrical check passes (worst
  slew 318.7 ps at SS against 320 ps); IR drop on the documented bump
  array alone 1.67 % on `VDD` and 1.36 % on `VSS` (run cluster-026).
- Cluster netlist: the chain check and flush of the final netlist, 169,264
  bits over 9 chains, no mismatch; the four-state reset run, every control
  output 0 or 1 in all 284 `clk` and 276 `pclk` samples (run cluster-026).
- Hand-off set (`make handoff`): GDS, LEF, Liberty at SS and FF,
  netlists, SPEF and SDC of both levels; every SDC reads back with the
  project's SDC's figures (8 of 8), the cluster's Liberty matches the
  database on 380 arcs at each corner (run cluster-026). It is the set of
  a cluster that is not signed off (row `cluster_handoff`).

### Open

- Cluster sign-off, a miss (`signoff/pending` row `cluster_signoff`):
  run cluster-026 reads SIGNOFF FAIL on slack alone (setup at SS on
  `rst_n`'s paths, hold at SS on the stream inputs). The flow's mends of
  those causes (records 040 and 041) are laid out in runs cluster-027 and
  cluster-028, whose whole sign-off has not run: run cluster-027 passes
  sign-off's slack and clocks checks but misses setup by 2.3 ps at SS with
  the trunk at its drawn width, and run cluster-028, with the ECO stages
  timing both readings, was stopped in its clock-ECO stage after the
  sizing stage read setup -6.3 ps at SS and hold -20.6 ps at SS and
  -9.5 ps at FF in both (record 041).
- lvs `wells` at the cluster, a 'tool:' row (`cgra_cluster:lvs:wells`): the
  cluster's lvs counts the tiles' 2,240 n-wells but not the tiles' taps;
  `make cluster-wells-check` stands in and passes on run cluster-026's GDS.
- Clock trunk in sign-off's view, a 'tool:' row (`cluster_clock_trunk`):
  the kit's extraction reads the trunk's 0.544 um wires at minimum-width
  resistance; `make cluster-trunk-check` stands in.
- Register-tree skew routed: 106.9 ps at SS, 115.4 ps at FF (run
  cluster-026, final stage; row `cluster_register_skew`).
- Tile input slews: the tile's view has no slew limit on its input pins,
  so sign-off does not judge them; `make cluster-tile-pin-slew` reads 491
  of 6,336 tile input pins above 304 ps at SS, the worst 581.5 ps (run
  cluster-026; row `cluster_tile_input_slew`). Flat timing times the
  tile's paths at that slew.
- Flat timing (row `flat_timing`): run flat-010 on run cluster-026's
  sign-off files has three classes with negative slack, all in the top's
  own paths and all sign-off's misses: setup -9.9 ps and hold -14.8 ps at
  SS. Inside the sixteen tile copies setup is +50.8 ps at SS and hold
  +4.9 ps at FF.
- The hand-off set is built from a cluster that is not signed off (row
  `cluster_handoff`).

### Known weaknesses

- A full rebuild and its sign-off take more than six hours on this
  machine with the cluster after the tile (record 041). The committed
  tile views let the cluster run beside the tile; the total with them is
  an estimate until a rebuild runs so.
- Each repair stage of the cluster routes again: the ECO stage every signal
  net but the trunk (45,090 nets, 41 minutes of the stage's 3,106 s in run
  cluster-028), the sizing and clock stages only the nets they change, but
  each detailed route of theirs works over the whole die (the sizing
  stage's route of 1,367 nets took 27 minutes, its first two iterations 12 minutes each).
- The ECO stage's repair on the four corners (both trunk readings) left
  hold at FF at -28.5 ps in the kit's extraction where run cluster-027's
  two-corner repair reached +0.3 ps (RSZ-0064: hold not met within its
  margin), on tile scan inputs that the sizing stage's tile-pin hold
  buffers then take (record 041).
- The clock ECO's search for hold buffers it can take off failing setup
  paths runs three path searches a corner for each buffer; with both
  trunk readings (four corners) it had not finished after 45 minutes in
  run cluster-028 (record 041).
- During the cluster's global-route stage the global router writes a
  congestion report to a file named by a control character (`\005`) in
  the project's root, beside the stage's own reports (run cluster-028);
  the stage's outputs are not affected.
- The register-tree balance holds port registers to the mean on a metric
  that weighs SS and FF; after routing, 709 of 723 port registers of
  `clk` were more than 25 ps early at SS or FF (run cluster-026), and the
  sizing stage put 1,011 delay buffers in front of them.
- The sizing stage's log names the register clock pins still over its bar
  by OpenSTA's object handles, not their names; the clock ECO's count line
  ("67 buffers taken out" on run cluster-026) counts the hold buffers it
  put in (66) with the buffer it took out (1).
- The hand-off Liberty models carry no derate; there is no capture-mode
  SDC.
- `set_global_routing_region_adjustment` in this OpenROAD build raises the
  resources it should lower (GRT-0053), so the strips cannot be held back
  apart from the channels; the layer figures act on both.

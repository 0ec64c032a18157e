# Spicebush-CGRA cluster

`cgra_cluster` is a hardened macro for channel estimation and MIMO
equalisation in the uplink receiver of a 5G base-station modem: sixteen
complex multiply-accumulate tiles (`cgra_tile`) in a 4x4 array, a sequencer,
a pivot reciprocal unit, two 256x64 pilot SRAMs (`fakeram_256x64`), stream
distribution and collection, and an APB3 register block. It targets ASAP7 at
983.04 MHz (SS, 0.63 V, 100 C; hold also at FF). The tile is hardened once
and placed sixteen times.

![Placed cluster, run cluster-015: sixteen tiles, the 90 um east strip with the pilot SRAMs, the sequencer (green) and the stream collection (cyan), the rest of the top's logic in the south strip](runs/cluster-015-place.png)

![Signed-off tile, run tile-019: 75.6 x 75.6 um core, routed without a marker, M5 stripes at a 5.4 um pitch](runs/tile-019-final.png)

The cluster is **not signed off**; the tile is. The tile's whole `signoff`
run passes: SIGNOFF PASS, 25 checks (run tile-023; record 037). The
cluster's RTL now gates `s_axis_tready`, `m_axis_tvalid` and the APB access
with the `rst_n` pin (commit 2afef67) and ANDs `m_axis_tlast` with its
output register's valid bit (commit aa38c94), and its grid is signed off on
the documented bump array alone (IR 1.62 % VDD and 1.36 % VSS, run
cluster-024). Its layout on that RTL (run cluster-025; record 038) reads
**SIGNOFF FAIL**: setup -7.3 ps at SS on 2 endpoints and hold -1.1 ps at FF
on 4, port skew 66.4 ps at SS against 50.86 ps, and one DRC marker (M6.W.2
at the foot of column 1's clock spine); 24 checks pass, and lvs is open on
its keyed 'tool:' row `wells`. The final netlists' chains flush and the
four-state run passes. See Status.

## Targets and measured results

Figures come from the runs named beside them (records in `runs/`, table in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`). Timing before
routing uses estimated parasitics: it is an estimate of the final figure.

| target | limit | measured | run |
|---|---|---|---|
| compute clock, tile | 1.0172 ns at SS | tile-021 (one load on the clk port): +20.9 ps at SS, +101.1 ps at TT, +139.0 ps at FF in both modes (sign-off PASS). Earlier, tile-019: setup WNS +21.3 ps at SS, +101.6 ps at TT, +139.2 ps at FF in both modes (sign-off PASS) | tile-021, tile-019 |
| hold, tile | >= 0 at SS, TT, FF | tile-021: +19.0 / +9.5 / +3.9 ps at SS / TT / FF (sign-off); -8.6 ps at FF after the clock-entry change, before 192 swaps and one buffer round. Earlier, tile-019: +10.3 / +5.6 / +1.3 ps at SS / TT / FF (sign-off); -2.2 ps at FF before 194 launch registers went from LVT to RVT | tile-019 |
| tile routing | no marker | no router or DRC marker in sign-off; no marker after nine iterations (9,406 / 1,983 / 1,581 / 237 / 90 / 42 / 23 / 23 / 0 after iterations 0 to 8, 5 h 06 min on 10 threads, tile-017; the same markers in 1 h 42 min, tile-020); the ECO changes no wire | tile-017, tile-019, tile-020 |
| compute clock, cluster | 1.0172 ns at SS | cluster-025: -7.3 ps at SS on 2 endpoints (`u_seq/u_fetch/address[6]` to `u_seq/queue_step[106]`; sign-off FAIL), after a clock ECO at -7.3 ps and a sizing stage at -5.9 ps (ECO's extraction). cluster-024: +14.9 ps at SS (sign-off). Earlier, cluster-022: setup met at SS, TT and FF in both modes, +13.6 / +160.1 / +217.0 ps at SS / TT / FF in func mode (sign-off); +13.6 ps at SS at the trunk's drawn width (`make cluster-trunk-check`). Earlier, cluster-021 (tile-021's views): ECO's extraction after the sizing stage +14.6 ps at SS; sign-off before that stage -12.6 ps on one endpoint (SRAM read data through two BUFx2 repeaters); routed -61.2 ps, after the ECO -12.6 ps. Earlier, cluster-020: setup met at SS, TT and FF in both modes, +7.2 ps at SS (sign-off, cluster-020; routed -45.7 ps, after 283 swaps -17.9 ps, after the repair and a whole second route -7.6 ps, after 138 last swaps +4.2 ps, ECO's figures). Earlier, routed tile's views (cluster-019): setup met at SS, TT and FF in both modes (sign-off); the ECO's own figures: routed -25.6 ps, after 228 RVT-to-LVT swaps +15.0 ps, after the repair and a whole second route +10.0 ps at SS. Clock stage -85.1 ps, global route after repair -19.4 ps (estimates). Clock-treed tile's views (cluster-017): -51.4 ps routed and extracted, no repair after routing | cluster-022, cluster-019, cluster-017 |
| hold, cluster | >= 0 at SS, TT, FF | cluster-025: -1.1 ps at FF on 4 endpoints in both modes (`s_axis_tdata[113]` into the skid; sign-off FAIL). cluster-024: +4.8 ps at FF (sign-off). Earlier, cluster-022: met at every corner in both modes, +19.3 / +15.2 / +3.8 ps at SS / TT / FF (sign-off), after 33 hold buffers in front of tile-pin drivers. Earlier, cluster-021: +3.5 ps at FF (sign-off before the sizing stage, and the stage's extraction after it). Earlier, cluster-020: met at every corner in both modes, +8.8 ps at FF (sign-off, cluster-020; ECO hold margin 18 ps, 2,179 hold buffers). Earlier (cluster-019): -8.5 ps at FF on 7 of 30,610 endpoints (sign-off; top-to-tile `cfg_wdata` into r3c2 and r2c2, `u_scol` skid registers, two program-store scan inputs); routed -45.3 ps before the ECO's 990 hold buffers | cluster-022, cluster-019 |
| cluster routing | no marker | cluster-022: sign-off's routing passes with 0 router violations, drc passes; the sizing stage's route of 89 nets went 730 / 47 / 11 / 0 markers. Earlier, sign-off's routing check: 0 shorts, 0 violations, 0 opens; drc passes (cluster-020: trunk alone with width patches, route 19,510 to 0 in seven iterations, 49 min; ECO's whole second route 20,370 to 0 in seven). Earlier: the trunk alone, then eight detailed-routing iterations (19,483 to 0, 50 min on 14 threads); after the ECO's repair every net but the trunk routed again, seven iterations (20,013 to 0, 42 min) (cluster-019). The incremental route of only the repaired nets diverged (cluster-017) | cluster-019 |
| cluster register tree | | cluster-025 final stage: top registers 124.7 ps spread at SS and 94.9 ps at FF; port registers up to 66.4 ps after the mean at SS (sign-off's port skew fails at SS, 258 of 723 over 50.86 ps; TT and FF pass; clock-pin slew passes). cluster-024: port skew fails at every corner (58.7 ps at FF) and clock-pin slew at TT (147.1 ps). Earlier, cluster-022 final stage: top registers 96.1 ps spread at SS and 102.3 ps at FF; sign-off's clock checks pass (16 of 16). Earlier, cluster-021 final stage: top registers 96.3 ps spread at SS and 104.2 ps at FF, worst register clock slew 60.9 ps at SS. Earlier, cluster-020 routed: top registers 101.1 ps spread at SS and 118.9 ps at FF, worst register clock slew 59.7 ps at SS, port registers within 32.4 ps of the mean; sign-off's clock checks pass (16 of 16). Earlier: top registers 82.8 ps spread at SS and 74.0 ps at FF at the clock stage (estimate), 113.6 and 125.8 ps routed and extracted; worst register clock slew 57.6 ps at SS at the clock stage, 64.1 ps routed; clock-slew and port-skew items of sign-off pass, port registers at most 34.1 ps from the mean at SS | cluster-019 |
| tile clock pins (trunk) | 15 ps skew at SS (plan) | cluster-022: 11.8 ps at SS, 11.7 ps at FF at the drawn width (slew 89.0 ps at SS), 92.2 ps at SS in the kit's extraction. Earlier, cluster-021: 11.9 ps at SS, 11.7 ps at FF at the drawn width, 92.3 ps at SS in the kit's extraction (`make cluster-trunk-check`, final stage). Earlier, cluster-020: 13.2 ps at SS, 12.4 ps at FF at the drawn width, 87.1 ps in the kit's extraction (cluster-020, `make cluster-trunk-check`). Earlier: 10.8 ps at SS, 10.3 ps at FF at the trunk's drawn width (`make cluster-trunk-check`); 82.3 ps at SS as the kit's extraction reads it (minimum-width resistance for the 0.544 um wires) | cluster-019 |
| throughput | <= 2.0 cycles per RE | 1.930 over 8 RBs, each with a new channel (RTL bench, plain workload; model 1.930) | bench `case=workload` at 25e4211 |
| 4x4 back-substitution cycles | equal to the model | 110 on the RTL, 110 in the model | bench `case=backsub` at 25e4211 |
| tile cells | about 26,000 (ceiling 52,000) | 23,413 placed, 22,165 at synthesis; `RF_DEPTH` = 32 | tile-017 |
| top cells | planned 28,000 (ceiling) | 26,110 (Yosys, tiles and SRAMs as black boxes, estimate) | top RTL synthesis |
| tile utilisation | 60 % | 61.84 % routed (sign-off figure) | tile-019 |
| SLVT share | <= 32 % per level | tile 0 % routed (5,665 LVT, 17,748 RVT cells); cluster 0 % routed (6,668 LVT, 42,299 RVT of 48,967 cells, cluster-022; cluster-020: 6,812 LVT, 42,055 RVT) | tile-019, cluster-022, `scripts/check_slvt.py` |
| die aspect | <= 1.3 | 1.172 (430.272 x 367.200 um, 90 um east strip) | cluster-015 |
| tile die, core | | 77.76 x 77.76 um, core 75.6 x 75.6 um (sign-off) | tile-019 |
| channels between tiles | <= 10 um | 8.208 and 8.640 um, no cell inside | cluster-003, `scripts/check_channels.py` |
| north-east keep-out 40 x 40 um | empty on every layer | empty in the placed database | cluster-003, `scripts/check_keepout.sh` |
| static IR drop | tile 1.0 %, top 2.0 % | tile 0.221 % (1.39 mV, sign-off, fed over the M5 pins, 5.4 um stripes); cluster on the documented bump array alone: 1.62 % VDD (10.2 mV) and 1.36 % VSS (8.55 mV), sign-off of cluster-024; 1.64 % VDD on cluster-025 (sign-off); estimate before, 1.85 % VDD and 1.38 % VSS at `u_pilot0/u_ram` with the committed grid (M9 at 5.4 um, M6 over the SRAMs), 2.61 % and 2.14 % with the grid before it (`flow/cluster/ir_probe.tcl`, early placed database, record 037). With feed points added at the die's edges, which no document gives an integrator: cluster 1.54 % on each rail, 9.71 mV VDD and 9.70 mV VSS (sign-off, cluster-022); 1.542 % VDD, 1.539 % VSS at `u_tile_r2c2` (sign-off, cluster-020: SRAM grid, M8 at 5.4 um). Earlier: cluster 3.806 % VDD and 3.502 % VSS at the pilot SRAMs (sign-off, feed points of commit c2751d7); with bumps at the die's edges (commit b8aae92) 2.114 % VDD and 2.460 % VSS, still at `u_pilot0` (sign-off `--only ir`) | tile-019, cluster-019 |
| power at SS | | tile 8.12 mW on the bench workload (leakage 0.17 mW, clock 1.49 mW; sign-off); cluster 144.94 mW on the workload (sign-off, cluster-022); 145.11 mW (sign-off, cluster-020; cluster-019 145.04 mW: each tile at its own 8.118 mW, the top's cells 3.61 mW, each SRAM 2.77 mW) | tile-019, cluster-019 |
| tile clock tree | | insertion 240.6 ps at SS, 141.8 ps at FF, skew 62.2 ps at SS (sign-off) | tile-019 |
| coverage | >= 90 % lines and branches | tile 100 % and 100 % (tile-019 sign-off); cluster 99.7 % and 99.6 % | sign-off at 25e4211 |
| mutants | 26 of 30, 14 of 20 | tile 96.7 %, control 95.0 % (tile-019 sign-off); cluster 30/30, 19/20 | sign-off at 25e4211 |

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
line `ci: N passed, N failed`. Its checks took 1,506 s together with
`THREADS=3` on a 15-core machine beside the cluster's sign-off and flat
timing (16 passed, 0 failed, at commit 60de834, from a clean clone with an
empty HOME); later commits add records and documents.

Flow targets, one database per stage under `build/` (a stage runs again only
when the contents of its inputs change):

| target | result |
|---|---|
| `make tile-synth`, `tile-floorplan`, `tile-place`, `tile-cts` | the tile's stages to its clock tree |
| `make tile-route`, `tile-route-clean` | global and detailed routing capped at nine iterations (`TILE_ROUTE_ITERATIONS=n` sets another cap), then rip-up and reroute of the nets that the last markers name; `TILE_ROUTE_KEEP_MARKERS=1` passes a route that keeps markers on, for a first pass |
| `make tile-clock-entry` | the clk port left with one load, the tree's root (the delay chain's head buffer removed behind it), changed nets routed again |
| `make tile-eco`, `tile-final` | repair on extracted parasitics (`TILE_ECO_ROUNDS=0`: report only): hold first by LVT-to-RVT swaps of launch registers, which need no routing; fill, final database, SPEF, GDS |
| `make tile-views`, `tile-views-early`, `tile-views-cts` | the tile's LEF and Liberty at SS, FF and TT (one corner a session), from the routed, the placed or the clock-treed tile |
| `make tile-scan-test`, `tile-scan-selftest` | the tile's chain flush test, and the same on a broken chain (must fail) |
| `make cluster-synth`, `cluster-floorplan`, `cluster-place` | the cluster's stages to placement |
| `make cluster-scan`, `cluster-cts` | the cluster's chains and its clock trunk and trees |
| `make cluster-route`, `cluster-eco`, `cluster-eco-hold`, `cluster-eco-size`, `cluster-eco-clock`, `cluster-final` | the cluster's routing: the clock trunk alone (then width patches over its wide segments, so that later routes see its drawn width), global route with repair at SS and FF, detailed route (16 iterations at most, then rip-up and reroute); repair on extracted parasitics (threshold swaps, port-register clock buffers, then buffers and sizes with every net but the trunk routed again, `CLUSTER_ECO_ROUNDS` rounds, default 1) and fill; hold swaps LVT to RVT along whole hold paths, extracted in a process of its own; repeaters on failing setup paths or before slow loads sized up, long wires to slow loads split by a midpoint buffer, delay buffers in front of the drivers of tile pins short of hold, clock buffers before register clock pins above 55 ps of slew and delay buffers before early port registers, and their nets routed again; balance buffers taken out in front of late port registers and hold buffers off failing setup paths, their nets routed again; final files and GDS merged with the tile's; `CLUSTER_ROUTE_ITERATIONS=n` and `CLUSTER_ECO_ROUNDS=0` make a first pass that keeps its markers, `CLUSTER_ROUTE_VIEWS`, `CLUSTER_ROUTE_THREADS` and `CLUSTER_ECO_THREADS` set the tile views and threads from routing on; `CLUSTER_BUILD` sets the build folder (sign-off then takes `-D cluster_build=FOLDER`) |
| `make signoff` | both levels to GDS, `signoff run --record` at the tile, then at the cluster, then the hand-off set (`make handoff`), flat timing, the clock report, the scan flush of both final netlists and the four-state reset run; the run time is in Status |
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

The tile's first pass (run tile-013) ran the committed stages with the
router capped at two iterations and no ECO repair, which the flow now
expresses as `TILE_ROUTE_ITERATIONS=2 TILE_ROUTE_KEEP_MARKERS=1 TILE_ECO_ROUNDS=0`, and was signed off
with `signoff run signoff/cgra_tile.toml -D tile_build=FOLDER`. Its GDS was
written with a merge warning accepted that lost five wires (see its record);
the GDS step now stops on it.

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

Figures above come from the commits and runs named in the table; the
README states them as of 25 December 2026: run cluster-025 and its
sign-off, flat timing (run flat-009) and scripts on the tile of run
tile-023 (RTL of commit aa38c94, flow of commit dbafbd9, scripts of commit
f7d5c50, signoff 1.6d; record 038), the sign-off of run cluster-024 (record
038); run tile-023 (commit 7063e67, signoff 1.6d; record 037), which
repeats run tile-022 figure for figure, and run cluster-024's stages to
its final database (commits 7063e67 to 6e2974a; record 037); runs tile-022, cluster-023 and
flat-008, one `make signoff` on a clean clone of commit 35edf3d (signoff
1.6d; record 036), which repeat runs tile-021 and cluster-022 figure for
figure; run cluster-022 (flow of commit e3e4323, signoff 1.6d; record 035), runs tile-021 and cluster-021 (flow of
commits 552e22b and 6082857; record 034), run
cluster-020 (flow of commit 3a6088c; record 033), and the earlier runs named
in the table (records 001 to 032). Where the table names cluster-020 or
earlier, the figure is from the cluster built on the earlier tile (run
tile-020). The project's own open items and the sign-off items that fail are
listed with their reasons in `signoff/pending`.

RTL freeze: commit 25e4211 (tile and cluster RTL). Later RTL changes need a
reason from a report, a review or a failing test. Changes since the freeze:
commit a01ce1b (`cgra_scol`: `m_axis_tready` reaches only the output and
skid registers; reason: run cluster-014's clock-stage report, -139.1 ps from
the port into the output register's clock gate and -121.7 ps into the read
pointer; cluster bench passes at 1.93 cycles per RE, coverage 99.7 % lines
and 99.6 % branches, mutants 100 % and control mutants 95 %); commit
2afef67 (`cgra_skid`, `cgra_scol`, `cgra_apb_endpoint`, `cgra_cluster`: the
`rst_n` pin gates `s_axis_tready`, `m_axis_tvalid` and the APB access on
every edge that samples it low; reason: failing bench cases, both ports 1
at power-up and in mid-traffic and 8 waiting accesses acknowledged without
`apb_pslverr`; after it the bench passes 14 of 14 items, mutants 30 of 30
and control mutants 19 of 20 in CI); commit aa38c94 (`cgra_scol`:
`m_axis_tlast` ANDed with the output register's valid bit; reason: the
four-state run of the netlist found it x after reset; after it the bench
passes 14 of 14 items, coverage and mutants pass, 30 of 30 and 19 of 20).

Closed:
- Specification, interface and review table; reference model with unit
  tests; full RTL of both levels; self-checking benches of both levels
  passing on the RTL; coverage and mutant bars at both levels.
- Throughput target on the RTL: 1.930 cycles per RE.
- Cluster setup at placement on the frozen RTL, within the -51 ps aim:
  -25.6 ps at SS with the strips at density 0.45 (run cluster-011), -5.3
  ps at 0.55 (run cluster-009; -39.9 ps in run cluster-005).
- The cluster's clock-domain crossings listed for sign-off (the APB
  bridge's three synchronisers and its held request and response):
  `crossings` passes on the scan-inserted cluster, 5 of 5 items.
- Tile flow to GDS with scan chains stitched and flushed, the clock tree,
  routing, extraction and views at SS, FF and TT; tile utilisation and SLVT
  share.
- Tile sign-off: SIGNOFF PASS, 26 checks (run tile-019): setup +21.3 ps
  and hold +1.3 ps at the worst corners, no router or DRC marker, LVS
  clean, IR drop 0.221 %, 8.12 mW at SS, utilisation 61.84 %, SLVT 0 %;
  scan flush of the final netlist: 7,392 bits over 4 chains, no mismatch.
- Cluster floorplan (outline, channels, keep-out, strips, pins, M1-M9 grid
  with M9 feed points), the cluster's nine scan chains with lockup latches
  and a flush test (each column's chain now leaves the array from row 0,
  next to its lockup latch; 168,962 bits flushed without a mismatch on the
  tile's clock-treed netlist, cluster-010), and its clock trunk (1-D H-tree and M7 spines
  on a wide rule to the sixteen tile clock pins, tile-pin skew 10.3 ps at
  SS, estimate, run cluster-010).
- A register-tree balance step in the cluster's clock stage (commit
  a2d4a6c), now in the committed flow: top registers within 93.9 ps at SS
  and 80.4 ps at FF, port registers within 34.4 and 26.4 ps of the mean
  (run cluster-011, placement parasitics; 232.7 and 148.2 ps without it in
  run cluster-010).
- Tile routing without a marker: nine detailed-routing iterations, the
  last the router's stubborn-tiles iteration (run tile-017); a rip-up stage
  stands behind it for any marker left (`make tile-route-clean`).
- The cluster's strips placed at density 0.45 (the sequencer spread up the
  east strip), M2 to M5 partly held back at global route, clocks allowed on
  M2: the global route of the clock-treed design has no overflow and the
  first detailed-routing iteration leaves 38,172 markers against 56,705
  (run cluster-011).
- Cluster routing without a marker on the 90 um east strip: eight
  detailed-routing iterations, 1 h 16 min on 14 threads (run cluster-015),
  and its chains flushed: 169,264 bits over nine chains, no mismatch, with
  the routed tile's netlist in all sixteen copies.
- Flat timing across both levels and the clock report across levels, as
  scripts with a self-test; run on placed data (flat-001, estimate).
- Cluster clock stage and routing reworked (run cluster-017, record 031):
  SRAM clock pins on `clk`'s ungated tree behind their own buffers, so the
  final netlist passes gate-level simulation (18 of 18) and equivalence;
  the trunk's supply pins connected (sign-off grid passes); long clock
  leaves split; the trunk routed first, so the spines run straight on M7
  (16.6 ps between tile clk pins at the drawn width, against 58.0 ps in
  cluster-015); repair at global route, after which the detailed route
  converges in six iterations; the three inputs that the specification
  leaves unread listed, so sign-off's structure check passes.

- The routed tile rebuilt from the committed files on this machine (run
  tile-020): the same nine-iteration route (1 h 42 min on 10 threads) and
  SIGNOFF PASS with run tile-019's figures (494 s, 4 jobs).
- Cluster repair after routing (run cluster-019, record 032): threshold
  swaps that need no routing (228 cells to LVT took setup from -25.6 to
  +15.0 ps at SS), clock buffers for early port registers, then buffers and
  a whole second route of every net but the trunk, which converged in seven
  iterations to no marker; sign-off's setup passes at every corner and mode.
- Cluster clock checks in sign-off: clock slew and port skew pass (16 of 16
  items), after the leaf split at 20 um behind a `BUFx8` and the port
  registers' clock buffers; tile clk pins 10.8 ps apart at SS at the trunk's
  drawn width (plan: 15 ps).
- Cluster power on the workload and the functional checks of the final
  netlist: power, gatesim (18 of 18), equiv, structure, crossings, rtl,
  coverage, mutants, grid, parasitics, corners, sdc, constrained,
  exceptions and macros pass in run cluster-019's whole sign-off run.

- Cluster, run cluster-020 (record 033): the clock trunk's wide wires carry
  width patches, so later routes see their drawn width (sign-off's routing
  and lvs: 0 shorts, drc passes); the pilot SRAMs' own grid and M8 at
  5.4 um bring IR drop to 1.54 % on each rail; the ECO's margins close hold
  (+8.8 ps at FF) and slew (worst 315 ps at SS); 28 sign-off checks pass.

- Tile clock entry (run tile-021, record 034): the tile's clk port now
  drives one cell, so that in the cluster the trunk's wire up to each tile
  lies inside the reconvergence credit; the tile signs off (SIGNOFF PASS,
  setup +20.9 ps at SS, hold +3.9 ps at FF).
- Cluster sizing stage (`make cluster-eco-size`, record 034): ten weak
  repeaters sized up on run cluster-021 took setup from -12.6 to +14.6 ps at
  SS (ECO's extraction), 0 markers after its route.
- Cluster slew and tile-pin hold (run cluster-022, record 035): the sizing
  stage splits wires whose far loads are above the slew limit (10 nets, a
  buffer at each midpoint) and puts a hold buffer in front of 33 tile-pin
  drivers; sign-off's electrical passes (worst 305.7 ps at SS) and slack
  passes 36 of 36 (setup +13.6 ps at SS, hold +3.8 ps at FF).
- Flat timing across both levels on the sign-off files (run flat-007,
  tiles of run tile-021 in cluster-022): no class with negative slack in
  either mode at SS or FF; worst setup +13.6 ps at SS, worst hold +3.2 ps
  at FF (a scan input of row 3), inside the tile copies +4.9 ps at FF in
  every row.
- Whole cluster sign-off (run cluster-022): 28 checks pass; the verdict is
  SIGNOFF OPEN on the wells 'tool:' row alone, which `make
  cluster-wells-check` stands in for (PASS on the same GDS).
- One-command rebuild (record 036): `make signoff THREADS=10
  CLUSTER_THREADS=7 CLUSTER_ROUTE_THREADS=14 SIGNOFF_JOBS=9` on a clean
  clone of commit 35edf3d with an empty build folder ran every stage of
  both levels, both sign-offs, flat timing and the clock report, and exited
  with status 0 in 20,993 s (5 h 50 min): tile 7,593 s, tile sign-off 276 s,
  cluster 8,947 s, cluster sign-off 2,407 s, flat timing and clock report
  1,770 s. The tile signs off (SIGNOFF PASS, run tile-022); the cluster
  reads SIGNOFF OPEN on the wells 'tool:' row alone (run cluster-023, 27
  checks passed, lock not applicable in the clone and passing at the
  working checkout). Every figure equals runs tile-021 and cluster-022's.

Closed in record 037:
- `rst_n` at the ports: both stream handshakes are 0 on every edge that
  samples `rst_n` low, and an APB access still waiting then ends with
  `apb_pslverr` = 1 (RTL commit 2afef67, bench cases that fail on the RTL
  before it); `rst_n`'s budget is 250 ps outside (commits 7063e67, 62e805f).
- Sign-off's feed points are the documented bump array alone, and the grid
  is mended for it (M9 at 5.4 um, M6 straps over the pilot SRAMs; estimate
  1.85 % and 1.38 %).
- The chain check and flush of both levels' final netlists, the four-state
  run and the hand-off set (`make handoff`, integration notes in
  `doc/integration.rst`) exist and run in `make signoff`; on the final
  netlists they failed until commit f7d5c50 (a netlist without physical
  cells ended both scripts with status 1).
- The tile is rebuilt and signed off (run tile-023, SIGNOFF PASS).

Closed in record 038:
- `m_axis_tlast` after reset: `cgra_scol` ANDs it with the output
  register's valid bit (commit aa38c94); the four-state run of the final
  netlists (runs tile-023 and cluster-025) passes, all five control
  outputs 0 or 1 in every sample.
- The chains of both levels' final netlists flush: 7,392 bits over the
  tile's 4 chains and 169,264 bits over the cluster's 9 chains, no mismatch,
  after the chain check against the stitching reports (run cluster-025).
- IR drop on the documented bump array alone, signed off: 1.62 % VDD and
  1.36 % VSS (sign-off of run cluster-024, 182 and 185 feed points).
- Hand-off SDCs of the `shift` mode take sign-off's reference register:
  the sessions read the kit's sequential Liberty with the clock gates'
  CLK-to-GCLK condition dropped, as sign-off does (commits d5965e3,
  18c9d9f).
- Flow: register clock pins above 55 ps of slew get a clock buffer, early
  port registers get delay buffers at SS and FF, slow loads on tile nets
  get a split buffer outside the array (sizing stage); a clock ECO stage
  takes balance buffers out in front of late port registers and buffers
  hold misses (`make cluster-eco-clock`). On run cluster-025 sign-off's
  electrical check and its clock-pin slew items pass, where run
  cluster-024 failed them.

Open:
- Cluster sign-off, a miss: run cluster-025 reads SIGNOFF FAIL on slack
  (setup -7.3 ps at SS on 2 endpoints in the sequencer's fetch, hold
  -1.1 ps at FF on 4 endpoints from `s_axis_tdata` into the skid), on
  clocks (port skew 66.4 ps at SS, 258 of 723 port registers beyond
  50.86 ps; TT and FF pass) and on drc (one M6.W.2 marker, an M6 shape
  0.548 x 1.056 um at x 144.3 to 144.9 um, y 25.4 to 26.5 um, the foot of
  column 1's clock spine; not yet looked into). The clock stage's register-tree balance
  delays port registers up to its latest registers; the mend is in the
  clock stage and needs a new layout (`signoff/pending` row
  `cluster_signoff`). The hand-off set is built from that database
  (row `cluster_handoff`).
- lvs `wells` at the cluster, a 'tool:' row (`cgra_cluster:lvs:wells`): the
  cluster's lvs counts the tiles' 2,240 n-wells but not the tiles' taps;
  `make cluster-wells-check` stands in (passed on runs cluster-019 to
  cluster-025).
- Clock trunk in sign-off's view ('tool:' row `cluster_clock_trunk`).
- Register-tree skew routed: 124.7 ps at SS, 94.9 ps at FF (cluster-025,
  final stage).
- Tile input slews: the tile's view has no slew limit on its input pins, so
  sign-off does not judge them; `make cluster-tile-pin-slew` reads 483 of
  6,336 tile input pins above 304 ps at SS, the worst 576.4 ps, all on the
  broadcast launch inverters (`INVx8`) whose nets climb one column to four
  tiles, 225.7 um on average (run cluster-025; `signoff/pending` row
  `cluster_tile_input_slew`). Flat timing times the tile's paths at that
  slew.
- `set_global_routing_region_adjustment` in this OpenROAD build raises the
  resources it should lower (GRT-0053), so the strips cannot be held back
  apart from the channels; the layer figures act on both.
- Known weaknesses, not mended: the sizing stage's log names the register
  clock pins still over its bar by OpenSTA's object handles, not their
  names; the clock ECO's count line ("59 buffers taken out" on run
  cluster-025) counts the hold buffers it put in (49) with the balance
  buffers it took out (10); the hand-off Liberty models carry no derate;
  there is no capture-mode SDC.

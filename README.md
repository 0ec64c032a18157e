# Spicebush-CGRA cluster

`cgra_cluster` is a hardened macro for channel estimation and MIMO
equalisation in the uplink receiver of a 5G base-station modem: sixteen
complex multiply-accumulate tiles (`cgra_tile`) in a 4x4 array, a sequencer,
a pivot reciprocal unit, two 256x64 pilot SRAMs (`fakeram_256x64`), stream
distribution and collection, and an APB3 register block. It targets ASAP7 at
983.04 MHz (SS, 0.63 V, 100 C; hold also at FF). The tile is hardened once
and placed sixteen times.

![Placed cluster, run cluster-005: sixteen tiles, the pilot SRAMs in the east strip, the top's logic in the south and east strips](runs/cluster-005-place.png)

![Routed tile, first pass, run tile-013: 75.6 x 75.6 um core, routing capped at two iterations (M5 stripes at 2.7 um)](runs/tile-013-route.png)

The design is **not signed off**. The RTL (frozen at commit 25e4211), the
reference model, the benches, the constraints and the flows exist at full
size. The tile has been taken to GDS once, with its routing capped at two
router iterations (run tile-013), and its first whole `signoff` run fails
on routing, DRC, LVS and a 5.7 ps hold miss at FF; 22 of its checks pass.
With the kit's own stripe pitch its uncapped routing came down to 23
markers after seven iterations (run tile-016) but has not converged. The
cluster has been rebuilt on the frozen RTL through placement (-5.3 ps at
SS), scan chains, its clock stage and a first detailed-routing iteration
(run cluster-010); its final files and its whole `signoff` run are still
to come.

## Targets and measured results

Figures come from the runs named beside them (records in `runs/`, table in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`). Timing before
routing uses estimated parasitics: it is an estimate of the final figure.

| target | limit | measured | run |
|---|---|---|---|
| compute clock, tile | 1.0172 ns at SS | setup WNS +26.0 ps at SS, routed (sign-off); +73.0 ps placed, +22.0 ps after the clock tree | tile-013 |
| hold, tile | >= 0 at FF | -5.7 ps at FF (18 scan-in endpoints, no ECO in that pass; sign-off) | tile-013 |
| tile routing | no marker | 9,406 / 1,983 / 1,581 / 237 / 90 / 42 / 23 markers after iterations 0 to 6 (M5 stripes at 5.4 um), not converged; tile-013's capped first pass kept 2,855 | tile-016 |
| compute clock, cluster | 1.0172 ns at SS | placed: WNS -5.3 ps, TNS -15.3 ps (cluster-009, RTL 25e4211); after the clock stage -121.6 ps, TNS -696.1 ps, hold -1.0 ps at FF (cluster-010); -81.7 ps with the register-tree balance (cluster-009-skew-3); global route -106.8 ps, hold -55.3 ps (estimate, cluster-010) | cluster-009, cluster-010 |
| throughput | <= 2.0 cycles per RE | 1.930 over 8 RBs, each with a new channel (RTL bench, plain workload; model 1.930) | bench `case=workload` at 25e4211 |
| 4x4 back-substitution cycles | equal to the model | 110 on the RTL, 110 in the model | bench `case=backsub` at 25e4211 |
| tile cells | about 26,000 (ceiling 52,000) | 23,348 routed, 22,165 at synthesis; `RF_DEPTH` = 32 | tile-013 |
| top cells | planned 28,000 (ceiling) | 26,110 (Yosys, tiles and SRAMs as black boxes, estimate) | top RTL synthesis |
| tile utilisation | 60 % | 61.25 % routed (taps and fill not counted) | tile-013, `scripts/check_utilisation.py` |
| SLVT share | <= 32 % per level | tile 0 % routed; cluster 0 % placed | tile-013, cluster-005, `scripts/check_slvt.py` |
| die aspect | <= 1.3 | 1.049 (385.344 x 367.200 um) | cluster-009 |
| tile die, core | | 77.76 x 77.76 um, core 75.6 x 75.6 um | tile-013 |
| channels between tiles | <= 10 um | 8.208 and 8.640 um, no cell inside | cluster-003, `scripts/check_channels.py` |
| north-east keep-out 40 x 40 um | empty on every layer | empty in the placed database | cluster-003, `scripts/check_keepout.sh` |
| static IR drop | tile 1.0 %, top 2.0 % | tile 0.087 % at 2.7 um stripes (0.55 mV, sign-off, fed over the M5 pins, tile-013); at 5.4 um the flow's placement analysis reads 1.02 % VDD, 0.94 % VSS at an activity of 0.2 (24.2 mW, three times the workload's power; estimate, tile-014); cluster not analysed | tile-013, tile-014 |
| power at SS | | tile 8.12 mW on the bench workload (leakage 0.17 mW, clock 1.48 mW; sign-off) | tile-013 |
| tile clock tree | | insertion 241.4 ps, skew 54.2 ps at SS; 142.7 ps and 40.6 ps at FF | tile-013 |
| coverage | >= 90 % lines and branches | tile 100 % and 100 % (tile-013 sign-off); cluster 99.7 % and 99.6 % | sign-off at 25e4211 |
| mutants | 26 of 30, 14 of 20 | tile 29/30, 19/20 (tile-013 sign-off); cluster 30/30, 19/20 | sign-off at 25e4211 |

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
line `ci: N passed, N failed`. It took 37 minutes with `THREADS=4` on a
15-core machine shared with a tile route (16 passed, 0 failed, at commit
e16082d); later commits change documents, records, pictures and the tile's
routing stage, which CI does not call.

Flow targets, one database per stage under `build/` (a stage runs again only
when the contents of its inputs change):

| target | result |
|---|---|
| `make tile-synth`, `tile-floorplan`, `tile-place`, `tile-cts` | the tile's stages to its clock tree |
| `make tile-route`, `tile-route-clean` | global and detailed routing capped at nine iterations (`TILE_ROUTE_ITERATIONS=n` sets another cap), then rip-up and reroute of the nets that the last markers name; `TILE_ROUTE_KEEP_MARKERS=1` passes a route that keeps markers on, for a first pass |
| `make tile-eco`, `tile-final` | repair on extracted parasitics (`TILE_ECO_ROUNDS=0`: report only), fill, final database, SPEF, GDS |
| `make tile-views`, `tile-views-early`, `tile-views-cts` | the tile's LEF and Liberty at SS, FF and TT (one corner a session), from the routed, the placed or the clock-treed tile |
| `make tile-scan-test`, `tile-scan-selftest` | the tile's chain flush test, and the same on a broken chain (must fail) |
| `make cluster-synth`, `cluster-floorplan`, `cluster-place` | the cluster's stages to placement |
| `make cluster-scan`, `cluster-cts` | the cluster's chains and its clock trunk and trees |
| `make cluster-route`, `cluster-final` | the cluster's routing, ECO, fill, final files and GDS merged with the tile's (not yet run to the end); `CLUSTER_ROUTE_ITERATIONS=n` and `CLUSTER_ROUTE_REPAIR=0` make a first pass that keeps its markers, `CLUSTER_ROUTE_VIEWS` and `CLUSTER_ROUTE_THREADS` set the tile views and threads from routing on |
| `make signoff` | both levels to GDS, `signoff run --record` at the tile, then at the cluster, then flat timing and the clock report |
| `make flat-timing`, `clock-levels` | flat timing across both levels, and the clock report across levels |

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
README states them as of commit e16082d. The project's own open items and
the sign-off items that fail are listed with their reasons in
`signoff/pending`.

RTL freeze: commit 25e4211 (tile and cluster RTL). Later RTL changes need a
reason from a report, a review or a failing test.

Closed:
- Specification, interface and review table; reference model with unit
  tests; full RTL of both levels; self-checking benches of both levels
  passing on the RTL; coverage and mutant bars at both levels.
- Throughput target on the RTL: 1.930 cycles per RE.
- Cluster setup at placement: -5.3 ps at SS on the frozen RTL (run
  cluster-009; -39.9 ps in run cluster-005), within the -51 ps aim.
- The cluster's clock-domain crossings listed for sign-off (the APB
  bridge's three synchronisers and its held request and response):
  `crossings` passes on the scan-inserted cluster, 5 of 5 items.
- Tile flow to GDS with scan chains stitched and flushed, the clock tree,
  routing, extraction and views at SS, FF and TT; tile utilisation and SLVT
  share; the tile's first whole `signoff` run (22 checks pass).
- Cluster floorplan (outline, channels, keep-out, strips, pins, M1-M9 grid
  with M9 feed points), the cluster's nine scan chains with lockup latches
  and a flush test (each column's chain now leaves the array from row 0,
  next to its lockup latch; 168,962 bits flushed without a mismatch on the
  tile's clock-treed netlist, cluster-010), and its clock trunk (1-D H-tree and M7 spines
  on a wide rule to the sixteen tile clock pins, tile-pin skew 10.3 ps at
  SS, estimate, run cluster-010).
- A register-tree balance step in the cluster's clock stage (commit
  a2d4a6c): top registers 97.0 ps at SS and 79.1 ps at FF, port registers
  within 27.6 and 30.8 ps of the mean (run cluster-009-skew-3, placement
  parasitics; 232.7 and 148.2 ps without it).
- Flat timing across both levels and the clock report across levels, as
  scripts with a self-test; run on placed data (flat-001, estimate).

Open:
- Tile routing has not converged. With the kit's 5.4 um stripe pitch and
  more of M2/M3 held back at global route, the route came down to 23
  markers after seven iterations (run tile-016, 10 threads; 9,406 after the
  first), against 998 after four in the earlier flow; its late iterations
  run on one thread for 13 to 40 minutes each. The tile's last whole
  sign-off (run tile-013, capped first pass) fails on routing, DRC, LVS and
  hold at FF (-5.7 ps, no ECO in that pass).
- Cluster routing: the first detailed-routing iteration of run cluster-010
  left 56,705 markers, two thirds in the east strip, and was lost to the
  stage's own count check (since fixed); the strips need M2/M3 held back
  locally. Final database, GDS, IR drop from the feed points, power on the
  workload and the whole `signoff` run of the cluster follow it. The
  cluster reads the clock-treed tile's views (estimate), and its routed
  pass predates the register-tree balance step.
- Flat timing on final netlists and SPEF of both levels.
- `make signoff` (both levels from a clean checkout): its expected run time
  is not measured. Measured parts: the tile to its clock tree in 10 min and
  its routing over 3 h 30 min without converging (10 threads, tile-016); the
  cluster to its clock stage in about 45 min (4 threads) and one
  detailed-routing iteration in 1 h 39 min (6 threads, cluster-010).

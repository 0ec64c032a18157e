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

The cluster is **not signed off**; the tile is. The RTL (frozen at commit
25e4211), the reference model, the benches, the constraints and the flows
exist at full size. The tile's whole `signoff` run passes: SIGNOFF PASS,
26 checks (run tile-019: routing converged in nine detailed-routing
iterations, hold repaired by swapping 194 launch registers from LVT to RVT
with no new cell and no routing, GDS written from a DEF with one statement
per wire segment). The cluster, rebuilt with a 90 um east strip, routes
without a marker: eight detailed-routing iterations (run cluster-015),
six with the clock trunk routed first (run cluster-017). Run cluster-015's
final data went through a first whole `signoff` run (record 030); run
cluster-017, rebuilt on a new machine with the clock-treed tile's views
(the routed tile takes five hours and was not rebuilt there), carries that
run's fixes: its final data pass gate-level simulation, equivalence,
structure and the supply grid in a partial `signoff` run, and still miss
slack (setup -51.4 ps at SS, hold -48.6 ps at FF), clock slew and port skew,
and electrical slew (record 031).

## Targets and measured results

Figures come from the runs named beside them (records in `runs/`, table in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`). Timing before
routing uses estimated parasitics: it is an estimate of the final figure.

| target | limit | measured | run |
|---|---|---|---|
| compute clock, tile | 1.0172 ns at SS | setup WNS +21.3 ps at SS, +101.6 ps at TT, +139.2 ps at FF in both modes (sign-off PASS) | tile-019 |
| hold, tile | >= 0 at SS, TT, FF | +10.3 / +5.6 / +1.3 ps at SS / TT / FF (sign-off); -2.2 ps at FF before 194 launch registers went from LVT to RVT | tile-019 |
| tile routing | no marker | no router or DRC marker in sign-off; no marker after nine iterations (9,406 / 1,983 / 1,581 / 237 / 90 / 42 / 23 / 23 / 0 after iterations 0 to 8, 5 h 06 min on 10 threads, tile-017); the ECO changes no wire | tile-017, tile-019 |
| compute clock, cluster | 1.0172 ns at SS | clock-treed tile's views (cluster-017): placed -391.6 ps, clock stage -276.0 ps (both the estimate's long wire to r3c1's `cfg_we`), hold +4.7 ps at FF; global route -457.8 ps, hold -37.1 ps, after repair there -206.0 ps (`cfg_we`; next -13.8 ps), hold +14.4 ps; routed and extracted -51.4 ps, TNS -729.5 ps at SS, hold -48.6 ps at FF (sign-off, no repair after routing). 90 um east strip with the signed-off tile's views (cluster-015): routed and extracted -116.6 ps at SS, hold -54.0 ps at FF, before any repair. Earlier estimates: records 029 and 027 | cluster-017, cluster-015 |
| cluster routing | no marker | the trunk alone first: 0 markers after five iterations, spines straight on M7; then no marker after six detailed-routing iterations (18,764 / 1,861 / 926 / 19 / 3 / 0, 43 min on 14 threads) after repair at global route (cluster-017). Without the trunk first: eight iterations (17,841 to 0), column 3's spine detoured on M2 to M4 (cluster-015) | cluster-017, cluster-015 |
| cluster register tree | | top registers 83.5 ps spread at SS, 82.7 ps at FF on placement parasitics; routed and extracted 137.6 ps at SS and 130.0 ps at FF; worst register clock slew 72.8 ps at TT (sign-off, 63 pins over 60 ps; 104.2 ps and 407 pins in cluster-015) (cluster-017) | cluster-017 |
| tile clock pins (trunk) | 15 ps skew at SS (plan) | 16.6 ps at SS and FF at the trunk's drawn width (`make cluster-trunk-check`); 100.9 ps at SS as the kit's extraction reads it (minimum-width resistance for the 0.544 um wires). cluster-015: 58.0 ps drawn (r3c3's detour), 121.0 ps extracted | cluster-017, cluster-015 |
| throughput | <= 2.0 cycles per RE | 1.930 over 8 RBs, each with a new channel (RTL bench, plain workload; model 1.930) | bench `case=workload` at 25e4211 |
| 4x4 back-substitution cycles | equal to the model | 110 on the RTL, 110 in the model | bench `case=backsub` at 25e4211 |
| tile cells | about 26,000 (ceiling 52,000) | 23,413 placed, 22,165 at synthesis; `RF_DEPTH` = 32 | tile-017 |
| top cells | planned 28,000 (ceiling) | 26,110 (Yosys, tiles and SRAMs as black boxes, estimate) | top RTL synthesis |
| tile utilisation | 60 % | 61.84 % routed (sign-off figure) | tile-019 |
| SLVT share | <= 32 % per level | tile 0 % routed (5,665 LVT, 17,748 RVT cells); cluster 0 % routed (6,113 LVT, 39,843 RVT of 45,956 cells) | tile-019, cluster-017, `scripts/check_slvt.py` |
| die aspect | <= 1.3 | 1.172 (430.272 x 367.200 um, 90 um east strip) | cluster-015 |
| tile die, core | | 77.76 x 77.76 um, core 75.6 x 75.6 um (sign-off) | tile-019 |
| channels between tiles | <= 10 um | 8.208 and 8.640 um, no cell inside | cluster-003, `scripts/check_channels.py` |
| north-east keep-out 40 x 40 um | empty on every layer | empty in the placed database | cluster-003, `scripts/check_keepout.sh` |
| static IR drop | tile 1.0 %, top 2.0 % | tile 0.221 % (1.39 mV, sign-off, fed over the M5 pins, 5.4 um stripes); cluster not analysed | tile-019 |
| power at SS | | tile 8.12 mW on the bench workload (leakage 0.17 mW, clock 1.49 mW; sign-off) | tile-019 |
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
line `ci: N passed, N failed`. It took 20 minutes with `THREADS=12` on a
15-core machine (16 passed, 0 failed, at commit ff6535e, from a clean
clone with an empty HOME); later commits change documents only.

Flow targets, one database per stage under `build/` (a stage runs again only
when the contents of its inputs change):

| target | result |
|---|---|
| `make tile-synth`, `tile-floorplan`, `tile-place`, `tile-cts` | the tile's stages to its clock tree |
| `make tile-route`, `tile-route-clean` | global and detailed routing capped at nine iterations (`TILE_ROUTE_ITERATIONS=n` sets another cap), then rip-up and reroute of the nets that the last markers name; `TILE_ROUTE_KEEP_MARKERS=1` passes a route that keeps markers on, for a first pass |
| `make tile-eco`, `tile-final` | repair on extracted parasitics (`TILE_ECO_ROUNDS=0`: report only): hold first by LVT-to-RVT swaps of launch registers, which need no routing; fill, final database, SPEF, GDS |
| `make tile-views`, `tile-views-early`, `tile-views-cts` | the tile's LEF and Liberty at SS, FF and TT (one corner a session), from the routed, the placed or the clock-treed tile |
| `make tile-scan-test`, `tile-scan-selftest` | the tile's chain flush test, and the same on a broken chain (must fail) |
| `make cluster-synth`, `cluster-floorplan`, `cluster-place` | the cluster's stages to placement |
| `make cluster-scan`, `cluster-cts` | the cluster's chains and its clock trunk and trees |
| `make cluster-route`, `cluster-eco`, `cluster-final` | the cluster's routing: the clock trunk alone, global route with repair at SS and FF, detailed route (16 iterations at most, then rip-up and reroute), repair on extracted parasitics and fill, final files and GDS merged with the tile's; `CLUSTER_ROUTE_ITERATIONS=n` and `CLUSTER_ECO_ROUNDS=0` make a first pass that keeps its markers, `CLUSTER_ROUTE_VIEWS` and `CLUSTER_ROUTE_THREADS` set the tile views and threads from routing on |
| `make signoff` | both levels to GDS, `signoff run --record` at the tile, then at the cluster, then flat timing and the clock report |
| `make cluster-trunk-check` | the cluster's clock figures and worst slacks with the trunk nets extracted at their drawn width (the kit's rules know only the minimum width) |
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
README states them as of 22 December 2026: run cluster-017 (clock stage
of commit 5e0e201, routing of commit 7bf23e3, ECO without repair and final
stage of that flow, partial sign-off with the configuration of commit
43d8415; record 031), runs tile-019 (routing of run
tile-017 by the routing stage of commit ac0c614; ECO of commit 44eca24,
final stage and GDS of commit 7b1d5f4; sign-off PASS) and cluster-011
(placement of commit 8d11aa7, routing of commit 2909d3e), cluster-012 and
cluster-013 (placement, clock stage and a three-iteration routing pass of
commit 08dd82d), cluster-014 (the same to the clock stage with the
signed-off tile's views, commit ee89146), cluster-015 and cluster-016 (the
90 um east strip, RTL of commit a01ce1b, to the clock stage; cluster-015
routed at commit cdcc97b and its ECO of commit 19f8582 stopped), flat-002
(flat timing of commit 4527135, estimate); cluster-015's final stage
and first whole sign-off run (record 030). The project's own open items and
the sign-off items that fail are listed with their reasons in
`signoff/pending`.

RTL freeze: commit 25e4211 (tile and cluster RTL). Later RTL changes need a
reason from a report, a review or a failing test. Changes since the freeze:
commit a01ce1b (`cgra_scol`: `m_axis_tready` reaches only the output and
skid registers; reason: run cluster-014's clock-stage report, -139.1 ps from
the port into the output register's clock gate and -121.7 ps into the read
pointer; cluster bench passes at 1.93 cycles per RE, coverage 99.7 % lines
and 99.6 % branches, mutants 100 % and control mutants 95 %).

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

Open:
- Cluster sign-off. Run cluster-017 (record 031; clock-treed tile's views,
  final data without repair after routing, GDS without the tile's layout):
  PASS gatesim, equiv, structure, placement, macros, grid, parasitics;
  FAIL slack (setup -51.4 ps at SS, hold -48.6 ps at FF on row 3's tile
  inputs), clocks (clock-pin slew 72.8 ps at TT on 63 program-store pins;
  port skew 62.4 ps at `u_scol/m_axis_tvalid`), electrical (327 pins over
  320 ps at SS); power and ir need the tile's GDS; lvs, drc, rtl and the
  project checks not run. The routed tile (run tile-019) is to be rebuilt
  first (about five hours of detailed routing on 10 threads).
- Clock trunk in sign-off's view: the kit's extraction rules hold one
  width per metal, so the spines' 0.544 um wires (DR-9's fix) read
  minimum-width resistance and the tile clk pins spread 100.9 ps at SS,
  against 16.6 ps at the drawn width (`make cluster-trunk-check`). Listed
  as a 'tool:' row in `signoff/pending`; the trunk check stands in. The
  trunk's root and level nets route on minimum-width M2 (87 to 172 um):
  held to M6 and M7 the global router stopped (GRT-0228, GRT-0229).
- Register-tree skew on routed data: 137.6 ps at SS, 130.0 ps at FF
  (cluster-017), against 83.5 and 82.7 ps on the clock stage's estimate,
  which takes clock wires on M5 while the leaves route on M2 and M3; the
  tiles' registers came 74.4 ps after the top's at SS, where the global
  route's estimate had them 57.5 ps before, so the routing stage's second
  balance (delays in front of the register tree only while the tiles come
  late) added nothing. Reading the trunk's own extraction over the global
  route's estimate gave the tile pins' spread (99.3 ps) but took the
  estimate off every other net (probe, record 031), so it is not used.
- Repair after routing: run cluster-017's ECO round (1,948 hold buffers,
  114 slew buffers, 86 resized cells, 3,502 nets routed again) diverged in
  the detailed router (12,082 / 5,869 / 12,485 markers after iterations 0
  to 2) and was stopped; its final data carry no repair after routing.
- Well taps: run cluster-015's lvs found 2,240 n-wells without a tap, 140
  in each tile (e.g. at tile x 37.58 um), though the tile's own lvs passes;
  not analysed.
- Tile hold at FF is +1.3 ps in sign-off (run tile-019), on input-port
  paths that no register swap reaches; flat timing can read hold inside a
  block 4 to 6 ps worse, so the flat run on final data decides whether the
  tile needs more margin there. Incremental routing after hold buffers did
  not come clean (run tile-018: 23 shorts beside the new buffers' pins,
  reproduced exactly by rip-up and reroute).
- Cluster ECO: after run cluster-015's clean route, the repair (1,987
  hold buffers, 210 resized cells) and the incremental route of its 3,861
  nets left 438 markers after 16 iterations, M2 shorts and end-of-line
  keep-out between the sequencer and the SRAMs' pins (x 360 to 420 um, y 40
  to 140 um); its first rip-up round read 3,646 after one iteration and the
  stage was stopped. The tile met the same limit with hold buffers (run
  tile-018) and took its hold from register Vt swaps instead; the cluster's
  hold misses at FF (-54.0 ps, tile r3c3's broadcast inputs) and the SRAM
  inputs' hold need room or another remedy there. Final database, GDS, IR
  drop from the feed points, power on the workload and the whole `signoff`
  run of the cluster follow the ECO.
- Cluster timing on routed data (run cluster-015, extracted, before
  repair): -116.6 ps at SS, the sequencer through `u_prcp` into
  `u_apb_regs` and `u_sdist` into the column launch registers, each with
  the launch clock about 80 ps after the capture clock (the top registers
  spread 88.3 ps at SS at the clock stage). `cfg_we` to r3c1, the worst
  path of every estimate, meets with +176.1 ps on routed data (run
  cluster-013's route): the estimates give its 265 um rise the default
  signal RC.
- Flat timing: run flat-002 (signed-off tile, clock-treed top, estimate)
  reads hold misses at the top and across the levels at SS and FF (worst
  -169.8 ps at FF) and, inside the copies, hold at SS from +19.1 ps in row
  0 to -8.1 ps in row 3; its estimate gives the top's clock wires the
  default RC and no trunk delays, unlike the clock stage, so those figures
  wait for a like-for-like run.
- `set_global_routing_region_adjustment` in this OpenROAD build raises the
  resources it should lower (GRT-0053), so the strips cannot be held back
  apart from the channels; the layer figures act on both.
- Flat timing on final netlists and SPEF of both levels.
- `make signoff` (both levels from a clean checkout): its expected run time
  is not measured. Measured parts: the tile to its clock tree and its
  clock-treed views in 3 min 54 s (10 threads, cluster-017's machine), its
  detailed route in 5 h 06 min (10 threads, tile-017), its ECO 93 s, final
  stage 282 s, views 114 s and sign-off 12 min (tile-019); the cluster to
  its scan chains in 5 min 35 s and its clock stage in 11 min 30 s (7
  threads), the trunk's route 220 s, global route with repair 264 s and
  detailed route 43 min (14 threads), ECO without repair 132 s, final stage
  309 s (cluster-017); a partial cluster sign-off 814 s (6 jobs, without
  lvs, drc and rtl); flat timing 1 h (2 sessions, flat-002).
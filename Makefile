# Spicebush-CGRA build

PYTHON ?= python3
THREADS := 8
STAGE = $(PYTHON) flow/common/stage.py
OPENROAD = openroad -no_init -threads $(THREADS) -exit

# Tile
TILE_BUILD ?= build/cgra_tile
TILE_RTL ?= $(sort $(wildcard rtl/tile/*.sv)) rtl/common/cgra_clock_gate.sv
TILE_SDC = constraints/cgra_tile.func.sdc constraints/cgra_tile.shift.sdc constraints/cgra_tile.ports.sdc
TILE_SYNTH_ARGS ?=
# Die-grid steps added to the core beyond the utilisation target, for a tile that will not route there
TILE_CORE_STEPS ?= 0
TILE_ENV = TILE_BUILD=$(TILE_BUILD) THREADS=$(THREADS) TILE_CORE_STEPS=$(TILE_CORE_STEPS) QT_QPA_PLATFORM=offscreen
# The routing stage alone may take more threads: nothing else of the tile runs beside it, and the
# cluster waits for its views. Its command line, and so its stamp, names the count.
TILE_ROUTE_THREADS ?= $(THREADS)

.PHONY: tile tile-synth tile-floorplan tile-place tile-cts tile-route tile-route-clean tile-clock-entry tile-eco tile-final tile-views tile-views-early tile-views-cts \
    tile-scan-test tile-scan-selftest

tile: tile-views

tile-synth:
	$(STAGE) tile-synth --build $(TILE_BUILD) \
	    --in $(TILE_RTL) flow/tile/config.mk flow/tile/synth.sh constraints/cgra_tile.func.sdc \
	    --out $(TILE_BUILD)/1_synth.odb $(TILE_BUILD)/1_synth.v $(TILE_BUILD)/platform.tcl \
	    -- flow/tile/synth.sh $(TILE_BUILD) $(THREADS) "VERILOG_FILES=$(TILE_RTL)" $(TILE_SYNTH_ARGS)

tile-floorplan: tile-synth
	$(STAGE) tile-floorplan --build $(TILE_BUILD) \
	    --in $(TILE_BUILD)/1_synth.odb $(TILE_BUILD)/platform.tcl $(TILE_SDC) \
	        flow/tile/floorplan.tcl flow/tile/pdn.tcl flow/tile/pins.tcl flow/common/load.tcl flow/common/scan_swap.tcl \
	    --out $(TILE_BUILD)/2_floorplan.odb \
	    -- env $(TILE_ENV) $(OPENROAD) flow/tile/floorplan.tcl

tile-place: tile-floorplan
	$(STAGE) tile-place --build $(TILE_BUILD) \
	    --in $(TILE_BUILD)/2_floorplan.odb $(TILE_BUILD)/platform.tcl $(TILE_SDC) \
	        flow/tile/place.tcl flow/common/load.tcl flow/common/reports.tcl flow/common/scan_stitch.tcl flow/common/fanout_tree.tcl \
	    --out $(TILE_BUILD)/3_place.odb \
	    -- env $(TILE_ENV) $(OPENROAD) flow/tile/place.tcl

tile-cts: tile-place
	$(STAGE) tile-cts --build $(TILE_BUILD) \
	    --in $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/platform.tcl $(TILE_SDC) \
	        flow/tile/cts.sh flow/tile/cts.tcl flow/tile/clock_report.tcl flow/common/load.tcl flow/common/reports.tcl \
	    --out $(TILE_BUILD)/4_cts.odb \
	    -- env $(TILE_ENV) flow/tile/cts.sh "$(OPENROAD)"

tile-route: tile-cts
	$(STAGE) tile-route --build $(TILE_BUILD) \
	    --in $(TILE_BUILD)/4_cts.odb $(TILE_BUILD)/platform.tcl $(TILE_SDC) \
	        flow/tile/route.tcl flow/common/load.tcl flow/common/reports.tcl flow/common/eco.tcl \
	    --out $(TILE_BUILD)/5_route_detailed.odb \
	    -- env $(TILE_ENV) THREADS=$(TILE_ROUTE_THREADS) openroad -no_init -threads $(TILE_ROUTE_THREADS) -exit flow/tile/route.tcl

# The routing stage's last markers, cleared by rip-up and reroute of their nets
tile-route-clean: tile-route
	$(STAGE) tile-route-clean --build $(TILE_BUILD) \
	    --in $(TILE_BUILD)/5_route_detailed.odb '$(TILE_BUILD)/reports/5_route_drc.rpt*' $(TILE_BUILD)/platform.tcl $(TILE_SDC) \
	        flow/tile/route_clean.tcl flow/common/load.tcl flow/common/eco.tcl flow/common/reroute.tcl \
	    --out $(TILE_BUILD)/5_route.odb \
	    -- env $(TILE_ENV) $(OPENROAD) flow/tile/route_clean.tcl

# The clk port's other loads removed behind the tree's root, so that the port drives one cell
tile-clock-entry: tile-route-clean
	$(STAGE) tile-clock-entry --build $(TILE_BUILD) \
	    --in $(TILE_BUILD)/5_route.odb $(TILE_BUILD)/platform.tcl \
	        flow/tile/clock_entry.tcl flow/common/load.tcl flow/common/eco.tcl flow/common/reroute.tcl \
	    --out $(TILE_BUILD)/5_entry.odb \
	    -- env $(TILE_ENV) $(OPENROAD) flow/tile/clock_entry.tcl

tile-eco: tile-clock-entry
	$(STAGE) tile-eco --build $(TILE_BUILD) \
	    --in $(TILE_BUILD)/5_entry.odb $(TILE_BUILD)/platform.tcl $(TILE_SDC) \
	        flow/tile/eco.tcl flow/common/load.tcl flow/common/reports.tcl flow/common/eco.tcl flow/common/parasitics.tcl flow/common/extract.tcl \
	        flow/common/reroute.tcl flow/common/vt_swap.tcl \
	    --out $(TILE_BUILD)/5_eco.odb \
	    -- env $(TILE_ENV) $(OPENROAD) flow/tile/eco.tcl

tile-final: tile-eco
	$(STAGE) tile-final --build $(TILE_BUILD) \
	    --in $(TILE_BUILD)/5_eco.odb $(TILE_BUILD)/platform.tcl $(TILE_SDC) \
	        flow/tile/final.sh flow/tile/final.tcl flow/tile/gds.sh scripts/def_split_wires.py flow/tile/clock_report.tcl \
	        flow/common/load.tcl flow/common/reports.tcl flow/common/eco.tcl flow/common/parasitics.tcl flow/common/extract.tcl \
	    --out $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v \
	        $(TILE_BUILD)/6_final.spef $(TILE_BUILD)/6_final.gds \
	    -- env $(TILE_ENV) flow/tile/final.sh "$(OPENROAD)"

# Views of the routed tile, which the cluster reads by default
tile-views: tile-final
	$(STAGE) tile-views --build $(TILE_BUILD) \
	    --in $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef $(TILE_BUILD)/platform.tcl $(TILE_SDC) \
	        flow/tile/views.sh flow/tile/views.tcl flow/common/load.tcl \
	    --out $(TILE_BUILD)/views/cgra_tile.lef $(TILE_BUILD)/views/cgra_tile_ss.lib $(TILE_BUILD)/views/cgra_tile_ff.lib \
	        $(TILE_BUILD)/views/cgra_tile_tt.lib \
	    -- env $(TILE_ENV) flow/tile/views.sh "$(OPENROAD)" 6_final $(TILE_BUILD)/views

# The rebuilt tile's views against the committed copy that the cluster reads (views/cgra_tile)
TILE_VIEWS_COMMITTED ?= views/cgra_tile
.PHONY: tile-views-check
tile-views-check: tile-views
	scripts/check_tile_views.sh $(TILE_BUILD)/views $(TILE_VIEWS_COMMITTED)

# The same views of the placed tile, for a short run of the cluster (CI)
tile-views-early: tile-place
	$(STAGE) tile-views-early --build $(TILE_BUILD) \
	    --in $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/platform.tcl $(TILE_SDC) \
	        flow/tile/views.sh flow/tile/views.tcl flow/common/load.tcl \
	    --out $(TILE_BUILD)/views_early/cgra_tile.lef $(TILE_BUILD)/views_early/cgra_tile_ss.lib \
	        $(TILE_BUILD)/views_early/cgra_tile_ff.lib $(TILE_BUILD)/views_early/cgra_tile_tt.lib \
	    -- env $(TILE_ENV) flow/tile/views.sh "$(OPENROAD)" 3_place $(TILE_BUILD)/views_early

# The same views of the clock-treed tile (placement parasitics, estimate), for the cluster's
# stages up to its clock tree while the tile routes
tile-views-cts: tile-cts
	$(STAGE) tile-views-cts --build $(TILE_BUILD) \
	    --in $(TILE_BUILD)/4_cts.odb $(TILE_BUILD)/platform.tcl $(TILE_SDC) \
	        flow/tile/views.sh flow/tile/views.tcl flow/common/load.tcl \
	    --out $(TILE_BUILD)/views_cts/cgra_tile.lef $(TILE_BUILD)/views_cts/cgra_tile_ss.lib \
	        $(TILE_BUILD)/views_cts/cgra_tile_ff.lib $(TILE_BUILD)/views_cts/cgra_tile_tt.lib \
	    -- env $(TILE_ENV) flow/tile/views.sh "$(OPENROAD)" 4_cts $(TILE_BUILD)/views_cts

# Scan chain flush test on the tile's final netlist, kit cell models from the slow Liberty
SCAN_NETLIST ?= $(TILE_BUILD)/6_final.v
SCAN_CHAINS_REPORT ?= $(TILE_BUILD)/reports/scan_chains.txt
SCAN_LIBERTY = $(shell sed -n 's/^set platform(SLOW_LIB_FILES) {\(.*\)}$$/\1/p' $(TILE_BUILD)/platform.tcl)

tile-scan-test:
	tests/scan/run_flush.sh $(SCAN_NETLIST) $(SCAN_CHAINS_REPORT) $(TILE_BUILD)/scan_flush $(THREADS) $(SCAN_LIBERTY)

# The flush test must fail on a chain broken on purpose
tile-scan-selftest:
	tests/scan/flush_selftest.sh $(SCAN_NETLIST) $(SCAN_CHAINS_REPORT) $(TILE_BUILD)/scan_flush_broken $(THREADS) $(SCAN_LIBERTY)

# Cluster
include flow/cluster/cluster.mk

# Flat timing across the hierarchy and the clock report across levels
include flow/signoff/flat.mk

# Whole sign-off of both levels (make signoff)
include flow/signoff/signoff.mk
include flow/handoff/handoff.mk

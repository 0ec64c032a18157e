# Cluster flow: ORFS synthesis, then the project's floorplan and placement stages

CLUSTER_BUILD ?= build/cgra_cluster
CLUSTER_THREADS ?= 4
# Routing runs on more threads than the other stages; each stage's command line, and so its stamp, names its count
CLUSTER_ROUTE_THREADS ?= $(CLUSTER_THREADS)
# The tile's views: the committed copy of the routed tile's (views/cgra_tile), so that the cluster's
# stages need not wait for the tile's route; make tile-views-check holds the rebuilt tile's to it
CLUSTER_TILE_VIEWS ?= views/cgra_tile
CLUSTER_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
CLUSTER_SDC := constraints/cgra_cluster.func.sdc
CLUSTER_FLOW := flow/cluster

# Each stage runs again only when the contents of its inputs change (flow/common/stage.py).
CLUSTER_STAGE := python3 flow/common/stage.py
CLUSTER_OPENROAD := openroad -no_init -no_splash -threads $(CLUSTER_THREADS) -exit
CLUSTER_ENV := env CLUSTER_BUILD=$(CLUSTER_BUILD) CLUSTER_SDC=$(CLUSTER_SDC) OMP_NUM_THREADS=$(CLUSTER_THREADS)
CLUSTER_SETUP := $(CLUSTER_BUILD)/platform.tcl $(CLUSTER_SDC) $(CLUSTER_FLOW)/setup.tcl $(CLUSTER_FLOW)/geometry.tcl

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-feed-points cluster-scan

cluster-synth:
	$(CLUSTER_STAGE) cluster-synth --build $(CLUSTER_BUILD) \
	    --in $(CLUSTER_RTL) $(CLUSTER_FLOW)/config.mk $(CLUSTER_FLOW)/synth.sh $(CLUSTER_SDC) \
	        $(addprefix $(CLUSTER_TILE_VIEWS)/,cgra_tile.lef cgra_tile_ss.lib cgra_tile_ff.lib) \
	    --out $(CLUSTER_BUILD)/synth/cgra_cluster.v $(CLUSTER_BUILD)/platform.tcl \
	    -- $(CLUSTER_FLOW)/synth.sh $(CLUSTER_BUILD) $(CLUSTER_THREADS) $(CLUSTER_TILE_VIEWS) "VERILOG_FILES=$(CLUSTER_RTL)"

cluster-floorplan: cluster-synth
	$(CLUSTER_STAGE) cluster-floorplan --build $(CLUSTER_BUILD) \
	    --in $(CLUSTER_BUILD)/synth/cgra_cluster.v $(CLUSTER_SETUP) \
	        $(addprefix $(CLUSTER_FLOW)/,floorplan.tcl rows.tcl keepout.tcl pdn.tcl feed_points.tcl) \
	    --out $(CLUSTER_BUILD)/floorplan/cgra_cluster.odb $(CLUSTER_BUILD)/floorplan/feed_points.toml \
	    -- $(CLUSTER_ENV) CLUSTER_NETLIST=$(CLUSTER_BUILD)/synth/cgra_cluster.v $(CLUSTER_OPENROAD) $(CLUSTER_FLOW)/floorplan.tcl

# Placement, then its reports and picture; the picture needs the GUI's renderer, offscreen.
# CLUSTER_PLACE_DENSITY is the global placer's target density in the strips.
CLUSTER_PLACE_DENSITY ?= 0.45
cluster-place: cluster-floorplan
	$(CLUSTER_STAGE) cluster-place --build $(CLUSTER_BUILD) \
	    --in $(CLUSTER_BUILD)/floorplan/cgra_cluster.odb $(CLUSTER_SETUP) $(CLUSTER_FLOW)/place.tcl $(CLUSTER_FLOW)/route_resources.tcl $(CLUSTER_FLOW)/tile_nets.tcl flow/common/scan_swap.tcl \
	    --out $(CLUSTER_BUILD)/place/cgra_cluster.odb \
	    -- $(CLUSTER_ENV) CLUSTER_PLACE_DENSITY=$(CLUSTER_PLACE_DENSITY) $(CLUSTER_OPENROAD) $(CLUSTER_FLOW)/place.tcl
	$(CLUSTER_STAGE) cluster-place-reports --build $(CLUSTER_BUILD) \
	    --in $(CLUSTER_BUILD)/place/cgra_cluster.odb $(CLUSTER_SETUP) \
	        $(addprefix $(CLUSTER_FLOW)/,place_report.tcl keepout.tcl image.tcl) \
	    --out $(CLUSTER_BUILD)/place/reports/summary.rpt $(CLUSTER_BUILD)/place/reports/cgra_cluster_place.png \
	    -- $(CLUSTER_ENV) QT_QPA_PLATFORM=offscreen sh -c \
	        "$(CLUSTER_OPENROAD) $(CLUSTER_FLOW)/place_report.tcl && $(CLUSTER_OPENROAD) -gui $(CLUSTER_FLOW)/image.tcl"

# The committed copy of the feed points, for the sign-off configuration's [power] sources
cluster-feed-points: cluster-floorplan
	cp $(CLUSTER_BUILD)/floorplan/feed_points.toml $(CLUSTER_FLOW)/feed_points.toml

# Scan chains through the tiles and the top's flops, stitched on the placed database
cluster-scan: cluster-place
	$(CLUSTER_STAGE) cluster-scan --build $(CLUSTER_BUILD) \
	    --in $(CLUSTER_BUILD)/place/cgra_cluster.odb $(CLUSTER_SETUP) $(CLUSTER_FLOW)/scan.tcl $(CLUSTER_FLOW)/scan_chains.tcl \
	        flow/common/scan_stitch.tcl \
	    --out $(CLUSTER_BUILD)/scan/cgra_cluster.odb $(CLUSTER_BUILD)/scan/cgra_cluster.v $(CLUSTER_BUILD)/scan/reports/scan_chains.txt \
	    -- $(CLUSTER_ENV) $(CLUSTER_OPENROAD) $(CLUSTER_FLOW)/scan.tcl

# Scan flush test of the scan-inserted cluster with the tiles' gate-level netlists; kit cell models from
# the slow Liberty, the pilot SRAM from the kit's model
CLUSTER_SCAN_TILE_NETLIST ?= build/cgra_tile/6_final.v
CLUSTER_SCAN_TILE_CHAINS ?= build/cgra_tile/reports/scan_chains.txt
CLUSTER_SCAN_LIBERTY = $(filter %nldm_211120.lib.gz %nldm_220122.lib.gz %nldm_220123.lib, \
    $(shell sed -n 's/^set platform(SLOW_LIB_FILES) {\(.*\)}$$/\1/p' $(CLUSTER_BUILD)/platform.tcl))
CLUSTER_SCAN_ARGUMENTS = $(CLUSTER_BUILD)/scan/reports/scan_chains.txt $(CLUSTER_SCAN_TILE_NETLIST) \
    $(CLUSTER_SCAN_TILE_CHAINS) $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v

.PHONY: cluster-scan-test cluster-scan-selftest

cluster-scan-test: cluster-scan
	tests/scan/run_cluster_flush.sh $(CLUSTER_BUILD)/scan/cgra_cluster.v $(CLUSTER_SCAN_ARGUMENTS) \
	    $(CLUSTER_BUILD)/scan_flush $(CLUSTER_THREADS) $(CLUSTER_SCAN_LIBERTY)

# The flush test must fail on a chain broken on purpose
cluster-scan-selftest: cluster-scan
	tests/scan/cluster_flush_selftest.sh $(CLUSTER_BUILD)/scan/cgra_cluster.v $(CLUSTER_SCAN_ARGUMENTS) \
	    $(CLUSTER_BUILD)/scan_flush_broken $(CLUSTER_THREADS) $(CLUSTER_SCAN_LIBERTY)

# The same flush on the final netlists of the cluster and the tile, after the clock trees, routing and
# the ECOs have put buffers on scan nets. The reports stay those of the stitching stages, so every chain
# of both final netlists is first traced and compared with its report and with the netlist in which it
# was stitched (the scan stage's, and the tile's placed database), which sees reordered flops that a
# flush of the report's lengths passes. No flow stage is a prerequisite: make signoff runs this after
# the cluster's sign-off, and a stage named here would run again under this command line's settings.
CLUSTER_SCAN_FINAL_NETLIST ?= $(CLUSTER_BUILD)/final/cgra_cluster.v
CLUSTER_SCAN_REFERENCE ?= $(CLUSTER_BUILD)/scan/cgra_cluster.v
CLUSTER_SCAN_TILE_PLACED ?= build/cgra_tile/3_place.odb
CLUSTER_SCAN_FINAL_OUT ?= $(CLUSTER_BUILD)/scan_flush_final
CLUSTER_SCAN_FINAL_ARGUMENTS = $(CLUSTER_SCAN_FINAL_NETLIST) $(CLUSTER_SCAN_REFERENCE) $(CLUSTER_SCAN_TILE_PLACED) \
    $(CLUSTER_SCAN_ARGUMENTS)

.PHONY: cluster-scan-test-final cluster-scan-selftest-final

cluster-scan-test-final:
	tests/scan/run_final_flush.sh $(CLUSTER_SCAN_FINAL_ARGUMENTS) $(CLUSTER_SCAN_FINAL_OUT) $(CLUSTER_THREADS) $(CLUSTER_SCAN_LIBERTY)

# The chain check must fail on a reordered and on a broken chain of the final netlists, and the flush on a
# broken chain of the cluster's final netlist
cluster-scan-selftest-final:
	tests/scan/chains_selftest.sh cluster $(CLUSTER_SCAN_FINAL_NETLIST) $(CLUSTER_BUILD)/scan/reports/scan_chains.txt \
	    $(CLUSTER_SCAN_REFERENCE) $(CLUSTER_SCAN_FINAL_OUT)_chains_cluster $(CLUSTER_SCAN_TILE_NETLIST)
	tests/scan/tile_reference.sh $(CLUSTER_SCAN_TILE_PLACED) $(CLUSTER_SCAN_FINAL_OUT)_chains_tile/cgra_tile_placed.v
	tests/scan/chains_selftest.sh tile $(CLUSTER_SCAN_TILE_NETLIST) $(CLUSTER_SCAN_TILE_CHAINS) \
	    $(CLUSTER_SCAN_FINAL_OUT)_chains_tile/cgra_tile_placed.v $(CLUSTER_SCAN_FINAL_OUT)_chains_tile
	tests/scan/cluster_flush_selftest.sh $(CLUSTER_SCAN_FINAL_NETLIST) $(CLUSTER_SCAN_ARGUMENTS) \
	    $(CLUSTER_SCAN_FINAL_OUT)_broken $(CLUSTER_THREADS) $(CLUSTER_SCAN_LIBERTY)

# Register trees, clock trunk and balance; then repair at SS and FF; then the clock figures one corner a session.
# CLUSTER_TIMING_VIEWS gives the tile's Liberty views from here on (default: those of synthesis).
CLUSTER_TIMING_VIEWS ?= $(CLUSTER_TILE_VIEWS)
CLUSTER_BACK_ENV := $(CLUSTER_ENV) CLUSTER_TIMING_VIEWS=$(CLUSTER_TIMING_VIEWS)
CLUSTER_BACK_SETUP := $(CLUSTER_BUILD)/platform.tcl $(CLUSTER_SDC) $(CLUSTER_FLOW)/corners.tcl $(CLUSTER_FLOW)/geometry.tcl \
    $(addprefix $(CLUSTER_TIMING_VIEWS)/,cgra_tile_ss.lib cgra_tile_ff.lib)

.PHONY: cluster-cts

cluster-cts: cluster-scan
	$(CLUSTER_STAGE) cluster-cts-tree --build $(CLUSTER_BUILD) \
	    --in $(CLUSTER_BUILD)/scan/cgra_cluster.odb $(CLUSTER_BACK_SETUP) $(CLUSTER_FLOW)/cts.tcl $(CLUSTER_FLOW)/trunk.tcl \
	        $(CLUSTER_FLOW)/leaf_balance.tcl $(CLUSTER_FLOW)/leaf_split.tcl $(CLUSTER_FLOW)/clock_trace.tcl $(CLUSTER_FLOW)/supply_check.tcl flow/common/load.tcl \
	        $(CLUSTER_FLOW)/port_registers.tcl \
	    --out $(CLUSTER_BUILD)/cts/cgra_cluster_tree.odb \
	    -- $(CLUSTER_BACK_ENV) $(CLUSTER_OPENROAD) $(CLUSTER_FLOW)/cts.tcl
	$(CLUSTER_STAGE) cluster-cts --build $(CLUSTER_BUILD) \
	    --in $(CLUSTER_BUILD)/cts/cgra_cluster_tree.odb $(CLUSTER_BACK_SETUP) $(CLUSTER_FLOW)/cts_repair.tcl \
	        $(CLUSTER_FLOW)/trunk.tcl $(CLUSTER_FLOW)/clock_trace.tcl $(CLUSTER_FLOW)/supply_check.tcl flow/common/load.tcl \
	    --out $(CLUSTER_BUILD)/cts/cgra_cluster.odb \
	    -- $(CLUSTER_BACK_ENV) $(CLUSTER_OPENROAD) $(CLUSTER_FLOW)/cts_repair.tcl
	$(CLUSTER_STAGE) cluster-cts-reports --build $(CLUSTER_BUILD) \
	    --in $(CLUSTER_BUILD)/cts/cgra_cluster.odb $(CLUSTER_BACK_SETUP) $(CLUSTER_FLOW)/clock_report.tcl $(CLUSTER_FLOW)/trunk.tcl \
	        $(CLUSTER_FLOW)/port_clock_report.tcl $(CLUSTER_FLOW)/port_registers.tcl \
	    --out $(CLUSTER_BUILD)/cts/reports/clock_slow.txt $(CLUSTER_BUILD)/cts/reports/clock_fast.txt \
	        $(CLUSTER_BUILD)/cts/reports/port_clock_slow.txt $(CLUSTER_BUILD)/cts/reports/port_clock_fast.txt \
	    -- $(CLUSTER_BACK_ENV) REPORT_STAGE=cts REPORT_PARASITICS=placement sh -c \
	        "REPORT_CORNER=slow $(CLUSTER_OPENROAD) $(CLUSTER_FLOW)/clock_report.tcl && \
	         REPORT_CORNER=fast $(CLUSTER_OPENROAD) $(CLUSTER_FLOW)/clock_report.tcl && \
	         REPORT_CORNER=slow $(CLUSTER_OPENROAD) $(CLUSTER_FLOW)/port_clock_report.tcl && \
	         REPORT_CORNER=fast $(CLUSTER_OPENROAD) $(CLUSTER_FLOW)/port_clock_report.tcl"

# The clock trunk routed alone, then global routing with repair before detailed routing, then detailed
# routing; then (cluster-eco) repair on extracted parasitics: threshold swaps, then buffers and sizes with
# every net but the trunk routed again (CLUSTER_ECO_ROUNDS rounds, default 1, each a whole detailed
# route), threshold swaps on the last extraction, and fill.
# CLUSTER_ROUTE_VIEWS gives the tile's Liberty views from routing on (default: those of the clock stage), so
# that the routed tile's views replace the clock-treed tile's without building the trees again.
# CLUSTER_ROUTE_ITERATIONS caps the detailed router for a first pass that keeps its markers;
# CLUSTER_ECO_ROUNDS=0 leaves out the repair (report only).
.PHONY: cluster-route cluster-final

CLUSTER_ROUTE_VIEWS ?= $(CLUSTER_TIMING_VIEWS)
CLUSTER_ROUTE_ITERATIONS ?=
CLUSTER_ECO_ROUNDS ?= 1
CLUSTER_ROUTE_ENV := env CLUSTER_BUILD=$(CLUSTER_BUILD) CLUSTER_SDC=$(CLUSTER_SDC) OMP_NUM_THREADS=$(CLUSTER_ROUTE_THREADS) \
    CLUSTER_TIMING_VIEWS=$(CLUSTER_ROUTE_VIEWS) CLUSTER_ROUTE_ITERATIONS=$(CLUSTER_ROUTE_ITERATIONS)
# The ECO's threads apart from the routing stages', so that it can run beside another job without
# invalidating those stages
CLUSTER_ECO_THREADS ?= $(CLUSTER_ROUTE_THREADS)
CLUSTER_ECO_ENV := env CLUSTER_BUILD=$(CLUSTER_BUILD) CLUSTER_SDC=$(CLUSTER_SDC) OMP_NUM_THREADS=$(CLUSTER_ECO_THREADS) \
    CLUSTER_TIMING_VIEWS=$(CLUSTER_ROUTE_VIEWS) CLUSTER_ECO_ROUNDS=$(CLUSTER_ECO_ROUNDS)
CLUSTER_ECO_OPENROAD := openroad -no_init -no_splash -threads $(CLUSTER_ECO_THREADS) -exit
CLUSTER_ROUTE_OPENROAD := openroad -no_init -no_splash -threads $(CLUSTER_ROUTE_THREADS) -exit
CLUSTER_ROUTE_SETUP := $(CLUSTER_BUILD)/platform.tcl $(CLUSTER_SDC) $(CLUSTER_FLOW)/corners.tcl $(CLUSTER_FLOW)/geometry.tcl \
    $(addprefix $(CLUSTER_ROUTE_VIEWS)/,cgra_tile_ss.lib cgra_tile_ff.lib)
# The stages that time the routed cluster read the clock trunk two ways: the kit's extraction and the
# trunk at its drawn width (trunk_readings.tcl)
CLUSTER_READINGS := $(CLUSTER_FLOW)/trunk_readings.tcl $(CLUSTER_FLOW)/trunk.tcl $(CLUSTER_FLOW)/hold_corners.tcl \
    scripts/scale_rules.py scripts/splice_spef.py

cluster-route: cluster-cts
	$(CLUSTER_STAGE) cluster-route-trunk --build $(CLUSTER_BUILD) \
	    --in $(CLUSTER_BUILD)/cts/cgra_cluster.odb $(CLUSTER_BUILD)/platform.tcl $(CLUSTER_FLOW)/corners.tcl $(CLUSTER_FLOW)/geometry.tcl \
	        $(addprefix $(CLUSTER_ROUTE_VIEWS)/,cgra_tile_ss.lib cgra_tile_ff.lib) \
	        $(CLUSTER_FLOW)/route_trunk.tcl $(CLUSTER_FLOW)/route_resources.tcl $(CLUSTER_FLOW)/trunk.tcl $(CLUSTER_FLOW)/trunk_patches.tcl $(CLUSTER_FLOW)/trunk_width_check.tcl \
	        $(CLUSTER_FLOW)/eco.tcl flow/common/load.tcl \
	    --out $(CLUSTER_BUILD)/route/cgra_cluster_trunk.odb \
	    -- $(CLUSTER_ROUTE_ENV) $(CLUSTER_ROUTE_OPENROAD) $(CLUSTER_FLOW)/route_trunk.tcl
	$(CLUSTER_STAGE) cluster-route-global --build $(CLUSTER_BUILD) \
	    --in $(CLUSTER_BUILD)/route/cgra_cluster_trunk.odb $(CLUSTER_ROUTE_SETUP) $(CLUSTER_FLOW)/route_global.tcl $(CLUSTER_FLOW)/legalise.tcl $(CLUSTER_FLOW)/tile_drivers.tcl $(CLUSTER_FLOW)/route_resources.tcl \
	        $(CLUSTER_FLOW)/eco.tcl $(CLUSTER_FLOW)/trunk.tcl $(CLUSTER_FLOW)/trunk_wires.tcl $(CLUSTER_FLOW)/supply_check.tcl $(CLUSTER_FLOW)/clock_trace.tcl \
	        flow/common/eco.tcl flow/common/load.tcl \
	    --out $(CLUSTER_BUILD)/route/cgra_cluster_global.odb \
	    -- $(CLUSTER_ROUTE_ENV) $(CLUSTER_ROUTE_OPENROAD) $(CLUSTER_FLOW)/route_global.tcl
	$(CLUSTER_STAGE) cluster-route --build $(CLUSTER_BUILD) \
	    --in $(CLUSTER_BUILD)/route/cgra_cluster_global.odb $(CLUSTER_ROUTE_SETUP) $(CLUSTER_FLOW)/route.tcl $(CLUSTER_FLOW)/eco.tcl \
	        $(CLUSTER_FLOW)/trunk.tcl $(CLUSTER_FLOW)/trunk_wires.tcl $(CLUSTER_FLOW)/trunk_patches.tcl flow/common/eco.tcl flow/common/reroute.tcl \
	        $(CLUSTER_FLOW)/keepout.tcl $(CLUSTER_FLOW)/keepout_routed.tcl flow/common/load.tcl \
	    --out $(CLUSTER_BUILD)/route/cgra_cluster.odb \
	    -- $(CLUSTER_ROUTE_ENV) $(CLUSTER_ROUTE_OPENROAD) $(CLUSTER_FLOW)/route.tcl

# Repair on extracted parasitics, then fill (route_eco.tcl)
.PHONY: cluster-eco
cluster-eco: cluster-route
	$(CLUSTER_STAGE) cluster-eco --build $(CLUSTER_BUILD) \
	    --in $(CLUSTER_READINGS) $(CLUSTER_BUILD)/route/cgra_cluster.odb $(CLUSTER_ROUTE_SETUP) $(CLUSTER_FLOW)/route_eco.tcl $(CLUSTER_FLOW)/legalise.tcl $(CLUSTER_FLOW)/eco.tcl \
	        $(CLUSTER_FLOW)/keepout.tcl $(CLUSTER_FLOW)/keepout_routed.tcl flow/common/extract.tcl flow/common/eco.tcl flow/common/reroute.tcl flow/common/reports.tcl \
	        flow/common/load.tcl flow/common/vt_swap.tcl $(CLUSTER_FLOW)/trunk.tcl $(CLUSTER_FLOW)/trunk_patches.tcl $(CLUSTER_FLOW)/port_registers.tcl \
	        $(CLUSTER_FLOW)/port_reference.tcl $(CLUSTER_FLOW)/hold_corners.tcl \
	    --out $(CLUSTER_BUILD)/eco/cgra_cluster.odb \
	    -- $(CLUSTER_ECO_ENV) $(CLUSTER_ECO_OPENROAD) $(CLUSTER_FLOW)/route_eco.tcl

# Hold swaps along the hold paths on the filled ECO database, extracted in a process of its own
# (eco_hold.tcl): no wire moves
.PHONY: cluster-eco-hold
cluster-eco-hold: cluster-eco
	$(CLUSTER_STAGE) cluster-eco-hold --build $(CLUSTER_BUILD) \
	    --in $(CLUSTER_READINGS) $(CLUSTER_BUILD)/eco/cgra_cluster.odb $(CLUSTER_ROUTE_SETUP) $(CLUSTER_FLOW)/eco_hold.tcl $(CLUSTER_FLOW)/hold_swaps.tcl \
	        $(CLUSTER_FLOW)/eco.tcl $(CLUSTER_FLOW)/port_reference.tcl $(CLUSTER_FLOW)/hold_corners.tcl \
	        flow/common/extract.tcl flow/common/reports.tcl flow/common/load.tcl \
	    --out $(CLUSTER_BUILD)/eco/cgra_cluster_hold.odb $(CLUSTER_BUILD)/eco/reports/hold_swaps.rpt \
	    -- $(CLUSTER_ECO_ENV) $(CLUSTER_ECO_OPENROAD) $(CLUSTER_FLOW)/eco_hold.tcl

# Repeaters on failing setup paths sized up, slow loads' wires split, clock pins over the slew bar
# buffered and early port registers' clocks delayed, their nets routed again, checked on a fresh
# extraction (eco_size.tcl); a database without any of these passes through unchanged
.PHONY: cluster-eco-size
cluster-eco-size: cluster-eco-hold
	$(CLUSTER_STAGE) cluster-eco-size --build $(CLUSTER_BUILD) \
	    --in $(CLUSTER_READINGS) $(CLUSTER_BUILD)/eco/cgra_cluster_hold.odb $(CLUSTER_ROUTE_SETUP) $(CLUSTER_FLOW)/eco_size.tcl $(CLUSTER_FLOW)/legalise.tcl \
	        $(CLUSTER_FLOW)/eco.tcl $(CLUSTER_FLOW)/keepout.tcl $(CLUSTER_FLOW)/keepout_routed.tcl $(CLUSTER_FLOW)/trunk.tcl \
	        $(CLUSTER_FLOW)/clock_pins.tcl $(CLUSTER_FLOW)/port_registers.tcl $(CLUSTER_FLOW)/port_reference.tcl \
	        $(CLUSTER_FLOW)/trunk_patches.tcl flow/common/extract.tcl flow/common/eco.tcl flow/common/reroute.tcl \
	        flow/common/reports.tcl flow/common/load.tcl $(CLUSTER_FLOW)/hold_corners.tcl \
	    --out $(CLUSTER_BUILD)/eco/cgra_cluster_size.odb $(CLUSTER_BUILD)/eco/reports/size.rpt \
	    -- $(CLUSTER_ECO_ENV) $(CLUSTER_ECO_OPENROAD) $(CLUSTER_FLOW)/eco_size.tcl

# Late port registers brought back toward the mean clock arrival by taking balance buffers out in
# front of them, hold buffers and series buffers taken off failing setup paths where hold allows, and
# delay buffers in front of hold misses where setup allows, their nets routed
# again, checked on a fresh extraction (eco_clock.tcl); a database without either passes through
.PHONY: cluster-eco-clock
cluster-eco-clock: cluster-eco-size
	$(CLUSTER_STAGE) cluster-eco-clock --build $(CLUSTER_BUILD) \
	    --in $(CLUSTER_READINGS) $(CLUSTER_BUILD)/eco/cgra_cluster_size.odb $(CLUSTER_ROUTE_SETUP) $(CLUSTER_FLOW)/eco_clock.tcl $(CLUSTER_FLOW)/legalise.tcl \
	        $(CLUSTER_FLOW)/eco.tcl $(CLUSTER_FLOW)/keepout.tcl $(CLUSTER_FLOW)/keepout_routed.tcl $(CLUSTER_FLOW)/trunk.tcl \
	        $(CLUSTER_FLOW)/trunk_patches.tcl $(CLUSTER_FLOW)/clock_pins.tcl $(CLUSTER_FLOW)/port_registers.tcl \
	        $(CLUSTER_FLOW)/port_reference.tcl $(CLUSTER_FLOW)/leaf_balance.tcl flow/common/extract.tcl flow/common/eco.tcl flow/common/reroute.tcl \
	        flow/common/reports.tcl flow/common/load.tcl $(CLUSTER_FLOW)/hold_corners.tcl \
	    --out $(CLUSTER_BUILD)/eco/cgra_cluster_clock.odb $(CLUSTER_BUILD)/eco/reports/clock.rpt \
	    -- $(CLUSTER_ECO_ENV) $(CLUSTER_ECO_OPENROAD) $(CLUSTER_FLOW)/eco_clock.tcl

# Setup swaps on the clock ECO's database, extracted in a process of its own (eco_swap.tcl): RVT cells
# of the setup paths below the margin at SS to LVT; no wire moves
.PHONY: cluster-eco-swap
cluster-eco-swap: cluster-eco-clock
	$(CLUSTER_STAGE) cluster-eco-swap --build $(CLUSTER_BUILD) \
	    --in $(CLUSTER_READINGS) $(CLUSTER_BUILD)/eco/cgra_cluster_clock.odb $(CLUSTER_ROUTE_SETUP) $(CLUSTER_FLOW)/eco_swap.tcl $(CLUSTER_FLOW)/port_reference.tcl \
	        $(CLUSTER_FLOW)/hold_corners.tcl $(CLUSTER_FLOW)/eco.tcl flow/common/vt_swap.tcl flow/common/extract.tcl flow/common/reports.tcl flow/common/load.tcl \
	    --out $(CLUSTER_BUILD)/eco/cgra_cluster_swap.odb $(CLUSTER_BUILD)/eco/reports/setup_swaps.rpt \
	    -- $(CLUSTER_ECO_ENV) $(CLUSTER_ECO_OPENROAD) $(CLUSTER_FLOW)/eco_swap.tcl

# Final database, DEF, netlist, SPEF per corner, GDS with the tile's and the kit's layouts, clock figures
# from the extracted parasitics, and the pictures of placement, clock tree and routing
CLUSTER_TILE_GDS ?= build/cgra_tile/6_final.gds

cluster-final: cluster-eco-swap
	$(CLUSTER_STAGE) cluster-final --build $(CLUSTER_BUILD) \
	    --in $(CLUSTER_READINGS) $(CLUSTER_BUILD)/eco/cgra_cluster_swap.odb $(CLUSTER_ROUTE_SETUP) $(CLUSTER_FLOW)/final.tcl $(CLUSTER_FLOW)/eco.tcl flow/common/extract.tcl flow/common/reports.tcl \
	        $(CLUSTER_FLOW)/gds.sh $(CLUSTER_FLOW)/clock_report.tcl $(CLUSTER_FLOW)/port_clock_report.tcl $(CLUSTER_FLOW)/port_registers.tcl $(CLUSTER_FLOW)/trunk.tcl $(CLUSTER_FLOW)/stage_image.tcl \
	        flow/common/load.tcl scripts/check_keepout_gds.py scripts/def_split_wires.py \
	    --out $(addprefix $(CLUSTER_BUILD)/final/,cgra_cluster.odb cgra_cluster.def cgra_cluster.v cgra_cluster_slow.spef \
	        cgra_cluster_fast.spef cgra_cluster.gds reports/keepout_gds.txt reports/clock_slow.txt reports/clock_fast.txt \
	        reports/port_clock_slow.txt reports/port_clock_fast.txt \
	        reports/route.png) \
	    -- $(CLUSTER_ROUTE_ENV) QT_QPA_PLATFORM=offscreen sh -c \
	        "$(CLUSTER_ROUTE_OPENROAD) $(CLUSTER_FLOW)/final.tcl && \
	         $(CLUSTER_FLOW)/gds.sh $(CLUSTER_BUILD) $(CLUSTER_TILE_GDS) && \
	         $${PYTHON_EXE:-python3} scripts/check_keepout_gds.py $(CLUSTER_BUILD)/final/cgra_cluster.gds \
	             | tee $(CLUSTER_BUILD)/final/reports/keepout_gds.txt && \
	         grep -q PASS $(CLUSTER_BUILD)/final/reports/keepout_gds.txt && \
	         REPORT_STAGE=final REPORT_CORNER=slow REPORT_PARASITICS=$(CLUSTER_BUILD)/final/cgra_cluster_slow.spef \
	             $(CLUSTER_ROUTE_OPENROAD) $(CLUSTER_FLOW)/clock_report.tcl && \
	         REPORT_STAGE=final REPORT_CORNER=fast REPORT_PARASITICS=$(CLUSTER_BUILD)/final/cgra_cluster_fast.spef \
	             $(CLUSTER_ROUTE_OPENROAD) $(CLUSTER_FLOW)/clock_report.tcl && \
	         REPORT_STAGE=final REPORT_CORNER=slow REPORT_PARASITICS=$(CLUSTER_BUILD)/final/cgra_cluster_slow.spef \
	             $(CLUSTER_ROUTE_OPENROAD) $(CLUSTER_FLOW)/port_clock_report.tcl && \
	         REPORT_STAGE=final REPORT_CORNER=fast REPORT_PARASITICS=$(CLUSTER_BUILD)/final/cgra_cluster_fast.spef \
	             $(CLUSTER_ROUTE_OPENROAD) $(CLUSTER_FLOW)/port_clock_report.tcl && \
	         IMAGE_STAGE=final IMAGE_VIEW=clock $(CLUSTER_ROUTE_OPENROAD) -gui $(CLUSTER_FLOW)/stage_image.tcl && \
	         IMAGE_STAGE=final IMAGE_VIEW=route $(CLUSTER_ROUTE_OPENROAD) -gui $(CLUSTER_FLOW)/stage_image.tcl"

# The project's own check of the clock trunk at its drawn width (the kit's extraction rules know only the
# minimum width): clock figures and worst slacks with the trunk nets extracted at the rule's width
.PHONY: cluster-trunk-check
cluster-trunk-check:
	env CLUSTER_SDC=$(CLUSTER_SDC) CLUSTER_TIMING_VIEWS=$(CLUSTER_ROUTE_VIEWS) OMP_NUM_THREADS=$(CLUSTER_THREADS) \
	    sh $(CLUSTER_FLOW)/trunk_wide_check.sh $(CLUSTER_BUILD)

# The project's own well check inside the tiles of the cluster's GDS, where sign-off's lvs counts the
# tiles' n-wells but not their taps (pending row cluster_wells)
.PHONY: cluster-wells-check
cluster-wells-check:
	$${PYTHON_EXE:-python3} scripts/check_tile_wells.py $(CLUSTER_BUILD)/final/cgra_cluster.gds | tee $(CLUSTER_BUILD)/final/reports/tile_wells.txt
	grep -q PASS $(CLUSTER_BUILD)/final/reports/tile_wells.txt

# The project's own report of the slew at the tiles' input pins (SS, final extraction), which sign-off does
# not judge since the tile's timing view carries no limit on its inputs (pending row cluster_tile_input_slew)
.PHONY: cluster-tile-pin-slew
cluster-tile-pin-slew:
	env CLUSTER_BUILD=$(CLUSTER_BUILD) CLUSTER_SDC=$(CLUSTER_SDC) CLUSTER_TIMING_VIEWS=$(CLUSTER_ROUTE_VIEWS) \
	    OMP_NUM_THREADS=$(CLUSTER_THREADS) $(CLUSTER_OPENROAD) $(CLUSTER_FLOW)/tile_pin_slew.tcl

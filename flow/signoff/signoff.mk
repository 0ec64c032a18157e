# Whole sign-off of both levels from a clean checkout: the tile to GDS and its sign-off, and beside it
# the cluster to GDS on the committed tile views, then the check that the rebuilt tile's views equal
# them and the cluster's sign-off (whose levels check reads the tile's verdict), the hand-off set
# (flow/handoff/handoff.mk), then the project's own scripts on the delivered files: flat timing
# across the hierarchy, the clock report across levels, the scan flush of both levels' final
# netlists and the four-state reset simulation.

SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: signoff signoff-tile signoff-cluster signoff-scan signoff-fourstate

signoff: signoff-cluster handoff flat-timing clock-levels signoff-scan signoff-fourstate

# The hand-off set, flat timing and the clock report read the cluster's final files and sign-off's own
# (flat timing reads its layout and parasitics), and name no stage, so under 'make -j signoff' they
# wait for the cluster's sign-off. The cluster's stages read the committed tile views and run beside
# the tile's; its final stage merges the tile's GDS, which its rule names only as a file.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
handoff-cluster-views handoff-cluster-sdc handoff-tile-sdc handoff-tile-check flat-timing clock-levels: | signoff-cluster
cluster-final: | tile-final
endif

# Each run empties its own folder; the verdict line is the last of its log.
signoff-tile: tile-views
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/cgra_tile.toml --record --out $(SIGNOFF_OUT)/cgra_tile -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_OUT)/cgra_tile.log
	tail -n 1 $(SIGNOFF_OUT)/cgra_tile.log | grep -Eq '^SIGNOFF (PASS|OPEN)'

# The cluster was laid out on the committed tile views: the rebuilt tile's must equal them
signoff-cluster: signoff-tile cluster-final tile-views-check
	signoff run signoff/cgra_cluster.toml --record --out $(SIGNOFF_OUT)/cgra_cluster -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_OUT)/cgra_cluster.log
	tail -n 1 $(SIGNOFF_OUT)/cgra_cluster.log | grep -Eq '^SIGNOFF (PASS|OPEN)'

# Four-state reset simulation of the delivered netlist: the cluster's final netlist with the tile's, the
# kit's cell models as the scan flush builds them and the pilot SRAM's model, in Icarus from its all-x
# start. FOURSTATE_NETLIST and FOURSTATE_TILE_NETLIST name other netlists (a stand-in before the final
# stage). No flow stage is a prerequisite, as for the flush of the final netlists.
FOURSTATE_NETLIST ?= $(CLUSTER_BUILD)/final/cgra_cluster.v
FOURSTATE_TILE_NETLIST ?= $(CLUSTER_SCAN_TILE_NETLIST)
FOURSTATE_OUT ?= $(CLUSTER_BUILD)/fourstate
# The output whose register the self-test's bad input leaves without a reset
FOURSTATE_UNRESET_PORT ?= s_axis_tready
FOURSTATE_ARGUMENTS = $(FOURSTATE_TILE_NETLIST) $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v

.PHONY: cluster-fourstate cluster-fourstate-selftest

cluster-fourstate:
	tests/fourstate/run_fourstate.sh $(FOURSTATE_NETLIST) $(FOURSTATE_ARGUMENTS) $(FOURSTATE_OUT) $(CLUSTER_SCAN_LIBERTY)

# The bench must fail on a copy of the netlist whose FOURSTATE_UNRESET_PORT register has no reset
cluster-fourstate-selftest:
	tests/fourstate/fourstate_selftest.sh $(FOURSTATE_NETLIST) $(FOURSTATE_ARGUMENTS) $(FOURSTATE_OUT)_unreset \
	    $(FOURSTATE_UNRESET_PORT) $(CLUSTER_SCAN_LIBERTY)

# The project's scripts after the cluster's sign-off, on the final files that it left: the tile's flush
# (the command of tile-scan-test), the flush of the final netlists (cluster-scan-test-final) and the
# four-state simulation (cluster-fourstate), each with its output folder and log under SIGNOFF_OUT. They
# name no flow stage, so none runs again. A script's exit status decides (pipefail, since the flush's
# simulator prints its own report after the verdict line), and its verdict line must be in the log.
SIGNOFF_SCRIPT = bash -o pipefail -c

signoff-scan: signoff-cluster
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_SCRIPT) 'tests/scan/run_flush.sh $(SCAN_NETLIST) $(SCAN_CHAINS_REPORT) $(SIGNOFF_OUT)/scan_tile $(THREADS) \
	    $(SCAN_LIBERTY) 2>&1 | tee $(SIGNOFF_OUT)/scan_tile.log'
	grep -q '^scan flush: PASS' $(SIGNOFF_OUT)/scan_tile.log
	$(SIGNOFF_SCRIPT) 'tests/scan/run_final_flush.sh $(CLUSTER_SCAN_FINAL_ARGUMENTS) $(SIGNOFF_OUT)/scan_cluster \
	    $(CLUSTER_THREADS) $(CLUSTER_SCAN_LIBERTY) 2>&1 | tee $(SIGNOFF_OUT)/scan_cluster.log'
	grep -q '^scan flush: PASS' $(SIGNOFF_OUT)/scan_cluster.log

signoff-fourstate: signoff-cluster
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_SCRIPT) 'tests/fourstate/run_fourstate.sh $(FOURSTATE_NETLIST) $(FOURSTATE_ARGUMENTS) $(SIGNOFF_OUT)/fourstate \
	    $(CLUSTER_SCAN_LIBERTY) 2>&1 | tee $(SIGNOFF_OUT)/fourstate.log'
	grep -q '^fourstate: PASS' $(SIGNOFF_OUT)/fourstate.log

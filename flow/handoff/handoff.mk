# Hand-off views and constraints of both levels, their checks, and the hand-off set (make handoff)
#
# Each stage runs again only when the contents of its inputs change (flow/common/stage.py; stamps and
# logs in HANDOFF_WORK). The stages read the signed-off databases and build nothing before them: run
# them after make tile-views and make cluster-final. Every session has one corner.

HANDOFF_WORK ?= build/handoff_work
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_FLOW := flow/handoff
HANDOFF_STAGE := $(PYTHON) flow/common/stage.py
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
# The sign-off tool's Tcl that the project's SDCs source; its contents set the port references
HANDOFF_SIGNOFF_TCL := /opt/signoff/sdc.tcl
# 1 lets make handoff collect a set built on stand-ins (placement parasitics); its manifest says so
HANDOFF_STANDIN ?= 0

# The signed-off cluster: final database, SPEF per corner, GDS, netlist, and the tile views it was
# timed with. A parasitics variable set to "placement" estimates them instead: for a stand-in only.
HANDOFF_CLUSTER_BUILD ?= $(CLUSTER_BUILD)
HANDOFF_CLUSTER_DB ?= $(HANDOFF_CLUSTER_BUILD)/final/cgra_cluster.odb
HANDOFF_CLUSTER_PARASITICS_SLOW ?= $(HANDOFF_CLUSTER_BUILD)/final/cgra_cluster_slow.spef
HANDOFF_CLUSTER_PARASITICS_FAST ?= $(HANDOFF_CLUSTER_BUILD)/final/cgra_cluster_fast.spef
HANDOFF_CLUSTER_GDS ?= $(HANDOFF_CLUSTER_BUILD)/final/cgra_cluster.gds
HANDOFF_CLUSTER_NETLIST ?= $(HANDOFF_CLUSTER_BUILD)/final/cgra_cluster.v
HANDOFF_CLUSTER_TILE_VIEWS ?= $(CLUSTER_ROUTE_VIEWS)

# The signed-off tile: final database, its SPEF (one extraction for every corner), GDS, netlist, views
HANDOFF_TILE_BUILD ?= $(TILE_BUILD)
HANDOFF_TILE_DB ?= $(HANDOFF_TILE_BUILD)/6_final.odb
HANDOFF_TILE_PARASITICS_SLOW ?= $(HANDOFF_TILE_BUILD)/6_final.spef
HANDOFF_TILE_PARASITICS_FAST ?= $(HANDOFF_TILE_BUILD)/6_final.spef
HANDOFF_TILE_GDS ?= $(HANDOFF_TILE_BUILD)/6_final.gds
HANDOFF_TILE_NETLIST ?= $(HANDOFF_TILE_BUILD)/6_final.v
HANDOFF_TILE_VIEWS ?= $(HANDOFF_TILE_BUILD)/views

HANDOFF_CLUSTER_OUT := $(HANDOFF_WORK)/cgra_cluster
HANDOFF_TILE_OUT := $(HANDOFF_WORK)/cgra_tile
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift
HANDOFF_CLUSTER_SDC_OUT := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CLUSTER_OUT)/sdc/cgra_cluster.$(mode).$(corner).sdc))
HANDOFF_TILE_SDC_OUT := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_OUT)/sdc/cgra_tile.$(mode).$(corner).sdc))
HANDOFF_CLUSTER_VIEWS_OUT := $(addprefix $(HANDOFF_CLUSTER_OUT)/views/,cgra_cluster.lef cgra_cluster_ss.lib cgra_cluster_ff.lib)

# Session inputs of each level: database, parasitics (files only), platform, and what sets the timing
HANDOFF_CLUSTER_IN := $(HANDOFF_CLUSTER_DB) \
    $(filter-out placement,$(HANDOFF_CLUSTER_PARASITICS_SLOW) $(HANDOFF_CLUSTER_PARASITICS_FAST)) \
    $(HANDOFF_CLUSTER_BUILD)/platform.tcl $(addprefix $(HANDOFF_CLUSTER_TILE_VIEWS)/,cgra_tile_ss.lib cgra_tile_ff.lib) \
    $(HANDOFF_SIGNOFF_TCL) flow/cluster/corners.tcl $(HANDOFF_FLOW)/session.tcl
HANDOFF_TILE_IN := $(HANDOFF_TILE_DB) \
    $(filter-out placement,$(HANDOFF_TILE_PARASITICS_SLOW) $(HANDOFF_TILE_PARASITICS_FAST)) \
    $(HANDOFF_TILE_BUILD)/platform.tcl constraints/cgra_tile.ports.sdc \
    $(HANDOFF_SIGNOFF_TCL) flow/common/load.tcl $(HANDOFF_FLOW)/session.tcl
HANDOFF_CLUSTER_ENV := env CLUSTER_BUILD=$(HANDOFF_CLUSTER_BUILD) CLUSTER_TIMING_VIEWS=$(HANDOFF_CLUSTER_TILE_VIEWS) \
    OMP_NUM_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(HANDOFF_CLUSTER_DB) \
    HANDOFF_PARASITICS_SLOW=$(HANDOFF_CLUSTER_PARASITICS_SLOW) HANDOFF_PARASITICS_FAST=$(HANDOFF_CLUSTER_PARASITICS_FAST)
HANDOFF_TILE_ENV := env TILE_BUILD=$(HANDOFF_TILE_BUILD) HANDOFF_DB=$(HANDOFF_TILE_DB) \
    HANDOFF_PARASITICS_SLOW=$(HANDOFF_TILE_PARASITICS_SLOW) HANDOFF_PARASITICS_FAST=$(HANDOFF_TILE_PARASITICS_FAST)
HANDOFF_SDC_SCRIPTS := $(addprefix $(HANDOFF_FLOW)/,sdc.sh sdc_write.tcl sdc_check.tcl sdc_figures.tcl compare_figures.py) \
    scripts/flat_timing_liberty.py

.PHONY: handoff handoff-cluster-views handoff-cluster-sdc handoff-tile-sdc handoff-cluster-check handoff-tile-check \
    handoff-sdc-selftest

# The cluster's LEF abstract (keep-out open) and its Liberty at SS and at FF, one corner a session
handoff-cluster-views:
	$(HANDOFF_STAGE) handoff-cluster-views --build $(HANDOFF_WORK) \
	    --in $(HANDOFF_CLUSTER_IN) constraints/cgra_cluster.func.sdc \
	        $(addprefix $(HANDOFF_FLOW)/,views.sh views.tcl lef_keepout.py) flow/cluster/geometry.tcl \
	    --out $(HANDOFF_CLUSTER_VIEWS_OUT) \
	    -- $(HANDOFF_CLUSTER_ENV) HANDOFF_SDC=constraints/cgra_cluster.func.sdc \
	        $(HANDOFF_FLOW)/views.sh "$(HANDOFF_OPENROAD)" $(HANDOFF_CLUSTER_OUT)/views

# Self-contained SDC of each mode and corner, each read back without the sign-off tool's Tcl and held
# to the original constraints' figures within 0.1 ps
handoff-cluster-sdc:
	$(HANDOFF_STAGE) handoff-cluster-sdc --build $(HANDOFF_WORK) \
	    --in $(HANDOFF_CLUSTER_IN) constraints/cgra_cluster.func.sdc constraints/cgra_cluster.shift.sdc $(HANDOFF_SDC_SCRIPTS) \
	    --out $(HANDOFF_CLUSTER_SDC_OUT) \
	    -- $(HANDOFF_CLUSTER_ENV) $(HANDOFF_FLOW)/sdc.sh cluster $(HANDOFF_CLUSTER_OUT)/sdc "$(HANDOFF_OPENROAD)"

handoff-tile-sdc:
	$(HANDOFF_STAGE) handoff-tile-sdc --build $(HANDOFF_WORK) \
	    --in $(HANDOFF_TILE_IN) constraints/cgra_tile.func.sdc constraints/cgra_tile.shift.sdc $(HANDOFF_SDC_SCRIPTS) \
	    --out $(HANDOFF_TILE_SDC_OUT) \
	    -- $(HANDOFF_TILE_ENV) $(HANDOFF_FLOW)/sdc.sh tile $(HANDOFF_TILE_OUT)/sdc "$(HANDOFF_OPENROAD)"

# Each level's models held to its LEF (pins, directions; the cluster's keep-out open) and their
# input-to-register setup arcs to its database at the model's corner
HANDOFF_CHECK_SCRIPTS := $(addprefix $(HANDOFF_FLOW)/,views_check.sh check_pins.py arcs.tcl sdc_figures.tcl) flow/cluster/geometry.tcl

handoff-cluster-check: handoff-cluster-views
	$(HANDOFF_STAGE) handoff-cluster-check --build $(HANDOFF_WORK) \
	    --in $(HANDOFF_CLUSTER_IN) $(HANDOFF_CLUSTER_VIEWS_OUT) constraints/cgra_cluster.func.sdc $(HANDOFF_CHECK_SCRIPTS) \
	    --out $(addprefix $(HANDOFF_CLUSTER_OUT)/check/,pins_cluster.txt arcs_cluster_ss.txt arcs_cluster_ff.txt) \
	    -- $(HANDOFF_CLUSTER_ENV) HANDOFF_SDC=constraints/cgra_cluster.func.sdc \
	        $(HANDOFF_FLOW)/views_check.sh cluster $(HANDOFF_CLUSTER_OUT)/check "$(HANDOFF_OPENROAD)" $(HANDOFF_CLUSTER_VIEWS_OUT)

handoff-tile-check:
	$(HANDOFF_STAGE) handoff-tile-check --build $(HANDOFF_WORK) \
	    --in $(HANDOFF_TILE_IN) $(addprefix $(HANDOFF_TILE_VIEWS)/,cgra_tile.lef cgra_tile_ss.lib cgra_tile_ff.lib) \
	        constraints/cgra_tile.func.sdc $(HANDOFF_CHECK_SCRIPTS) \
	    --out $(addprefix $(HANDOFF_TILE_OUT)/check/,pins_tile.txt arcs_tile_ss.txt arcs_tile_ff.txt) \
	    -- $(HANDOFF_TILE_ENV) HANDOFF_SDC=constraints/cgra_tile.func.sdc \
	        $(HANDOFF_FLOW)/views_check.sh tile $(HANDOFF_TILE_OUT)/check "$(HANDOFF_OPENROAD)" \
	        $(addprefix $(HANDOFF_TILE_VIEWS)/,cgra_tile.lef cgra_tile_ss.lib cgra_tile_ff.lib)

# The read-back check must fail on an SDC with one port's delay changed (HANDOFF_SELFTEST_LEVEL,
# HANDOFF_SELFTEST_PORT: an input with a timed setup path)
HANDOFF_SELFTEST_LEVEL ?= cluster
HANDOFF_SELFTEST_PORT ?= s_axis_tvalid
HANDOFF_SELFTEST_ENV = $(if $(filter cluster,$(HANDOFF_SELFTEST_LEVEL)),$(HANDOFF_CLUSTER_ENV),$(HANDOFF_TILE_ENV))
HANDOFF_SELFTEST_OUT = $(if $(filter cluster,$(HANDOFF_SELFTEST_LEVEL)),$(HANDOFF_CLUSTER_OUT),$(HANDOFF_TILE_OUT))/sdc

handoff-sdc-selftest: handoff-$(HANDOFF_SELFTEST_LEVEL)-sdc
	$(HANDOFF_SELFTEST_ENV) $(HANDOFF_FLOW)/sdc_selftest.sh $(HANDOFF_SELFTEST_LEVEL) $(HANDOFF_SELFTEST_OUT) \
	    '$(HANDOFF_SELFTEST_PORT)' "$(HANDOFF_OPENROAD)"

# The hand-off set under HANDOFF_DIR: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of both
# levels, the checks' reports and the integration notes, with a manifest (collect.sh)
HANDOFF_SET := \
    cgra_cluster:gds:$(HANDOFF_CLUSTER_GDS) \
    $(foreach view,lef ss.lib ff.lib,cgra_cluster:$(view):$(HANDOFF_CLUSTER_OUT)/views/cgra_cluster$(if $(filter lef,$(view)),.lef,_$(view))) \
    cgra_cluster:v:$(HANDOFF_CLUSTER_NETLIST) \
    cgra_cluster:slow.spef:$(HANDOFF_CLUSTER_PARASITICS_SLOW) cgra_cluster:fast.spef:$(HANDOFF_CLUSTER_PARASITICS_FAST) \
    $(foreach file,$(HANDOFF_CLUSTER_SDC_OUT),cgra_cluster:$(patsubst $(HANDOFF_CLUSTER_OUT)/sdc/cgra_cluster.%,%,$(file)):$(file)) \
    cgra_tile:gds:$(HANDOFF_TILE_GDS) \
    $(foreach view,lef ss.lib ff.lib,cgra_tile:$(view):$(HANDOFF_TILE_VIEWS)/cgra_tile$(if $(filter lef,$(view)),.lef,_$(view))) \
    cgra_tile:v:$(HANDOFF_TILE_NETLIST) \
    cgra_tile:slow.spef:$(HANDOFF_TILE_PARASITICS_SLOW) cgra_tile:fast.spef:$(HANDOFF_TILE_PARASITICS_FAST) \
    $(foreach file,$(HANDOFF_TILE_SDC_OUT),cgra_tile:$(patsubst $(HANDOFF_TILE_OUT)/sdc/cgra_tile.%,%,$(file)):$(file)) \
    $(foreach file,$(HANDOFF_CLUSTER_OUT)/check/pins_cluster.txt $(HANDOFF_CLUSTER_OUT)/check/arcs_cluster_ss.txt \
        $(HANDOFF_CLUSTER_OUT)/check/arcs_cluster_ff.txt $(HANDOFF_TILE_OUT)/check/pins_tile.txt \
        $(HANDOFF_TILE_OUT)/check/arcs_tile_ss.txt $(HANDOFF_TILE_OUT)/check/arcs_tile_ff.txt \
        $(HANDOFF_CLUSTER_SDC_OUT:.sdc=.compare.txt) $(HANDOFF_TILE_SDC_OUT:.sdc=.compare.txt),reports:report:$(file)) \
    doc:notes:doc/integration.rst
HANDOFF_SET_FILES := $(filter-out placement,$(foreach item,$(HANDOFF_SET),$(lastword $(subst :, ,$(item)))))

handoff: handoff-cluster-views handoff-cluster-sdc handoff-tile-sdc handoff-cluster-check handoff-tile-check
	$(HANDOFF_STAGE) handoff --build $(HANDOFF_WORK) \
	    --in $(HANDOFF_SET_FILES) $(HANDOFF_FLOW)/collect.sh \
	    --out $(HANDOFF_DIR)/MANIFEST.txt \
	    -- env HANDOFF_STANDIN=$(HANDOFF_STANDIN) $(HANDOFF_FLOW)/collect.sh $(HANDOFF_DIR) $(HANDOFF_SET)

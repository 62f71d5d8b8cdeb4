# cluster: the always-on top around eight hardened tiles

CLUSTER_BUILD := build/cluster
CLUSTER_THREADS := 8
CLUSTER_OPENROAD := openroad -threads $(CLUSTER_THREADS) -no_init -no_splash -exit
CLUSTER_ENV := DESIGN=cluster BUILD_DIR=$(CLUSTER_BUILD) THREADS=$(CLUSTER_THREADS)
CLUSTER_RTL := $(shell jq -r '.files | join(" ")' designs/cluster.json)
TILE_RTL := $(shell jq -r '.files | join(" ")' designs/tile.json)
TILE_TOP_RTL := $(shell grep -lw '^module tile' $(CLUSTER_RTL))
CLUSTER_SYNTH_RTL := $(filter-out $(TILE_TOP_RTL),$(CLUSTER_RTL)) $(CLUSTER_BUILD)/tile_blackbox.v
CLUSTER_LIBRARY := flow/lib/platform.tcl flow/lib/common.tcl flow/cluster/setup.tcl
CLUSTER_SDC := flow/cluster/cluster.sdc flow/cluster/func.sdc flow/cluster/off.sdc flow/cluster/shift.sdc
TILE_STAGE ?= final
VIEW_CORNERS := slow typical fast
TILE_MODELS := $(foreach corner,$(VIEW_CORNERS),build/tile/views/tile_$(corner)_late.lib build/tile/views/tile_$(corner)_early.lib)
TILE_VIEWS := build/tile/views/tile.lef $(TILE_MODELS)

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-image cluster-check-floorplan cluster-check-floorplan-bad tile-views ci-cluster

cluster-synth: $(CLUSTER_BUILD)/1_synth.v
cluster-floorplan: $(CLUSTER_BUILD)/2_floorplan.odb
cluster-place: $(CLUSTER_BUILD)/3_place.odb
tile-views: $(TILE_VIEWS)

# the tile enters the cluster's synthesis as a black box with its RTL's ports
$(CLUSTER_BUILD)/tile_blackbox.stamp: FORCE
	$(call stamp,$(TILE_RTL) flow/cluster/blackbox.tcl flow/lib/platform.tcl)

$(CLUSTER_BUILD)/tile_blackbox.v: $(CLUSTER_BUILD)/tile_blackbox.stamp
	BUILD_DIR=$(CLUSTER_BUILD) RTL_FILES="$(TILE_RTL)" yosys -c flow/cluster/blackbox.tcl > $(CLUSTER_BUILD)/tile_blackbox.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/tile_blackbox.log; exit 1; }

$(CLUSTER_BUILD)/1_synth.stamp: $(CLUSTER_BUILD)/tile_blackbox.v FORCE
	$(call stamp,$(CLUSTER_SYNTH_RTL) flow/lib/synth.tcl flow/lib/platform.tcl flow/cluster/setup.tcl)

$(CLUSTER_BUILD)/1_synth.v: $(CLUSTER_BUILD)/1_synth.stamp
	$(CLUSTER_ENV) RTL_FILES="$(CLUSTER_SYNTH_RTL)" yosys -c flow/lib/synth.tcl > $(CLUSTER_BUILD)/1_synth.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/1_synth.log; exit 1; }
	@grep -A12 '=== cluster ===' $(CLUSTER_BUILD)/synth_stat.txt | grep -m1 ' cells' | awk '{print "cluster synthesis: " $$1 " cells, " $$2 " um2, tiles aside"}'
	cp $@ $(CLUSTER_BUILD)/synth.v

# Tile views: its abstract, and a late and an early timing model at each
# corner, each corner in sessions of its own: func, then shift, which adds the
# test ports' arcs. They come from the routed tile, or from the placed one
# where TILE_STAGE is 3_place, so that the cluster can be placed before the
# tile is routed. The tile's own targets build that database first.
TILE_VIEW_ENV := DESIGN=tile BUILD_DIR=build/tile THREADS=$(CLUSTER_THREADS) STAGE=$(TILE_STAGE)

build/tile/views.stamp: FORCE
	@test -f build/tile/$(TILE_STAGE).odb || { echo "build/tile/$(TILE_STAGE).odb missing: make DESIGN=tile $(if $(filter final,$(TILE_STAGE)),finish,place) first"; exit 1; }
	$(call stamp,build/tile/$(TILE_STAGE).odb $(if $(filter final,$(TILE_STAGE)),build/tile/final.spef) flow/lib/views.tcl flow/tile/func.sdc flow/tile/shift.sdc flow/tile/setup.tcl flow/lib/platform.tcl,TILE_STAGE=$(TILE_STAGE))

build/tile/views/tile.lef: build/tile/views.stamp
	@mkdir -p $(dir $@)
	VIEW=lef $(TILE_VIEW_ENV) $(CLUSTER_OPENROAD) flow/lib/views.tcl > build/tile/views/lef.log 2>&1 || { tail -20 build/tile/views/lef.log; exit 1; }

# a session's models are its own; the shift session writes the corner's pair
define model_sessions
	@mkdir -p $(dir $(1))
	@for mode in func shift; do \
	  log=$(dir $(1))$(5)$(2)_$$mode.log; \
	  echo "VIEW=$(2) MODE=$$mode $(3) $(4) flow/lib/views.tcl"; \
	  VIEW=$(2) MODE=$$mode $(3) $(4) flow/lib/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^views:' $$log; \
	done
endef

build/tile/views/tile_%_late.lib build/tile/views/tile_%_early.lib: build/tile/views.stamp
	$(call model_sessions,$@,$*,$(TILE_VIEW_ENV),$(CLUSTER_OPENROAD),)

$(CLUSTER_BUILD)/2_floorplan.stamp: $(CLUSTER_BUILD)/1_synth.v $(TILE_VIEWS) FORCE
	$(call stamp,$(CLUSTER_BUILD)/1_synth.v $(TILE_VIEWS) flow/cluster/floorplan.tcl flow/cluster/pdn.tcl flow/lib/scan_replace.tcl $(CLUSTER_LIBRARY) $(CLUSTER_SDC))

# every flop but a synchronizer's first stage becomes its scan twin
$(CLUSTER_BUILD)/2_floorplan.odb: $(CLUSTER_BUILD)/2_floorplan.stamp
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/floorplan.tcl > $(CLUSTER_BUILD)/2_floorplan.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/2_floorplan.log; exit 1; }
	INPUT_DB=$@ OUTPUT_DB=$@ $(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/lib/scan_replace.tcl > $(CLUSTER_BUILD)/2_scan_replace.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/2_scan_replace.log; exit 1; }
	@grep '^2_floorplan:\|^scan_replace:' $(CLUSTER_BUILD)/2_floorplan.log $(CLUSTER_BUILD)/2_scan_replace.log

$(CLUSTER_BUILD)/3_1_global_place.stamp: $(CLUSTER_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(CLUSTER_BUILD)/2_floorplan.odb $(TILE_VIEWS) flow/cluster/global_place.tcl flow/lib/spares.tcl flow/lib/scan_stitch.tcl flow/cluster/load.tcl $(CLUSTER_LIBRARY) $(CLUSTER_SDC))

# the top's spare groups placed and fixed, then its chains stitched by
# location once the flops have their places; the spare flops are protected
# once stitched
$(CLUSTER_BUILD)/3_1_global_place.odb: $(CLUSTER_BUILD)/3_1_global_place.stamp
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/global_place.tcl > $(CLUSTER_BUILD)/3_1_global_place.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/3_1_global_place.log; exit 1; }
	INPUT_DB=$@ OUTPUT_DB=$@ $(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/lib/spares.tcl > $(CLUSTER_BUILD)/3_1_spares.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/3_1_spares.log; exit 1; }
	INPUT_DB=$@ OUTPUT_DB=$@ $(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/lib/scan_stitch.tcl > $(CLUSTER_BUILD)/3_1_scan_stitch.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/3_1_scan_stitch.log; exit 1; }
	INPUT_DB=$@ OUTPUT_DB=$@ SPARE_STEP=protect $(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/lib/spares.tcl > $(CLUSTER_BUILD)/3_1_spares_protect.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/3_1_spares_protect.log; exit 1; }
	@grep '^3_1_global_place:\|^spares:\|^scan_stitch:' $(CLUSTER_BUILD)/3_1_global_place.log $(CLUSTER_BUILD)/3_1_spares.log $(CLUSTER_BUILD)/3_1_scan_stitch.log $(CLUSTER_BUILD)/3_1_spares_protect.log

$(CLUSTER_BUILD)/3_place.stamp: $(CLUSTER_BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$(CLUSTER_BUILD)/3_1_global_place.odb $(TILE_VIEWS) flow/cluster/place.tcl flow/cluster/load.tcl $(CLUSTER_LIBRARY) $(CLUSTER_SDC))

$(CLUSTER_BUILD)/3_place.odb: $(CLUSTER_BUILD)/3_place.stamp
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/place.tcl > $(CLUSTER_BUILD)/3_place.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/3_place.log; exit 1; }
	@grep '^3_place:\|^SLVT' $(CLUSTER_BUILD)/3_place.log

# layout picture of the placed cluster
cluster-image: runs/cluster_place.png

runs/cluster_place.png: $(CLUSTER_BUILD)/3_place.odb
	$(PYTHON_EXE) flow/cluster/layout_image.py $(CLUSTER_BUILD)/3_place.def $@ build/tile/views/tile.lef

# floorplan and settings held to the specification's floorplan, and a broken case that must fail
cluster-check-floorplan: $(CLUSTER_BUILD)/3_place.odb
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) tests/check_cluster_floorplan.tcl > $(CLUSTER_BUILD)/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|  )' $(CLUSTER_BUILD)/check_floorplan.log; exit $$status

cluster-check-floorplan-bad: $(CLUSTER_BUILD)/3_place.odb
	CASE=tests/cases/cluster_floorplan_broken.tcl $(CLUSTER_ENV) $(CLUSTER_OPENROAD) tests/check_cluster_floorplan.tcl > $(CLUSTER_BUILD)/check_floorplan_bad.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(CLUSTER_BUILD)/check_floorplan_bad.log; exit $$status

# The UPF read against the synthesized top with the tiles from their abstract,
# as handoff_upf reads the delivered pair, and broken cases that must fail it:
# release 1.7's UPF, test_mode left out and the senses turned.
UPF_CHECK_ENV := NETLIST=$(CLUSTER_BUILD)/1_synth.v TILE_LEF=build/tile/views/tile.lef UPF=upf/cluster.upf WORK=$(CLUSTER_BUILD)/upf_check
UPF_BAD_CASES := handoff_upf_release_1_7 handoff_upf_test_mode_left_out handoff_upf_sense_high

.PHONY: cluster-upf-check cluster-upf-check-bad

cluster-upf-check: $(CLUSTER_BUILD)/1_synth.v
	@test -f build/tile/views/tile.lef || { echo "build/tile/views/tile.lef missing: make tile-views builds it"; exit 1; }
	@$(UPF_CHECK_ENV) tclsh tests/handoff_upf.tcl > $(CLUSTER_BUILD)/upf_check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|  )' $(CLUSTER_BUILD)/upf_check.log; exit $$status

# a case passes this target only by failing the check on a problem, not by stopping it
cluster-upf-check-bad: $(CLUSTER_BUILD)/1_synth.v
	@test -f build/tile/views/tile.lef || { echo "build/tile/views/tile.lef missing: make tile-views builds it"; exit 1; }
	@missed=0; for case in $(UPF_BAD_CASES); do \
	  log=$(CLUSTER_BUILD)/upf_check_$$case.log; \
	  $(UPF_CHECK_ENV) CASE=tests/cases/$$case.tcl tclsh tests/handoff_upf.tcl > $$log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |case:)' $$log; \
	  if [ $$status -ne 0 ] && grep '^FAIL handoff_upf ' $$log | grep -vq ' - stopped: '; then echo "$$case: failed handoff_upf, as it must"; \
	  else echo "$$case: did not fail handoff_upf on a problem (exit $$status)"; missed=1; fi; \
	done; exit $$missed

ci-cluster: $(CLUSTER_BUILD)/1_synth.v
	signoff run signoff/cluster.toml --early $(CLUSTER_BUILD)/synth.v --out build/ci/cluster-early -j $(CLUSTER_THREADS)

# back end: clock tree, global and detailed routing, finishing with the tile's
# layout merged into the GDS
CLUSTER_BACKEND := $(CLUSTER_LIBRARY) flow/cluster/load.tcl flow/cluster/clock.tcl flow/lib/backend.tcl flow/lib/scan_hold.tcl flow/lib/decap.tcl $(TILE_VIEWS) $(CLUSTER_SDC)

.PHONY: cluster-cts cluster-grt cluster-route cluster-eco cluster-finish cluster-route-image

cluster-cts: $(CLUSTER_BUILD)/4_cts.odb
cluster-grt: $(CLUSTER_BUILD)/5_1_grt.odb
cluster-route: $(CLUSTER_BUILD)/5_route.odb
cluster-finish: $(CLUSTER_BUILD)/final.odb

$(CLUSTER_BUILD)/4_cts.stamp: $(CLUSTER_BUILD)/3_place.odb FORCE
	$(call stamp,$< flow/cluster/cts.tcl $(CLUSTER_BACKEND))

$(CLUSTER_BUILD)/4_cts.odb: $(CLUSTER_BUILD)/4_cts.stamp
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/cts.tcl > $(CLUSTER_BUILD)/4_cts.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/4_cts.log; exit 1; }
	@grep '^cts:\|^4_cts' $(CLUSTER_BUILD)/4_cts.log

$(CLUSTER_BUILD)/5_1_grt.stamp: $(CLUSTER_BUILD)/4_cts.odb FORCE
	$(call stamp,$< flow/cluster/global_route.tcl $(CLUSTER_BACKEND))

$(CLUSTER_BUILD)/5_1_grt.odb: $(CLUSTER_BUILD)/5_1_grt.stamp
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/global_route.tcl > $(CLUSTER_BUILD)/5_1_grt.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/5_1_grt.log; exit 1; }
	@grep '^5_1_grt' $(CLUSTER_BUILD)/5_1_grt.log; grep -A1 '^Total' $(CLUSTER_BUILD)/5_1_grt.log | tail -2

$(CLUSTER_BUILD)/5_route.stamp: $(CLUSTER_BUILD)/5_1_grt.odb FORCE
	$(call stamp,$< flow/cluster/route.tcl $(CLUSTER_BACKEND))

$(CLUSTER_BUILD)/5_route.odb: $(CLUSTER_BUILD)/5_route.stamp
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/route.tcl > $(CLUSTER_BUILD)/5_route.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/5_route.log; exit 1; }
	@grep '^5_route:' $(CLUSTER_BUILD)/5_route.log

# ECO on the routed top: net names, slew, setup and the scan inputs' hold
cluster-eco: $(CLUSTER_BUILD)/5_eco.odb

$(CLUSTER_BUILD)/5_eco.stamp: $(CLUSTER_BUILD)/5_route.odb FORCE
	$(call stamp,$< flow/cluster/eco.tcl $(CLUSTER_BACKEND))

$(CLUSTER_BUILD)/5_eco.odb: $(CLUSTER_BUILD)/5_eco.stamp
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/eco.tcl > $(CLUSTER_BUILD)/5_eco.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/5_eco.log; exit 1; }
	@grep '^5_eco:' $(CLUSTER_BUILD)/5_eco.log

# fill, the final database, DEF, netlist and merged GDS, then extracted timing
$(CLUSTER_BUILD)/final.stamp: $(CLUSTER_BUILD)/5_eco.odb FORCE
	$(call stamp,$< build/tile/final.gds flow/cluster/finish.tcl $(CLUSTER_BACKEND))

$(CLUSTER_BUILD)/final.odb: $(CLUSTER_BUILD)/final.stamp
	$(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/finish.tcl > $(CLUSTER_BUILD)/6_final.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/6_final.log; exit 1; }
	@grep '^6_final:' $(CLUSTER_BUILD)/6_final.log

# layout picture of the routed cluster
cluster-route-image: runs/cluster_route.png

runs/cluster_route.png: $(CLUSTER_BUILD)/final.odb
	$(PYTHON_EXE) flow/lib/route_image.py $(CLUSTER_BUILD)/final.gds $@ 1100 600

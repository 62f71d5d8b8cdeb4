# checks run at every landing

FUNCTION_CHECKS := lock,design,bench,coverage,mutants
FUNCTION_CORES ?= 5

# CI runs three lanes side by side, at most eight threads together: the
# cluster's function checks at five cores, the flow of both levels to the
# placed cluster at two threads, and one thread for the checks that read what
# the flow has built, followed by the tile's function checks. This make builds
# each database once, before the part that reads it, and the checks' own makes
# find it up to date.
CI_FLOW_THREADS := 2
CI_FLOW := DESIGN=tile TILE_STAGE=3_place THREADS=$(CI_FLOW_THREADS) CLUSTER_THREADS=$(CI_FLOW_THREADS)
CI_CHECK := $(MAKE) --no-print-directory THREADS=1 CLUSTER_THREADS=1

.PHONY: ci ci-lanes ci-function ci-function-tile ci-function-cluster ci-tile-views ci-cluster-floorplan ci-cluster-place ci-cluster-checks ci-cluster-early ci-tile-checks ci-cluster-power ci-cluster-upf ci-power-window model

# A failed part stops its lane; the other lanes run to their end and make
# then fails. Each part's output is printed whole when it ends.
ci:
	$(MAKE) -j 3 --keep-going --output-sync=target --no-print-directory $(CI_FLOW) CI_LANES=1 ci-lanes

ci-lanes: ci-function ci-cluster-checks ci-cluster-early ci-tile-checks ci-cluster-power ci-cluster-upf ci-power-window

ci-function: ci-function-tile ci-function-cluster

ci-function-tile:
	signoff run signoff/tile.toml --only $(FUNCTION_CHECKS) --out build/ci/tile-function -j $(FUNCTION_CORES)

ci-function-cluster:
	signoff run signoff/cluster.toml --only $(FUNCTION_CHECKS) --out build/ci/cluster-function -j $(FUNCTION_CORES)

# flow lane: the tile to placement, its views two at a time with one thread
# each, then the cluster; the views' make has job slots of its own, and make
# warns that it resets the job server there
ci-tile-views: build/tile/3_place.odb
	$(MAKE) -j $(CI_FLOW_THREADS) --no-print-directory CLUSTER_THREADS=1 tile-views

ci-cluster-floorplan: ci-tile-views $(CLUSTER_BUILD)/1_synth.v
	$(MAKE) --no-print-directory cluster-floorplan

ci-cluster-place: ci-cluster-floorplan
	$(MAKE) --no-print-directory cluster-place

ci-cluster-checks: ci-cluster-place
	$(MAKE) --no-print-directory cluster-check-floorplan
	! $(MAKE) --no-print-directory cluster-check-floorplan-bad
	$(MAKE) --no-print-directory DESIGN=cluster check-spares

# check lane, after the cluster's synthesis
ci-cluster-early: $(CLUSTER_BUILD)/1_synth.v
	$(CI_CHECK) ci-cluster

ci-tile-checks: build/tile/3_place.odb
	$(CI_CHECK) ci-tile

ci-cluster-power: ci-cluster-floorplan
	$(CI_CHECK) cluster-power-check
	! $(CI_CHECK) cluster-power-check-bad

# the UPF read against the synthesized top, and its broken cases
ci-cluster-upf: ci-tile-views $(CLUSTER_BUILD)/1_synth.v
	$(CI_CHECK) cluster-upf-check
	$(CI_CHECK) cluster-upf-check-bad

# power and IR over the stressmark window, and its broken case
ci-power-window:
	$(CI_CHECK) check-power-window
	! $(CI_CHECK) check-power-window-bad

# the check lane's parts one after another, in CI only
ifeq ($(CI_LANES),1)
ci-tile-checks: | ci-cluster-early
ci-cluster-power: | ci-tile-checks
ci-cluster-upf: | ci-cluster-power
ci-function-tile: | ci-cluster-upf
ci-function-tile: private FUNCTION_CORES := 1
endif

# protocol model checks, outside CI
model:
	murphi/run.sh

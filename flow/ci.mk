# checks run at every landing
.PHONY: ci ci-function model

ci: ci-function
	$(MAKE) DESIGN=tile ci-tile
	$(MAKE) ci-cluster
	$(MAKE) TILE_STAGE=3_place cluster-check-floorplan
	! $(MAKE) TILE_STAGE=3_place cluster-check-floorplan-bad
	$(MAKE) TILE_STAGE=3_place cluster-power-check
	! $(MAKE) TILE_STAGE=3_place cluster-power-check-bad

ci-function:
	signoff run signoff/tile.toml --only lock,design,bench,coverage,mutants --out build/ci/tile-function
	signoff run signoff/cluster.toml --only lock,design,bench,coverage,mutants --out build/ci/cluster-function

# protocol model checks, outside CI
model:
	murphi/run.sh

# Tables of the spare groups in the integration notes, each written from its
# level's final database. A trial on another database runs the script with
# LEVEL, INPUT_DB and OUTPUT set and writes outside doc/.
SPARE_TABLE_TILE_DB ?= build/tile/final.odb
SPARE_TABLE_CLUSTER_DB ?= build/cluster/final.odb
SPARE_TABLE_OPENROAD := openroad -threads 1 -no_init -no_splash -exit

.PHONY: spare-tables

spare-tables: doc/spare_groups_tile.rst doc/spare_groups_cluster.rst

doc/spare_groups_tile.rst: $(SPARE_TABLE_TILE_DB) doc/spare_groups.tcl flow/tile/setup.tcl
	LEVEL=tile INPUT_DB=$< OUTPUT=$@ $(SPARE_TABLE_OPENROAD) doc/spare_groups.tcl

doc/spare_groups_cluster.rst: $(SPARE_TABLE_CLUSTER_DB) doc/spare_groups.tcl flow/cluster/setup.tcl
	LEVEL=cluster INPUT_DB=$< OUTPUT=$@ $(SPARE_TABLE_OPENROAD) doc/spare_groups.tcl

# routed layouts with the spare groups outlined
.PHONY: spare-images

spare-images: runs/tile_route_spares.png runs/cluster_route_spares.png

runs/tile_route_spares.png: build/tile/final.gds doc/spare_groups_tile.rst flow/lib/route_image.py
	$(PYTHON_EXE) flow/lib/route_image.py $< $@ 800 800 doc/spare_groups_tile.rst

runs/cluster_route_spares.png: build/cluster/final.gds doc/spare_groups_cluster.rst flow/lib/route_image.py
	$(PYTHON_EXE) flow/lib/route_image.py $< $@ 1100 600 doc/spare_groups_cluster.rst

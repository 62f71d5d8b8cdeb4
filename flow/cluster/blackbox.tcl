yosys -import

set rtl_files $::env(RTL_FILES)
source flow/lib/platform.tcl

# the tile's clock gates are kit cells
read_liberty -lib [sequential_liberty slow RVT]
read_slang -D SYNTHESIS --top tile --ignore-assertions {*}$rtl_files
hierarchy -check -top tile

# ports only: the cluster's synthesis keeps the tile as a cell, as its LEF is placed
blackbox tile
select =tile
write_verilog -blackboxes -selected $::env(BUILD_DIR)/tile_blackbox.v

# back end: clock tree, routing, finishing and hand-off views, each stage in
# the build folder that BUILD_DIR names, from its 3_place.odb

BACKEND_LIBRARY := $(LIBRARY) flow/lib/backend.tcl flow/lib/scan_hold.tcl flow/$(DESIGN)/clock.tcl

.PHONY: cts route finish

cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
finish: $(BUILD_DIR)/final.odb

$(BUILD_DIR)/4_cts.stamp: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$< flow/lib/cts.tcl $(BACKEND_LIBRARY) $(SDC))

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.stamp
	$(OPENROAD) flow/lib/cts.tcl > $(BUILD_DIR)/4_cts.log 2>&1 || { tail -20 $(BUILD_DIR)/4_cts.log; exit 1; }
	@grep '^4_cts:' $(BUILD_DIR)/4_cts.log

$(BUILD_DIR)/5_route.stamp: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,$< flow/lib/route.tcl flow/lib/decap.tcl $(BACKEND_LIBRARY) $(SDC))

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.stamp
	$(OPENROAD) flow/lib/route.tcl > $(BUILD_DIR)/5_route.log 2>&1 || { tail -20 $(BUILD_DIR)/5_route.log; exit 1; }
	@grep '^5_1_grt:\|^5_route:' $(BUILD_DIR)/5_route.log

# listed nets routed again on the routed database
$(BUILD_DIR)/5_fix.stamp: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,$< flow/lib/route_fix.tcl $(BACKEND_LIBRARY) $(SDC))

$(BUILD_DIR)/5_fix.odb: $(BUILD_DIR)/5_fix.stamp
	$(OPENROAD) flow/lib/route_fix.tcl > $(BUILD_DIR)/5_fix.log 2>&1 || { tail -20 $(BUILD_DIR)/5_fix.log; exit 1; }
	@grep '^5_fix:' $(BUILD_DIR)/5_fix.log

# threshold swaps, then fill, the final database, DEF, netlist and GDS, and
# extracted timing
$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/5_fix.odb FORCE
	$(call stamp,$< flow/lib/vt_recover.tcl flow/lib/finish.tcl $(BACKEND_LIBRARY) $(SDC))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.stamp
	$(OPENROAD) flow/lib/vt_recover.tcl > $(BUILD_DIR)/5_vt.log 2>&1 || { tail -20 $(BUILD_DIR)/5_vt.log; exit 1; }
	@grep '^5_vt:' $(BUILD_DIR)/5_vt.log
	$(OPENROAD) flow/lib/finish.tcl > $(BUILD_DIR)/6_final.log 2>&1 || { tail -20 $(BUILD_DIR)/6_final.log; exit 1; }
	@grep '^6_final:' $(BUILD_DIR)/6_final.log

# layout picture of the routed block
runs/$(DESIGN)_route.png: $(BUILD_DIR)/final.odb
	$(PYTHON_EXE) flow/lib/route_image.py $(BUILD_DIR)/final.gds $@ 800 800

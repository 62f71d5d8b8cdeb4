DESIGN ?= tile
THREADS ?= 8
RETIME_DEPTH ?=

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export TMPDIR := /tmp
export DESIGN THREADS RETIME_DEPTH

BUILD := build/$(DESIGN)$(if $(RETIME_DEPTH),/retime_$(RETIME_DEPTH))
export BUILD_DIR := $(BUILD)
export RTL_FILES := $(shell jq -r '.files | join(" ")' designs/$(DESIGN).json)

OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
LIBRARY := flow/lib/platform.tcl flow/lib/common.tcl flow/$(DESIGN)/setup.tcl
SDC := flow/$(DESIGN)/func.sdc flow/$(DESIGN)/off.sdc flow/$(DESIGN)/shift.sdc

.PHONY: all synth floorplan global_place place ci-tile check-floorplan check-floorplan-bad check-scan check-scan-bad early image handoff clean FORCE
.DELETE_ON_ERROR:

all: place check-floorplan

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global_place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_place.odb

# A stage's stamp holds the hash of its inputs' content and of its settings, and
# is rewritten only when that hash changes, so a stage reruns when an input
# changes and never for a date alone.
define stamp
	@mkdir -p $(dir $@)
	@hash=$$( { echo '$(2)'; sha256sum $(1) | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then echo "$$hash" > $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/lib/synth.tcl flow/lib/platform.tcl flow/$(DESIGN)/setup.tcl,RETIME_DEPTH=$(RETIME_DEPTH))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	yosys -c flow/lib/synth.tcl > $(BUILD)/1_synth.log 2>&1 || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	@echo "synthesis: $$(grep -A12 '=== $(DESIGN) ===' $(BUILD)/synth_stat.txt | grep -m1 ' cells' | awk '{print $$1}') cells, $$(grep 'Chip area' $(BUILD)/synth_stat.txt | awk '{print $$NF}') um2"
	$(if $(RETIME_DEPTH),,cp $@ $(BUILD)/synth.v)

$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/lib/floorplan.tcl flow/lib/scan_replace.tcl flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl $(LIBRARY) $(SDC))

# every flop but a synchronizer's first stage becomes its scan twin
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(OPENROAD) flow/lib/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }
	INPUT_DB=$@ OUTPUT_DB=$@ $(OPENROAD) flow/lib/scan_replace.tcl > $(BUILD)/2_scan_replace.log 2>&1 || { tail -20 $(BUILD)/2_scan_replace.log; exit 1; }
	@grep '^2_floorplan:\|^scan_replace:' $(BUILD)/2_floorplan.log $(BUILD)/2_scan_replace.log

$(BUILD)/3_1_global_place.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/lib/global_place.tcl flow/lib/spares.tcl flow/lib/scan_stitch.tcl $(LIBRARY) $(SDC))

# spare groups placed and fixed, then chains stitched by location once the
# flops have their places; the spare flops are protected once stitched
$(BUILD)/3_1_global_place.odb: $(BUILD)/3_1_global_place.stamp
	$(OPENROAD) flow/lib/global_place.tcl > $(BUILD)/3_1_global_place.log 2>&1 || { tail -20 $(BUILD)/3_1_global_place.log; exit 1; }
	INPUT_DB=$@ OUTPUT_DB=$@ $(OPENROAD) flow/lib/spares.tcl > $(BUILD)/3_1_spares.log 2>&1 || { tail -20 $(BUILD)/3_1_spares.log; exit 1; }
	INPUT_DB=$@ OUTPUT_DB=$@ $(OPENROAD) flow/lib/scan_stitch.tcl > $(BUILD)/3_1_scan_stitch.log 2>&1 || { tail -20 $(BUILD)/3_1_scan_stitch.log; exit 1; }
	INPUT_DB=$@ OUTPUT_DB=$@ SPARE_STEP=protect $(OPENROAD) flow/lib/spares.tcl > $(BUILD)/3_1_spares_protect.log 2>&1 || { tail -20 $(BUILD)/3_1_spares_protect.log; exit 1; }
	@grep '^3_1_global_place:\|^spares:\|^scan_stitch:' $(BUILD)/3_1_global_place.log $(BUILD)/3_1_spares.log $(BUILD)/3_1_scan_stitch.log $(BUILD)/3_1_spares_protect.log

$(BUILD)/3_place.stamp: $(BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$< flow/lib/place.tcl $(LIBRARY) $(SDC))

$(BUILD)/3_place.odb: $(BUILD)/3_place.stamp
	$(OPENROAD) flow/lib/place.tcl > $(BUILD)/3_place.log 2>&1 || { tail -20 $(BUILD)/3_place.log; exit 1; }
	@grep '^3_place:' $(BUILD)/3_place.log

# layout picture of the placed block
image: runs/$(DESIGN)_place.png

runs/$(DESIGN)_place.png: $(BUILD)/3_place.odb
	STAGE=3_place $(OPENROAD) flow/lib/layout_image.tcl > $(BUILD)/layout_image.log 2>&1
	$(PYTHON_EXE) flow/lib/layout_image.py $(BUILD)/3_place.shapes $@

# checks held in CI
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) tests/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|  )' $(BUILD)/check_floorplan.log; exit $$status

# Each broken case must fail the check on its own; the target fails if any passes.
FLOORPLAN_BAD_CASES := floorplan_pins_moved scan_chain_cut

check-floorplan-bad: $(BUILD)/3_place.odb
	@passed=0; for case in $(FLOORPLAN_BAD_CASES); do \
	  CASE=tests/cases/$$case.tcl $(OPENROAD) tests/check_floorplan.tcl > $(BUILD)/check_floorplan_$$case.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|  |cut:)' $(BUILD)/check_floorplan_$$case.log; \
	  if [ $$status -eq 0 ]; then echo "$$case: passed the floorplan check"; passed=1; else echo "$$case: failed the floorplan check, as it must"; fi; \
	done; exit $$passed

# shift through every scan chain of a stage's netlist, and a cut chain that must fail
SCAN_STAGE ?= 3_place

check-scan: $(BUILD)/$(SCAN_STAGE).odb
	STAGE=$(SCAN_STAGE) $(OPENROAD) tests/scan_shift.tcl > $(BUILD)/check_scan.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|chain )' $(BUILD)/check_scan.log; exit $$status

check-scan-bad: $(BUILD)/$(SCAN_STAGE).odb
	STAGE=$(SCAN_STAGE) CASE=tests/cases/scan_chain_cut.tcl $(OPENROAD) tests/scan_shift.tcl > $(BUILD)/check_scan_bad.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|chain |cut:)' $(BUILD)/check_scan_bad.log; exit $$status

early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $< --out $(BUILD)/signoff_early -j $(THREADS)

# The tile's CI checks on the placed tile, each in a make of its own so that
# no two run at once; the constraint checks read the global placement.
ci-tile: $(BUILD)/3_place.odb
	for mode in func off shift; do \
	  MODE=$$mode DESIGN=tile BUILD_DIR=build/tile $(OPENROAD) flow/lib/ci_checks.tcl > build/tile/ci_checks_$$mode.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  )' build/tile/ci_checks_$$mode.log; \
	  [ $$status -eq 0 ] || { tail -3 build/tile/ci_checks_$$mode.log; exit 1; }; \
	done
	$(MAKE) DESIGN=tile check-floorplan
	$(MAKE) DESIGN=tile check-scan
	$(MAKE) DESIGN=tile check-spares
	$(MAKE) DESIGN=tile check-spares-bad
	$(MAKE) DESIGN=tile early
	$(MAKE) DESIGN=tile check-floorplan-bad
	! $(MAKE) DESIGN=tile check-scan-bad

# Hand-off to chip integration: both levels brought up to date, then the
# views written, collected, read back and listed in a manifest
# (flow/cluster/views.mk). HANDOFF_UPDATE_LEVELS=0 takes the levels as built.
HANDOFF_UPDATE_LEVELS ?= 1

handoff:
ifeq ($(HANDOFF_UPDATE_LEVELS),1)
	$(MAKE) DESIGN=tile finish
	$(MAKE) TILE_STAGE=final cluster-finish
endif
	$(MAKE) TILE_STAGE=final handoff-collect

clean:
	rm -rf $(BUILD)
include flow/lib/backend.mk
include flow/cluster/cluster.mk
include flow/ci.mk
include flow/signoff.mk
include flow/cluster/power.mk
include flow/cluster/views.mk
include flow/spares.mk
include flow/docs.mk

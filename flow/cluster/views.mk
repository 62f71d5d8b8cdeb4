# hand-off views, collected, read back and listed

HANDOFF ?= build/handoff
HANDOFF_BUILD ?= build/handoff_views
HANDOFF_THREADS := 2
HANDOFF_OPENROAD := openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func off shift
HANDOFF_VIEW_SCRIPTS := flow/cluster/views.tcl flow/lib/views.tcl flow/lib/platform.tcl
HANDOFF_SIDES := late early

CLUSTER_VIEWS := $(HANDOFF_BUILD)/cluster.lef $(HANDOFF_BUILD)/cluster.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach side,$(HANDOFF_SIDES),$(HANDOFF_BUILD)/cluster_$(corner)_$(side).lib))
MODE_SDC := $(foreach level,tile cluster,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/$(level)_$(mode).sdc))
TILE_HANDOFF_VIEWS := $(TILE_VIEWS) build/tile/views/tile.v

.PHONY: handoff-views handoff-collect handoff-check-bad

handoff-views: $(CLUSTER_VIEWS) $(MODE_SDC)

# The stamp hashes the databases without naming them as prerequisites, so
# that collecting never remakes a level; make handoff updates the levels first.
define require
	@for file in $(1); do test -f $$file || { echo "$$file missing: make handoff builds it"; exit 1; }; done
endef

define view_session
	@mkdir -p $(HANDOFF_BUILD)
	VIEW=$(2) $(1) $(HANDOFF_OPENROAD) flow/cluster/views.tcl > $(HANDOFF_BUILD)/$(3).log 2>&1 || { tail -20 $(HANDOFF_BUILD)/$(3).log; exit 1; }
	@grep '^views:' $(HANDOFF_BUILD)/$(3).log
endef

CLUSTER_VIEW_ENV := DESIGN=cluster BUILD_DIR=$(CLUSTER_BUILD) VIEWS_DIR=$(HANDOFF_BUILD) THREADS=$(HANDOFF_THREADS)

# cluster abstract and netlist
$(HANDOFF_BUILD)/cluster.lef.stamp: FORCE
	$(call require,$(CLUSTER_BUILD)/final.odb build/tile/views/tile.lef)
	$(call stamp,$(CLUSTER_BUILD)/final.odb build/tile/views/tile.lef $(HANDOFF_VIEW_SCRIPTS) flow/cluster/setup.tcl)

$(HANDOFF_BUILD)/cluster.lef $(HANDOFF_BUILD)/cluster.v &: $(HANDOFF_BUILD)/cluster.lef.stamp
	@mkdir -p $(HANDOFF_BUILD)
	VIEW=lef $(CLUSTER_VIEW_ENV) $(HANDOFF_OPENROAD) flow/lib/views.tcl > $(HANDOFF_BUILD)/cluster_lef.log 2>&1 || { tail -20 $(HANDOFF_BUILD)/cluster_lef.log; exit 1; }

# cluster timing models, a late and an early one at each corner, written by
# the tile's views script in a func and a shift session of the corner's own
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/cluster_$(corner).lib.stamp): $(HANDOFF_BUILD)/cluster_%.lib.stamp: build/tile/views/tile_%_late.lib build/tile/views/tile_%_early.lib FORCE
	$(call require,$(CLUSTER_BUILD)/final.odb $(CLUSTER_BUILD)/final.spef build/tile/views/tile.lef)
	$(call stamp,$(CLUSTER_BUILD)/final.odb $(CLUSTER_BUILD)/final.spef build/tile/views/tile.lef build/tile/views/tile_$*_late.lib build/tile/views/tile_$*_early.lib flow/cluster/cluster.sdc /opt/signoff/sdc.tcl $(HANDOFF_VIEW_SCRIPTS) flow/cluster/setup.tcl)

$(HANDOFF_BUILD)/cluster_%_late.lib $(HANDOFF_BUILD)/cluster_%_early.lib: $(HANDOFF_BUILD)/cluster_%.lib.stamp
	$(call model_sessions,$@,$*,$(CLUSTER_VIEW_ENV),$(HANDOFF_OPENROAD),cluster_)

# constraints by mode of each level, as sign-off reads them
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/cluster_$(mode).sdc.stamp): $(HANDOFF_BUILD)/cluster_%.sdc.stamp: $(TILE_MODELS) FORCE
	$(call require,$(CLUSTER_BUILD)/final.odb $(CLUSTER_BUILD)/final.spef)
	$(call stamp,$(CLUSTER_BUILD)/final.odb $(CLUSTER_BUILD)/final.spef $(TILE_VIEWS) flow/cluster/$*.sdc flow/cluster/cluster.sdc /opt/signoff/sdc.tcl $(HANDOFF_VIEW_SCRIPTS) flow/cluster/setup.tcl)

$(HANDOFF_BUILD)/cluster_%.sdc: $(HANDOFF_BUILD)/cluster_%.sdc.stamp
	$(call view_session,$(CLUSTER_VIEW_ENV),$*,cluster_$*_sdc)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/tile_$(mode).sdc.stamp): $(HANDOFF_BUILD)/tile_%.sdc.stamp: FORCE
	$(call require,build/tile/final.odb build/tile/final.spef)
	$(call stamp,build/tile/final.odb build/tile/final.spef flow/tile/$*.sdc /opt/signoff/sdc.tcl $(HANDOFF_VIEW_SCRIPTS) flow/tile/setup.tcl)

$(HANDOFF_BUILD)/tile_%.sdc: $(HANDOFF_BUILD)/tile_%.sdc.stamp
	$(call view_session,DESIGN=tile BUILD_DIR=build/tile VIEWS_DIR=$(HANDOFF_BUILD) THREADS=$(HANDOFF_THREADS),$*,tile_$*_sdc)

# hand-off files, each as HANDOFF_NAME:SOURCE
CORNER_FILE_slow := ss
CORNER_FILE_typical := tt
CORNER_FILE_fast := ff
HANDOFF_FILES := \
  tile/tile.lef:build/tile/views/tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach side,$(HANDOFF_SIDES),tile/tile_$(CORNER_FILE_$(corner))_$(side).lib:build/tile/views/tile_$(corner)_$(side).lib)) \
  tile/tile.v:build/tile/views/tile.v \
  tile/tile.spef:build/tile/final.spef \
  $(foreach mode,$(HANDOFF_MODES),tile/tile_$(mode).sdc:$(HANDOFF_BUILD)/tile_$(mode).sdc) \
  tile/tile.gds:build/tile/final.gds \
  cluster/cluster.gds:$(CLUSTER_BUILD)/final.gds \
  cluster/cluster.v:$(HANDOFF_BUILD)/cluster.v \
  cluster/tile.v:build/tile/views/tile.v \
  cluster/cluster.spef:$(CLUSTER_BUILD)/final.spef \
  cluster/tile.spef:build/tile/final.spef \
  $(foreach mode,$(HANDOFF_MODES),cluster/cluster_$(mode).sdc:$(HANDOFF_BUILD)/cluster_$(mode).sdc) \
  cluster/cluster.upf:upf/cluster.upf \
  cluster/cluster.lef:$(HANDOFF_BUILD)/cluster.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach side,$(HANDOFF_SIDES),cluster/cluster_$(CORNER_FILE_$(corner))_$(side).lib:$(HANDOFF_BUILD)/cluster_$(corner)_$(side).lib)) \
  cluster/power_sequence.rst:doc/power_sequence.rst
HANDOFF_SOURCES := $(foreach pair,$(HANDOFF_FILES),$(lastword $(subst :, ,$(pair))))

# files copied only when a source's content changed
$(HANDOFF_BUILD)/collect.stamp: $(CLUSTER_VIEWS) $(MODE_SDC) $(TILE_HANDOFF_VIEWS) FORCE
	$(call require,$(HANDOFF_SOURCES))
	$(call stamp,$(HANDOFF_SOURCES),$(HANDOFF_FILES))

$(HANDOFF)/SHA256SUMS: $(HANDOFF_BUILD)/collect.stamp
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/tile $(HANDOFF)/cluster
	@for pair in $(HANDOFF_FILES); do cp $${pair#*:} $(HANDOFF)/$${pair%%:*} || exit 1; done
	cd $(HANDOFF) && sha256sum $(foreach pair,$(HANDOFF_FILES),$(firstword $(subst :, ,$(pair)))) > SHA256SUMS.partial && mv SHA256SUMS.partial SHA256SUMS

# read-back of the collected files, each run again only when a file or the check changed
HANDOFF_CHECKS := handoff_views handoff_arcs handoff_upf
HANDOFF_CHECK_ENV := HANDOFF=$(HANDOFF)

$(foreach check,$(HANDOFF_CHECKS),$(HANDOFF_BUILD)/$(check).stamp): $(HANDOFF_BUILD)/%.stamp: $(HANDOFF)/SHA256SUMS FORCE
	$(call stamp,$< tests/$*.tcl tests/handoff_common.tcl tests/check_common.tcl flow/lib/platform.tcl)

# A check's verdict is kept, PASS or FAIL, so that an unchanged hand-off is
# not read again; a check that stopped is run again next time.
$(HANDOFF_BUILD)/%.result: $(HANDOFF_BUILD)/%.stamp
	@status=0; env $(HANDOFF_CHECK_ENV) WORK=$(HANDOFF_BUILD)/$* tclsh tests/$*.tcl > $(HANDOFF_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|  )' $(HANDOFF_BUILD)/$*.log > $@.partial; cat $@.partial; \
	if [ $$status -eq 0 ] && grep -q '^PASS $* ' $@.partial; then mv $@.partial $@; \
	elif [ $$status -ne 0 ] && grep '^FAIL $* ' $@.partial | grep -vq ' - stopped: '; then mv $@.partial $@; \
	else rm -f $@.partial; echo "$* stopped (exit $$status), see $(HANDOFF_BUILD)/$*.log"; exit 1; fi

HANDOFF_RESULTS := $(foreach check,$(HANDOFF_CHECKS),$(HANDOFF_BUILD)/$(check).result)

$(HANDOFF_BUILD)/manifest.stamp: $(HANDOFF)/SHA256SUMS $(HANDOFF_RESULTS) FORCE
	$(call stamp,$(HANDOFF)/SHA256SUMS $(HANDOFF_RESULTS) flow/cluster/views.tcl signoff/pending)

$(HANDOFF)/manifest.rst: $(HANDOFF_BUILD)/manifest.stamp
	VIEW=manifest DESIGN=cluster HANDOFF=$(HANDOFF) VIEWS_DIR=$(HANDOFF_BUILD) tclsh flow/cluster/views.tcl > $@.partial && mv $@.partial $@
	@echo "hand-off in $(HANDOFF): $$(grep -c . $(HANDOFF)/SHA256SUMS) files, manifest $@"

# the hand-off fails while any read-back does
handoff-collect: $(HANDOFF)/manifest.rst
	@! grep -h '^FAIL' $(HANDOFF_RESULTS)

# Each broken case must fail its check; the target fails if any passes.
HANDOFF_BAD_CASES := handoff_views:handoff_pin_missing handoff_arcs:handoff_wrong_corner handoff_arcs:handoff_early_arc_late handoff_arcs:handoff_right_at_budget \
  handoff_upf:handoff_upf_release_1_7 handoff_upf:handoff_upf_test_mode_left_out handoff_upf:handoff_upf_sense_high

handoff-check-bad: $(HANDOFF)/manifest.rst
	@passed=0; for pair in $(HANDOFF_BAD_CASES); do check=$${pair%%:*}; case=$${pair#*:}; \
	  env $(HANDOFF_CHECK_ENV) WORK=$(HANDOFF_BUILD)/$$check CASE=tests/cases/$$case.tcl tclsh tests/$$check.tcl > $(HANDOFF_BUILD)/$${check}_$$case.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |case:)' $(HANDOFF_BUILD)/$${check}_$$case.log; \
	  if [ $$status -eq 0 ]; then echo "$$case: passed $$check"; passed=1; else echo "$$case: failed $$check, as it must"; fi; \
	done; exit $$passed

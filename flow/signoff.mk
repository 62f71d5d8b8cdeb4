# Sign-off: every level rebuilt to GDS from a clean tree, the sign-off command
# at each level, then the project's own checks on what was built. Every step
# runs even after another has failed, so that every figure is produced; the
# summary lists each step, and the target fails if any step failed.

SIGNOFF_OUT := build/signoff
CHECKS_OUT := build/checks
SUMMARY := $(SIGNOFF_OUT)/summary.txt
CHECKS_SUMMARY := $(CHECKS_OUT)/summary.txt
CHECK_LOGS := $(CHECKS_OUT)/logs

# the checks read sign-off's netlists and parasitics, and the flow's final databases
CHECK_ENV := TILE_OUT=$(SIGNOFF_OUT)/tile CLUSTER_OUT=$(SIGNOFF_OUT)/cluster \
  TILE_NETLIST=$(SIGNOFF_OUT)/tile/layout/final.v CLUSTER_NETLIST=$(SIGNOFF_OUT)/cluster/layout/final.v \
  TILE_DB=build/tile/final.odb CLUSTER_DB=build/cluster/final.odb
CHECK_STA := sta -no_init -no_splash -threads 1 -exit
CHECK_OPENROAD := openroad -threads 1 -no_init -no_splash -exit

# $(call step,NAME,COMMAND,SUMMARY): runs a step into its own log and adds
# one line to the summary: the step's first FAIL line, else its last PASS
# line, else one made from its exit status. A step passes only with exit
# status 0 and a PASS line.
define step
	@mkdir -p $(dir $(3)) $(CHECK_LOGS)
	@echo "$(1): $(2)"
	@status=0; $(2) > $(CHECK_LOGS)/$(1).log 2>&1 || status=$$?; \
	line=$$( { grep -m1 '^FAIL ' $(CHECK_LOGS)/$(1).log || grep '^PASS ' $(CHECK_LOGS)/$(1).log | tail -1; } | sed -E 's/^(PASS|FAIL) $(1) /\1 /'); \
	if [ $$status -eq 0 ] && [ "$${line%% *}" = PASS ]; then echo "PASS $(1) $${line#PASS }" >> $(3); \
	elif [ -n "$$line" ]; then echo "FAIL $(1) $${line#* } (exit $$status)" >> $(3); \
	else echo "FAIL $(1) - exit $$status, no summary line, see $(CHECK_LOGS)/$(1).log" >> $(3); fi; \
	tail -1 $(3)
endef

# $(call build,NAME,COMMAND): a build step passes on exit status 0
define build
	@mkdir -p $(dir $(SUMMARY)) $(CHECK_LOGS)
	@echo "$(1): $(2)"
	@status=0; $(2) > $(CHECK_LOGS)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "PASS $(1) built" >> $(SUMMARY); \
	else echo "FAIL $(1) exit $$status, see $(CHECK_LOGS)/$(1).log" >> $(SUMMARY); fi; \
	tail -1 $(SUMMARY)
endef

# a sign-off run passes only on a verdict line that starts SIGNOFF PASS
define signoff_run
	@mkdir -p $(CHECK_LOGS)
	@echo "signoff_$(1): signoff run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) -j $(2)"
	@signoff run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) -j $(2) > $(CHECK_LOGS)/signoff_$(1).log 2>&1; \
	verdict=$$(grep -E '^SIGNOFF ' $(CHECK_LOGS)/signoff_$(1).log | tail -1); \
	if [ "$${verdict#SIGNOFF PASS }" != "$$verdict" ]; then echo "PASS signoff_$(1) $$verdict" >> $(SUMMARY); \
	else echo "FAIL signoff_$(1) $${verdict:-no verdict}, see $(SIGNOFF_OUT)/$(1)/report.json" >> $(SUMMARY); fi; \
	tail -1 $(SUMMARY)
endef

# The tile's sign-off runs beside the cluster's build, whose flow takes 8
# threads; the cluster's sign-off runs alone.
TILE_SIGNOFF_THREADS := 6
CLUSTER_SIGNOFF_THREADS := 12

.PHONY: signoff signoff-tile-branch signoff-cluster-branch checks checks-run check-power-window check-power-window-bad

signoff:
	rm -rf build/tile build/cluster $(SIGNOFF_OUT) $(CHECKS_OUT)
	@mkdir -p $(SIGNOFF_OUT)
	$(call build,tile_finish,$(MAKE) DESIGN=tile finish)
	$(call build,tile_views,$(MAKE) TILE_STAGE=final tile-views)
	@$(MAKE) --no-print-directory -j2 signoff-tile-branch signoff-cluster-branch
	@$(MAKE) --no-print-directory checks-run
	@cat $(CHECKS_SUMMARY) >> $(SUMMARY)
	@echo; cat $(SUMMARY)
	@! grep -q '^FAIL' $(SUMMARY)

signoff-tile-branch:
	$(call signoff_run,tile,$(TILE_SIGNOFF_THREADS))

signoff-cluster-branch:
	$(call build,cluster_finish,$(MAKE) cluster-finish)
	$(call signoff_run,cluster,$(CLUSTER_SIGNOFF_THREADS))

# the project's checks alone, on what is built
checks:
	@$(MAKE) --no-print-directory checks-run
	@echo; cat $(CHECKS_SUMMARY)
	@! grep -q '^FAIL' $(CHECKS_SUMMARY)

checks-run:
	@rm -f $(CHECKS_SUMMARY)
	$(call step,power_window,python3 tests/power_window.py $(POWER_CONFIGURATIONS),$(CHECKS_SUMMARY))
	$(call step,isolation_sim,env $(CHECK_ENV) $(CHECK_STA) tests/isolation_sim.tcl,$(CHECKS_SUMMARY))
	$(call step,reset_outputs_tile,env $(CHECK_ENV) LEVEL=tile $(CHECK_STA) tests/reset_outputs.tcl,$(CHECKS_SUMMARY))
	$(call step,reset_outputs_cluster,env $(CHECK_ENV) LEVEL=cluster $(CHECK_STA) tests/reset_outputs.tcl,$(CHECKS_SUMMARY))
	$(call step,flat_timing,env $(CHECK_ENV) $(CHECK_STA) tests/flat_timing.tcl,$(CHECKS_SUMMARY))
	$(call step,clock_tree,env $(CHECK_ENV) $(CHECK_STA) tests/clock_tree.tcl,$(CHECKS_SUMMARY))
	$(call step,vt_share,env $(CHECK_ENV) $(CHECK_OPENROAD) tests/vt_share.tcl,$(CHECKS_SUMMARY))
	$(call step,utilization,env $(CHECK_ENV) $(CHECK_OPENROAD) tests/utilization.tcl,$(CHECKS_SUMMARY))
	$(call step,scan_shift_tile,env DESIGN=tile BUILD_DIR=build/tile STAGE=final $(CHECK_OPENROAD) tests/scan_shift.tcl,$(CHECKS_SUMMARY))
	$(call step,scan_shift_cluster,env $(CHECK_ENV) $(CHECK_STA) tests/cluster_scan_shift.tcl,$(CHECKS_SUMMARY))
	$(call step,floorplan_tile,env DESIGN=tile BUILD_DIR=build/tile STAGE=final $(CHECK_OPENROAD) tests/check_floorplan.tcl,$(CHECKS_SUMMARY))
	$(call step,floorplan_cluster,env DESIGN=cluster BUILD_DIR=build/cluster STAGE=final $(CHECK_OPENROAD) tests/check_cluster_floorplan.tcl,$(CHECKS_SUMMARY))
	$(call step,spares_tile,env $(CHECK_ENV) LEVEL=tile STAGE=final FINAL_DB=build/tile/final.odb PLACED_DB=build/tile/3_place.odb $(CHECK_OPENROAD) tests/spares.tcl,$(CHECKS_SUMMARY))
	$(call step,spares_cluster,env $(CHECK_ENV) LEVEL=cluster STAGE=final FINAL_DB=build/cluster/final.odb PLACED_DB=build/cluster/3_place.odb $(CHECK_OPENROAD) tests/spares.tcl,$(CHECKS_SUMMARY))
	$(call step,scan_hold_branch_tile,env $(CHECK_ENV) LEVEL=tile $(CHECK_OPENROAD) tests/scan_hold_branch.tcl,$(CHECKS_SUMMARY))
	$(call step,scan_hold_branch_cluster,env $(CHECK_ENV) LEVEL=cluster $(CHECK_OPENROAD) tests/scan_hold_branch.tcl,$(CHECKS_SUMMARY))

# power and IR of both levels come from the stressmark window of the workload
# run; the bad case is release 1.7's tile configuration, which had none
POWER_CONFIGURATIONS := signoff/tile.toml signoff/cluster.toml

check-power-window:
	python3 tests/power_window.py $(POWER_CONFIGURATIONS)

check-power-window-bad:
	python3 tests/power_window.py tests/cases/tile_power_no_window.toml

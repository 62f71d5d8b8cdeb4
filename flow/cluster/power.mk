# sign-off's supply sources: the points under each bump's pad, written from
# the cluster's floorplan database, and a check that the committed file is current

POWER_BUILD := build/power
POWER_SOURCES := signoff/cluster_power.toml
POWER_COMMITTED ?= $(POWER_SOURCES)
POWER_GENERATOR := $(CLUSTER_ENV) $(CLUSTER_OPENROAD) flow/cluster/bumps.tcl

.PHONY: cluster-power cluster-power-check cluster-power-check-bad

cluster-power: $(CLUSTER_BUILD)/2_floorplan.odb
	@mkdir -p $(POWER_BUILD)
	INPUT_DB=$< OUTPUT=$(POWER_SOURCES) $(POWER_GENERATOR) > $(POWER_BUILD)/bumps.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|VDD|VSS)' $(POWER_BUILD)/bumps.log; exit $$status

cluster-power-check: $(CLUSTER_BUILD)/2_floorplan.odb
	@mkdir -p $(POWER_BUILD)
	@INPUT_DB=$< OUTPUT=$(POWER_BUILD)/cluster_power.toml $(POWER_GENERATOR) > $(POWER_BUILD)/bumps_check.log 2>&1 || { grep '^FAIL' $(POWER_BUILD)/bumps_check.log; tail -3 $(POWER_BUILD)/bumps_check.log; exit 1; }
	@if cmp -s $(POWER_COMMITTED) $(POWER_BUILD)/cluster_power.toml; then \
	  echo "PASS: $(POWER_COMMITTED) equals the sources written from $<"; \
	else \
	  diff $(POWER_COMMITTED) $(POWER_BUILD)/cluster_power.toml | head -8; \
	  echo "FAIL: $(POWER_COMMITTED) is not the sources written from $< (make cluster-power)"; exit 1; \
	fi

# Each broken case must fail: stale sources against the floorplan, and a pad
# with no via array under it. The target fails when all of them do.
cluster-power-check-bad: $(CLUSTER_BUILD)/2_floorplan.odb
	@mkdir -p $(POWER_BUILD)
	@INPUT_DB=$< OUTPUT=$(POWER_BUILD)/cluster_power.toml $(POWER_GENERATOR) > $(POWER_BUILD)/bumps_check.log 2>&1 || { echo "the generator did not run"; exit 0; }; \
	passed=0; \
	if cmp -s tests/cases/cluster_power_stale.toml $(POWER_BUILD)/cluster_power.toml; then \
	  echo "stale sources passed"; passed=1; \
	else \
	  echo "FAIL: tests/cases/cluster_power_stale.toml is not the sources written from $<"; \
	fi; \
	CASE=tests/cases/bump_without_cuts.tcl INPUT_DB=$< OUTPUT=$(POWER_BUILD)/cluster_power_bad.toml $(POWER_GENERATOR) > $(POWER_BUILD)/bumps_bad.log 2>&1 && passed=1; \
	grep '^FAIL' $(POWER_BUILD)/bumps_bad.log || echo "a pad without cuts passed"; \
	if [ $$passed -eq 1 ]; then exit 0; fi; \
	echo "every broken case failed, as it must"; exit 1

# Spare cells of a level against the database in which they were placed:
# SPARES_STAGE final checks the final database against the placed one, and
# 3_place the placed database against the global placement.
SPARES_STAGE ?= 3_place
SPARES_BUILD ?= $(BUILD)
SPARES_ENV = LEVEL=$(DESIGN) STAGE=$(SPARES_STAGE) FINAL_DB=$(SPARES_BUILD)/final.odb \
  PLACED_DB=$(SPARES_BUILD)/3_place.odb GLOBAL_PLACE_DB=$(SPARES_BUILD)/3_1_global_place.odb

# each broken case must fail the check at the items it breaks
SPARES_BAD_CASES := spares_group_removed:groups spares_resized:masters spares_disturbed:placement,connections,protection

.PHONY: check-spares check-spares-bad

check-spares: $(SPARES_BUILD)/$(SPARES_STAGE).odb
	$(SPARES_ENV) $(OPENROAD) tests/spares.tcl > $(SPARES_BUILD)/check_spares.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|  )' $(SPARES_BUILD)/check_spares.log; exit $$status

check-spares-bad: $(SPARES_BUILD)/$(SPARES_STAGE).odb
	@failed=0; for entry in $(SPARES_BAD_CASES); do \
	  case=$${entry%%:*}; items=$$(echo $${entry#*:} | tr , ' '); log=$(SPARES_BUILD)/check_spares_$$case.log; \
	  CASE=tests/cases/$$case.tcl $(SPARES_ENV) $(OPENROAD) tests/spares.tcl > $$log 2>&1; \
	  status=$$?; grep -E '^(FAIL|[a-z]+:)' $$log; \
	  for item in $$items; do \
	    if [ $$status -ne 0 ] && grep -q "^FAIL spares_$(DESIGN) $$item " $$log; then echo "$$case: failed the spare check at $$item, as it must"; \
	    else echo "$$case: did not fail the spare check at $$item"; failed=1; fi; \
	  done; \
	done; exit $$failed

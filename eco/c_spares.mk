# C-stepping spare cells

# SPARES_DB names the database to check. The fault case writes its copy
# without one group's XOR to SPARES_BAD_DB.
SPARES_BAD_DB ?= build/spares_dev/spares_bad.odb

.PHONY: check_spares check_spares_fault

check_spares:
	SPARES_DB=$(SPARES_DB) openroad -no_init -threads 2 -exit scripts/check_spares.tcl

# Pass only when the check fails on the incomplete group, so that a check
# that stops for another reason does not count.
check_spares_fault:
	SPARES_DB=$(SPARES_DB) SPARES_BAD_DB=$(SPARES_BAD_DB) openroad -no_init -threads 2 -exit tests/cases/spares_bad.tcl
	@log=$(basename $(SPARES_BAD_DB)).check.log; \
	if SPARES_DB=$(SPARES_BAD_DB) openroad -no_init -threads 2 -exit scripts/check_spares.tcl > $$log 2>&1; then \
	  grep -E '^(CHECK|check_spares)' $$log; \
	  echo "check_spares_fault: the check passed the bad database"; exit 1; \
	fi; \
	grep -E '^(CHECK|check_spares)' $$log; \
	if ! grep -q '^CHECK groups_complete: .* MISS$$' $$log; then \
	  echo "check_spares_fault: the check failed, but not on the incomplete group"; exit 1; \
	fi; \
	echo "check_spares_fault: the check failed on the bad database, as it must"

# D-stepping spare cells

# The D check reads the spares that the patch used from SPARES_USED. The
# fault case writes its copy, with one unused spare's input lifted off its
# tie net, to SPARES_D_BAD_DB.
SPARES_D_BAD_DB ?= build/spares_d/spares_used_bad.odb

.PHONY: check_spares_d check_spares_d_fault

# Set the defaults on these targets only, so that check_spares keeps
# stopping when SPARES_DB is not given.
check_spares_d check_spares_d_fault: SPARES_DB ?= build/eco_d/d_stepping.odb
check_spares_d check_spares_d_fault: SPARES_USED ?= build/eco_d/d_stepping.spares.txt

check_spares_d:
	SPARES_DB=$(SPARES_DB) SPARES_USED=$(SPARES_USED) openroad -no_init -threads 2 -exit scripts/check_spares.tcl

# Pass only when the check fails on the lifted input, so that a check
# that stops for another reason does not count.
check_spares_d_fault:
	@mkdir -p $(dir $(SPARES_D_BAD_DB)); \
	case_log=$(basename $(SPARES_D_BAD_DB)).case.log; \
	if ! SPARES_DB=$(SPARES_DB) SPARES_USED=$(SPARES_USED) SPARES_BAD_DB=$(SPARES_D_BAD_DB) \
	  openroad -no_init -threads 2 -exit tests/cases/spares_used_bad.tcl > $$case_log 2>&1; then \
	  cat $$case_log; echo "check_spares_d_fault: the fault case could not be written"; exit 1; \
	fi; \
	grep '^spares_used_bad' $$case_log; \
	victim=$$(sed -n 's/^spares_used_bad: took \([^ ]*\) off .*/\1/p' $$case_log); \
	if [ -z "$$victim" ]; then echo "check_spares_d_fault: the fault case named no input"; exit 1; fi; \
	log=$(basename $(SPARES_D_BAD_DB)).check.log; \
	if SPARES_DB=$(SPARES_D_BAD_DB) SPARES_USED=$(SPARES_USED) openroad -no_init -threads 2 -exit scripts/check_spares.tcl > $$log 2>&1; then \
	  grep -E '^(CHECK|FIGURE|check_spares)' $$log; \
	  echo "check_spares_d_fault: the check passed the bad database"; exit 1; \
	fi; \
	grep -E '^(CHECK|FIGURE|check_spares)' $$log; \
	if ! grep -q '^CHECK inputs_tied: .* MISS$$' $$log || ! grep -qF "check_spares: input not tied: $$victim" $$log; then \
	  echo "check_spares_d_fault: the check failed, but not on $$victim"; exit 1; \
	fi; \
	echo "check_spares_d_fault: the check failed on $$victim, as it must"

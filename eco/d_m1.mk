# D-stepping M1 mask

# The check compares the M1 shapes of M1_ECO with those of M1_BASE. The
# fault case writes its copy of M1_ECO with one added M1 stub to M1_BAD.
M1_BASE ?= build/eco_c/c_stepping.def
M1_ECO ?= build/eco_d/d_stepping.def
M1_BAD ?= build/m1_check/m1_bad.def

.PHONY: check_m1 check_m1_fault

check_m1:
	M1_BASE=$(M1_BASE) M1_ECO=$(M1_ECO) python3 scripts/check_m1.py

# Pass only when the check fails with the added stub as its one break, so
# that a check that stops for another reason does not count.
check_m1_fault:
	M1_ECO=$(M1_ECO) M1_BAD=$(M1_BAD) python3 tests/cases/m1_bad.py
	@log=$(basename $(M1_BAD)).check.log; \
	if M1_BASE=$(M1_BASE) M1_ECO=$(M1_BAD) python3 scripts/check_m1.py > $$log 2>&1; then \
	  grep -E '^(CHECK|check_m1: (PASS|FAIL|break))' $$log; \
	  echo "check_m1_fault: the check passed the bad DEF"; exit 1; \
	fi; \
	grep -E '^(CHECK|check_m1: (PASS|FAIL|break))' $$log; \
	if ! grep -q '^CHECK m1_mask: .*, breaks 1 (.*) MISS$$' $$log || \
	  [ "$$(grep '^check_m1: break, ' $$log)" != "check_m1: break, $$(cat $(basename $(M1_BAD)).shape)" ]; then \
	  echo "check_m1_fault: the check failed, but not on the added stub alone"; exit 1; \
	fi; \
	echo "check_m1_fault: the check failed on the added stub, as it must"

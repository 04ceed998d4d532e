# Deliberate test fault for scripts/lock_saturation.sh, never for the design.
# It removes the saturation of LOCK_COUNT.lost, so the count wraps to 0 at
# the 65,536th loss of lock.
s/if (lost_event && lost != COUNT_MAX)/if (lost_event)/

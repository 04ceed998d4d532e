# Deliberate test fault for scripts/lock_saturation.sh on the C RTL, never
# for the design. It removes the counter clear from fa_lock, so a clear at
# saturation leaves the counters at 65,535.
s/end else if (cfg_clear_counts) begin/end else if (1'b0) begin/

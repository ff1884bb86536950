# High effort took the trial placement from -73 ps to -60 ps of worst slack in under a minute, and top effort gave the same result.
set_effort high
# Setup repair keeps the logic as synthesised and sizes, buffers and swaps thresholds only. Rebuilding cones
# of logic rewrote 8,205 cells of release 1.1 for slack that the timing did not need, and took area from the
# utilisation bar.
set setup_repair_options {-skip_remap}

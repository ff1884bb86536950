set_effort high
# Hold repair pads only the ends under the margin. By default it also pads ends that meet the margin
# narrowly, which put about 1,000 cells on copy and scan paths that already met it.
set hold_repair_options {-hold_missed_only}
# Setup repair keeps the logic as synthesised and sizes, buffers and swaps thresholds only. Rebuilding cones
# of logic rewrote 8,205 cells of release 1.1 for slack that the timing did not need, and took area from the
# utilisation bar.
set setup_repair_options {-skip_remap}

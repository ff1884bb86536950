set_effort high
# Hold repair pads only the ends under the margin. By default it also pads ends that meet the margin
# narrowly, which put about 1,000 cells on copy and scan paths that already met it.
set hold_repair_options {-hold_missed_only}
# Setup repair rebuilds no cones of logic, as after the tree.
set setup_repair_options {-skip_remap}

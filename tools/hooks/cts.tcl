set_effort high
# Hold repair pads only the ends under the margin. By default it also pads ends that meet the margin
# narrowly, which put about 1,000 cells on copy and scan paths that already met it.
set hold_repair_options {-hold_missed_only}
# Setup repair rebuilds no cones of logic. With the default, two ends a few ps under the setup margin after
# the tree let repair rewrite over 6,000 cones across the block, which sign-off must then prove again.
set setup_repair_options {-few_cells -skip_remap}

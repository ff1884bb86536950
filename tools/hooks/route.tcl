set_effort high
# Hold repair pads only the ends under the margin. By default it also pads ends that meet the margin
# narrowly, which put about 1,000 cells on copy and scan paths that already met it.
set hold_repair_options {-hold_missed_only}
# Setup repair mends the failing paths alone and rebuilds no cones of logic, as after the tree. Left free, it
# resized 9,485 cells over the whole block at global route once a few ends came under its margin, for slack
# and for area, and took 10 to 12 ps of setup from the paths it made smaller or moved to LVT.
set setup_repair_options {-few_cells -skip_remap}

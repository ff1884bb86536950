# Hold repair pads only the ends under the margin, as on global routes.
set hold_repair_options {-hold_missed_only}
# Setup repair sizes and buffers only, as after the tree.
set setup_repair_options {-skip_remap}

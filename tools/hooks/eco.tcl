# Hold repair pads only the ends under the margin, as on global routes.
set hold_repair_options {-hold_missed_only}
# Setup repair mends the failing paths alone, sizes and buffers only, as after the tree and on global routes.
set setup_repair_options {-few_cells -skip_remap}

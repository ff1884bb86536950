# Placement settings of the place-and-route tool, sourced by flow/place.tcl before repair.
# High effort took the trial placement from -73 ps to -60 ps of worst slack in under a minute; top effort gave the same result.
set_effort high

# High effort took the trial placement from -73 ps to -60 ps of worst slack in under a minute, and top effort gave the same result.
set_effort high

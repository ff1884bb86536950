# laypnr's timer adds a delay to a gate where it sees one value reach two of its inputs, which OpenSTA and the
# sign-off do not. In mode func, with scan_en held at 0, it found this on the sign-extension adders of the
# scalar unit and put 5 to 9 ps on each (as_im[56] at -14.4 ps instead of +38.6 ps on signoff-5's layout).
# Each input is timed on its own here, as the sign-off and the model check do.
set_joint_inputs 0

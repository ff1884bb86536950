Model end report against sign-off on release 1.1
================================================

The hand-off writes each timing model in a router session of its own
(``flow/views.tcl``) and leaves the session's end report beside it. On
release 1.1's layout (signoff-6) the report beside the SS ``func`` model
gave +34.59 ps of setup slack on ``u_basis.part_zw_hi[26]``, where
sign-off gives +42.98 ps on the same end, from the same start
(``u_basis.op_w[10]``). We traced the 8.39 ps to the parasitics. The model
session read the router's own extraction, and sign-off extracts the
layout anew in OpenROAD. We changed the hand-off to extract as sign-off
does, and the report now gives +42.94 ps.

Trace
-----

``make model-gap`` times the end again in a session of its own for each
step, each step taking over one more of sign-off's inputs or settings
(``scripts/trace_model_gap.tcl``). The last step loads the same inputs in
OpenROAD as sign-off does. ``scripts/model_gap_table.py`` prints the table
and fails unless the last step is within 0.1 ps of the slack in sign-off's
own SS setup report. ``make model-gap-bad`` gives it that report with the
end's slack moved by 5 ps, which it rejects. The figures below come from
``make model-gap`` with ``TRACE_SIGNOFF`` on signoff-6's run folder, on
commit 34199bc, with the models as release 1.1 handed them off (the
``timer`` step was run again by hand after an edit of the script during
the run, with the same commands).

.. list-table::
   :header-rows: 1

   * - step
     - what changes
     - slack
     - change
   * - ``model``
     - the model session as written: ``final.spef`` read after the views SDC, the kit's memory views, LVT and SLVT cells, the tool hook
     - +34.59 ps
     -
   * - ``parasitics``
     - sign-off's SS extraction in place of ``final.spef``
     - +42.94 ps
     - +8.36 ps
   * - ``memories``
     - the flow's memory views (``flow/macro_lib.tcl``)
     - +42.94 ps
     - +0.00 ps
   * - ``cells``
     - RVT added, sequential cells without the clock gates' enable condition
     - +42.94 ps
     - +0.00 ps
   * - ``driver``
     - the mode's own SDC, with the BUFx4 driving cell on every input
     - +42.94 ps
     - +0.00 ps
   * - ``order``
     - the parasitics read before and again after the SDC
     - +42.94 ps
     - +0.00 ps
   * - ``analysis``
     - on-chip variation, recovery, removal and gated-clock checks set as sign-off sets them
     - +42.94 ps
     - +0.00 ps
   * - ``def``
     - the layout read from ``final.def``
     - +42.94 ps
     - +0.00 ps
   * - ``timer``
     - the same in OpenROAD (OpenSTA), without the tool hook
     - +42.98 ps
     - +0.03 ps
   * - sign-off
     - signoff-6, ``timing/func/SS/setup.rpt``
     - +43.0 ps
     -

The other items of the two sessions were equal at every step. Both apply
the SDC's 5% derates, and the same 33 ps of setup uncertainty and a setup
time of 25.4 ps appear in every row. Taking every derate off moves the
slack by +49.78 ps in the router and by +49.78 ps in OpenROAD, so both
count them alike. Both propagate the clocks and remove reconvergence
pessimism. The driving cell makes the launch clock 9.0 ps later and the
capture clock about 7 ps later, both on the common part of the tree, and
the reconvergence credit (45.52 against 43.47 ps) takes the difference
back. The port budgets do not reach a register-to-register end. Without
its hook the model session gives +34.06 ps, so the hook's joint-switching
setting is worth 0.53 ps here and moves the session towards sign-off.

Parasitics
----------

Both extractions use the kit's one rules file. The router's
(``flow/finish.tcl``) and OpenROAD's differ in their sums over the
97,130 nets that both hold:

.. list-table::
   :header-rows: 1

   * - figure
     - router (``final.spef``)
     - sign-off (``parasitics/SS.spef``)
   * - capacitance, all nets
     - 102.03 pF
     - 91.93 pF
   * - coupling capacitance
     - 21.76 pF
     - 43.30 pF
   * - resistance, all nets
     - 29.27 Mohm
     - 29.86 Mohm

The router's file carries 11% more capacitance. On the traced path the
loads are 2 to 3% heavier, and the end's arrival is 8.2 ps later. The
first stages of the path (cap in fF, slew, delay and time in ps), in the
model session on the router's file and on sign-off's:

::

  router    17.4985   89.8196   95.9356  437.2150 v u_basis.op_w[10]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_SL)
            13.9287   99.8578   70.4649  507.6799 ^ u_basis._3662_/Y (INVx2_ASAP7_75t_L)
            10.0167   73.1815   72.8294  580.5093 ^ u_basis._3709_/Y (AO33x2_ASAP7_75t_L)
                                        1328.8014   data arrival time
  sign-off  17.1270   88.3919   95.0970  436.5542 v u_basis.op_w[10]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_SL)
            13.4785   96.9193   68.8738  505.4281 ^ u_basis._3662_/Y (INVx2_ASAP7_75t_L)
             9.7962   71.8001   71.9658  577.3939 ^ u_basis._3709_/Y (AO33x2_ASAP7_75t_L)
                                        1320.6229   data arrival time

We tried to bring the router's extraction to sign-off's. The via
resistances were already in its database (17.2 ohm on V1 to V3, as in the
platform's RC file), and setting them again changed nothing. None of the
router's own extraction settings that we tried gave more than +36.39 ps
(*Tools*, section Files). OpenROAD's extraction of the DEF without via
resistances gave +45.70 ps. With the platform's RC file sourced before
it, the SPEF equals sign-off's line for line below the header, which
dates it.

Fix
---

The hand-off parasitics ``pimc.spef`` are now extracted in OpenROAD from
``final.def`` with the kit's rules and the via resistances of the
platform's RC file (``flow/extract.tcl``, about a minute), and every
model session reads them (commit 6a38b96). The router's ``final.spef``
still serves the layout stages and the project's own checks. The cause
lay in the hand-off's choice of extraction, not in either timer, and we
fixed it there because the chip level reads the models against
sign-off.

``make handoff`` was run on signoff-6's layout after the fix, with
``SIGNOFF_OUT`` on signoff-6's run folder for the IR and BIST reports.
The worst slack in each model session's end report moved towards
sign-off's at every corner:

.. list-table::
   :header-rows: 1

   * - session, check
     - before
     - after
     - sign-off (signoff-6)
   * - ``func`` SS, setup
     - +34.59 ps
     - +42.94 ps
     - +42.98 ps
   * - ``func`` SS, hold (``clk_core``)
     - +21.08 ps
     - +20.35 ps
     - +20.29 ps
   * - ``func`` FF, hold
     - +4.50 ps
     - +4.09 ps
     - +4.01 ps
   * - ``func`` FF, setup
     - +277.46 ps
     - +279.93 ps
     - +279.11 ps

All five model checks pass after the fix, as they did before it. The
routed block's own port figures moved with the extraction, by at most
7.4 ps, and each model follows its block as closely as before:

.. list-table::
   :header-rows: 1

   * - model
     - most optimistic port, before
     - after
     - most pessimistic port, before
     - after
     - largest move of the block's figure
   * - ``func`` SS
     - +1.4 ps
     - +1.5 ps
     - -1.4 ps
     - -1.3 ps
     - -5.7 ps (``ring_out``, latest clock to output)
   * - ``func`` TT
     - +2.4 ps
     - +1.8 ps
     - -1.4 ps
     - -1.3 ps
     - -3.6 ps (``ring_out``, latest clock to output)
   * - ``func`` FF
     - +1.0 ps
     - +1.0 ps
     - -1.0 ps
     - -1.0 ps
     - +2.6 ps (``downlink_in``, latest input)
   * - ``shift`` SS
     - +1.3 ps
     - +1.4 ps
     - -1.2 ps
     - -1.2 ps
     - -1.1 ps (``scan_out``, earliest clock to output)
   * - ``shift`` FF
     - +1.6 ps
     - +1.7 ps
     - -1.0 ps
     - -1.0 ps
     - +7.4 ps (``scan_out``, latest clock to output)

"Before" is ``make handoff-models`` on the models as release 1.1 handed
them off (8 min 47 s), "after" the same check within ``make handoff``.
The earliest clock-to-output of the old models was up to 2.3 ps later
than the block gives on sign-off's extraction (``func`` SS ``ring_out``),
so the old models were that much optimistic for hold at the chip level.

The other checks of ``make handoff`` passed (abstract, model sessions, IR
report, BIST result), except ``netlist_spef``, which failed because this
build folder holds no equivalence proof (``checks/equiv/in/net.v is
missing``). Run by hand against signoff-6's proof folder, it passes on
the new ``pimc.spef`` (all 97,448 nets named but 318 on a single pin).

After the fix ``make model-gap`` (commit 6a38b96) passes:

::

  step                  slack  change   arrival    crpr  uncert   setup
  model                +42.94            1320.6    43.5    33.0    25.4
  parasitics           +42.94   +0.00    1320.6    43.5    33.0    25.4
  ...
  timer                +42.98   +0.03    1329.7    46.5    33.0    25.4
  model_unhooked       +42.41   -0.53    1324.1    47.1    33.0    25.4   (against model)
  model_router_rc      +34.59   -8.36    1328.8    43.4    33.0    25.4   (against model)
  CHECK model_gap: PASS the steps take model +42.9 ps to timer +43.0 ps, sign-off reports +43.0 ps

``make model-gap-bad`` rejected the report with the moved slack
(``the last step (timer) gives +43.0 ps where sign-off reports
+48.0 ps``).

Bad inputs
----------

``make handoff-bad`` on the new views first failed twice, neither time in
a check. The doctor of ``violated_session`` took 40 ps off the worst SS
setup end, and at +42.94 ps the end stayed positive, so the doctor now
sets it to -10 ps. The model with doctored outputs was rejected
(``ul_out_tvalid`` +9.3 ps optimistic), but the target's pattern wanted
one space before the figure, which the check prints padded to five
characters below 10 ps, so the pattern now takes any number of spaces. After both
changes all ten doctored inputs were rejected (6 min 53 s). The netlist
and SPEF doctors were rejected there because this build folder holds no
equivalence proof, and by hand against signoff-6's proof folder they were
rejected for their own faults (``2 statements differ``, ``1 of 97448
nets ... are not in`` the doctored SPEF).

Not run
-------

- No sign-off was run, and the layout is signoff-6's, unchanged.
- The trace follows one end. Other ends were compared only through the
  worst slack of each end report. The SS session's worst hold lies on
  ``clk_ring`` from the input port ``ring_in_data[1]``, at +17.75 ps,
  because the views SDC has no input driving cell.
- ``make ci`` was not run after the change, since it stops at placement
  and touches none of the changed files.

Release 1.2
-----------

``make model-gap`` on signoff-7's layout and hand-off views, against
signoff-7's sign-off output:

::

    step                  slack  change   arrival    crpr  uncert   setup
    model                +45.36            1299.8    28.3    33.0    17.4
    parasitics           +45.36   +0.00    1299.8    28.3    33.0    17.4
    timer                +45.40   +0.03    1309.3    31.7    33.0    17.4
    model_router_rc      +37.50   -7.86    1309.7    28.3    33.0    17.1   (against model)
    CHECK model_gap: PASS the steps take model +45.4 ps to timer +45.4 ps, sign-off reports +45.4 ps

The models of release 1.2 read sign-off's extraction, so the parasitics
step changes nothing, and the end report lies 0.04 ps from sign-off. The
router's extraction would again have made the model 7.9 ps pessimistic.

``make model-gap`` on signoff-10's layout and hand-off views, against
signoff-10's sign-off output (7 minutes):

::

    model gap on u_engine.u_scalar.u_recip.y2_low_h[20]$_SDFF_PP0_/D, ps
    step                  slack  change   arrival    crpr  uncert   setup
    model                +35.10            1328.9    38.5    33.0    22.8
    parasitics           +35.10   +0.00    1328.9    38.5    33.0    22.8
    timer                +35.12   +0.02    1338.2    41.8    33.0    22.8
    model_router_rc      +25.52   -9.58    1341.0    38.5    33.0    22.8   (against model)
    CHECK model_gap: PASS the steps take model +35.1 ps to timer +35.1 ps, sign-off reports +35.1 ps

On the seven-row layout the model session's worst SS ``func`` end is the
same as sign-off's, and the report lies 0.02 ps from it. The router's
extraction would have made it 9.6 ps pessimistic.

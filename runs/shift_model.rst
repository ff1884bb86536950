Shift model at SS against the routed block
==========================================

On the release-1.1 candidate layout, four of the five model checks
pass, and ``shift`` at SS does not. The check gives the model a
clock-to-output range on ``scan_out[2]`` that is 14 ps narrower than the
block's:

.. code-block:: text

   timing_model: scan_out     clock_to_out_max block    539.4  model    540.6  optimism  -1.2 (scan_out[7]) to  +6.5 (scan_out[2]) ps
   timing_model: scan_out     clock_to_out_min block    390.3  model    392.7  optimism  +0.8 (scan_out[7]) to  +7.5 (scan_out[2]) ps

We found that the model is right for each transition, within 1.3 ps.
The difference is in how the check chooses the transition on each side.

Path of ``scan_out[2]``
-----------------------

The chain ends at ``u_engine.u_scalar.u_recip.exp_pipe[2][3]``
(``SDFHx2``), whose ``QN`` drives the port buffer ``output17863``
(``BUFx3``, SLVT) over 78 um. We printed the path with ``report_checks
-fields {slew cap input_pins} -digits 3`` in OpenSTA, loaded as the block
role of the check, and in the router with the model session's own
commands (``flow/views.tcl`` and its hook) followed by the same report.
Delays are in ps.

.. list-table::
   :header-rows: 1

   * - stage
     - max (fall), block
     - max (fall), model session
     - min (rise), block
     - min (rise), model session
   * - clock network to ``CLK``
     - 346.571
     - 346.491
     - 293.905
     - 294.553
   * - ``CLK`` to ``QN``
     - 102.392
     - 102.384
     - 88.196
     - 88.181
   * - net to ``output17863/A``
     - 5.972
     - 5.971
     - 5.258
     - 5.257
   * - ``output17863``
     - 38.069
     - 38.057
     - 29.988
     - 29.980
   * - net to the port
     - 1.514
     - 1.514
     - 1.371
     - 1.371
   * - arrival at ``scan_out[2]``
     - 494.518
     - 494.416
     - 418.718
     - 419.343

The two timers agree to 0.65 ps at every stage, derates and clock-gate
arcs included. Reconvergence credit does not enter a path to an output
port. The model session wrote a library identical to the hand-off's.

Per transition
--------------

In the block the output delay is the same for both transitions, so the
worst path is simply the latest (or the earliest) arrival. In the
harness each model output is captured by a ``DFFHQNx1``, and the check
takes the arrival of the path with the worst slack at that flop. Its
setup and hold times depend on the data transition. At the slews of
``scan_out[2]`` the setup time is 20.43 ps for a rising ``D`` and
9.72 ps for a falling one, and the hold time is -7.62 ps rising and
+8.53 ps falling. A falling output must therefore arrive 10.7 ps later
than the rising one to set the setup slack, and a rising output 16.2 ps
earlier than the falling one to set the hold slack.

Arrivals in ps, from ``find_timing_paths`` with ``-rise_to`` and
``-fall_to`` at the block's port and ``-rise_through`` and
``-fall_through`` at the model's pin:

.. list-table::
   :header-rows: 1

   * - port
     - max rise, block / model
     - max fall, block / model
     - min rise, block / model
     - min fall, block / model
   * - ``scan_out[0]``
     - 515.13 / 516.00
     - 519.52 / 520.41
     - 441.48 / 442.46
     - 445.00 / 446.09
   * - ``scan_out[1]``
     - 532.22 / 533.10
     - 531.73 / 532.63
     - 458.34 / 459.27
     - 457.94 / 459.02
   * - ``scan_out[2]``
     - 487.21 / 488.06
     - 494.52 / 495.43
     - 418.72 / 419.90
     - 425.19 / 426.18
   * - ``scan_out[3]``
     - 488.68 / 489.75
     - 489.48 / 490.56
     - 419.41 / 420.66
     - 420.15 / 421.23
   * - ``scan_out[4]``
     - 487.45 / 488.48
     - 488.37 / 489.38
     - 412.51 / 413.78
     - 413.35 / 414.42
   * - ``scan_out[5]``
     - 458.12 / 459.08
     - 459.76 / 460.74
     - 390.27 / 391.51
     - 391.61 / 392.66
   * - ``scan_out[6]``
     - 475.33 / 476.36
     - 476.55 / 477.64
     - 403.25 / 404.51
     - 404.29 / 405.41
   * - ``scan_out[7]``
     - 505.12 / 506.09
     - 539.42 / 540.64
     - 433.17 / 433.93
     - 465.16 / 466.26

Transition for transition, the model is 0.8 to 1.3 ps later than the
block on every scan output. This is the harness flop's pin (0.55 fF on
top of the 5 fF load). On ``scan_out[2]`` the falling output is only
7.3 ps later at max and the rising one 6.5 ps earlier at min, so the
harness chooses the rising output for the max and the falling one for
the min. The check then compares 488.06 with 494.52 (+6.5 ps) and 426.18
with 418.72 (+7.5 ps). On ``scan_out[0]`` the same choice gives +3.5 and
+4.6 ps. On ``scan_out[7]`` the falling output is 34 ps later, and both
sides choose it. The 6.1 ps miss at ``scan_out[6]`` on an earlier layout
may have the same cause, but that layout was not timed again.

Result
------

Neither the model session nor the layout causes the miss, so neither was
changed. The check itself compared a rising output on one side with a
falling one on the other, so its measure of outputs was corrected: both
roles now time each output for each transition apart and keep the latest
and the earliest arrival (``extreme_arrival`` in
``scripts/check_timing_models.tcl``). The bars of 6 ps optimistic and
20 ps pessimistic are unchanged. On the same layout and models all five
checks then pass:

.. code-block:: text

   timing_model: scan_out     clock_to_out_max block    539.4  model    540.6  optimism  -1.2 (scan_out[7]) to  -0.9 (scan_out[1]) ps
   timing_model: scan_out     clock_to_out_min block    390.3  model    391.5  optimism  +0.8 (scan_out[7]) to  +1.3 (scan_out[4]) ps
   CHECK timing_model_shift_slow: PASS 16 ports, no value over 6 ps optimistic or 20 ps pessimistic against the routed block

Every output of every model now lies within 1.5 ps of the block, about
1 ps of it from the harness flop's D pin on the 5 fF load. The doctored
model ``early_output_model`` (every clock-to-output arc of
``ul_out_tvalid`` 10 ps fast) is rejected with ``+9.4 (ul_out_tvalid)``
on ``clock_to_out_max``, and ``make handoff-bad`` now holds it beside the
doctored input arc.

Runs
----

All runs used the hand-off files of the release-1.1 candidate (netlist,
``final.spef``, ``final.odb``, ``pimc_views_shift.sdc``,
``pimc_shift_slow.lib``) at SS:

- ``make handoff-model-shift_slow``, with the model held back by ``-o``,
  which repeated the two lines above
- OpenSTA, loaded as the check's block role, with ``report_checks`` and
  ``find_timing_paths`` per transition to each scan output
- OpenSTA, loaded as the check's harness role, with the same reports
  through each model pin and the slacks at the capturing flops
- the router, with the model session's commands for ``shift`` at SS and
  the same reports added

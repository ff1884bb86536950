Hand-off timing models against sign-off
=======================================

The hand-off writes one Liberty model per mode and corner, each in a
router session of its own (``flow/views.tcl``), and beside each model the
end report of that session (``report_checks -path_delay min_max -format
end``). On the layout of signoff-5 the report of ``func`` at SS showed
``u_engine.u_scalar.as_im[56]`` at -14.44 ps, where sign-off reads
+45.4 ps at SS for the same end. We traced the difference to a delay model
of the router's timer and turned it off in the model sessions.

Sessions compared
-----------------

We read the model session's script and the sign-off session's own
``sta.tcl`` (signoff-5, ``timing/func/SS``) line by line.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - model session
     - sign-off session
   * - timer
     - the router
     - OpenROAD (OpenSTA)
   * - cell libraries
     - LVT and SLVT at SS, the kit's sequential files
     - RVT, LVT and SLVT at SS, sequential files without the clock gates' enable condition
   * - memories
     - the kit's views
     - the flow's copies, with power tables added
   * - layout
     - ``final.odb``
     - its own database from ``final.def``
   * - parasitics
     - ``final.spef`` (the router's extraction, one for all corners), read after the SDC, no ``-path`` or ``-corner``
     - its own extraction at SS, read before and again after the SDC
   * - wire RC
     - ``flow/rc.tcl`` (no effect on nets that the SPEF annotates)
     - none
   * - constraints
     - ``pimc_views_func.sdc``: the functional SDC without ``set_driving_cell``
     - ``pimc_func.sdc``, with the BUFx4 driving cell on every input
   * - derates, case analysis
     - the SDC's: 0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the memories, ``test_mode``, ``scan_en`` and ``clk_scan`` at 0
     - the same lines
   * - clocks
     - propagated
     - propagated, on-chip variation, recovery, removal and gated-clock checks on
   * - stage hooks
     - none
     - none

We changed the model session one item at a time (about 3 s and 1 GB a
run): the RVT libraries added, sign-off's sequential files, the SPEF read
before the SDC, no ``flow/rc.tcl``, an explicit single corner and
sign-off's SPEF. Only sign-off's SPEF moved the slack of ``as_im[56]``,
from -14.44 to -7.56 ps. The memories, the driving cell, the database
and the analysis switches were not changed one by one. Together they
account for 0.1 ps at most (see Runs).

Cause
-----

``report_dcalc`` on the full adders of the path shows the cause. In the
model session the router adds a delay to an arc when it sees the same
value reach two inputs of the gate, and so takes them to change at once.
OpenSTA has no such model. On ``u_engine.u_scalar._47633_`` (``FAx1``, ``CI`` falling to
``CON`` rising) the table gives 37.96 ps, the router adds 6.82 ps, and the
1.05 derate makes 39.86 + 7.16 = 47.02 ps. The addition is on the seven
adders from bit 50 to bit 56 (``_47633_`` to ``_48116_``) only. One input
of each comes from the small operand's register of its bit, directly or
through an inverter. The registers ``align_small_im_q[44]`` to ``[56]``
hold the sign extension, and with ``scan_en`` held at 0 all of them load
the one net ``_39001_``. The carry input of each of these adders has the
lower registers of that group in its fan-in, so the same value reaches
the adder on two inputs. The back-end stages load both modes and leave
``scan_en`` free, so their timing never showed it (+35.2 ps at SS in the
final stage).
The log excerpt is in ``tools/logs/views_joint_inputs.txt``.

The path is the same in all sessions, from
``u_engine.u_scalar.align_big_im_q[0]`` through 13 full adders. Against
OpenROAD on the same ``final.spef``, every stage of the data path agrees
within 1 ps except the seven adders below. The first adder of the chain
(``_29753_``) is given for comparison. Delays and slews are in ps.

.. code-block:: text

   stage (output pin)   cell   model session   OpenROAD, final.spef   sign-off setup.rpt
                                delay   slew    delay   slew           delay   slew
   _29753_/CON          FAx1    38.39   73.17   38.39   73.16          38.3    72.9
   _47633_/CON          FAx1    47.02   82.01   39.85   78.29          39.8    78.0
   _48106_/CON          FAx1    43.83   52.80   34.57   50.23          34.7    50.1
   _48107_/CON          FAx1    54.63   76.55   46.74   73.64          46.6    73.3
   _48110_/CON          FAx1    42.26   50.94   33.52   48.59          33.5    48.4
   _48111_/CON          FAx1    40.99   54.84   33.38   51.94          33.3    51.7
   _48115_/CON          FAx1    43.31   68.16   36.41   67.48          36.3    67.2
   _48116_/SN           FAx1    71.56   49.41   66.56   48.48          66.0    48.0
   as_im[56]/D arrival        1385.96         1338.91                 1332.1
   required                   1371.52         1377.62                 1377.5
   slack                       -14.44          +38.72                  +45.4

The loads are equal, and the net delays agree within 0.01 ps except on
the clock port's net. The seven adders add 52.6 ps. The model session's
SDC has no driving cell, so its clock port has zero slew. With the clock
multiplexer ``_2056_`` 2.8 ps slower in the model session for the same
reason as the adders, the clock reaches the launch register 6.1 ps and
the capture register 6.8 ps earlier. That lies on the common part of the tree, and the reconvergence
credit takes the 0.7 ps back (48.70 against 47.99 ps). The rest between
OpenROAD on ``final.spef`` and sign-off, 6.7 ps, is the extraction,
spread over the stages with none over 1.5 ps.

Runs
----

Each run timed ``func`` at SS on the layout of signoff-5 and printed the
path with ``report_checks -fields {slew cap input_pins} -digits 4``. The
router runs are the model session's commands with the report added, the
OpenROAD runs load the design as sign-off's ``sta.tcl`` does (libraries,
``read_db``, SPEF, ``sdc.tcl``, the SDC, propagated clocks, the SPEF
again).

.. list-table::
   :header-rows: 1

   * - timer and setting
     - parasitics
     - ``as_im[56]``
     - worst setup
   * - router, model session as handed off
     - ``final.spef``
     - -14.44 ps
     - -14.44 ps
   * - router, model session with joint switching off
     - ``final.spef``
     - +38.64 ps
     - +35.76 ps
   * - router, both modes as the back-end stages load them
     - ``final.spef``
     - +38.46 ps
     - +35.15 ps
   * - OpenROAD, as sign-off
     - ``final.spef``
     - +38.72 ps
     - +35.77 ps
   * - router, model session with joint switching off
     - sign-off's SS extraction
     - +45.32 ps
     - +45.32 ps
   * - OpenROAD, as sign-off
     - sign-off's SS extraction
     - +45.40 ps
     - +45.40 ps
   * - sign-off, signoff-5 (``setup.rpt``)
     - its SS extraction
     - +45.4 ps
     - +45.4 ps

With joint switching off, the router and OpenROAD agree within 0.1 ps on
either SPEF. With joint switching left on and only the case analysis on
``scan_en`` removed, a session set up like the model session also gives
+35.15 ps worst, so the addition depends on ``scan_en`` being held.

Fix
---

The model sessions now source ``PIMC_VIEWS_HOOK`` after the parasitics
(``flow/views.tcl``), and the hook turns joint switching off, so the
router times each input of a gate on its own as OpenSTA does (*Tools*,
section Files). We rewrote the five models with ``make`` from the views
rules on links to signoff-5's back-end files, with the layout stages held
back by ``-o`` on the final stamp. Their end reports
now give at SS in ``func`` a worst setup slack of +35.76 ps
(``u_engine.g_lane[2].u_lane.ri[37]``, sign-off's second worst end) and
a worst hold slack of +22.28 ps (sign-off +21.9 ps). The abstract is
unchanged byte for byte.

``make handoff-models`` on the new models passed all five (5 min 32 s,
two at a time). The written models moved as well, because joint switching
had made several port paths slower:

.. list-table::
   :header-rows: 1

   * - model
     - most pessimistic port, before
     - after
     - most optimistic port, before
     - after
   * - ``func`` SS
     - -15.9 ps (``dl0_tdata[26]``, earliest in)
     - -1.1 ps
     - +1.7 ps
     - +2.7 ps (``dl0_tready``)
   * - ``func`` TT
     - -11.8 ps (``dl0_tdata[26]``, earliest in)
     - -1.3 ps
     - +2.6 ps
     - +2.9 ps (``dl1_tready``)
   * - ``func`` FF
     - -9.5 ps (``dl0_tdata[26]``, earliest in)
     - -0.8 ps
     - +3.8 ps
     - +5.6 ps (``ul_in_tready``, latest out)
   * - ``shift`` SS
     - -5.8 ps (``scan_out[5]``)
     - -1.1 ps
     - +3.2 ps
     - +3.8 ps (``scan_out[3]``)
   * - ``shift`` FF
     - -3.6 ps (``scan_out[7]``)
     - -0.9 ps
     - +3.4 ps
     - +3.6 ps (``scan_out[2]``)

"Before" is signoff-5's own ``make handoff``. A new hand-off check
(``scripts/check_model_sessions.py``) fails ``make handoff`` on any
negative slack or unread line in the five end reports. On signoff-5's
reports it fails (``pimc_func_slow.checks.txt setup -14.44 ps at
u_engine.u_scalar.as_im[56]$_SDFF_PP0_/D``), on the new ones it passes,
and ``make handoff-bad`` on the new views rejected all nine doctored
inputs, among them the new ``violated_session``.

Open
----

- The latest clock-to-output of ``ul_in_tready`` in the FF model is now
  5.6 ps optimistic against the routed block, 0.4 ps inside the limit.
  The model session itself times that output at 375.58 ps, against
  375.86 ps in OpenSTA, so the 5.4 ps are lost in writing the model.
  With joint switching on, the session gave 377.44 ps and the model
  372.1 ps, the same loss, of which the 1.9 ps of joint switching on that
  path hid a part.
- After the fix the model session still reads 9.6 ps less setup slack
  than sign-off, because it reads the router's extraction and sign-off its
  own. OpenROAD on ``final.spef`` reads the same. The hand-off SPEF and the
  models were left on the router's extraction.
- The link to ``scan_en`` rests on the shared D net of the sign-extension
  registers and on the run that lifts the case analysis. How the router
  decides that two inputs take the same value was not traced further.
- ``make handoff`` was not run as a whole, because its GDS and bump
  prerequisites would rebuild the layout. The five views rules, the model
  check and the bad inputs ran through ``make``, and the new check ran by
  hand on both sets of reports. No sign-off was run.

Routing trial: memory pins and the M7 reservation
=================================================

The flow has no clock tree or routing stage yet. To find out early
whether the floorplan routes and whether the router keeps to the two
free M7 tracks, we routed a placement of the committed RTL as it stood
after the engine's file list was fixed (114,203 placed cells) with the
router's global and detailed steps, clocks routed as plain nets, signals
on M2 to M7. The scripts stayed under ``build/`` and are not part of the
flow.

First attempt
-------------

Detailed routing stopped at pin access: none of the 1,632 memory pins
had an access point. The memories had been placed flush with the core
edge, which put their M4 pins (108 nm above each memory's lower edge) off
the M4 tracks (12 nm + k x 48 nm). ``flow/macros.tcl`` now snaps each
memory's lower edge down to the 48 nm grid. The lane memories then sit
26 nm below the core edge, where no row fits, and ``flow/check.tcl``
verifies both the grid and the distance.

Second attempt
--------------

Routing completed with one violation, a metal spacing on M4 between the
lowest pin of the upper alignment memory and the lower memory, which
abutted it:

.. code-block:: text

   violation type: Metal Spacing
   srcs: net:u_line0._054_ inst:u_line1.u_sram.u_macro
   bbox = (10.4960, 114.2880) - (10.5200, 114.3360) on Layer M4

The alignment memories now stand 0.96 um apart.

Third attempt
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow
     - 0 on every layer
   * - M7 use in global routing
     - 12.4% of its (two-thirds) capacity
   * - detailed route violations
     - 0
   * - M7 shapes checked
     - 13,924
   * - shapes on a reserved track
     - 0

Every signal wire on M7 lies 64 nm or 128 nm from a reserved track, on
the two tracks the router was given, and ``flow/check_m7.py`` passes on
the routed DEF.

The same trial on the placement of run 6 in ``place_trial.rst``
(``LANES = 3``, 95,005 cells) also routed with no violation, used 12.5%
of M7, and left all 1,053 reserved tracks empty (14,918 M7 shapes
checked).

Not checked
-----------

The trial had no clock tree, hold repair or fill and no sign-off DRC
deck, so it shows only that the floorplan, the pins and the reservation
route; its timing was not examined.

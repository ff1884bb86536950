Checks of the floorplan, scan and M7 reservation
================================================

``make check`` runs two project scripts on the placed DEF:
``flow/check.tcl`` holds the layout and the flow's settings to the
floorplan and scan targets (outline, utilisation, SLVT share, size,
macro places and orientations, halos, pin edges and layers, supply pins,
routing layers, chains, synchroniser order in the chains, the scan_en
tree), and ``flow/check_m7.py`` proves every third M7 track free of all
metal. Both were seen to fail once on a bad input.

M7 reservation
--------------

On the trial grid (``pdn.def`` of run 1 in ``place_trial.rst``) the
check passes, and with one VDD strap moved one track west, onto a
reserved track, it fails with exit code 1:

.. code-block:: text

   check_m7: 8055 M7 shapes checked against 1273 reserved tracks (x = 0.016 + k * 0.192 um, keep-out 0.048 um each side)
   check_m7: PASS

   check_m7: 8055 M7 shapes checked against 1273 reserved tracks (x = 0.016 + k * 0.192 um, keep-out 0.048 um each side)
   check_m7:   VDD: (238.656 2.513) (238.688 173.446) meets the reserved track at x = 238.672 um
   check_m7: FAIL 1 M7 shapes on reserved tracks

The keep-out is the reserved track's 32 nm plus the 32 nm M7 spacing on
each side, so wires on the neighbouring tracks just touch it. The check
also fails if a DEF routing track lies on a reserved track.

Floorplan and scan
------------------

On the placement of run 1 the script fails only on the placed size
(156,140 cells against the ceiling of 100,000). With the orientation of
``u_line0.u_sram.u_macro`` changed from MY to R0 in a copy of the DEF it
fails on that memory too:

.. code-block:: text

   check: FAIL  156140 placed cells, no fill or taps (ceiling 100000, planned 50000)
   check: FAIL  alignment memory u_line0.u_sram.u_macro on the west core edge, pins east (R0)
   check: ok    alignment memory u_line1.u_sram.u_macro on the west core edge, pins east (MY)
   check: FAIL (2)

Crossings after stitching
-------------------------

A crossing run of sign-off on an early placement of the top level
(before the engine) failed two items, and the stitch was changed for
one of them:

- ``synchroniser/u_ring_node.cdc_req``: the first stage of the request
  synchroniser ended chain 4, so it fed ``scan_out[4]`` beside its second
  stage. The stitch now finds every synchroniser from its first stage
  and keeps its stages next to each other in stage order, so each stage
  feeds only the next one. The check script verifies that order. The
  next run passed this item.
- ``reset/rst_core_n``: the reset pin reaches the reset logic of every
  core flop in functional mode. Synthesis builds the test-mode bypass of
  ``pimc_reset_sync`` (``test_mode ? ~rst_n : chain[2]``) as one OA222
  cell with ``rst_n`` on two inputs, a consensus term that case analysis
  on ``test_mode`` cannot remove. The same happens when the bypass is
  written as AND and OR. Written with kit cells (two INVx1 and one
  AO22x1 instantiated in the module) it is kept as written, which
  removes the path. That change belongs to the RTL and is open.

Power share of the folded-in netlist at placement
=================================================

Release 1.4 synthesises the RTL of b274d7f, which folds release 1.3's
interrupt mask into the register file. Synthesis gives 83,770 cells
against release 1.2's 83,416. We measured what the new netlist adds to
the block's power on the placed netlist, ahead of the deciding run
(DR-37 of *Design review*).

Run share-1 is ``make power-share`` on commit d6c87ee, whose placement
is that of 8954edc, against release 1.2's placement as signoff-11 rebuilt
it (byte for byte signoff-10's), with the workload activity of
signoff-11's power run on release 1.2's layout. ``RUN`` stands for
signoff-11's build folder::

   make power-share SHARE_BEFORE_DEF=RUN/flow/place.def \
       SHARE_ACTIVITY=RUN/backend/signoff/activity/activity.tcl

Power is that of the standard cells at TT with estimated wires, without
a clock tree, hold cells or the memories' fixed figures, so it is not
comparable with sign-off's 40.94 mW. Only differences are used.

Where the netlist grew
----------------------

The two netlists differ well beyond the register file. Their flops are
the same, name for name, except the two new ones of the register file
(``irq_mask`` and ``irq_line``). The combinational logic was mapped
again throughout the block. The scalar unit gained 300 cells, the basis
and the monitor 28 and 38, the register file lost 9, and the SLVT share
went from 8.9% to 9.8%. Synthesis numbers its combinational cells per
module, and a cell added anywhere shifts the numbers. Of the 72,510
engine cell names of release 1.2's synthesis that release 1.4's also
holds, 20,607 name the same kind of cell, and 92 the same nets.

Reading the activity
--------------------

The activity file names pins of the simulated netlist. Read by pin name
on release 1.4's placement, it annotates 59% of the pins, mostly on other
gates than those it was recorded on, and gives +2.82 mW, of which
+2.55 mW in the engine. That figure is an artefact of the names.

The second reading gives each net the activity of the simulated
netlist's net with the same logic function, or its complement. Both
placements are simulated on 2,048 shared patterns from the flops,
memories and ports (``scripts/power_share.py``). Release 1.2's placement
is read the same way, so both sides carry the same error. The reading
matched 88,147 of 93,103 nets of release 1.2 and 84,293 of 93,496 of
release 1.4, and the rest took propagated activity.

On release 1.2, where the true activity is known, the 69,482 cells with
every pin matched give 15.323 mW against 15.325 mW from the file. The
17,052 cells with a propagated pin give 3.653 mW against 3.104 mW, so
propagation overstates them by 18%.

Results
-------

.. list-table::
   :header-rows: 1

   * - group
     - release 1.2, cells / mW
     - release 1.4, cells / mW
     - difference, cells / mW
   * - register file
     - 1,030 / 0.085
     - 1,021 / 0.086
     - -9 / +0.001
   * - lanes
     - 35,369 / 12.824
     - 35,403 / 12.917
     - +34 / +0.093
   * - scalar unit
     - 31,915 / 3.619
     - 32,214 / 3.652
     - +299 / +0.034
   * - rest of the engine
     - 6,085 / 0.711
     - 6,054 / 0.709
     - -31 / -0.002
   * - repair buffers
     - 2,360 / 0.668
     - 2,427 / 0.717
     - +67 / +0.049
   * - other units, top logic, spares, taps and end caps
     - 13,179 / 1.068
     - 13,256 / 1.065
     - +77 / -0.003
   * - block, matched nets
     - 89,938 / 18.976
     - 90,375 / 19.147
     - +437 / +0.171
   * - block, by pin name
     - 89,938 / 18.429
     - 90,375 / 21.250
     - +437 / +2.821

Cell counts are the DEF's instances, with 3,404 taps and end caps on
each side. All rows but the last are the matched reading. The register
file's share is +0.001 mW. Its new flops take 0.74 uW together, and the
interrupt logic is idle in the workload (``irq_divergence`` never
toggles). The block's difference is +0.17 mW, mostly in the lanes and in
repair buffers. Release 1.4 has 22,956 cells with a propagated pin,
which give 4.80 mW. Scaled down by release 1.2's 18%, they give 4.08 mW,
and the block's difference is then 0.00 mW. We therefore take the new
netlist's share at placement to lie between 0 and +0.17 mW. The estimate
of 0.13 mW in DR-37, from the average power per cell, does not hold for
the register file, whose cells draw less than half the block's average,
and the added cells are not in the register file.

Not covered
-----------

- The activity comes from a simulation without cell delays, so glitches
  are not counted.
- Scan enable is low in the workload, so the scan paths carry only the
  activity that the flops' outputs give them.
- The clock tree, hold cells and routed wires of release 1.4 are not in
  these figures. Release 1.4's own sign-off power run decides the power
  figure against release 1.3's 40.94 mW.
- ``make power-share-bad`` rejected a missing activity file, a missing
  DEF, a layout without register file cells and a power table short of
  its DEF's instances.

IR-drop trial on the placed grid
================================

The sign-off IR check needs the workload's activity on the final
netlist, which does not exist yet. To see early whether the grid and
bumps leave margin under the specification's 2.4% at peak-workload
power, we analysed the placement of run 6 in ``place_trial.rst``
(``LANES = 3``) in a scratch session. The session is not part of the
flow and its figures are estimates.

Set-up
------

- TT libraries, the flow's wire estimates and a trial clock tree built on
  the placement (without it each clock gate draws the whole switching
  power of its gated net at one rail pin, which gave a false local drop
  of 117 mV).
- Activity of 0.2 at the inputs and 0.15 elsewhere, a guess in place of
  the workload.
- Memory power as the specification fixes it, 1.2 mW for each 64x64 and
  0.8 mW for each 256x32 (8.8 mW for the eight memories).
- Sources at the 12 bump centres of ``views/pimc_bumps.csv``, 20 um
  square, 0.7 V on VDD and 0 V on VSS.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - worst drop
     - 10.9 mV (1.56%)
     - 8.7 mV (1.24%)
   * - average drop
     - 4.1 mV
     - 2.2 mV
   * - worst pin
     - a clock buffer near (195, 48) um
     - a clock buffer near (134, 141) um

The cells draw an estimated 45.4 mW at TT (22.3 mW in flops, 14.3 mW in
logic, 8.8 mW in the clock tree), and with the memories' 8.8 mW the
analysis carried about 54 mW, against the plan's 30 mW, because the
block is twice its planned size.

Not checked
-----------

The activity is not the workload's, the layer resistances are the flow's
estimates rather than sign-off's, and the clock tree is a trial one. The
figures show that the grid is connected on both rails and that the drop
sits well inside the limit at this power. At the limit's 2.4%, VDD would
allow about 1.5 times this current.

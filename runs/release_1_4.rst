Release 1.4 layout runs
=======================

Release 1.4 lays the block out again from synthesis. The RTL is release 1.3's
with the interrupt mask folded in (frozen at b274d7f), and synthesis gives
83,770 cells, as release 1.3's reference synthesis did (release 1.2:
83,416). The outline, the pins, the bump map, the grid and the M7
reservation are release 1.2's. Each trial below was built with eight
threads from the same synthesis, and judged at global route and on the
stage's own timing of the final layout before any sign-off run. Hold
cells by end come from ``scripts/clock_paths.tcl`` on each final database
with its SPEF, the pair analysis from ``make restore-pairs``.

Causes read on release 1.2
--------------------------

Restore and checkpoint pairs (R-15). ``make restore-pairs`` on signoff-10's
final layout lists 2,652 pairs, 177 of them with hold cells on their data
path (197 cells, 215 with the regressor's other data ends). Every pair's
two clock paths part at the net that both gate copies of its group hang on,
and the two flops of a pair stand 2.0 um apart on average. The skew comes
from below the copies:

.. list-table::
   :header-rows: 1

   * - unit, path
     - pairs with hold cells
     - hold cells
     - skew, standard deviation
     - of it from the gate copies
     - within the groups
   * - scalar, restore
     - 0
     - 0
     - 7.0 ps
     - 1.8 ps
     - 5.9 ps
   * - scalar, checkpoint
     - 117
     - 117
     - 7.0 ps
     - 1.8 ps
     - 5.9 ps
   * - regressor, restore
     - 17
     - 17
     - 8.4 ps
     - 3.2 ps
     - 4.7 ps
   * - regressor, checkpoint
     - 43
     - 63
     - 8.3 ps
     - 3.3 ps
     - 4.5 ps

In the scalar unit each 60-bit register and its copies spread over about
75 x 48 um of the fence, on 6 to 11 leaves a side, and the arrivals within
a group span 4 to 22 ps. The checkpoint copies' delay cells put the mean
skew at +7.1 ps, so all 117 cells sit on checkpoint paths. In the regressor
the eight leaf buffers that the tree stage split off under the copies of
``window2_1`` and ``window2_2`` stand 42 to 73 um from their flops, outside
every fence. The 37 checkpoint pairs behind them carry 57 of the 80 cells
and the skews of about 38 ps.

Extraction gap (R-17). ``make extraction-gap`` on the same layout against
signoff-11 compares the ECO stage's own extraction with sign-off's on
sign-off's 300 worst hold ends of each mode and corner. At FF the stage
reads hold +0.7 ps better on average and up to +3.8 ps (func and shift
alike), almost all of it from the extraction; at SS the mean gap is +0.4 to
+0.6 ps and the largest +6.5 ps, on ends with more than 12 ps of hold. The
11 ends under 6 ps at sign-off all read 6 ps or more in the stage, the
worst +6.8 against +4.3 ps. The stage's padding target is therefore 10 ps
(6 ps and the 3.8 ps gap at FF).

Setup loss (R-16). signoff-7's layout, rebuilt from 48c558a, gives +45.4 ps
at sign-off again (``--only timing``). Its floorplan and synthesis are
byte-equal to signoff-10's, and the grid differs only in the V7 arrays;
their places and the M8 shapes above them are the same, no signal uses M8,
and the M7 signal wire is about the same (36,747 against 37,603 um). What
differs comes after global route. The route stage repairs setup at a 5 ps
margin: signoff-7's layout read +18.2 ps there and was left alone, while
signoff-10's read +2.3 ps, with two ends under the margin, and the repair
then resized 7,229 and 1,389 cells over the whole block, for slack and for
area (2,130 made smaller, 4,954 moved to another threshold). The grid only
decided which placement came out on which side of the 5 ps trigger.
``make path-compare`` on the reciprocal's ``t1_g[1]`` to ``y2_low_h[20]``
path (+65.1 against +35.1 ps):

.. list-table::
   :header-rows: 1

   * - part of the path
     - signoff-7
     - signoff-10
     - change
   * - launch and capture latency, credit
     - 371.1 / 308.5 / 42.0 ps
     - 357.1 / 302.3 / 41.8 ps
     - clock 7.7 ps better
   * - cells
     - 867.1 ps
     - 909.9 ps
     - +42.8 ps, of it +39.8 ps in resized cells (an INVx2 made INVx1 at fanout 15: 38.0 to 57.8 ps; MAJx2 and two AO21 from SLVT to LVT)
   * - wires
     - 9.7 ps
     - 4.5 ps
     - every net 18 um or shorter, on M2 to M6

Over the 732 ends under 100 ps in either layout the mean change is -11.4 ps,
of it -9.2 ps in the cells. The same trial with the route stage's repair
held to the failing paths (``-few_cells``) on release 1.2's tree database
gave +47.0 ps at sign-off (run s14-fc), but hold at FF +3.4 ps, and on
release 1.4's first trials without the ECO stage's setup repair it lost to
a port path that only the block-wide sizing had buffered (+19.4 ps). On
release 1.4's layout the route stage's repair fired again (t14-7: 9,485
cells resized, 1,384 of them down and 6,228 moved in threshold), and the
ECO stage's setup repair on the extracted wires took the layout from
+26.3 to +41.5 ps in its own timing and to +48.8 ps at sign-off. With
both repairs held to the failing paths (t14-8) the route stage resized 7
cells, the ECO stage started from +34.1 ps in its own timing and sized 180
cells on its failing paths, and sign-off read +49.5 ps with the SLVT share
at 8.5% (t14-7: 12.6%). That is the fix at the cause, and release 1.4 is
laid out with it.

Trial layouts
-------------

.. list-table::
   :header-rows: 1

   * - run
     - change against the run before
     - global route: WNS / hold (ps), overflow
     - final, stage timing: setup SS / hold FF (ps)
     - hold cells: restore and checkpoint data / scan links / in all
     - restore skew at FF, min to max, scalar / regressor (ps)
   * - release 1.2 (signoff-10)
     -
     - +21.1 / +8.4, 0
     - +25.3 / +6.3
     - 215 / 212 / 919
     - -27.0 to +8.9 / -38.1 to +5.6
   * - t14-1
     - folded-in netlist at the held outline, mux-scan spares, named cells joined to their fences, copies moved beside their registers
     - +18.4 / +8.5, 0
     - +22.3 / +6.2
     - 243 / 223 / 1,010
     - -24.6 to +14.1 / -38.9 to +9.1
   * - t14-2
     - both subtrees of each register group built by one rule
     - +22.4 / +7.0, 0
     - +29.7 / +6.3
     - 23 / 207 / 799
     - -10.9 to +20.1 / -18.7 to +5.8
   * - t14-3
     - scan leaves ordered by clock arrival; ECO hold margin 10 ps; buffer at the clock select
     - +31.9 / +8.2, 0
     - +42.2 / +10.2
     - 35 / 284 / 979
     - -8.6 to +18.2 / -20.1 to +6.1
   * - t14-4
     - scan leaves grouped by clock gate, gates ordered by arrival
     - +17.9 / +8.6, 0
     - +23.0 / +10.1 (sign-off +32.7 / +8.4)
     - 36 / 101 / 755
     - -6.2 to +20.6 / -23.2 to +3.9
   * - t14-5
     - ECO setup repair at 35 ps
     - as t14-4
     - +34.9 / +10.1 (sign-off +42.3 / +8.4)
     - 36 / 101 / 756
     - as t14-4
   * - t14-6
     - ECO setup repair at 45 ps
     - as t14-4
     - +44.8 / +10.1 (sign-off +50.7 / +8.4)
     - as t14-5
     - as t14-4
   * - t14-7
     - pins placed at their held places
     - +22.8 / +8.4, 0
     - +41.5 / +10.1 (sign-off +48.8 / +8.9)
     - 52 / 101 / 608
     - -9.6 to +20.1 / -9.7 to +6.3
   * - t14-8
     - setup repair held to the failing paths on global routes and in the ECO stage
     - +23.4 / +8.4, 0
     - +44.3 / +8.6 (sign-off +49.5 / +9.1)
     - 55 / 103 / 612
     - -8.8 to +17.1 / -9.1 to +6.6

t14-1 moved each checked copy beside its register after global placement,
but they already stood 1.4 um apart on average there, and the hold cells
stayed where release 1.2 had them: moving the copies was not the cure.

t14-2 rebuilds the two subtrees of every register group after the tree
builder: the live flops are split by position into clusters of at most
12, each copy joins the cluster of the bit it restores, each cluster gets a
leaf buffer on each side at the same place, and each side's leaves hang on
one buffer beside its gate. The hold cells on the restore and checkpoint
data paths fell from 243 to 23, and in all from 1,010 to 799.

The scan links stayed at 207 cells. t14-3 ordered each chain's leaves by
their early clock arrival at FF, latest first, which made the scalar unit's
links worse (248 cells): a link between leaves of two gates also carries
the 5% derate on both uncommon paths, which the nominal arrivals do not
show, and the order left the leaves of one gate scattered along the chain.
t14-4 keeps the leaves of one gate together, nearest first, and orders the
gates by arrival, so only the few links between gates cross an uncommon
path. The scan links took 101 cells (88 scalar, 13 regressor).

t14-3 and t14-4 differ only in the scan order, yet the stage's final setup
at SS read +42.2 and +23.0 ps, and sign-off read +32.7 ps on t14-4, under the
+35.1 ps goal. The ECO stage therefore repairs setup on the extracted wires
before it pads hold. At a 35 ps margin it sized 33 cells (+42.3 ps at
sign-off), at 45 ps 114 cells (+50.7 ps), with utilisation unchanged at
61.7% and the SLVT share at 10.5%.

The lines that decided t14-4 to t14-6, from sign-off's timing checks on
each layout:

.. code-block:: text

   t14-4  figures: period_ns=1.085 setup_slack_ns=0.032731 hold_slack_ns=0.008394
   t14-5  figures: period_ns=1.085 setup_slack_ns=0.042282 hold_slack_ns=0.008388
   t14-6  figures: period_ns=1.085 setup_slack_ns=0.050726 hold_slack_ns=0.008369

The abstract of t14-6 failed its comparison with release 1.3's on 53 pin
shapes: with the folded-in netlist the pin placer had put the ring group
50 um further west within its region of the south edge (``ring_in_data[0]``
at 88.9 against 138.9 um). The outline check had been run on release 1.2's
layouts only. From t14-7 every signal pin is placed at its held place,
layer and size, and the floorplan passes ``make check-outline``.

.. code-block:: text

   abstract_pins: held, not in build/backend/handoff/pimc.lef: PIN ring_in_data[0] M5 RECT 138.912 0 138.936 0.084 ;
   abstract_pins: in build/backend/handoff/pimc.lef, not held: PIN ring_in_data[0] M5 RECT 88.896 0 88.92 0.084 ;
   CHECK abstract_pins: FAIL 53 held lines missing and 53 not held

The route stage's setup repair on global routes, in t14-7 and in t14-8:

.. code-block:: text

   t14-7  [INFO RSZ-0051] Resized 9485 instances: 1873 up, 0 up match, 1384 down, 6228 VT
   t14-8  [INFO RSZ-0051] Resized 7 instances: 4 up, 0 up match, 0 down, 3 VT

Deciding run
------------

A first deciding run on 6b2d085, with the flow of t14-7, was stopped
during its sign-off once t14-8 had shown the fix at the cause of R-16; CI
on the same commit had failed the proof of the placed netlist, because its
test for a scanned netlist piped into ``grep -q`` under the root
Makefile's pipefail (mended in b8f466e). signoff-12 is ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder in a clean clone of
commit 3ed8bac, with the flow of t14-8, and CI passed on the same commit. Its
final DEF is byte-equal to t14-8's (sha256 d9017b8b...). The whole sign-off
ends ``SIGNOFF OPEN``: 28 checks pass in both modes at every corner, the
mutant check alone fails, on its pending row, and lock, frozen, antenna,
levels and record were not applicable. The goals pass:

.. code-block:: text

   setup_slack_func_SS_ns pass 0.0495 (at least 0.0351)
   hold_slack_ns pass 0.009118 (at least 0.006)
   hold_slack_func_FF_ns pass 0.009118 (at least 0.006)
   hold_slack_shift_FF_ns pass 0.009118 (at least 0.006)
   core_area_um2 pass 26449 (at most 26450)

Two further DRC draws on the same layout (``--only drc --seed 2`` and
``--seed 3``, each with its own folder) pass like the sign-off draw; the
three draws cover 141 distinct windows, listed with
``scripts/drc_windows.py`` in ``runs/release_1_4_drc_windows.txt``. The
project's checks and the hand-off views of the same run are listed in
*Whole sign-off of the routed block*, section Release 1.4.

Before and after
----------------

Release 1.3 is signoff-11 (release 1.2's layout with the ECO); its clock
path figures are those of release 1.2's layout, which the ECO did not
touch (*Release 1.2 layout runs*). Release 1.4 is signoff-12. Hold cells
and restore skew come from ``scripts/clock_paths.tcl`` on each final
database with its SPEF, cells by kind from the final DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - placed cells: logic and repair / flops / clock gates / clock buffers / hold / spares
     - 70,920 / 15,364 / 136 / 1,443 / 919 / 350 (18 used)
     - 71,398 / 15,366 / 136 / 1,529 / 612 / 350 (none used)
   * - hold cells by end: scalar data / regressor data / scalar scan / regressor scan / memory inputs / ring crossing / others
     - 117 / 98 / 153 / 59 / 17 / 111 / 364
     - 10 / 45 / 96 / 7 / 5 / 121 / 328
   * - restore skew at FF, max / mean / min, scalar unit
     - +8.9 / -7.1 / -27.0 ps
     - +17.1 / +3.7 / -8.8 ps
   * - restore skew at FF, max / mean / min, regressor
     - +5.6 / -4.0 / -38.1 ps
     - +6.6 / +0.4 / -9.1 ps
   * - setup, func SS / TT / FF
     - +35.1 / +208.6 / +276.5 ps
     - +49.5 / +189.6 / +262.7 ps
   * - setup, shift SS / TT / FF
     - +5,173.5 / +5,246.5 / +5,288.2 ps
     - +5,153.6 / +5,237.2 / +5,283.8 ps
   * - hold, func and shift, SS / TT / FF
     - +14.0 / +10.8 / +4.3 ps
     - +20.6 / +14.5 / +9.1 ps
   * - clock-pin slew, worst over corners and modes (project check) / sign-off's figure
     - 49.9 / 37.2 ps
     - 50.7 (shift SS) / 33.0 ps
   * - clock skew / port skew (sign-off)
     - 260 / 203 ps
     - 219 / 185 ps
   * - power at the workload, TT: total / internal / switching / leakage / clock
     - 40.94 / 19.42 / 11.45 / 1.27 / 5.83 mW
     - 40.80 / 19.33 / 11.46 / 1.22 / 5.93 mW
   * - static drop, VDD / VSS
     - 1.59% / 1.03%
     - 1.39% / 1.08%
   * - wire
     - 643,519 um
     - 642,634 um
   * - cell area, utilisation, SLVT share
     - 14,060.7 um2, 61.5%, 13.7%
     - 14,027.9 um2, 61.4%, 8.5%
   * - DRC windows
     - sign-off draw and sixteen further draws, 262 windows, no judged marker
     - sign-off draw and two further draws, 141 windows, no judged marker

Power falls 0.14 mW, within the aim of release 1.3's 40.94 mW (DR-37),
though the netlist holds the mask's cells: leakage falls with the SLVT
share, and the clock power rises with the rebuilt group subtrees (1,529
clock buffers against 1,443). The folded-in netlist's own share, measured
on the placed netlists against release 1.2's with signoff-11's workload
activity, is +0.001 mW in the register file and 0 to +0.17 mW over the
block, an estimate (run share-1, ``runs/power_share_1_4.rst``).

Not run or not met
------------------

- The mutant bar, 25 of 30 against 26, on its ``tool:`` row as before.
- The restore skew of the scalar unit still spans 26 ps, because its live
  flops sit behind two gates and its copies behind one with a delay cell
  chosen by group; the aims count hold cells, which are met.
- DRC is sampled: 141 of the die's 300 windows over three draws.
- The scan order and the setup repair were judged on the stage's own
  timing and on sign-off's timing checks alone (``--only
  corners,parasitics,slack``) until the deciding run.

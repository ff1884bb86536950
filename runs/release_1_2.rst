Release 1.2 layout runs
=======================

Release 1.2 lays out the RTL frozen at 0e12984 again, on the outline, pins,
bumps, grid and M7 reservation of release 1.1. It places the lanes, the
regressor and the scalar unit in fenced regions, builds the clock tree for
the gated registers, adds spare cells, and mends the last clock-slew and
hold misses in the ECO stage. The clock tree and the spares have records of
their own (*Clock tree of release 1.2*, *Spare cells of release 1.2*), and
the model gap of R-13 is in *Hand-off timing models against sign-off, the
gap*. The runs here are those on the fenced placement. Each started from
the synthesis and scan swap of release 1.1, which the frozen RTL leaves
unchanged.

Placement trials
----------------

Each trial was judged at placement against release 1.1's placement
(signoff-6). Half perimeters come from ``make net-lengths``, the placed
power from ``flow/placed_power.tcl`` with the workload activity of
signoff-6 (standard cells only, estimated wires, no clock tree).

.. list-table::
   :header-rows: 1

   * - run
     - regions
     - half perimeter, all / gather / broadcast (um)
     - final overflow
     - WNS at SS, ideal clocks
     - result
   * - release 1.1
     - none
     - 466,953 / 2,329 / 3,082
     - 0.0986
     - +46.0 ps
     - scalar unit in two parts, regressor west of the lanes
   * - place-1
     - lanes, regressor, scalar unit 140 um wide
     - 556,588 / n.r. / n.r.
     - 0.0966
     - +39.8 ps
     - control and ring squeezed into a 6.5 um strip, ring strung along it
   * - place-2
     - as place-1, south band, scalar width from its area
     - 560,682 / 9,245 / 2,991
     - 0.0972
     - +44.7 ps
     - every unit in one piece; placed power 19.3 against 18.9 mW
   * - place-3
     - regressor and scalar unit only
     - 514,707 / 8,090 / 2,830
     - n.r.
     - +34.4 ps
     - lane 1 in two parts, one beside the scalar unit at the east edge
   * - place-4
     - as place-2, tie cells in their units
     - 516,361 / n.r. / n.r.
     - 0.0972
     - +35.3 ps
     - largest displacement 132 to 31 um
   * - release 1.2
     - as place-4, spares, setup repair without rewritten logic
     - 516,469 / 9,226 / 2,957
     - 0.0972
     - +46.6 ps
     - every unit in one piece (``runs/pimc_units.png``)

(n.r.: not read for that run.)

Place-1 gave the scalar unit the plan's 140 um and left control and the
ring only the 6.5 um under it. Place-2 keeps a south band sized from the
control, ring and top-level cells at the placement density, and the scalar
unit's width follows from its area and the depth left, 149.1 um.

Legalisation of place-2 moved 265 lane cells by more than 5 um and some by
up to 132 um. The global placer keeps each member inside its region's
bounding box, and the lane regions are two boxes each, so lane cells landed
in a neighbour's box and were moved out later. Most of the distance came
from the tie cells on the lane memories' inputs: the region scripts counted
only cells of class CORE, so the tie cells were not members and were
legalised 60 um away, outside every fence. With tie cells counted
(place-4) the largest move is 31 um and the half perimeter fell by 44 mm.
Place-3 left the lanes free to measure what their fences cost. It saves
only 1.7 mm, and lane 1 then splits, so the lanes keep their fences.

The fences cost wire. At the final placement the half perimeter is 10.6%
over release 1.1's, and the gather nets from the lanes into the scalar
unit are four times as long (9.2 against 2.3 mm), because the scalar unit
is now one piece under the regressor band and collects from all three
lanes across the band, where release 1.1 split it so that each part sat
beside a lane. The broadcast nets are as long as before. The routed length
is 642 mm against 568 mm.

Clock tree on fences (cts-1, cts-2)
-----------------------------------

The first tree on the fenced placement, with release 1.1's tree scripts,
had 8,605 clock buffers on ``clk_core`` for 15,304 sinks (release 1.1:
1,363), 558 ps of skew and 661 mm of clock wire, and the stage ended with
104,008 cells at 70.5% utilisation.

::

    [INFO CTS-0018]     Created 8605 clock buffers.
    [INFO CTS-0901]  Latency 47.9 - 605.8 ps, skew 557.9 ps, largest slew at a register 422.7 ps, wire 661368 um

With the regions made inclusive the builder still gave 832 ps of skew, and
with no region at all it gave 1,293 buffers and 31 ps. The builder keeps
its buffers out of every fence. The tree stage therefore lifts the fences
for the tree alone and restores them with the same boxes and members
before any repair (cts-2: 1,265 buffers, 39 mm of clock wire). Every later
legalisation runs with the fences in force, and new cells join the region
they are placed in.

Setup repair without rewritten logic
------------------------------------

On the fenced placement, setup repair that rewrites cones of logic at every
stage took the tree stage to 62.2% utilisation with 18,069 rewritten cells,
over the project's bar of 62% before any spare. Keeping it to sizing,
buffering and threshold swaps at every stage ended the tree stage at 61.3%
with no rewritten cell, for 32 ps less setup at SS there (+19.2 against
+51.1 ps). The tree stage later limits its repair to failing paths as well
(R-12, record *Clock tree of release 1.2*).

Routed runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - sign-off slack and electrical (SS setup, FF hold)
     - clock-pin slew at SS, project check
   * - route-1
     - fences, release 1.1's tree, no rewritten logic
     - +27.5 ps, -1.2 ps; slew and capacitance over on two hold cells
     - n.r.
   * - eco-1
     - gate copies per register group, memory clocks moved
     - +44.7 ps, -5.6 ps on one scan link
     - n.r.
   * - eco-2
     - ECO pads hold on the routed wires
     - +44.7 ps, +3.0 ps, passes; power 41.1 mW
     - 106.6 ps, 42 pins over
   * - eco-3
     - regressor channels cut into parts of 45 um
     - +49.5 ps, +3.9 ps, passes
     - 84.2 ps, 27 pins over
   * - eco-4
     - ECO mends clock slew in timed passes
     - +45.4 ps, +2.3 ps, passes
     - 56.1 ps, none over

Route-1 missed hold at FF by 1.2 ps on a scan input of the scalar unit, and
two hold cells broke the slew and capacitance limits. Eco-1 took the gate
copies of the clock-tree work. Its one miss was a zero-logic scan link
from ``checked[1][28]`` to ``checked[10][41]``, two checkpoint groups on
different leaves, that detailed routing left 5.6 ps under at FF after the
repair on global routes. The ECO stage now pads hold again on the
extracted wires of the routed database.

Eco-2 passed sign-off's slack and electrical checks but failed the
project's clock-slew check. The regressor band is 183 um wide, so each of
its three channels hung its checked copy on a star net across the band
(106.6 ps). Cutting each channel into four parts of at most 45 um, each
with its own gate copies, brought that down. The rest were long nets from
the lane gates to the memory gates at the north edge, the checkpoint
copies' root buffers and the basis generator's tree along the west and
south edges. The ECO stage now mends every clock net over 50 ps at SS in
up to three timed passes: the driver one size up, a buffer behind a clock
gate (which has no larger size), or a copy of a largest buffer beside the
far half of its loads. Eco-4 passes at 56.1 ps in both modes at every
corner.

::

    eco: pass 1, 52 clock drivers sized up, 24 cells added
    eco: pass 2, 13 clock drivers sized up, 7 cells added
    eco: pass 3, 0 clock drivers sized up, 4 cells added
    eco: 59 hold cells added

Seven-row grid and the mended ECO stage (eco-5 to eco-8)
-------------------------------------------------------

Signoff-7 failed DRC on V7.M7.EN.1 at the north ends of the M7 straps
(run record *Whole sign-off of the routed block*). The north M8 strap is
cut by the core edge to 0.589 um, and eight rows of V7 cuts leave 6 nm of
M7 beyond the last row where the rule wants 11 nm. With at most seven
rows (``flow/pdn.tcl``) 44 nm are left. The layout rebuilt with that grid
(signoff-8) stopped in the ECO stage's clock-slew pass, for two reasons
found in its log: a net split in one round was timed again in the next on
estimated wires (a net of 51.7 ps read 189.6 ps after two splits), and a
second split of the same buffer asked for a name already taken, which
the database refused. The runs below start from signoff-8's routed
database, the seven-row grid's, and change only the ECO stage.

.. list-table::
   :header-rows: 1

   * - run
     - change to the ECO stage
     - sign-off slack (SS setup, FF hold)
     - clock-pin slew at SS, project check
   * - eco-5
     - each net mended once a pass on extracted wires, nets behind a
       changed net wait for the next pass, new names checked, up to four
       passes
     - +35.1 ps, +2.2 ps
     - 128.1 ps at the root of the scan and ring clock tree, 3 pins over
   * - eco-6
     - no split of a largest buffer whose input net a clock gate or the
       clock select drives
     - not run
     - 80.4 ps in the stage's own timing, on a scalar group's root net
   * - eco-7
     - such a buffer split with its copy beside it, the others' copies
       among their loads; up to six passes
     - +35.1 ps, +0.9 ps
     - 50.0 ps, none over
   * - eco-8
     - hold padded to 6 ps in place of 3 ps
     - +35.1 ps, +4.3 ps
     - 50.0 ps, none over
   * - eco-9
     - a buffer beside the pin of each data input whose farthest load lies
       over 20 um away
     - +35.1 ps, +4.3 ps
     - 49.9 ps in the stage's own timing

In eco-5 the root buffer of the tree behind the clock select (an OA222x2
that picks the scan or the core clock) was split, and the copy placed
among the loads it took over drew a long wire from the select, which has
no larger size: the select's net reached 114 ps and the copy's input
128 ps. Eco-6 refused such splits, and the scalar groups' root nets,
which a gate copy drives, stayed over. Eco-7 splits them with the copy
beside the buffer, so the gate or select sees two inputs close by. The
stage's log of eco-8:

::

    eco: worst clock slew at SS before the passes 104.2 ps
    eco: pass 1, 57 clock drivers sized up, 12 cells added
    eco: pass 2, 12 clock drivers sized up, 6 cells added
    eco: pass 3, 5 clock drivers sized up, 8 cells added
    eco: pass 4, 3 clock drivers sized up, 3 cells added
    eco: pass 5, 0 clock drivers sized up, 1 cells added
    eco: pass 6, 1 clock drivers sized up, 0 cells added
    eco: worst clock slew at SS after pass 6 49.9 ps
    eco: 59 hold cells added

Eco-7's hold at FF was +0.9 ps, on a restore path of the scalar unit:
the stage padded hold to 3 ps on its own extraction, which reads a few ps
better than sign-off's. Eco-8 pads to 6 ps, which also leaves the chip
level's flat timing some room. Setup at SS is +35.1 ps in all four runs,
on the reciprocal's ``t1_g`` to ``y2_low_h`` path, 10.3 ps under
signoff-7's on the same RTL. The grid is read by every later stage, and
already the placed DEF differs from signoff-7's; the loss was not traced
further.
On eco-8's layout sign-off's DRC (its default windows) finds no marker of
V7.M7.EN.1.

Eco-8's layout was the first whole run of the seven-row grid (signoff-9,
run record *Whole sign-off of the routed block*). Its SS ``func`` timing
model failed the model check on one port: the hold constraint of
``ul_in_tvalid`` read 230.7 ps where the routed block needs 236.9 ps, 6.2
ps optimistic against the check's 6 ps. Placement's repair had put that
port's only buffer 67 um from its pin, so the port carried 10.4 fF of
wire and the model's harness drove it with a 137 ps edge, where the
model's table bends. The clock tree stage keeps every port buffer by
dont_touch, so no later repair moved it. Eco-9 puts a buffer beside the
pin of each data input whose farthest load lies over 20 um away
(``ul_in_tvalid``, ``scan_en`` and ``scan_in[6]``), held by dont_touch
with the old one. The port then takes a 32 ps edge, and the model is
within 1.5 ps of the block at every input. Slack, hold cells and clock
slew stay as in eco-8.

Release 1.2 against release 1.1
-------------------------------

Signoff-10 (``make signoff`` from an empty build in a clean clone of
658509e) rebuilt the layout of eco-9 bit for bit (the same final DEF) and
is the deciding run of release 1.2 (run record *Whole sign-off of the
routed block*). Signoff-7, on 48c558a, rebuilt eco-4 and was the deciding
run of the first layout, which failed DRC on the grid. Cells, area and
power by part come from ``scripts/part_count.py`` on each release's
routed netlist. Its power table for signoff-6 and signoff-7 came from
``flow/placed_power.tcl`` with each run's sign-off workload activity, and
for signoff-10 from sign-off's own table of instance power, which adds up
to the reported total to the microwatt (standard cells at TT, without the
memories' fixed figures); on signoff-9's layout the two tables differ by
0.04 mW in all. Skew and hold
cells by end come from ``scripts/clock_paths.tcl`` on each final database
with its SPEF, and half perimeters from ``make net-lengths`` on each final
DEF. Release 1.1's rewritten cells are a row of their own, so its lanes'
and scalar unit's rows understate them.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - figure
     - release 1.1 (signoff-6)
     - release 1.2, first layout (signoff-7)
     - release 1.2 (signoff-10)
   * - routed cells / cell area
     - 90,866 / 14,120 um2
     - 89,160 / 14,072 um2
     - 89,132 / 14,061 um2
   * - lanes, cells / mW
     - 32,760 / 14.49
     - 35,327 / 15.62
     - 35,327 / 15.48
   * - scalar unit, cells / mW
     - 29,316 / 6.17
     - 31,875 / 6.58
     - 31,875 / 6.50
   * - regressor, cells / mW
     - 3,516 / 1.04
     - 3,722 / 1.06
     - 3,722 / 1.04
   * - rewritten by repair, cells / mW
     - 8,205 / 1.21
     - 0
     - 0
   * - repair buffers, cells / mW
     - 1,670 / 0.51
     - 2,552 / 0.67
     - 2,549 / 0.66
   * - hold cells / um2
     - 1,830 / 149.2
     - 906 / 71.6
     - 919 / 74.7
   * - spare cells / um2
     - none
     - 350 / 33.7
     - 350 / 33.7
   * - clock-tree buffers, cells / mW
     - 1,386 / 5.54
     - 1,485 / 5.99
     - 1,444 / 5.68
   * - clock gates, cells / mW
     - 85 / 0.05
     - 136 / 0.14
     - 136 / 0.15
   * - standard cells in all, mW (table above)
     - 31.92
     - 32.74
     - 32.13 (sign-off's table)
   * - power at the workload, TT (sign-off)
     - 40.2 mW, clock tree 5.4 mW
     - 41.1 mW, clock tree 5.9 mW
     - 40.9 mW, clock tree 5.8 mW
   * - utilisation (bar 62%)
     - 61.7%
     - 61.5% (61.4% without spares)
     - 61.5% (61.37% without spares)
   * - SLVT share
     - 6.0%
     - 11.2%
     - 13.7%
   * - half perimeter, all / gather / broadcast (final DEF)
     - 494,335 / 2,478 / 2,988 um
     - 564,967 / 9,143 / 3,054 um
     - 564,684 / 9,139 / 3,032 um
   * - routed wire (router)
     - 568,206 um
     - 641,954 um
     - 642,916 um
   * - static drop VDD / VSS
     - 1.31% / 0.72%
     - 1.45% / 0.82%
     - 1.59% / 1.03%
   * - setup ``func`` SS / TT / FF
     - +43.0 / +212.3 / +279.1 ps
     - +45.4 / +214.4 / +279.0 ps
     - +35.1 / +208.6 / +276.4 ps
   * - setup ``shift`` SS
     - +5,196.2 ps
     - +5,175.3 ps
     - +5,173.5 ps
   * - hold SS / TT / FF, both modes
     - +20.3 / +12.9 / +4.0 ps
     - +17.2 / +8.7 / +2.3 ps
     - +14.0 / +10.8 / +4.3 ps
   * - clock-pin slew at SS, worst (project check)
     - 53.9 ps
     - 56.1 ps
     - 49.9 ps
   * - restore skew at FF, scalar unit, max / mean / min
     - +20.9 / +7.7 / -0.9 ps
     - +12.8 / -8.7 / -26.3 ps
     - +8.9 / -7.1 / -27.0 ps
   * - restore skew at FF, regressor, max / mean / min
     - +8.6 / +2.1 / -0.6 ps
     - +6.8 / -3.5 / -39.0 ps
     - +5.6 / -4.0 / -38.1 ps
   * - mutants, all / control
     - 25 of 30 / 19 of 20
     - 25 of 30 / 19 of 20
     - 25 of 30 / 19 of 20

Hold cells by the place where they end (``scripts/clock_paths.tcl``):

.. list-table::
   :header-rows: 1

   * - end
     - release 1.1
     - release 1.2, first layout
     - release 1.2
     - aim
   * - scalar registers and copies, data (restore and checkpoint)
     - 478
     - 97
     - 117
     - 19 with the regressor
   * - regressor window and copy, data
     - 11
     - 60
     - 98
     - see above
   * - scalar registers and copies, scan
     - 40
     - 176
     - 153
     -
   * - regressor window and copy, scan
     - 4
     - 40
     - 59
     -
   * - memory inputs
     - 870
     - 30
     - 17
     - at most 775
   * - ring crossing
     - 116
     - 117
     - 111
     -
   * - all others
     - 311
     - 386
     - 364
     -
   * - in all
     - 1,830
     - 906
     - 919
     - about 1,280

(Release 1.1's 775 memory-input cells of its own record counted only the
lane wrappers; this script counts the alignment lines too.)

The hold aims at the memory inputs and in all are met, and setup at SS
keeps +35.1 ps against an aim of +25 ps. Hold at FF is +4.3 ps, and the
memory inputs hold by at least +11.3 ps against their 18 ps
(``scripts/clock_paths.tcl`` on the router's SPEF), so +21.3 ps against
the specification's 8 ps. The aim of 19 hold cells on the restore and
checkpoint paths is missed with 215 (157 in the first layout). On the
fenced placement a register group's flops spread over its part of the
box, so the copies' subtrees and the registers' own reach different
leaves, and the skew spreads both ways (+8.9 to -27.0 ps in the scalar
unit, +5.6 to -38.1 ps in the regressor). The scan links between groups
take 212 cells for the same reason. Reordering the chains and the leaves
by register group is the next step, and was not tried. The seven-row
layout's tree and routing differ from the first layout's from the grid
on, which moved 58 more hold cells onto these paths and 13 off the memory
inputs.

Power fell by 0.14 mW against the first layout, most of it in the clock tree (5.94 to 5.83 mW in sign-off's
figure), which has 41 fewer buffers after the mended ECO passes. Against
release 1.1 the block draws 0.7 mW more in sign-off's figure (40.93
against 40.2 mW). By the table, the clock tree, the gate copies and the
repair buffers take 0.39 mW more (6.49 against 6.10 mW), and the lanes,
the scalar unit and the regressor 0.11 mW more once release 1.1's
rewritten cells are counted with them (23.02 against 22.91 mW); the two
columns' power tables come from different scripts, as said above. Static drop rose with the seven-row V7 arrays,
from 1.45% to 1.59% on VDD and from 0.82% to 1.03% on VSS, within 2.4%.

Not run or left open:

- The restore-path aim above.
- The unit picture of release 1.1 draws no spare cells, since it had none;
  release 1.2's draws them in a colour of their own.

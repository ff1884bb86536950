Spare cells of release 1.2
==========================

Release 1.1 has no spare cells, so any change after hand-off needs new
base layers. Release 1.2 places groups of spare cells at placement, so
that a later fix can be made on metal and via layers alone. These notes
record the first layout with spares, run spares-a, and what was checked
on it.

Insertion
---------

``flow/spares.tcl`` runs in the placement stage right after the scan
stitch, before repair and detailed placement. It puts one group on each
point of a grid over the core. The grid has seven columns and five rows,
27.49 um apart, so every point of the core lies within 19.5 um of a grid
point. Columns, rows and the points come from the core outline by query.
A point whose group would come within 2 um of a memory moves along its
row to the nearest clear place in its grid cell, and is skipped if there
is none. In spares-a no point was skipped and two moved:

::

    spares: point 4,4 moved 7.5 um along its row, clear of the macros
    spares: point 5,4 moved -8.5 um along its row, clear of the macros
    spares: 35 groups of 0.962 um2, 33.7 um2, utilisation 58.61% now, 58.74% with spares, 61.85% projected final
    spares: 350 spare cells placed in 35 groups

Each group holds ten LVT cells. The script prints every cell it places
with its master.

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - placed
     - area (um2)
   * - flop
     - ``DFFHQNx1_ASAP7_75t_L``
     - 35
     - 10.21
   * - nand
     - ``NAND2x1_ASAP7_75t_L``
     - 35
     - 3.06
   * - nor
     - ``NOR2x1_ASAP7_75t_L``
     - 35
     - 3.06
   * - inv_a, inv_b
     - ``INVx1_ASAP7_75t_L``
     - 70
     - 3.06
   * - buf
     - ``BUFx2_ASAP7_75t_L``
     - 35
     - 2.55
   * - ao22
     - ``AO22x1_ASAP7_75t_L``
     - 35
     - 4.59
   * - oai21
     - ``OAI21x1_ASAP7_75t_L``
     - 35
     - 4.08
   * - tie_hi, tie_lo
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 70
     - 3.06
   * - total
     -
     - 350
     - 33.68

The NAND inputs are tied high and all other inputs low. Outputs are open.
Every spare but the flops is dont_touch. The flops are left free because
a dont_touch flop stops the clock tree builder (ODB-0370), and their
clock pins are tied low. After detailed placement every logic cell of the
final layout lies within 20.2 um of a group centre.

Where the block has odb regions, a spare whose site lies in a region's
box is added to that region's group before detailed placement. The
placement of spares-a has no regions, so this part did nothing there. We
tried it once in a scratch session on the scan database with one
EXCLUSIVE region and its group added by hand: the 20 spares of the two
groups inside the box joined the group.

Size and the utilisation stop
-----------------------------

The bar is 62% on the final layout. Release 1.1's final layout
(signoff-6) stands at 61.73%, which leaves 72.8 um2 of the 26,449 um2
core. We sized the spares from that room and not from hold cells that a
later tree change may recover.

At the insertion point the tree, repair, hold and ECO cells are still to
come, so the stop compares a projected final figure: the utilisation at
insertion, plus the spares, plus the 3.11 points that release 1.1 grew
from the same point (58.62%) to its final layout. The stop fails the
stage when that figure comes within 0.1 point (26 um2, about 360 hold
buffers) of the bar. spares-a projected 61.85% and passed.

The final layout came out at 61.98%, 0.13 point over the projection and
0.02 point under the bar. Without the spares it would stand at 61.85%,
0.12 point over release 1.1. The clock tree stage left setup at SS 12.9 ps
(release 1.1 25.4 ps), and the router stage's setup repair then added
158 buffers and resized 5,204 cells, which release 1.1's run did not
need:

::

    [INFO RSZ-0040] Inserted 158 buffers.
    [INFO RSZ-0051] Resized 5204 instances: 2200 up, 0 up match, 473 down, 2531 VT

So the margin of 0.1 point is thinner than the spread of one run to the
next, and the stop would not have caught a draw worse than spares-a. The
bar itself is checked on the final layout by the utilisation check,
which passed.

Results
-------

Release 1.1's figures come from its final layout (signoff-6, as copied
into this build), those of release 1.2 from spares-a (``make gds`` with
four threads on commit 2bef816, placement to GDS in 9 minutes; no input
of a layout stage has changed since). Utilisation counts cells,
taps and memories over the core, as ``scripts/check_utilisation.py``
does. Timing is the flow's own report at the final stage, not sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - spares-a
     - spares-a without spares
   * - utilisation at placement
     - 59.73%
     - 59.86%
     - 59.73%
   * - utilisation after the tree
     - 61.70%
     - 61.86%
     - 61.73%
   * - utilisation final
     - 61.73%
     - 61.98%
     - 61.85%
   * - cell area final (um2)
     - 14,119.7
     - 14,187.8
     - 14,154.1
   * - routed cells
     - 90,866
     - 91,235
     - 90,885
   * - hold cells (part count)
     - 1,830
     - 1,592
     -
   * - setup at SS, func (flow)
     - +29.2 ps
     - +37.6 ps
     -
   * - hold at SS / FF, func (flow)
     - +16.3 / +4.5 ps
     - +13.5 / +4.7 ps
     -
   * - hold at SS / FF, shift (flow)
     - +14.2 / +3.1 ps
     - +5.1 / +4.0 ps
     -
   * - router DRC, antenna
     - 0, 0
     - 0, 0
     -

``make spares-check`` listed the spares of every stage's database. All
350 kept their master, dont_touch and tie nets from placement to the
final layout:

::

    spares: place 350 cells, ao22 35, buf 35, flop 35, inv_a 35, inv_b 35, nand 35, nor 35, oai21 35, tie_hi 35, tie_lo 35
    spares: cts 350 cells, 315 dont_touch, 0 missing, 0 changed, 0 unplaced
    spares: final 350 cells, 315 dont_touch, 0 missing, 0 changed, 0 unplaced
    CHECK spares: PASS 350 spare cells from placement through 5 later stages, 0 lost, changed or added

The project's checks on spares-a's final layout (``make signoff-checks``)
and at placement:

::

    check:       350 spare cells among the placed cells
    check: ok    0 DFFHQN flops left without scan, besides 35 spare flops
    check: PASS
    CHECK equiv: PASS layout_8134c3c2b321.v equal to the RTL (scan_en held at 0)
    xcheck: 350 spare cells in layout_8134c3c2b321.v
    CHECK xcheck: PASS 9 outputs known for 2000 ns after release at 70.3 ns (2041 samples), 85 clock gates open in reset
    CHECK scan: PASS 8 chains, 15358 flops, longest 2186
    CHECK utilisation: PASS 62.0% (start 54%, allowed 53 to 62%), ... 350 spare cells of 33.7 um2 (61.85% without them)
    CHECK vt_share: PASS 3.1% SLVT (2785 of 91235 cells, limit 25%)
    CHECK size: PASS 91235 cells, +1.9% against the planned 89500, ceiling 100000, 350 spare cells among them
    CHECK clock_slew_func_slow: PASS worst 51.0 ps at clkbuf_leaf_132_u_engine__1265_/A, limit 60 ps (default), 0 of 18142 clock pins over, SPEF

Each new check was seen to fail on a doctored input:
``make check-floorplan-bad`` renames a spare flop, and the floorplan
check then fails on one DFFHQN flop without scan, and ``make
spares-check-bad`` drops one spare and resizes another in the final
list.

Sign-off
--------

We ran sign-off's structure, equiv, rtl, crossings and lvs checks on
spares-a's routed layout, with two jobs.

::

    PASS  structure    6 of 6 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 171 s
    PASS  crossings    10 of 10 items passed, 183 s
    PASS  lvs          7 of 7 items passed, 339 s
    PASS  rtl          7 of 7 items passed, 1214 s
    SIGNOFF PARTIAL pimc (not signed off): 5 passed; not run: lock, design, ...

None of the five reports names a spare cell, and each takes them as logic
that reaches no output:

.. list-table::
   :header-rows: 1

   * - check
     - spares-a
     - signoff-6
   * - structure
     - 0 unlisted constant outputs, unread inputs or undriven nets
     - the same
   * - equiv
     - 15,381 of 15,381 registers' next states and 15,364 of 15,364 clocks proved equal to the synthesised netlist
     - the same counts
   * - rtl
     - 14,271 of 15,381 registers proved, the rest over 64 random runs of 20,000 cycles with 0 differences
     - 14,273 of 15,381
   * - crossings
     - 53 crossings, 0 registers with a switching clock pin outside the SDC's clocks
     - the same
   * - lvs
     - 0 opens in 97,393 nets, 0 shorts, 0 cells that differ between the GDS and the database
     - 0 opens in 97,450 nets, 0 shorts, 0 cells that differ

The register counts of equiv and rtl equal signoff-6's, so the 35 spare
flops are not among the compared registers. Their outputs are read by
nothing, and the tie nets feed only spare inputs, so structure finds no
constant output and no unread input. LVS traced the tie nets and the
spares' supply pins like any other net.

No ``[[allow]]`` entry was added, because no check needed one.

A second partial run took slack, electrical and placement on the same
layout, to see that the spares cost no timing:

::

    PASS  placement    4 of 4 items passed, 24 s
    PASS  electrical   13 of 13 items passed, 709 s
    PASS  slack        42 of 42 items passed, 710 s
    figures: die_area_um2=27658 core_area_um2=26449 cell_area_um2=14188 period_ns=1.085 setup_slack_ns=0.054098 hold_slack_ns=0.004387

.. list-table::
   :header-rows: 1

   * - sign-off figure, mode ``func``
     - signoff-6
     - spares-a
   * - setup at SS
     - +43.0 ps
     - +54.1 ps
   * - hold at SS / TT / FF
     - +20.3 / +12.9 / +4.0 ps
     - +9.8 / +6.9 / +4.4 ps

Not run
-------

- No whole sign-off run. Of the checks not named above, clocks, routing,
  antenna, DRC, power, IR and gate-level simulation were not run with
  spares.
- ``make handoff`` was not run. The spare list was written from the final
  DEF by ``scripts/spare_list.py`` alone, and the timing models, the
  abstract and their checks were not rebuilt.
- CI (``make ci``) was not run, and with it the early sign-off run on the
  placement.
- The region code ran only in the scratch session above, not in a
  placement with fenced unit regions.

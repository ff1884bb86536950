Clock tree of release 1.2
=========================

The scalar unit keeps 40 registers of 60 bits, each behind a clock gate of
its own that hangs behind the scalar unit's gate. The checked copy of the
first 14 registers (840 flops) and the regressor's checked window (540
flops) hang on the checkpoint gate, which is fed from the ungated clock. A
restore loads a register from its checked copy, and a commit loads the copy
from the register, both through one AO21 or less. The same holds between
the regressor's window and its copy. These paths therefore see the whole
uncommon part of the two clock paths as skew.

All runs below start from release 1.1's placement (the frozen RTL at
0e12984) and change only the clock-tree and routing stages. Figures at the
tree come from the stage log and ``scripts/clock_paths.tcl`` on the stage's
database. Routed figures come from the same script on the final database
with its SPEF, from ``scripts/part_count.py`` on the final netlist, and
from sign-off's slack and electrical checks.

Cause
-----

In release 1.1 the checkpoint gate was hung on the leaf net of the scalar
gate, so both clocks shared the tree down to that leaf. Below it a register
sat behind two gates and five buffers, and its checked copy behind a delay
buffer, one gate and four buffers, in subtrees that spread over the whole
unit. For ``checked[0][0]`` into ``g_reg[0].stored[0]`` the uncommon part
took 106 ps on the launch side and 137 ps on the capture side at FF (the
tree stage's database), so the restore paths saw up to +20.9 ps of skew
(+7.7 ps on average) on the routed layout and needed 478 hold cells at the
registers' data inputs.

The memory inputs carry 18 ps of hold uncertainty against 8 ps at the
flops, and their clocks arrived with the flops' (178 to 193 ps at FF).
That took 775 hold cells at the lane memories and 68 in the alignment
lines.

Fix
---

- Each of the 14 register groups of the scalar file and each of the three
  channels of the regressor's window gets a copy of the scalar gate and a
  copy of the checkpoint gate (33 new ICGx4 cells, as the original
  checkpoint gate serves the first group). Both copies of a group are
  placed at the centre of its flops, and so is the register's own gate.
  After the tree is built the checkpoint copy is hung on the leaf net of
  the scalar copy. The two clocks of a group then part at the copies, and
  the uncommon part is one gate (two for a register) and two buffers.
- A register still sits one gate deeper than its copy. Each checkpoint copy
  therefore gets the delay buffer in front of it, or none, that leaves the
  fewest of the group's data inputs under the hold margin at FF, for at
  most 5 ps of setup at SS. Run 5 chose BUFx2 to BUFx6f for 9 of the 17
  groups and none for the regressor's channels.
- The builder hangs all leaf buffers of a checkpoint copy on one root
  buffer, and a group's flops spread over up to 46 um. A root with more
  than four leaves is split in two at the same level, and the copy of the
  root stays beside it.
- Each memory gate is hung higher up its branch of the tree, by as much as
  its inputs' hold at FF asks for (10 ps less their hold slack) and at most
  as far as the SS setup slack of the inputs and of the gate's enable
  allows, less the 25 ps aim and 25 ps for routing and repair. The stage
  writes its choice to ``reports/cts_memory_clocks.txt``.
- The equivalence check proves the copies as clock enables. Sign-off's
  equiv check passed on the routed layouts of runs 2, 3 and 5, and its rtl
  check on runs 2 and 5.

Memory slack before the choice
------------------------------

SS setup slack of each memory's inputs and of its gate's enable, and FF
hold slack of the inputs, read on release 1.1's routed database with its
SPEF (both modes, ps). The hold slack counts the 18 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - memory, clock pin
     - inputs, SS setup
     - enable, SS setup
     - inputs, FF hold
   * - lane 0 checkpoint, rclk / wclk
     - 481.0 / 422.0
     - 337.7 / 488.7
     - 15.1 / 26.4
   * - lane 0 live, rclk / wclk
     - 371.1 / 367.8
     - 345.1 / 468.6
     - 23.2 / 26.7
   * - lane 1 checkpoint, rclk / wclk
     - 488.3 / 358.4
     - 350.9 / 465.5
     - 6.2 / 27.2
   * - lane 1 live, rclk / wclk
     - 375.4 / 347.0
     - 359.6 / 466.0
     - 23.0 / 26.1
   * - lane 2 checkpoint, rclk / wclk
     - 475.8 / 368.1
     - 348.5 / 404.7
     - 13.5 / 24.2
   * - lane 2 live, rclk / wclk
     - 368.3 / 364.9
     - 354.0 / 406.6
     - 28.7 / 26.7
   * - alignment line 0, clk
     - 418.2
     - 314.0
     - 6.8
   * - alignment line 1, clk
     - 334.2
     - 426.8
     - 4.5

Every memory has at least 334 ps at SS on its inputs and 314 ps on its
enable, so setup does not bound the move. The flow reads the same figures
again on the new tree before hold repair (at least 354 and 240 ps in run
5), where the hold of the inputs decides. In run 5 it moved the six write
clocks of the lane memories by 30 to 46 ps at FF (59 to 92 ps at SS), the
live read clocks of lanes 0, 1 and 2 by 45, 26 and 17 ps, and the
alignment lines by 17 and 14 ps. The three checkpoint read clocks, whose
inputs already held by 15 to 43 ps, stayed.

Setup repair and rewritten cells (R-12)
---------------------------------------

The 8,205 cells named ``remap*`` in release 1.1 come from the setup repair
after the tree. The repair runs its whole sequence as soon as one end is
under its 10 ps margin. In release 1.1 two ends of ``u_sample_ctrl`` were
3 ps under it. The first step sized 5,311 cells for area and left 29 ends
under the margin, and the next step wrote 6,422 cones of logic anew, which
mended them and was kept. In release 1.0 no end was under the margin, the
same rewrite gained nothing and was taken back. Where the 140 rewritten
cells of release 1.0 came from was not traced. The global routing stage's
repair does the same on a smaller scale: run 2 had 440 such cells from
it.

The cells are not needed. With the repair limited to failing paths and
kept from rebuilding logic after the tree, and kept from rebuilding logic
on the global routes, run 3 mended the same two ends by resizing 11 cells
and has no rewritten cell, nor has any later run. Setup at SS after the
tree is +31.5 ps in run 3 and +28.2 ps in run 5, against +25.4 ps. The
repair's tables for releases 1.0, 1.1 and 1.2 are kept with the tools' log
excerpts.

Note that the rewrite had also brought the SLVT share down from the
placement's 11.5% to 6.0%. Without it the routed layout of run 5 has
12.9% SLVT, within the 25% limit. Sign-off's power check gave 40.58 mW
on run 3 and 40.67 mW on run 5, against 40.17 mW for the first route of
release 1.1 (run 9a) and 40.2 mW for signoff-6.

Runs
----

- Run 1: gate copies, memory clocks, and setup repair kept from
  rebuilding logic. At the tree: +25.9 ps at SS, 673 hold cells, no
  rewritten cell, but the repair resized 14,465 cells and added 727
  buffers.
- Run 2: as run 1, with the repair after the tree limited to failing
  paths. At the tree: +27.8 ps, 624 hold cells. Routed: 766 hold cells,
  440 rewritten cells from the global routing stage, sign-off +41.6 ps at
  SS and +3.1 ps at FF. The delay trial per group counted scan inputs as
  well and chose no delay for 15 of 17 groups, which left 64 hold cells on
  the restore paths at the tree.
- Run 3: the delay trial on data inputs alone, and the global routing
  stage's repair also kept from rebuilding logic. Routed: 770 hold cells,
  6 at the data inputs of the registers and copies, sign-off +48.0 ps at
  SS and +5.0 ps at FF. The project's clock-slew check failed at SS in both
  modes: 67.2 ps at the leaf buffers under the checkpoint copy of group 13,
  3 pins over 60 ps, although the ECO stage had sized their root up.
- Run 4: roots with more than four leaves split in two, each copy placed
  among its leaves. The gate then drove both roots over about 20 um, and
  the check failed again at SS with 62.3 ps at a root's input (3 pins).
  Sign-off +29.2 ps at SS and +0.4 ps at FF.
- Run 5: the split roots stay beside each other. This is the flow of this
  record.

Results
-------

Release 1.1 is the layout of signoff-6. Run 5 is the flow of the commits
that this record belongs to, routed with ``make gds``. Setup and hold
after the tree are the stage log's, routed setup and hold are sign-off's
slack check.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.1
     - release 1.2, run 5
   * - setup at SS after the tree / routed
     - +25.4 / +43.0 ps
     - +28.2 / +35.2 ps
   * - hold at FF after the tree / routed, both modes
     - +10.2 / +4.0 ps
     - +10.1 / +2.1 ps
   * - hold at FF at the memory inputs, routed, against 8 ps
     - +14.0 ps
     - +12.1 ps
   * - clock-pin slew at SS, routed, worst
     - 53.0 ps (run 9a)
     - 58.2 ps
   * - restore skew at FF, routed, scalar unit (worst / mean)
     - +20.9 / +7.7 ps
     - +13.4 / +3.1 ps
   * - checkpoint skew at FF, routed, scalar unit (worst / mean)
     - +0.9 / -7.7 ps
     - +9.6 / -3.1 ps
   * - restore skew at FF, routed, regressor (worst / mean)
     - +8.6 / +2.1 ps
     - +6.0 / +3.1 ps
   * - hold cells after the tree / routed
     - 1,729 / 1,830
     - 563 / 720
   * - hold cells at the data inputs of the registers and copies
     - 478 scalar, 11 regressor
     - 8 scalar, 0 regressor
   * - hold cells at the scan inputs of the registers and copies
     - 40 scalar, 4 regressor
     - 116 scalar, 10 regressor
   * - rewritten cells (``remap*``)
     - 8,205
     - 0
   * - routed cells / cell area
     - 90,866 / 14,120 um2
     - 87,739 / 13,919 um2
   * - clock gates
     - 85
     - 118
   * - SLVT share
     - 6.0%
     - 12.9%

Skew and hold cells at the registers come from ``scripts/clock_paths.tcl``
on each final database with its SPEF. Skew is
the capture clock's arrival less the launch clock's at FF, over the 840
register bits of the scalar unit's restore and checkpoint paths and the
540 and 432 bits of the regressor's. Hold cells are counted at the pin
where their path ends. The memory-input hold counts the 18 ps of
uncertainty.

Hold cells by the part at whose registers they end
(``scripts/part_count.py`` on each final netlist, rows as in the record of
release 1.1, with the checkpoint copy taken out of all others):

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1
     - release 1.2, run 5
   * - lane memory wrappers (memory inputs)
     - 775
     - 34
   * - scalar register file
     - 488
     - 35
   * - scalar checkpoint copy
     - 30
     - 89
   * - ring crossing
     - 109
     - 110
   * - regressor
     - 79
     - 96
   * - stream inputs and alignment lines
     - 161
     - 153
   * - all others
     - 188
     - 203
   * - in all
     - 1,830
     - 720

Lines from the reports of run 5:

.. code-block:: text

   cts: 17 groups with copies of the scalar and checkpoint gates, 0 other pins on the checkpoint gate
   cts: clkbuf_0_u_engine_u_ckpt_gate_u_icg_reg13_gclk split, 4 of 8 leaves moved to clkbuf_0_u_engine_u_ckpt_gate_u_icg_reg13_gclk_split
   cts: u_engine.u_ckpt_gate.u_icg_reg9 behind BUFx4_ASAP7_75t_L, register ends under 10 ps from 26 to 1
   cts: slow setup 28.2 ps, hold 16.7 ps
   cts: fast setup 279.4 ps, hold 10.1 ps
   CHECK clock_slew_func_slow: PASS worst 58.2 ps at u_engine.g_lane[2].u_lane.u_ckpt.u_wgate.u_icg/CLK, limit 60 ps (default), 0 of 18394 clock pins over, SPEF
   PASS  slack        42 of 42 items passed, 783 s
   figures: period_ns=1.085 setup_slack_ns=0.035197 hold_slack_ns=0.002088
   hold/func/FF 0.002088 ns (at least 0), u_mbist.bist_addr[5]$_SDFF_PP0_/QN to u_engine.g_lane[1].u_lane.u_ckpt.u_macro/raddr_in[5]
   PASS  electrical   13 of 13 items passed, 782 s

Aims
----

- Hold cells on the restore and checkpoint paths: 8 at the data inputs,
  within the aim of 19. The scan links of the same flops took 126, up from
  44. The chains run through several groups, and each group's copies now
  hang on a leaf of their own, so a link between groups sees the skew of
  two branches. A chain order that keeps a group's flops together, or one
  scan leaf for each pair of copies, is the next step.
- Memory inputs: 34 hold cells at the lane memories against 775, and
  8 + 14 in the alignment lines against 37 + 31. The block's worst hold at
  FF is at a memory input (``raddr_in[5]`` of lane 1's checkpoint memory,
  from the memory test's address), +2.1 ps against the 18 ps of
  uncertainty, that is +12.1 ps against 8 ps. The aim of +10 ps is met,
  with 1.9 ps less than release 1.1.
- Setup at SS: +28.2 ps after the tree and +35.2 ps routed (aim +25).
  The routed figure moved between +29.2 and +48.0 ps over runs 2 to 5,
  with the same tree scripts, because the repair on the global routes
  sizes thousands of cells.
- Hold elsewhere, both modes: at least +2.1 ps at FF routed, the block's
  worst being the memory input above (aim positive). The flow's own final
  report read -0.5 ps at FF in mode func, which sign-off does not confirm.
- Clock-pin slew: 58.2 ps at SS, under 60 ps in both modes at every corner
  (the project's clock-slew check on run 5). Note that it is 5 ps over
  release 1.1 and close to the limit.
- The regressor's part took 96 hold cells against 79. None end at the
  data inputs of its window or copy, and 10 at their scan inputs. In run 3,
  whose counts were much the same, 81 of the rest ended at the data inputs
  of ``held``, which takes the basis from the basis gate's registers (30 at
  the tree stage of release 1.1). The basis gate's delay trial chose no
  delay. This was not traced further.

Not run or left open
--------------------

- Sign-off's equiv check passed on the routed layouts of runs 2, 3 and 5,
  and its rtl check on runs 2 and 5. In both rtl runs 1,109 and 1,110 of
  47,105 compare points rest on random cycles (``u_basis.part_xy_hi`` and
  others), which was not compared with release 1.1.
- Power rose by about 0.5 mW, which was not broken down by part.
- No placement with fenced units was tried. The scripts find the gates,
  groups and memories by name and connection, not by place.
- The whole sign-off run was not made.

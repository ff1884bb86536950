Integration notes
=================

``pimc`` is a flat hard block in the ASAP7 PDK. The front-end ASIC places
it eight times, once per uplink receive path. Each copy has one supply
pair fed from its own M9 bumps, three clocks, two resets, the downlink
streams on its west edge, the uplink on its east edge and the register
ring, clocks and test ports on its south edge. Port behaviour is fixed in
*Interface of the PIM canceller* and the design in *Specification of the
PIM canceller*.

Release 1.7 keeps release 1.6's layout byte for byte and changes two
lines of both modes' constraints, and section Release 1.7 says what the
chip level takes. Release 1.6 is a new layout for one RTL change, at
release 1.5's grades, outline and pins, and section Release 1.6 says what
the chip level redoes.
Release 1.5 is one layout for two speed grades, and section Release 1.5
says which chip takes which grade and which views differ between them.
The sections after Release 1.4 describe release 1.2's layout, which
release 1.3 keeps under its metal-only ECO. Release 1.4 lays the block out
again on a new base at the same outline and pins, and section Release 1.4
says what the chip level redoes for it and what it keeps; release 1.5 does
the same again. Release 1.3's figures come from the whole sign-off run
signoff-11 and equal release 1.2's where section Release 1.3 ECO says
nothing else. Release 1.2's outline, pin positions, bump map and power
grid are those of release 1.1. Clock arrivals, scan chains,
power, IR drop and hand-off views come from the whole sign-off run
signoff-10 (``make signoff`` from an empty build on commit 658509e, RTL
frozen at 0e12984), which ended ``SIGNOFF OPEN`` with the mutant bar
alone open, so the block is not signed off. Every project and hand-off
check of that run passes.
Figures of earlier releases are given only where they are compared, and
come from their sign-off runs signoff-6 (release 1.1) and signoff-5
(release 1.0) unless another run is named.

Release 1.7
-----------

Release 1.7 changes the constraints of both modes alone. The memory clock
pins carried 18 ps of hold uncertainty and no setup uncertainty of their
own, and static timing takes a pin's uncertainty in place of its clock's
for both checks at the pin, so setup at the memory inputs was timed with
none. The pins now carry 33 ps of setup uncertainty as well, that of every
other register. The router already timed them with 33 ps, so synthesis and
the layout are release 1.6's, byte for byte (the same final DEF,
netlist, abstract and timing models, and the same GDS and SPEF but for
their dates), and ``eco/release_1_6_base.txt`` stays the
base of a later metal ECO.

The chip level takes the new constraints, ``pimc_func_921.sdc``,
``pimc_func_983.sdc``, ``pimc_shift.sdc`` and the timing sessions'
copies, where it times the block flat, and keeps every other view. With
33 ps the worst setup at a memory input at SS is +269.3 ps at 983.04 MHz
and +337.3 ps at 921.6 MHz, 33 ps less than release 1.6's constraints
gave, and the block's worst setup, hold, power and IR drop are release
1.6's (signoff-15; *Whole sign-off of the routed block*, section Release
1.7).

Release 1.6
-----------

Release 1.6 changes the engine alone: it holds ``LAMBDA``, ``INIT_ENERGY``
and ``GAMMA_MIN`` for the whole of each command, so that a write that lands
while a command runs applies from the next command on (*Filter engine*,
section Commands). Ports, register map, ``VERSION`` (0x0002), the update of
110 cycles, the two grades and their hand-off files are release 1.5's
(section Release 1.5). Software that writes these registers while the
filter runs needs nothing new; ``VERSION`` does not tell release 1.6 from
release 1.5.

The block is laid out again from synthesis in the same outline, with every
pin, the bump map and the M7 reservation kept, so the chip level takes the
new views and redoes everything else for the new base, as for release 1.5:
flat timing with the grade's constraints, DRC and LVS with release 1.6's
GDS, new scan patterns and the power of its grade.

Release 1.6's figures at hand-off (signoff-14): setup at SS +28.3 ps at
983.04 MHz and +96.3 ps at 921.6 MHz, hold +8.2 ps at FF in both modes,
power at the workload 43.82 mW at 983.04 MHz and 41.15 mW at 921.6 MHz,
static drop 1.55% on VDD and 1.33% on VSS at 983.04 MHz, 89,494 placed
cells of which 350 are spares, none used.
A later metal ECO starts from ``eco/release_1_6_base.txt``.

Release 1.5
-----------

Release 1.5 is one layout for two speed grades. The chip whose front end
clocks its DSP at 983.04 MHz (128 cycles per uplink sample) takes the
block at that clock, and the chip that keeps 921.6 MHz (120 cycles) takes
the same block at 921.6 MHz, in the same slot. The function, ports,
register map and ``VERSION`` (0x0002) are release 1.4's, and the update
still takes 110 cycles, so the faster grade only adds idle cycles between
samples.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_core``
     - sign-off configuration
     - hand-off constraints and timing sessions
   * - 921.6 MHz
     - 1.085 ns
     - ``signoff/pimc.toml``
     - ``pimc_func_921.sdc``, ``pimc_func_*_921.lib`` and their ``.checks.txt``, ``pimc_ir_921.txt``
   * - 983.04 MHz
     - 1.017 ns
     - ``signoff/pimc_983.toml``
     - ``pimc_func_983.sdc``, ``pimc_func_*_983.lib`` and their ``.checks.txt``, ``pimc_ir_983.txt``

The shift-mode constraints and models, the GDS, DEF, abstract, netlist,
SPEF, bump map, spare list and BIST result are the same for both grades.
The functional constraints take the core period from
``PIMC_CORE_PERIOD`` (ps), and each grade's hand-off copy has it written
in. Every bound that follows the period, the ring crossings, the reset
pins and the functional bounds on the scan ports, is one core period of
the grade (section Ports). The port budgets are external delays and are
the same in both grades.

The chip level keeps the outline, every pin, the bump map and the M7
reservation of releases 1.3 and 1.4, and must redo everything else for
the new base, as for release 1.4: take the new views, run flat timing with
the grade's constraints, run DRC and LVS with release 1.5's GDS, make new
scan patterns and take the power of its grade.

Release 1.5's figures at hand-off (signoff-13): setup at SS +38.4 ps at
983.04 MHz and +106.4 ps at 921.6 MHz, hold +9.3 ps at FF in both modes,
power at the workload 44.04 mW at 983.04 MHz and 41.35 mW at 921.6 MHz,
static drop 1.57% on VDD and 0.85% on VSS at 983.04 MHz, 89,630 placed
cells of which 350 are spares, none used. The chip's power budget for the
faster grade takes the 983.04 MHz figure, 0.04 mW over the aim of 44.0 mW.
A metal ECO of release 1.5 starts from ``eco/release_1_5_base.txt`` in
release 1.5's commit.

Release 1.4
-----------

Release 1.4 has the interrupt mask of release 1.3 in its RTL and is laid
out again from synthesis, so it is a new base for the chip's next
base-layer tapeout. Its ports, their behaviour and budgets, the register
map, ``VERSION`` (0x0002) and the interrupt's delay are release 1.3's
(*Interface of the PIM canceller*).

The chip level keeps:

- the outline, die 196.776 x 140.554 um and core 192.456 x 137.430 um at
  the same offsets (section Outline);
- every pin at the same place, layer and order (section Pins), which the
  floorplan holds as fixed settings, with the abstract compared pin by pin
  with release 1.3's;
- the bump map (section Bumps and supply) and the M7 reservation (section
  M7 reservation).

The chip level must redo everything else for the new base:

- take the new views (GDS, DEF, abstract, netlist, SPEF, the five timing
  models, SDC, spare list, IR report and BIST result) from release 1.4's
  hand-off, since every cell, wire, clock tree and scan chain is new;
- flat timing with the new netlist, SPEF and models. The block's goal is
  a hold slack of at least +6 ps at every corner and in both modes
  (signoff-12: +9.1 ps at FF, +14.5 ps at TT and +20.6 ps at SS in both
  modes), so that flat chip timing can take 4 to 6 ps of it;
- DRC and LVS of the block's area with release 1.4's GDS;
- its scan patterns, since the chains are stitched anew;
- its power budget and the drop up to the bumps, from release 1.4's
  power figure.

The block's own ECO history does not carry over. Release 1.3's ECO, its
used spares and its changed nets belong to release 1.2's base layers
alone. A later metal ECO on release 1.4 starts from release 1.4's base
fingerprint (``eco/release_1_4_base.txt`` in release 1.4's commit, written
from signoff-12's final DEF; ``make base-compare`` checks a rebuilt layout
against it before the ECO). Release 1.4's spare flops are mux-scan flops
(``SDFHx1_ASAP7_75t_L``) with scan input and scan enable tied low like
their other inputs, so a new register joins a chain through its own scan
pins without a multiplexer of spare gates.

Release 1.4's figures at hand-off (signoff-12): setup at SS +49.5 ps,
power at the workload 40.80 mW, static drop 1.39% on VDD and 1.08% on VSS,
89,391 placed cells of which 350 are spares, none used.

Release 1.3 ECO
---------------

This section is kept as the history of release 1.3. Its netlist, spares
and nets do not apply to release 1.4.

Release 1.3 masks the divergence interrupt (``CTRL`` bits 5 and 6, the line
register, VERSION 0x0002; *Interface of the PIM canceller*). It is a
metal-only ECO on release 1.2's layout: every cell, pin shape, the outline,
the clock tree but two new sinks, and the wires and vias of M7, M8, M9 and
V6 to V8 are release 1.2's, so a chip that holds release 1.2's base layers
takes release 1.3 by new metal and via masks from M1 to M6 and V1 to V5.
The layout's own figures are in *Release 1.3 ECO runs* and its sign-off in
*Sign-off runs*.

The ECO uses 18 spare cells of the groups ``spare_2_0``, ``spare_3_0``,
``spare_4_0`` and ``spare_5_0`` (south edge, x = 67 to 155 um), which keep
their names. The hand-off spare list ``pimc_spares.csv`` of release 1.3
leaves them out and lists the 332 others.

.. list-table::
   :header-rows: 1

   * - spare
     - implements
   * - ``spare_3_0_flop``
     - ``u_regfile.irq_line``, stored inverted (its ``QN`` is the line)
   * - ``spare_4_0_flop``
     - ``u_regfile.irq_mask``, stored true (its ``QN`` is not the mask)
   * - ``spare_3_0_ao22``, ``spare_3_0_inv_a``, ``spare_4_0_ao22``, ``spare_4_0_inv_a``
     - the two registers' scan multiplexers and scan enable complements
   * - ``spare_3_0_nor``, ``spare_3_0_inv_b``, ``spare_4_0_nand``
     - the line register's next value
   * - ``spare_4_0_nor``, ``spare_5_0_nand``, ``spare_5_0_ao22``
     - the mask's next value (set, clear, hold, reset)
   * - ``spare_2_0_nor``, ``spare_2_0_ao22``
     - CTRL bit 5 read-back ahead of ``acc_rdata[5]``
   * - ``spare_3_0_nand``, ``spare_3_0_oai21``, ``spare_4_0_oai21``, ``spare_4_0_inv_b``
     - VERSION 0x0002 (bit 0 cleared, bit 1 set)

The ECO changes 44 nets: 18 new, 19 existing nets tapped and 7 tie nets of
the used groups. *Release 1.3 ECO runs* lists each with the pins it gained
and lost and its new wire on every layer. The tapped nets include two
``clk_core`` leaves (``clknet_leaf_86__0938_`` and
``clknet_leaf_60__0938_``, one new sink each), two ``scan_en`` leaves
(``net18104``, ``net18023``) and two reset leaves (``net17601``,
``net17323``). Scan chain 3 grows by two flops to 2,185 and still inverts;
the two registers sit after ``u_regfile.cfg_shift2[1]``, line register
first. The test program that loads or unloads chain 3 must take the two
new positions.

The chip level must redo:

- flat timing with release 1.3's netlist, SPEF and timing models, since
  the two leaves, the read path of ``acc_rdata`` and the synchroniser's
  input changed (the block's own slack is unchanged, +35.1 ps setup at SS
  and +4.3 ps hold at FF in signoff-11, but the leaves' slew rose by up to
  3.1 ps);
- the interrupt's delay: ``irq_divergence`` now follows ``IRQ[0]`` and the
  mask one ``clk_core`` cycle later than in release 1.2, within
  1 ``clk_core`` plus 3 ``clk_ring`` cycles of the changing edge;
- its scan patterns for chain 3, and any software that reads VERSION;
- LVS and DRC of the chip with release 1.3's GDS.

The abstract, pins, bump map, outline and M7 reservation are release 1.2's
(the abstract is compared pin by pin and shape by shape in ``make
eco-handoff``).

Changes from release 1.1
------------------------

Release 1.2 lays out the same RTL again. The ports, their behaviour and
budgets, clocks, resets, modes, register map, outline, pin positions and
order, bump map, grid and M7 reservation are those of release 1.1. For
the chip level this changes the following.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - release 1.1 (signoff-6)
     - release 1.2 (signoff-10)
   * - placement
     - free, the scalar unit in two parts
     - lanes, regressor and scalar unit in fenced regions (*Specification of the PIM canceller*, section Floorplan)
   * - spare cells
     - none
     - 350 in 35 groups on a 27.5 um grid (section Spare cells)
   * - clock gates
     - 85
     - 136, the copies of the scalar and checkpoint gates for each register group and regressor part, on the ``clk_core`` tree
   * - power at the workload, TT
     - 40.2 mW, of which clock tree 5.4 mW
     - 40.9 mW, of which clock tree 5.8 mW
   * - worst static drop at the workload power
     - VDD 1.31%, VSS 0.72%
     - VDD 1.59%, VSS 1.03%
   * - routed cells, of them hold cells
     - 90,866 and 1,830
     - 89,132 and 919, with 350 spares
   * - power grid
     - eight V7 rows in the north M8 strap, which break V7.M7.EN.1 at the strap ends
     - at most seven V7 rows in each M7 and M8 crossing, straps unchanged
   * - input ports
     - ``ul_in_tvalid`` drove 10.4 fF of wire up to its first buffer (the same structure as signoff-9's)
     - every data input drives a buffer beside its pin, so ``ul_in_tvalid`` takes 0.9 fF
   * - timing models
     - written from the router's extraction
     - written from sign-off's extraction, as ``pimc.spef`` is (section Hand-off views)

The chip level must take the new timing models and SPEF. The models of
release 1.1 were written from the router's own extraction, which carries
11% more capacitance than sign-off's, so their setup slack was up to
8.4 ps pessimistic and their earliest clock-to-output up to 2.3 ps late,
which is optimistic for hold at the top level.

Changes from release 1.0 to release 1.1
---------------------------------------

Release 1.1 keeps the ports, their behaviour and budgets, the clocks,
resets, modes and the register map of release 1.0. Its RTL forms each
complex product with three real multipliers and gives every scalar
register and every lane gain word a clock gate of its own, and the layout
follows the smaller netlist. For the chip level this changes the
following.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - release 1.0 (signoff-5)
     - release 1.1 (signoff-6)
   * - die
     - 202.122 x 144.373 um
     - 196.776 x 140.554 um, 5.346 um narrower and 3.819 um lower
   * - core
     - 197.802 x 141.210 um, lower-left corner at (2.16, 1.62) um
     - 192.456 x 137.430 um, lower-left corner at (2.16, 1.62) um
   * - west pins, y
     - ``dl1_*`` 26.51 to 29.68 um, ``dl0_*`` 53.58 to 56.75 um
     - ``dl1_*`` 24.59 to 27.76 um (1.92 um lower), ``dl0_*`` 49.84 to 53.00 um (3.74 um lower)
   * - east pins, y
     - 55.02 to 61.45 um
     - 53.10 to 59.53 um (1.92 um lower)
   * - south pins, x
     - scan inputs and test controls 44.65 to 45.61, ``clk_core`` and ``rst_core_n`` 61.55 to 61.64, ring and interrupt 91.21 to 92.94, ``clk_ring`` and ``rst_ring_n`` 150.54 to 150.64, ``scan_out`` 170.99 to 171.66 um
     - 43.50 to 44.46 (1.15 um west), 59.92 to 60.01 (1.63 um west), 138.83 to 140.56 (47.62 um east), 146.51 to 146.60 (4.03 um west), 165.80 to 166.48 um (5.18 um west)
   * - bump map
     - twelve 20 um M9 sites, six per rail
     - unchanged, every site at the same position from the die's lower-left corner
   * - reserved M7 tracks
     - 1,053
     - 1,025, on the same grid from the die origin
   * - power at the workload, TT
     - 46.6 mW, of which clock tree 7.2 mW
     - 40.2 mW, of which clock tree 5.4 mW
   * - worst static drop at the workload power
     - VDD 1.55%, VSS 0.78%
     - VDD 1.31%, VSS 0.72%
   * - clock gates
     - 21
     - 85, the 64 new ones behind the lane and scalar gates
   * - hold at the memory inputs
     - 8 ps of uncertainty, +5.0 ps at FF
     - 18 ps of uncertainty on the memory clock pins in both modes, +4.0 ps at FF against it (+14.0 ps against 8 ps)
   * - scan chains
     - six of the seven core chains end in the lanes, longest 2,185 flops
     - each chain ends on its flop nearest its ``scan_out`` pin, longest 2,186 flops

Every pin group keeps its edge, layer and order. The floorplan gives each
group a range of its edge, set from the core and the memories (the ring
group 0.45 to 0.75 of the core width from the west), and the router places
the pins within it, so the positions follow the outline and can move with
any new layout. The ring group now lies near the east end of its range,
where it lay at the west end in release 1.0.

The chip level must take the new timing models. Port timing moved with
the new tree and netlist, and the largest moves in the model check's own
measure at SS are these:

- ``dl0_tready`` and ``dl1_tready`` have their latest clock-to-output
  62.7 ps later (626.5 ps), and the uplink outputs theirs 81.3 ps earlier
  (560.6 ps).
- The latest clock-to-output of ``scan_out`` is 192.2 ps earlier
  (539.4 ps), because each chain now ends near its pin (ea3aedb).
- The clock pin loads and mean register arrivals changed (section Clocks).

The model check itself now times each output for each transition apart
(section Hand-off views). The port budgets, the clocks' uncertainty and
derate and the constraints of both modes are unchanged, apart from the
hold uncertainty at the memory clock pins, which does not reach a port.

Outline
-------

The core holds the cells and memories of the frozen RTL at 54%
utilisation, and the die around it is 1.4:1 with release 1.0's side and
bottom margins (*Specification of the PIM canceller*, section Derived
sizes and margins). The bump sites and the reserved M7 tracks are counted
from the die origin, so they keep their positions.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 196.776 x 140.554 um, origin at (0, 0)
   * - core
     - 192.456 x 137.430 um, lower-left corner at (2.16, 1.62) um
   * - core to die edge
     - 2.16 um west and east, 1.62 um south, 1.504 um north
   * - memories
     - two ``fakeram7_256x32`` on the west core edge, six ``fakeregfile_64x64`` along the north core edge
   * - signal layers
     - M1 to M7 (M1 carries cell pins only)
   * - supply layers
     - M8 and M9 carry power only
   * - orientations
     - R0 and MX

Placement rules for the chip level:

- The reserved M7 tracks lie at ``x = 0.016 + 0.192 k`` um from the
  block's die origin. The block's x origin must therefore be a multiple of
  192 nm from the origin of the chip's reserved tracks.
- R180 and MY mirror the tracks about the vertical centre line. That keeps
  them on the grid only if the die width less 32 nm is a multiple of
  192 nm, and at 196.776 um it is not (136 nm over), so R0 and MX are the
  only supported orientations. MX puts the south pins on the north side.
- Every bump site must land on a package bump (section Bumps and supply).
  Because 50 um is not a multiple of 192 nm, x origins that meet both this
  and the M7 rule lie 600 um apart, so the chip's bump grid and its
  reserved tracks must be laid out together.

Pins
----

The positions below are the pin centres of signoff-6's abstract, which
match the routed DEF. Release 1.2 keeps every pin where it was. The hand-off abstract gives the exact shapes.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, from south to north or from west to east
     - position in signoff-6 (um)
   * - west
     - M4
     - ``dl1_tdata``, ``dl1_tready``, ``dl1_tvalid`` (bottom), then ``dl0_*``
     - y 24.59 to 27.76 and 49.84 to 53.00
   * - east
     - M4
     - ``ul_out_tdata``, ``ul_out_tready``, ``ul_out_tvalid`` (bottom), then ``ul_in_tdata``, ``ul_in_tready``, ``ul_in_tvalid``
     - y 53.10 to 59.53
   * - south
     - M5
     - ``clk_scan``, ``scan_en``, ``scan_in[7:0]``, ``test_mode``
     - x 43.50 to 44.46
   * - south
     - M5
     - ``clk_core``, ``rst_core_n``
     - x 59.92 to 60.01
   * - south
     - M5
     - ``irq_divergence``, ``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_out_data[7:0]``, ``ring_out_frame``
     - x 138.83 to 140.56
   * - south
     - M5
     - ``clk_ring``, ``rst_ring_n``
     - x 146.51 to 146.60
   * - south
     - M5
     - ``scan_out[7:0]``
     - x 165.80 to 166.48
   * - north
     - none
     - the lane memories sit against this edge
     -

There are 68 pins on the west edge, 68 on the east and 42 on the south.
Every switching port passes through a port buffer inside the block.

The stream and ring budgets count from the mean arrival of the port's
clock at the block's registers (section Clocks), not from the clock pin.
The streams must therefore come from and go to registers of the
neighbouring blocks on the same ``clk_core`` tree. In signoff-6 the
``clk_core`` port registers lie at most 17.6 ps from the mean arrival
at SS.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay, max
     - external delay, min
   * - ``dl0_tdata``, ``dl0_tvalid``, ``dl1_tdata``, ``dl1_tvalid``
     - ``clk_core``
     - 540 ps
     - 0
   * - ``dl0_tready``, ``dl1_tready``
     - ``clk_core``
     - 480 ps
     - 0
   * - ``ul_in_tdata``, ``ul_in_tvalid``, ``ul_out_tready``
     - ``clk_core``
     - 430 ps
     - 0
   * - ``ul_in_tready``, ``ul_out_tdata``, ``ul_out_tvalid``
     - ``clk_core``
     - 480 ps
     - 0
   * - ``ring_in_*``, ``ring_out_*``, ``irq_divergence``
     - ``clk_ring``
     - 4.5 ns
     - 0
   * - ``scan_in``, ``scan_out`` (shift mode)
     - ``clk_scan``
     - 4.5 ns
     - 0
   * - ``rst_core_n``, ``rst_ring_n``
     - none
     - asynchronous, one core period from pin to the synchronisers inside: 1.085 ns at 921.6 MHz, 1.017 ns at 983.04 MHz
     -
   * - ``test_mode``, ``scan_en``
     - none
     - constant in each mode (section Modes and scan)
     -

Sign-off timed the block with 33 ps of setup and 8 ps of hold
uncertainty on every clock (at the memory clock pins 33 ps of setup and
18 ps of hold, set on the pins, section Estimates and open items) and a 5%
derate. The chip's jitter and
skew up to the clock pins must fit inside that uncertainty.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - mean register arrival in signoff-10, SS / TT / FF (ps)
     - pin load in signoff-10's SS model (fF)
   * - ``clk_core``
     - 921.6 MHz (1.085 ns), 120 times the uplink rate of 7.68 MSPS, or 983.04 MHz (1.017 ns), 128 times, in the faster grade (section Release 1.5)
     - the tree that also clocks the downlink sources, the receive decimator and the fronthaul framer
     - 343 / 258 / 210
     - 2.5
   * - ``clk_ring``
     - 100 MHz, asynchronous to ``clk_core``
     - the register ring's clock, shared with the neighbouring ring nodes
     - 165 / 121 / 97
     - 10.3
   * - ``clk_scan``
     - 100 MHz, shift mode only
     - the tester
     - 340 / 256 / 208 (shift mode)
     - 0.7

Each clock tree is built inside the block from a clock mux beside the
south pins. In shift mode ``clk_scan`` drives both trees, and the tester
holds ``clk_core`` and ``clk_ring`` low. In functional mode ``clk_scan``
is held low. ``irq_divergence`` is a level synchronised to ``clk_ring``.

All 136 clock gates of the block are on the ``clk_core`` tree, and the
ring node is not gated. Release 1.0's 21 gates remain: one per lane, one
for the scalar unit and regressor, one for the checkpoint copies, and
those of the basis generator, BIST and each macro clock pin. Release 1.1
added 64 gates behind the lane and scalar gates, one for each of the
scalar unit's 40 registers and each lane's eight gain words, which stop
those registers between their writes. Release 1.2 copies the scalar gate
and the checkpoint gate for each of the 14 checkpointed register groups
and each of 12 parts of the regressor's window (51 copies), placed among
their flops, so that a register and its checked copy part only at the
copies. A copy has the inputs of the gate it copies. A register gate
passes a clock only while the gate above it is open as well. Every gate
also opens on the synchronised core reset and on ``scan_en``, so the chip
level must keep ``clk_core`` running while ``rst_core_n`` is low (section
Resets) and hold ``scan_en`` at 1 through the whole of shift mode. The
four-state reset check saw every gate open through the reset on
signoff-10's netlist.

Resets
------

Both resets are asserted asynchronously and released through a
three-stage synchroniser in their own clock, so the chip can release them
at any phase and in any order. Each must be held low for at least the
length below, which *Specification of the PIM canceller* (section
Resets) derives.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_core_n``
     - 40 ns (4 ``clk_ring`` cycles)
     - the datapath, streams, status and register file
   * - ``rst_ring_n``
     - 20 ns (2 ``clk_ring`` cycles)
     - the ring node only

Both clocks must run during a reset for it to reach the synchronous
flops. A ring request whose byte 0 arrives 4 or more ``clk_ring``
cycles after the release of either reset is performed normally.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - SDC
   * - ``func``
     - 0
     - 0
     - ``clk_core`` and ``clk_ring`` running, ``clk_scan`` low
     - ``pimc_func_921.sdc`` or ``pimc_func_983.sdc``
   * - ``shift``
     - 1
     - 1
     - ``clk_scan`` at 100 MHz, ``clk_core`` and ``clk_ring`` low
     - ``pimc_shift.sdc``

The block has full scan on eight chains from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 6 hold the core flops and chain 7 the ring
flops, so no chain crosses between the two trees. In shift mode each
reset synchroniser output follows its reset pin, so the tester holds
both domain resets directly. The reset synchroniser flops are not
scanned. ``scan_en`` is also the test enable of every clock gate, and
its buffer tree is inside the block (section Clocks).

Each chain ends on its flop nearest its ``scan_out`` pin. Every ASAP7
scan flop has only a QN output, so a chain of odd length inverts. The
lengths below are those of signoff-10's scan-shift simulation of the
routed netlist (``make signoff-checks``).

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - flops in signoff-10
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 3, 5
     - core
     - 2,183 each
     - inverted
   * - 4, 6
     - core
     - 2,184 each
     - equal
   * - 2
     - core
     - 2,186
     - equal
   * - 7
     - ring
     - 72
     - equal

The chains hold 15,358 flops. A full load takes 2,186 ``clk_scan``
cycles, 21.9 us at 100 MHz.

Only shift is constrained and simulated. ``scan_en`` is a constant in both
SDCs, so a capture cycle (``test_mode`` 1, ``scan_en`` 0) is not timed,
and no pattern set has been generated.

Bumps and supply
----------------

The block has one supply pair, VDD and VSS, with no power switch and no
second domain. Bumps are 20 um squares on M9, centred at ``(25 + 50 i,
25 + 50 j)`` um from the lower-left corner of the die, VDD in even columns
and VSS in odd ones. A site is used only where the whole square lies on
the die. Release 1.1's smaller die keeps the same twelve sites as release
1.0, and the bump map is unchanged (``views/pimc_bumps.csv``, written by
``flow/bump_map.tcl``).

.. list-table::
   :header-rows: 1

   * - column
     - x (um)
     - net
     - bumps at y (um)
   * - 0
     - 25
     - VDD
     - 25, 75, 125
   * - 1
     - 75
     - VSS
     - 25, 75, 125
   * - 2
     - 125
     - VDD
     - 25, 75, 125
   * - 3
     - 175
     - VSS
     - 25, 75, 125

Each bump is a supply pin of 13 M9 straps, 78 shapes per rail in all.
The grid is fed only through these pins, so the package must land a bump
on every site.

M7 reservation
--------------

Every third M7 track is free of all block metal, signal and supply, for
the chip level's antenna-path buses. M7 is vertical with a 64 nm pitch.
Its tracks start 16 nm from the block's die origin, and the tracks at
``x = 0.016 + 0.192 k`` um are reserved, 1,025 of them across the die.
The block's M7 straps are single-track and lie between reserved tracks.

- The chip level may route only its reserved buses on those tracks over
  the block. The other two tracks of every three belong to the block.
- The abstract blocks M7 over the whole block except along the reserved
  tracks, each opening 0.048 um to either side of the track centre.
- ``flow/check_m7.py`` found no M7 shape on a reserved track in the routed
  layout of signoff-6 (23,453 M7 shapes checked), and the abstract of
  that run leaves all 1,025 tracks open.

Software set-up
---------------

The eight copies can share one register ring, with ``ring_out`` of each
copy feeding ``ring_in`` of the next. A request with hop count *n* is
taken by the *n*-th node after the sender, counted from 0, and ``ID``
reads 0x5043 in every copy. Software brings each copy up in this order.

#. Release both resets and wait 4 ``clk_ring`` cycles before the first
   request.
#. Run memory BIST if required (section Memory BIST).
#. Write the registers in the table below. ``CTRL.enable`` must still be 0.
#. Start both downlink carriers. Before the first uplink sample after the
   enable, carrier *k* must have delivered at least ``DELAYk`` - 1 words
   since the core reset or the last BIST.
#. Write ``CTRL`` = 0x0003 (enable and adapt). ``adapt`` resets to 0,
   which holds the weights. The pairing is latched at the next uplink
   transfer.

.. list-table::
   :header-rows: 1

   * - register
     - address
     - reset value
     - set before enable
     - workload run
   * - ``DELAY0``, ``DELAY1``
     - 0x06, 0x07
     - 0x0002
     - path delay of each carrier in uplink samples, 2 to 255
     - 0x0005, 0x0009
   * - ``SHIFT``
     - 0x09
     - 0x0000
     - gain shift of each basis channel
     - 0x0331
   * - ``LAMBDA``
     - 0x08
     - 0x0007
     - forgetting factor (see Known limits)
     - 0x0007
   * - ``INIT_ENERGY``
     - 0x0F
     - 0x0400
     - initial predictor energies
     - 0x0400
   * - ``CKPT_INTERVAL``, ``REPEAT_WINDOW``, ``GAMMA_MIN``, ``EXC_THRESHOLD``, ``POWER_LIMIT``
     - 0x0A to 0x0E
     - 0x0001, 0x0040, 0x0100, 0x0010, 0x0200
     - checkpoint interval and monitor limits
     - reset values

The last column gives the writes of the testbench's ``workload`` run,
which is also signoff-6's power workload. ``DELAY0`` and ``DELAY1`` take
effect only at a pairing, so a new delay needs ``CTRL.enable`` cleared
and set again.

Memory BIST
-----------

BIST runs a March C- test at speed on all eight macros while the filter
is disabled.

#. With ``CTRL.enable`` at 0, write ``CTRL`` = 0x0004 (bist_start).
#. ``STATUS`` reads state 5 with ``bist_busy`` set for 5,128 ``clk_core``
   cycles (5.56 us). Poll ``STATUS`` until ``bist_done`` (bit 5) is set.
#. ``bist_pass`` (bit 6) is 1 when every macro passed. Otherwise
   ``BIST_FAIL`` (0x18) has one bit set for each failing macro.

.. list-table::
   :header-rows: 1

   * - ``BIST_FAIL`` bit
     - macro
   * - 0, 1
     - alignment lines ``u_line0``, ``u_line1``
   * - 2, 4, 6
     - live memory of lanes 0, 1, 2
   * - 3, 5, 7
     - checkpoint memory of lanes 0, 1, 2
   * - 8, 9
     - read 0 at ``LANES`` = 3

During BIST the downlink words are accepted and discarded, and uplink
samples pass with a zero estimate. The memory contents are undefined
afterwards and the next enable starts the filter cold. A core reset stops
BIST and clears its result.

Signoff-6 ran the ``bist`` bench cases on the routed netlist (gatesim,
four runs each from three random start states and all ones), with the
results below in every run. The faults were injected in the memory
models, because the macros have no netlist. The bench saw BIST done
5,350 core cycles after the write that started it, as in release 1.0, so
BIST takes at most that long (``pimc_mbist.txt``). The bench polls
``STATUS`` over the ring about 281 core cycles apart, so BIST ends up to
that much earlier.

.. list-table::
   :header-rows: 1

   * - case
     - ``STATUS``
     - ``BIST_FAIL``
   * - no fault
     - 0x0060 (done, pass)
     - 0x000
   * - data bit 0 of ``u_line1`` stuck at 1
     - 0x0020 (done, fail)
     - 0x002
   * - data bit 37 of every checkpoint memory stuck at 0
     - 0x0020 (done, fail)
     - 0x0A8

Power and IR drop
-----------------

Signoff-10 computed power at TT on the routed layout with the activity of
the ``workload`` run (seed 1, 186.1 us, ``clk_core`` at 1.086 ns). The
memories count only their fixed figures from the specification.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 (signoff-6), mW
     - release 1.2 (signoff-10), mW
   * - sequential
     - 14.0
     - 14.2
   * - combinational
     - 10.9
     - 11.0
   * - clock tree
     - 5.4
     - 5.8
   * - memories
     - 9.9
     - 9.9
   * - total, one copy
     - 40.2 (of which leakage 1.2)
     - 40.9 (of which leakage 1.3)

One copy then draws about 58 mA per rail at 0.7 V, and eight copies about
327 mW. Release 1.0 drew 46.6 mW on the same workload (sequential 17.4,
combinational 12.1, clock tree 7.2 and memories 9.9 mW), so most of the
saving of release 1.1 lies in the flops and the clock tree; release 1.2
spends 0.7 mW of it again on the gate copies and the longer wires of its
fenced placement. The requirement is 3% static
drop per rail at 1.25 times the workload power, measured from the block's
own bumps, which is 2.4% at the workload power because static drop is
linear in current. The drop in the package and the chip up to the bumps
comes on top and is the chip level's share.

.. list-table::
   :header-rows: 1

   * - rail
     - worst static drop in signoff-10, at 40.9 mW
     - mean drop
     - worst point (um)
     - at 1.25 times, scaled
     - limit at 1.25 times
   * - VDD
     - 1.59% (11.1 mV)
     - 0.48% (3.3 mV)
     - (57.1, 119.1)
     - 1.98%
     - 3%
   * - VSS
     - 1.03% (7.2 mV)
     - 0.27% (1.9 mV)
     - (147.9, 122.0)
     - 1.29%
     - 3%

The sign-off IR run fed each rail over its 78 M9 pin shapes with ideal
supplies. The 1.25 times column is the signoff-10 drop scaled, not a
separate run, because static drop is linear in current (``pimc_ir.txt``).
Clock gating stops the lanes, scalar unit, basis generator, BIST and macro
clocks when they are idle, and each scalar register and lane gain word
between its writes.

Hand-off views
--------------

``make handoff`` writes the views into ``build/backend/handoff/`` from the
routed layout, and ``make signoff`` ends with it. Only the bump map is
committed (``views/pimc_bumps.csv``), and sign-off fails when the map
from the current outline differs from it.

.. list-table::
   :header-rows: 1

   * - file
     - holds
   * - ``pimc.gds``
     - the routed block with the kit's cells merged. The memory cells are empty because the kit has no layout for them
   * - ``pimc.def``
     - the routed layout with outline, pins, bump pins and the M7 track grid that leaves out the reserved tracks
   * - ``pimc.lef``
     - the abstract with signal pins, six M9 bump pins per rail and every used layer blocked over the block, M7 opened along the reserved tracks
   * - ``pimc_func_slow_GRADE.lib``, ``pimc_func_typical_GRADE.lib``, ``pimc_func_fast_GRADE.lib``
     - timing models of mode ``func`` at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), cell ``pimc``, written with each grade's constraints (GRADE 921 or 983), with the session report of each (``.checks.txt``)
   * - ``pimc_shift_slow.lib``, ``pimc_shift_fast.lib``
     - timing models of mode ``shift`` at SS and FF. No TT shift model is handed off: on signoff-4's layout one was 8.7 ps optimistic on the earliest clock-to-output of ``scan_out[7]``, and none was checked on release 1.1's layout
   * - ``pimc.v``
     - the final netlist with stitched chains and the memories as instances
   * - ``pimc.spef``
     - parasitics of the routed block, extracted as sign-off extracts them, one extraction for all corners
   * - ``pimc_func_921.sdc``, ``pimc_func_983.sdc``, ``pimc_shift.sdc``
     - the block's constraints of each mode, the functional ones for each grade with its core period written in
   * - ``pimc_views_func_921.sdc``, ``pimc_views_func_983.sdc``, ``pimc_views_shift.sdc``
     - the same without the input driving cell, from which the models were written
   * - ``pimc_bumps.csv``
     - bump name, net, centre, size and layer
   * - ``pimc_ir_921.txt``, ``pimc_ir_921.png``, ``pimc_ir_983.txt``, ``pimc_ir_983.png``
     - for each grade, the power at its workload, the worst and mean static drop per rail, where the worst lies, at the workload power and at 1.25 times against 3%, and the drop map
   * - ``pimc_spares.csv``
     - every spare cell with its group, kind, master, place and orientation (section Spare cells)
   * - ``pimc_mbist.txt``
     - pass flag of each macro from four start states, the cycles from the start write to the status read that saw BIST done, the ``BIST_FAIL`` bits of the injected-fault runs, and the netlist and commit they ran on

Each timing model is written in a session that holds only its own corner,
so the FF model carries fast clock-to-output delays. The constraints it is
written from have no input driving cell, because the chip level drives the
ports with its own cells and would otherwise count a driver twice. Path
exceptions written with ``-to`` are not carried into the models, and at
the ports of mode ``func`` this touches only ``scan_out``. The models
carry no power data, so chip power comes from the previous section. The
chip level must time the models with propagated clocks, because with ideal
clocks the timer takes the model's tree latency off, which moves every
input requirement by about the mean register arrival (section Clocks). The
models' delay arcs carry no derate, so the chip level applies the block's
5% OCV (0.95 early, 1.05 late) to them, as it does to its own cells.

``make handoff`` checks the set before it ends, and each check was seen
to reject a doctored copy of its input (``make handoff-bad``,
*Project checks*, section Hand-off views):

- the abstract against the DEF (size equal to the die, every pin with the
  same direction, layers, edge and shapes), the bump map (every M9 shape in
  a bump square of its own net) and the reserved M7 tracks
- each Liberty model as one cell between flops in OpenSTA against the
  routed block's own timing of the same ports at its corner and mode, at
  most 6 ps optimistic and 20 ps pessimistic. Each output is timed for
  each transition apart on both sides, because the harness flop's setup
  and hold times differ between a rising and a falling input and would
  otherwise pick a different transition than the block (*Shift model at
  SS against the routed block*). A model with one output's
  clock-to-output arcs made 10 ps fast is among the rejected inputs. On
  signoff-6's layout every port of all five models lies within 1.8 ps of
  the block (at most 1.8 ps optimistic and 1.3 ps pessimistic), and on
  signoff-10's within 1.5 ps (at most 1.5 ps optimistic and 1.4 ps
  pessimistic). On signoff-9's layout, before the input port buffers of
  the ECO stage, the SS ``func`` model was 6.2 ps optimistic on the hold
  constraint of ``ul_in_tvalid``, and the check failed it
- the end report of every model session, which must show no negative
  slack
- the netlist against the one that was proved equal to the RTL, and the
  SPEF against every net of that netlist on two or more pins
- the IR report against 3% of the supply per rail at 1.25 times the
  power, and the BIST result against the expected pass flags and
  ``BIST_FAIL`` bits

Both SDC files take the mean clock arrival from a procedure that the
sign-off installs (``sdc.tcl``), so they can be read only where it is
installed.

Spare cells
-----------

Release 1.2 adds 35 groups of spare cells for metal-only changes after
hand-off. The figures of this section come from the layout run spares-a
(*Spare cells of release 1.2*), which was not followed by a whole
sign-off run. Each group holds one cell of each kind below, in LVT, with one
high and one low tie cell of its own. Every spare input is tied and every
spare output is open. A change cuts an input from its tie net, joins it
to the logic, and joins the output where it is needed, on metal and via
layers alone.

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - inputs tied to
     - use
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L`` (release 1.2 and 1.3: ``DFFHQNx1_ASAP7_75t_L``)
     - ``D``, ``SE``, ``SI`` and ``CLK`` low
     - register, output ``QN``, joins a scan chain by its own ``SI`` and ``SE``
   * - ``nand``
     - ``NAND2x1_ASAP7_75t_L``
     - high
     - two-input NAND
   * - ``nor``
     - ``NOR2x1_ASAP7_75t_L``
     - low
     - two-input NOR
   * - ``inv_a``, ``inv_b``
     - ``INVx1_ASAP7_75t_L``
     - low
     - inverters
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - low
     - buffer
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - low
     - AND-OR, or with an inverter a 2:1 multiplexer
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_L``
     - low
     - OR-AND-invert
   * - ``tie_hi``, ``tie_lo``
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - none
     - drive the group's nets ``spare_<column>_<row>_high`` and ``_low``

The kit has no 2:1 multiplexer. One is made of ``ao22`` and ``inv_a``.
The select drives ``B2`` directly and ``A2`` through the inverter, and the
data inputs go to ``A1`` (select low) and ``B1`` (select high).

Every spare is named ``spare_<column>_<row>_<kind>``. The groups stand on
a grid of seven columns and five rows over the core, 27.49 um apart in
both directions, counted from the south-west corner of the core. Each
group fills about 4 um of one or two rows near its grid point. A point
whose group would come within 2 um of a memory moves along its row to
the nearest clear place, so the top row lies in the channels between
the lane memories. In the final layout every logic cell lies within
20.2 um of a group centre. The centres below are in um from the die
origin.

.. Written by scripts/spare_list.py from final.def.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - row
     - column 0
     - column 1
     - column 2
     - column 3
     - column 4
     - column 5
     - column 6
   * - 4
     - 14.4, 125.0
     - 43.9, 125.7
     - 70.7, 125.5
     - 98.4, 125.5
     - 133.1, 125.2
     - 144.7, 125.5
     - 180.3, 125.5
   * - 3
     - 15.8, 97.8
     - 43.1, 97.9
     - 70.6, 97.7
     - 97.9, 97.8
     - 126.1, 97.6
     - 152.7, 97.7
     - 180.0, 97.7
   * - 2
     - 14.8, 70.4
     - 43.4, 70.2
     - 69.5, 69.6
     - 98.2, 70.6
     - 124.8, 70.4
     - 153.1, 70.1
     - 180.7, 69.4
   * - 1
     - 15.4, 42.2
     - 42.7, 43.1
     - 70.7, 42.8
     - 98.5, 43.0
     - 125.5, 42.8
     - 153.1, 42.5
     - 181.6, 42.3
   * - 0
     - 14.9, 15.4
     - 43.7, 15.0
     - 70.5, 14.9
     - 98.3, 15.0
     - 125.4, 15.1
     - 153.8, 15.1
     - 181.0, 14.6

The hand-off file ``pimc_spares.csv`` lists every spare with its group,
kind, name, master, lower-left corner in um from the die origin and
orientation. It is written from the final DEF by
``scripts/spare_list.py``, which also writes the table above. The same
cells are in ``pimc.def`` and ``pimc.v`` under their names.

Every spare but the flops is marked dont_touch in the layout database,
so placement, the clock tree, repair and the ECO stage keep it as it is.
The spare flops are left without dont_touch, because the clock tree
builder stops on a dont_touch flop, and their clock pins are tied low so
that no tree reaches them. ``make spares-check`` lists the spares of
each stage's database from placement to the final layout and fails on
one that is lost, resized or rewired. The flops carry no scan and are
left off the chains, and the project's checks count every cell named
``spare_`` apart from the logic.

Make targets
------------

``make signoff`` builds the block from a clean checkout and ends with the
hand-off views. The other targets build or check one part of it.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make ci``
     - the test command: sign-off's lock, design, bench, coverage and mutant checks, lock, design and bench of the 983.04 MHz grade, synthesis and the flow through placement with its floorplan, scan, M7 and uncertainty checks, the early sign-off of both grades on the placed DEF, the equivalence of the placed netlist to the RTL, and the engine unit bench (``make ci-units``: lint, program ROM and both vector sets at LANES 3 and 5 in Verilator)
   * - ``make``
     - synthesis, floorplan, grid, scan, placement, the bump map, the memory Liberty copies, the checks and the layout picture
   * - ``make gds``
     - clock trees, routing, the ECO stage, fill, the final DEF, netlist and SPEF, and the GDS
   * - ``make handoff``
     - the hand-off views in ``build/backend/handoff``
   * - ``make signoff``
     - everything above from a clean checkout, then ``signoff run signoff/pimc.toml`` and ``signoff run signoff/pimc_983.toml`` one after the other (``make signoff-run-921`` and ``signoff-run-983`` run one), the project's own checks, the spare count of every stage and the hand-off views with their checks; ``SIGNOFF_FLAGS=--record`` renews each grade's rows of ``runs/signoff.csv``
   * - ``make handoff-bad``
     - each hand-off check run on a doctored input, which it must reject
   * - ``make check-uncertainty``, ``make check-uncertainty-bad``
     - every clock uncertainty that both modes' constraints set on pins, ports or instances gives setup and hold; the same on constraints with hold alone on the memory clock pins, which it must reject (both in ``make check`` and CI)
   * - ``make spares-check``, ``make spares-check-bad``
     - the spares of each stage's database from placement to the final layout, which fails on one that is lost, resized or rewired, and the same on a list with a lost spare
   * - ``make model-gap TRACE_SIGNOFF=RUN``
     - the worst SS ``func`` setup end of the model session timed again step by step towards sign-off run ``RUN``, with a table that must end on sign-off's slack; ``make model-gap-bad`` feeds it a doctored sign-off report
   * - ``make restore-pairs``
     - every restore and checkpoint pair of the scalar file and the regressor's window on the final database with its SPEF (``PAIRS_DB`` and ``PAIRS_SPEF`` for another layout): gate copies, leaves, clock arrivals at FF, where the clock paths part, distances and hold cells, per pair and per group in ``build/backend/checks/restore_pairs``, with a summary; ``make restore-pairs-bad`` runs it on a database without the checked copies' names and on one with a copy left unclocked, both of which it must reject
   * - ``make extraction-gap GAP_SIGNOFF=RUN``
     - hold slack at every end of each flow scene, extracted as the ECO stage extracts and again on sign-off's own parasitics, against sign-off run ``RUN`` on the same ends (the 300 worst of each side per mode and corner), in ``build/backend/checks/extraction_gap/table.txt``; ``make extraction-gap-bad`` feeds the comparer a sign-off report with an unreadable hold line and one with renamed ends, both of which it must reject
   * - ``make equiv-fold``
     - release 1.3's patched copy built from git objects and synthesised, ``rtl/`` compared with it line for line, and the working tree's netlist proved equal to the copy's netlist and RTL; ``make equiv-fold-bad`` must find a netlist with one gate changed and a copy with one register's reset changed different (*Verification of the PIM canceller*, section Release 1.4 fold-in)
   * - ``make deficit DEFICIT_SIGNOFF=RUN DEFICIT_BUILD=BUILD``
     - the failing setup ends of sign-off run ``RUN`` (func at SS) by unit and kind, with the worst path of each kind split into clock, cell and wire delay from a path report of ``BUILD``'s layout on the run's parasitics at the grade's period, in ``build/backend/checks/deficit/table.txt``; ``make deficit-bad`` feeds it a report with an unreadable slack, which it must reject
   * - ``make area-classes``
     - the final layout's cell area split by synthesis, scan swap, sizing and threshold, repair buffers, clock tree, hold cells and spares against the synthesised netlist (``AREA_DEF`` and ``AREA_NETLIST`` for another pair); ``make area-classes-bad`` feeds it a layout with an unknown master, which it must reject
   * - ``make base-compare``
     - the final DEF compared with the committed fingerprint of release 1.6's deciding run (``eco/release_1_6_base.txt``), which fails while that file is missing; ``make base-fingerprint BASE_FINGERPRINT=FILE`` writes the fingerprint, and ``make base-compare-bad`` moves one filler cell and one pin shape, each of which it must reject
   * - ``make eco-route``
     - the nets of a metal ECO (``ECO_NETS``) routed alone from its edited DEF (``ECO_EDIT``) between the layers of ``ECO_LAYERS``, spliced in, with ``ECO_FROZEN`` compared with the start and the whole layout's routing checked; ``make eco-route-bad`` feeds the comparison and the routing check's reading a doctored input
   * - ``make eco-checks``
     - the floorplan and scan check, scan shift, spare count, spare list and equivalence of an ECO's layout in ``ECO_LAYOUT`` with its table of used spares; ``make eco-checks-bad`` feeds each a doctored input, and ``make eco-stand-in-checks``, ``eco-stand-in-checks-bad`` and ``eco-stand-in-route`` run them and the routing on a stand-in made from the final database (*Verification of the PIM canceller*, section Checks of an ECO layout from release 1.4)
   * - ``make net-lengths``
     - half perimeter of the gather and broadcast nets and of all nets (``NET_LENGTHS_DEF`` for another DEF)
   * - ``make power-share SHARE_BEFORE_DEF=DEF SHARE_ACTIVITY=FILE``
     - power at TT of the register file and of every unit in ``DEF`` and in the placement (``SHARE_AFTER_DEF`` for another layout) with the workload activity of a sign-off power run, read once by pin name and once by net matched on its logic function, in ``build/flow/power_share/table.txt``; ``make power-share-bad`` runs it without an activity file, without a DEF and on a layout without register file cells, and the table on a power table that lost its last rows, all of which it must reject
   * - ``make check-floorplan-bad``
     - the floorplan check on a placement with a unit cell out of its fence and one with a flop of the logic without scan, both of which it must reject
   * - ``make units-picture``, ``make route-picture``
     - ``runs/pimc_units.png``, a placement coloured by unit with cell counts (``UNITS_DEF`` and ``UNITS_TITLE`` draw another placed DEF), and ``runs/pimc_route.png`` from the final DEF
   * - ``make equiv-parts``, ``make equiv-parts-sim``
     - the proof and the simulation of the three-product multipliers against release 1.0's, with ``-bad`` targets for their doctored parts
   * - ``python3 scripts/part_count.py``
     - cells, flops, area and power of a netlist by part (``scripts/part_count.txt``)
   * - ``make mutant-proofs``
     - the own sequential proof of the mutant survivors of a sign-off run
   * - ``make ir-map``
     - the IR map picture ``runs/pimc_ir.png`` from the sign-off's IR run
   * - ``$PYTHON_EXE scripts/drc_windows.py DIR ...``
     - the boxes of the windows that sign-off's DRC draws checked, and how many distinct windows several draws cover
   * - ``python3 model/gen_cases.py``
     - regenerates the bench cases in ``tests/cases`` from the bit-exact model

Estimates and open items
------------------------

- The memories are the kit's placeholder macros with typical-only
  timing views and abstracts. Every timing figure that passes through them
  is an estimate, and the block's SDCs derate their arcs by 10% for that
  reason. DRC and LVS took them as black boxes at their LEF pins.
- For the same reason both modes' SDCs put 18 ps of hold uncertainty on
  the memory clock pins, 10 ps more than on every other register (R-7 of
  *Design review*, section Review of the landed layout). Since static
  timing takes a pin's uncertainty in place of its clock's, the same lines
  give the pins the 33 ps of setup uncertainty of every other register;
  up to release 1.6 they gave hold alone, and setup at the memory inputs
  was timed with none (section Release 1.7). In signoff-6 the
  memory inputs hold by at least +4.0 ps at FF against that uncertainty,
  so by +14.0 ps against the specification's 8 ps. The worst is an
  address input of the alignment memory in ``u_line1`` and is also the
  block's worst hold, in both modes. In release 1.0, with 8 ps, the worst
  memory input held by +5.0 ps.
- Power and IR drop count only the memories' fixed power, and the
  activity came from a run without cell delays, so glitch power is left
  out. Both are estimates.
- One RC extraction serves the SS and FF corners.
- Each model has a ``.checks.txt`` beside it, the worst internal paths
  of the session that wrote it. The model sessions time each gate input
  on its own, as sign-off does (R-5 of *Design review*), and read the
  hand-off SPEF, which is extracted as sign-off extracts the layout. On
  signoff-6's layout the SS ``func`` report gives +42.9 ps worst setup on
  ``u_basis.part_zw_hi[26]``, 0.04 ps less than sign-off gives on the
  same end, and the FF report gives +4.1 ps worst hold against
  sign-off's +4.0 ps. The models first handed off with release 1.1 were
  written from the router's own extraction, which carries 11% more
  capacitance than sign-off's. Their SS report read +34.6 ps on that
  end, and the whole 8.4 ps came from the parasitics (*Model end report
  against sign-off on release 1.1*). On release 1.2's first layout (signoff-7)
  ``make model-gap`` takes the SS ``func`` report's worst end
  (``u_basis.part_zw_lo[26]``) from +45.36 ps to sign-off's +45.40 ps, and
  the router's extraction would have given +37.50 ps on the same end. On
  signoff-10's layout it takes the worst end
  (``u_engine.u_scalar.u_recip.y2_low_h[20]``) from +35.10 ps to
  sign-off's +35.12 ps, where the router's extraction would have given
  +25.52 ps (*Hand-off timing models against sign-off, the gap*). Those models were also up to 2.3 ps
  late on the earliest clock-to-output (``ring_out`` at SS), so they were
  optimistic for hold at the chip level, and the chip level must take
  the models written from sign-off's extraction. Ends that start or end
  at a port still differ from sign-off by the input driving cell, which
  the models leave to the chip level.
- Capture mode is not constrained and no scan pattern set exists
  (section Modes and scan).
- Sign-off's DRC checks a sample of the die's 10 um windows. Signoff-6
  checked 60 of the 300 windows of release 1.1's die, and signoff-10 60
  of release 1.2's, with no judged marker; two further draws (seeds 2 and 3) on signoff-10's
  layout found none either, in 141 distinct windows over the three draws
  (``runs/signoff.rst``, section DRC with further draws).

Known limits
------------

- Carriers wider than about 1.5 MHz occupied bandwidth alias in the
  fifth-order channels and limit the suppression.
- With narrow carriers the recursions drift until the likelihood or
  mismatch check fails, and each such failure costs a rollback, a
  predictor re-init and 6 samples with a zero estimate. In the block
  model's synthetic run with 1.5 MHz carriers this happened 12 times in
  20,000 samples at the default ``LAMBDA`` of 7 (*Specification of the
  PIM canceller*, section Known limits). A ``LAMBDA`` of 9 makes it rarer.
- The delay of each carrier is 2 to 255 samples. A longer path delay must
  be taken up before the block.
- After an overrun the block stays frozen until the downlink falls back
  behind the paired read. If it never does, only clearing and setting
  ``CTRL.enable`` recovers it.
- Underruns and the low-excitation freeze raise no interrupt. Software
  sees them in ``CAUSE`` and ``UNDERRUNS``.

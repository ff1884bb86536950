Integration notes
=================

``pimc`` is a flat hard block in the ASAP7 PDK. It is placed once per
uplink receive path, eight times on the front-end ASIC. These notes cover
what the chip level needs to place, connect, power and time it. The port
behaviour is in *Interface of the PIM canceller* and the design in
*Specification of the PIM canceller*.

Views
-----

``make handoff`` writes the views below into ``build/backend/handoff/``
from the routed layout, and ``make signoff`` ends with it. Only the bump map
is committed (``views/pimc_bumps.csv``, written by ``flow/bump_map.tcl``),
and a hand-off check fails when it differs from the map that the current
outline gives. The block is not signed off (see the README for what is
open).

- Each timing model is written in a session that holds only its corner's
  libraries, from the functional constraints without the input driving
  cell, so that the fast model carries fast clock-to-output delays and the
  chip level adds its own drivers once.
- The abstract blocks every layer that the block uses over its whole area
  and is then cut open along the reserved M7 tracks
  (``flow/abstract_m7.py``), so the chip level can route on those tracks
  only.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed block with the kit's cells and macros merged
   * - LEF
     - abstract with pins, M9 bump pins, obstructions and the reserved M7 tracks left open
   * - Liberty
     - timing model at SS, TT and FF in ``func`` (``pimc_slow.lib``, ``pimc_typical.lib``, ``pimc_fast.lib``)
   * - netlist
     - the final Verilog netlist with scan chains and macros as instances
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - one constraint file per mode (``func``, ``shift``)
   * - bump map
     - a CSV of bump name, net, centre and size on M9, from the outline
   * - IR report
     - static drop per rail at the peak workload
   * - MBIST result
     - the log of the BIST run on the final netlist

The macro views are the kit's typical-only abstracts, so every timing and
power figure that depends on them is an estimate. The block's constraints
derate the macro arcs by 10% for that reason.

Pins and sides
--------------

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - ports, in order
   * - west
     - M4, M6
     - ``dl0_*`` above ``dl1_*``, below the alignment memories
   * - east
     - M4, M6
     - ``ul_in_*`` above ``ul_out_*``, below the lane memory row
   * - south
     - M5
     - from west to east: ``scan_in*``, ``scan_en``, ``test_mode``, ``clk_scan``, then ``clk_core`` and ``rst_core_n``, then ``ring_*`` and ``irq_divergence``, then ``clk_ring`` and ``rst_ring_n``, then ``scan_out*``
   * - north
     - none
     - the lane memories sit on this edge

Pins are placed 2 um clear of the corners.

Bump map
--------

Bumps are 20 um squares on M9, centred at ``(25 + 50 i, 25 + 50 j)`` um from the
lower-left corner of the die, VDD in even columns and VSS in odd ones. A site
is used only where the whole square lies on the die. The die of
202.12 x 145.53 um at ``LANES`` = 3 has four columns and three rows, six
VDD and six VSS bumps. The bump map view is the authority for the final
outline. The package must land a
bump on every site, because the grid is fed only there.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk_core``
     - 921.6 MHz, 120 times the uplink sample rate, uncertainty 33 ps setup and 8 ps hold
   * - ``clk_ring``
     - 100 MHz, asynchronous to ``clk_core``
   * - ``clk_scan``
     - 100 MHz, used only with ``test_mode`` at 1
   * - ``rst_core_n``, ``rst_ring_n``
     - asserted asynchronously, low for at least the minimum length in the interface, released in any order
   * - ``test_mode``
     - static, 0 in functional operation

The stream ports are timed against the mean arrival of ``clk_core`` at the
block's registers, with 540 ps of input delay on the downlink, 430 ps on the
uplink and 480 ps of output delay on both. The ring and test ports have
4.5 ns. The streams must come from registers in the neighbouring blocks on
the same ``clk_core`` tree. The block's own tree is built inside it, and
the chip level balances only to the ``clk_core`` pin.

The resets reach only the reset synchronisers, each within one core period
of the pin. The synchronisers build their test-mode bypass from
instantiated kit cells, and sign-off's crossing check passes on the routed
layout.

Power
-----

The block has one supply pair, VDD and VSS, fed only through its M9 bump
pins. M8 and M9 carry power only. There is no power switch and no second
domain.

- Sign-off puts the block at 46.4 mW on the peak workload at TT (internal
  23.4, switching 13.0, leakage 1.2, of which clock 7.1 and memories 9.9),
  about 66 mA per rail at 0.7 V. The static drop at that power is 1.51% on
  VDD and 0.80% on VSS, fed over the bump pins alone (``runs/signoff.rst``,
  map in ``runs/pimc_ir.png``). The memories count only their fixed figures
  from the specification, so both are estimates.
- The block is designed for 3% static drop per rail at 1.25 times that
  power, measured from its own bumps. The drop in the package and the chip
  up to the bumps adds to it, so the chip level must budget its own share on
  top.
- Clock gating stops the lanes, scalar unit, basis generator, BIST and the
  macro clocks when they are idle.

M7 reservation
--------------

Every third M7 track is left free of all block metal, signal and supply, for
the chip level's antenna-path buses. M7 is vertical with a 64 nm pitch, its
tracks start 16 nm from the block's die origin, and the tracks at
``x = 0.016 + 0.192 k`` um are the reserved ones. The LEF leaves them open.

- The block must be placed so that its x origin lies on a multiple of
  192 nm from the chip's M7 track origin, or the reserved tracks will not
  line up with the chip's.
- Orientations R0 and MX keep the reserved tracks in place. R180 and MY
  mirror them about the block's vertical centre line, which keeps them on the
  grid only if the die width minus 32 nm is a multiple of 192 nm. The
  floorplan does not guarantee that, so R0 and MX are the supported
  orientations.
- The chip level must not route anything but its reserved buses on those
  tracks over the block. The other two of every three tracks belong to the
  block.
- A routing trial of the present floorplan (run record *Routing trial:
  memory pins and the M7 reservation*) left every reserved track empty.

Test
----

- Full scan on eight chains, shifted at 100 MHz on ``clk_scan`` with
  ``test_mode`` at 1. Chains 0 to 6 hold the core flops and chain 7 the ring
  flops. ``scan_en`` is also the test enable of every clock gate, so it needs
  a buffer tree at the chip level that meets 100 MHz.
- Each reset synchroniser output follows its reset pin in shift mode, so the
  tester controls both domain resets directly.
- Memory BIST is started and read over the register ring while the filter is
  disabled. It takes about 5.6 us.

Known limits
------------

- Carriers wider than about 1.5 MHz occupied bandwidth alias in the
  fifth-order channels and limit the suppression.
- With narrow carriers the recursions drift until the likelihood or
  mismatch check fails, and each such failure costs a rollback, a predictor
  re-init and 6 samples with a zero estimate (DR-18). With 1.5 MHz carriers
  the block model's synthetic run at the default ``LAMBDA`` of 7 had 12 of
  them in 20,000 samples, and at 9 it had 3. Software may raise ``LAMBDA``
  for such carriers to make them rarer.
- The delay of each carrier is 2 to 255 samples. A longer path delay must be
  taken up before the block.
- After an overrun the block stays frozen until the downlink falls back
  behind the paired read. If it never does, the only way back is to clear and
  set ``CTRL.enable``.
- Underruns and the low-excitation freeze raise no interrupt. Software sees
  them in ``CAUSE`` and ``UNDERRUNS``.
- BIST runs only while the filter is disabled and discards the downlink
  traffic meanwhile.
- Timing and power figures that involve the macros rest on typical-only
  abstract views and are estimates.

Release 1.7 constraint runs
===========================

Release 1.7 changes two lines of each mode's constraints, ``flow/pimc_func.sdc``
and ``flow/pimc_shift.sdc`` (commit 51f81ad). RTL, flow, outline, pins,
bumps, grid, spares, corners, derates and port budgets are release 1.6's.

Reason for the change
---------------------

Both modes gave the memory clock pins (``clk``, ``wclk`` and ``rclk`` of
every ``u_macro``) 18 ps of hold uncertainty and nothing for setup. Static
timing takes an uncertainty set on a pin in place of the clock's for both
checks at that pin, so setup at every memory input was timed with none,
where every other register has 33 ps. A two-flop design at TT shows it:
with ``-hold 18`` alone on the capture flop's clock pin, OpenSTA's setup
path has no uncertainty line and the router's timer takes the clock's
33 ps; with ``-setup 33`` and ``-hold 18`` on the pin both take 33 ps for
setup and 18 ps for hold. The pins now carry ``set_clock_uncertainty
-setup 33`` beside ``-hold 18``. The value is that of every other
register. The 10 ps more that hold gets for the memories' typical-only
views (R-7 of *Design review*) is not given to setup: the memories' setup
times are as much an estimate, but the worst memory input has some 240 ps
of setup slack more than the block's worst path, so no margin of that kind
would change a result on this layout.

Runs
----

Every run below used eight threads for the flow and four for sign-off's
timing (``signoff run CONFIG --only corners,parasitics,slack``, each grade
into its own folder).

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - t17-1
     - synthesis and layout to GDS with the new constraints (working tree of 51f81ad)
     - synthesis netlist byte-equal to release 1.6's; placement, clock tree, route and final DEF byte-equal to a rebuild of release 1.6 (b93b665) made beside it (final DEF sha256 4606f3ec..., that of signoff-14)
   * - t16-sta-983, t16-sta-921
     - sign-off timing of the release 1.6 rebuild with release 1.6's constraints
     - setup at SS +28.3 ps (983.04 MHz) and +96.3 ps (921.6 MHz), as in signoff-14; worst setup at a memory input +302.3 ps and +370.3 ps
   * - t17-sta-983, t17-sta-921
     - sign-off timing of t17-1 with the new constraints
     - setup at SS +28.3 ps and +96.3 ps; worst setup at a memory input +269.3 ps and +337.3 ps (``u_engine.g_lane[2].u_lane.u_ckpt.u_macro/waddr_in[0]``, from the BIST enable); hold unchanged

Endpoint by endpoint, the t17 runs against the t16 runs of the same grade:
at each of the twelve corner and mode pairs, the 552 memory input ends
lose exactly 33.0 ps of setup slack, the other 30,895 ends (30,893 in
shift) keep theirs to the femtosecond, and no hold slack moves. The
block's worst setup ends at flops, so no sign-off figure of release 1.6
moves. The memory input ends are the macros' address, data, enable and
mask pins; their worst at SS is 240.9 ps above the block's worst at
983.04 MHz.

Releases 1.1 to 1.6 carried the same hold-only lines. Only release 1.6's
layout was timed again; the setup figures of earlier releases at memory
inputs were 33 ps optimistic, and whether any earlier release's worst
setup ended at a memory input was not checked.

Sign-off
--------

The deciding run signoff-15 (``make signoff SIGNOFF_FLAGS=--record`` from an
empty build in a clean clone of 8a10827) ends ``SIGNOFF OPEN`` on the
mutant bar alone at both grades, with 29 checks passed in each, the sdc,
constrained and exceptions checks among them; its effective constraints
give each of the 14 memory clock pins 33 ps of setup and 18 ps of hold
uncertainty in both modes. Its worst setup at a memory input equals
t17-sta's at every corner, and every figure it records equals
signoff-14's (*Whole sign-off of the routed block*, section Release
1.7).

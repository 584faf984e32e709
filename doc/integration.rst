===========================
Serin-MBD integration notes
===========================

``mbd_top`` is placed in the chip as one hard block of 192.888 x 736.56 um. It holds the eight
``mbd_part`` strips of 159.408 x 88.56 um, stacked from ``u_part0`` at the north to ``u_part7`` at the
south, and the spine along its east edge with the APB registers, the time distribution, the record
merge and the scan phase control. Signals use M2 to M7 and the supply mesh M8 and M9, and the
block's abstract obstructs M1 to M9 over its whole outline, so no chip wiring crosses it. The
ports, registers and the outcome of every collision are specified in the Serin-MBD interface, and
the design behind them in the Serin-MBD specification.

.. figure:: images/mbd_top_routed.png
   :width: 240px

   ``mbd_top`` routed in run ``eco_slow_hold`` (drawn from its GDS by ``flow/lib/layout_picture.py``),
   north at the top, the spine along the east edge.

The views are written by ``make views``. These notes are those of release 1.1, commit 382db71,
whose views come from run ``release_1_1``: one clean run of ``make signoff``, ``make views`` and
``make release`` in one checkout. The partition is signed off. The top is not signed off: its
sign-off reads SIGNOFF OPEN on the DRC alone, a row of the pending list that comes from the sign-off
command itself (Serin-MBD flow and own checks, Tool items). Figures below are those of run
``release_1_1``, the run of record, unless another run is named. Its routed databases are those of
run ``macro_power`` byte for byte, a rebuild of run ``closure_accept``'s commit. Figures resting on
the typical-only SRAM views or on the specification's macro powers are estimates.


Hand-off views
==============

``make views`` writes the views of both levels from their final databases into
``build/views/mbd_part`` and ``build/views/mbd_top``. It builds nothing else, so ``make signoff``
(or the flow to GDS, the partition's abstract and the sign-off runs) comes first. Each Liberty view
is written by ``write_timing_model`` in an OpenROAD session of its own with only its corner loaded,
from the working constraints without ``set_driving_cell``. With both corners loaded the fast view
gets the slow clock-to-output, and with the drivers a view counts them into its arcs (34.6 ps at the
partition's ``rst_n``, run ``handoff_views``). At the top each partition is timed by its own view of
the same mode and corner.

.. list-table::
   :header-rows: 1

   * - file in ``build/views/<block>``
     - contents
   * - ``<block>.gds``
     - the layout, the kit's cells merged in and, at the top, the partition's GDS. The SRAM models
       have no layout, as in a stock ASAP7 block.
   * - ``<block>.lef``
     - the abstract: signal pins, supply pins, and the routing layers obstructed over the whole
       outline (M1 to M6 in the partition, M1 to M9 in the top)
   * - ``<block>_<mode>_<corner>.lib``
     - timing models for the modes ``func``, ``shift`` and ``capture`` at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C)
   * - ``<block>.v``
     - the routed netlist without fill, decap and tap cells. The top instantiates ``mbd_part`` as a
       cell.
   * - ``<block>_SS.spef``, ``<block>_FF.spef``
     - the routed parasitics. The kit has one set of extraction rules, so both are the same
       extraction, as in sign-off.
   * - ``<block>_<mode>.sdc``
     - the constraints of each mode with every value resolved (written by ``write_sdc``), which
       need no sign-off helper and name the kit's cells against any library, so one file serves both
       corners
   * - ``<block>.chains.txt``, ``<block>.phases.txt``
     - chain and phase maps (Scan)
   * - ``mbd_top.scan_windows.txt``
     - the tester's scan timing at the top's pins for each phase, at SS, at FF and at both (Scan)
   * - ``ir/<mode>_VDD.voltage.csv``, ``ir/<mode>_VSS.voltage.csv``, ``ir/ir_<block>_<mode>.png``
     - static IR data and maps in ``func`` and ``shift`` (Supply)

``make views`` checks what it writes. Each SDC is read in a fresh sta session with the netlist and
the views of one corner, at SS and at FF, and any warning or error fails the build
(``scripts/check_sdc.tcl``). The top's shift SDC is also timed there with the top's SPEF and the
partitions' shift views, and any setup or hold miss fails the build. Each partition view is compared
with the routed netlist and SPEF, port by port, at its mode and corner (``scripts/check_liberty.tcl``,
described in the Serin-MBD flow and own checks). On the func views of run ``release_1_1`` every
setup and hold value at the inputs and every late arc to an output agrees within 0.5 ps at SS and at
FF, against a tolerance of 10 ps.

Two properties of the timing models matter at the chip.

* They carry nominal delays. ``write_timing_model`` leaves the session's 5% OCV out, and the top's
  own derate then acts on the models' delay arcs but not on their setup and hold values. OCV inside a
  block at its inputs is seen only by flat timing.
* They carry one delay for each arc to an output, the late one. Hold from an output of the block,
  timed with the model, is therefore optimistic by the spread between the earliest and the latest
  arrival there, up to 63.6 ps at SS on ``rec_tvalid`` of the partition (run ``handoff_views``).
  Flat timing with the netlists and SPEF is the reference for hold across a block boundary.


Pins
====

The positions below are pin centres as the floorplans of run ``release_1_1`` place them, which
the final LEFs keep. Every pin is a small rectangle on the outline, and no pin sits on another
edge.

.. list-table:: ``mbd_top``
   :header-rows: 1

   * - edge
     - pins
     - layers
     - position
   * - west
     - ``descK_tdata[127:0]``, ``descK_tvalid``, ``descK_tready`` for K = 0 to 7, 1,040 pins
     - M4
     - each strip's 130 pins level with the strip, y = 41.4 to 723.9 um
   * - north
     - ``tod[63:0]``, ``tlm_tdata[127:0]``, ``tlm_tvalid``, ``tlm_tlast``, ``tlm_tready``, ``pclk``,
       ``presetn``, ``apb_*``, 282 pins
     - M5, M7
     - x = 89.4 to 173.1 um, within 104 um of the east end
   * - east
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_clk_p0`` to ``scan_clk_p3``
     - M4, M6
     - y = 360.4 to 368.9 um, the middle of the edge
   * - east
     - ``scan_in``, ``scan_out``
     - M4, M6
     - each strip's chains level with the strip, y = 26.0 to 669.2 um
   * - top face
     - ``VDD``, ``VSS``
     - M9
     - 1.6 um straps over the whole height, a VDD and VSS pair every 5.556 um

.. list-table:: ``mbd_part``
   :header-rows: 1

   * - edge
     - pins
     - layers
     - position
   * - west
     - ``desc_tdata[127:0]``, ``desc_tvalid``, ``desc_tready``, 130 pins
     - M4
     - y = 40.3 to 87.8 um
   * - east
     - ``tod[63:0]``
     - M4
     - y = 62.1 to 68.1 um
   * - east
     - ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``
     - M4
     - y = 33.7 to 47.5 um
   * - east
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_clk_a``, ``scan_clk_b``, ``scan_out``
     - M6
     - y = 31.3 to 33.6 um
   * - east
     - ``scan_in``
     - M4
     - y = 24.8 to 26.0 um
   * - east
     - ``rec_tdata[63:0]``, ``rec_tvalid``, ``rec_tlast``, ``rec_tready``
     - M4, M6
     - y = 19.9 to 24.8 um
   * - top face
     - ``VDD``, ``VSS``
     - M6
     - 16 straps of 0.288 um each along the whole length, a VDD and VSS pair every 5.4 um

With 13 chains a partition and 5 of the top's own (Scan), each partition has 26 scan pins and the top
218 on the east edge.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - SDC clock
     - port
     - period and edges
     - mode
   * - ``core_clk``
     - ``clk``
     - 941 ps
     - func
   * - ``apb_clk``
     - ``pclk``
     - 10 ns, asynchronous to ``core_clk``
     - func
   * - ``scan_clk_p0`` to ``scan_clk_p3``
     - the ports of the same names
     - 5 ns, high for 2.5 ns, rising at 0, 1.25, 2.5 and 3.75 ns
     - shift
   * - ``capture_clk``
     - ``scan_clk_p0``
     - 5 ns, rising at 0
     - capture

=======  =============  ===========  =========================================================
mode     ``test_mode``  ``scan_en``  clocks driven by the tester
=======  =============  ===========  =========================================================
func     0              0            ``clk`` and ``pclk``, every scan clock held low
shift    1              1            the four phases, ``clk`` and ``pclk`` held low
capture  1              0            ``scan_clk_p0``, every other clock held low
=======  =============  ===========  =========================================================

The tester follows these rules.

* In shift it drives all four phases, 1.25 ns apart. The even partitions shift group A on
  ``scan_clk_p0`` and group B on ``scan_clk_p2``, the odd partitions on ``scan_clk_p1`` and
  ``scan_clk_p3``, and the top's own registers on ``scan_clk_p0``. Neighbouring strips therefore never
  switch on one edge, which keeps the shift IR drop inside its share.
* In capture it pulses ``scan_clk_p0`` alone. With ``scan_en`` low the phase muxes of the top feed
  both scan clock ports of every partition from ``scan_clk_p0``, and inside each partition both
  register groups take ``scan_clk_a``, so every register of the design captures from one root.
* ``scan_en`` and ``test_mode`` change only while every scan clock is stopped low, and ``test_mode``
  only while ``clk`` and ``pclk`` are low as well, because the clock muxes are not glitch-free and
  ``scan_en`` selects clocks at both levels. The intervals are given in the Serin-MBD interface, Test
  modes.
* ``clk`` and ``pclk`` are held low while ``test_mode`` is high, and ``rst_n`` and ``presetn`` are held
  high while the chains shift.

Shift skew within one phase, through the hierarchy, is at most 100 ps. Flat timing of run
``release_1_1`` reads the following.

.. list-table::
   :header-rows: 1

   * - corner
     - ``scan_clk_p0``
     - ``scan_clk_p1``
     - ``scan_clk_p2``
     - ``scan_clk_p3``
   * - SS
     - 90.6 ps
     - 92.3 ps
     - 75.4 ps
     - 74.4 ps
   * - FF
     - 78.0 ps
     - 81.3 ps
     - 55.7 ps
     - 49.0 ps


Scan
====

Every register is a scan flop except the reset synchronizers and the core reset's pair copies. The
kit's ``SDFHx1`` has only ``QN``, so each register inverts the data on its way along a chain. The
chains of a level are listed in its chain map, and the phase map gives each group's clock and edge.

.. list-table::
   :header-rows: 1

   * - map
     - lines
   * - ``<block>.chains.txt``
     - a ``chain`` line for each chain (number, ports, registers, lockup latches, whether the chain
       inverts overall, group, shift clock, last register) and a ``register`` or ``lockup`` line for
       each position, with its clock root
   * - ``<block>.phases.txt``
     - a ``phase`` line for each group (shift clock, rising edge in ns, group, instance, registers and
       chains)

The maps are generated from the final databases by ``scripts/scan_maps.tcl``, kept in ``scan/`` and
written again by ``make views`` and ``make scan-maps``. On run ``release_1_1`` a partition's chains
hold 570 and 571 registers, six in group A and seven
in group B, and the top's own five hold 584 and 585, so the 109 chains lie within 2.6% of each other
and the longest holds 585.

.. list-table::
   :header-rows: 1

   * - top chains
     - registers
     - shift clock
   * - ``[13K+5:13K]``
     - group A of ``u_partK`` (its ``scan_in[5:0]``), the western part of the strip
     - ``scan_clk_p0`` for even K, ``scan_clk_p1`` for odd K
   * - ``[13K+12:13K+6]``
     - group B of ``u_partK`` (its ``scan_in[12:6]``), the eastern part of the strip
     - ``scan_clk_p2`` for even K, ``scan_clk_p3`` for odd K
   * - ``[108:104]``
     - the top's own registers
     - ``scan_clk_p0``

``scan_in[108:0]`` and ``scan_out[108:0]`` use the same numbering. Every chain holds at most 800
registers, and all 109 are balanced within 5%, since the tester shifts them together.

Scan timing at the pins
-----------------------

The tester drives each ``scan_in`` and strobes each ``scan_out`` against the phase clock of its
chain, and its timing is given here in ps after that clock's rising edge at the top's pin. The
budgets of 2.0 ns in and out count from the clock arrival at a register near the phase's mean
arrival, which usually sits in a partition. Flat timing in shift measures that arrival at each corner
and writes each budget against the edge at the pin (``scan_windows.txt`` of each shift session of
``scripts/flat_timing.tcl``). The tester has one timing for every corner, so the rows "both" take the
latest start and the earliest end of each window. The chip's pads and wiring between the tester and
these pins come on top.

.. list-table:: Tester scan timing in ps after the phase clock's edge at the pin, run ``release_1_1``
   :header-rows: 1

   * - phase
     - corner
     - ``scan_in`` may change
     - ``scan_out`` valid, after the edge that launched it
   * - ``scan_clk_p0``
     - SS
     - 674.8 to 2774.6
     - 3774.7 to 5674.7
   * - ``scan_clk_p0``
     - FF
     - 407.4 to 2466.3
     - 3466.4 to 5407.3
   * - ``scan_clk_p0``
     - both
     - 674.8 to 2466.3
     - 3774.7 to 5407.3
   * - ``scan_clk_p1``
     - SS
     - 627.2 to 2721.4
     - 3721.5 to 5627.1
   * - ``scan_clk_p1``
     - FF
     - 392.2 to 2448.2
     - 3448.3 to 5392.1
   * - ``scan_clk_p1``
     - both
     - 627.2 to 2448.2
     - 3721.5 to 5392.1
   * - ``scan_clk_p2``
     - SS
     - 608.0 to 2700.6
     - 3700.7 to 5607.9
   * - ``scan_clk_p2``
     - FF
     - 374.3 to 2429.4
     - 3429.5 to 5374.2
   * - ``scan_clk_p2``
     - both
     - 608.0 to 2429.4
     - 3700.7 to 5374.2
   * - ``scan_clk_p3``
     - SS
     - 621.7 to 2716.0
     - 3716.1 to 5621.6
   * - ``scan_clk_p3``
     - FF
     - 383.3 to 2439.8
     - 3439.9 to 5383.2
   * - ``scan_clk_p3``
     - both
     - 621.7 to 2439.8
     - 3716.1 to 5383.2

A ``scan_out`` value stays valid past the next edge of its phase, 5,000 ps after the one that
launched it, by at least 374.2 ps. The top's shift SDC in the hand-off views carries the rows "both"
as delays against the phase clock with no reference register: ``set_input_delay`` with the ends of
the ``scan_in`` window as ``-min`` and ``-max``, and ``set_output_delay`` with 5,000 ps less the ends
of the ``scan_out`` window. ``make views`` writes the table again from the flat timing of the same
databases (``mbd_top.scan_windows.txt``). Timed with the top's SPEF and the partitions' shift views,
that SDC meets setup by 1564.1 ps and hold by 23.5 ps at SS, and setup by 1607.1 ps and hold by
6.6 ps at FF.

Lockup latches
--------------

A chain never crosses a partition's register groups, so no partition chain changes phase and a
partition holds no lockup latch. Group A and group B of a strip shift 2.5 ns apart on their own ports,
and the top's phase muxes keep each group on its phase, so no chain crosses a phase anywhere in the
design. The top's own registers all shift on ``scan_clk_p0`` but hang from two trees, behind the
core-domain and the APB-domain clock muxes. A top chain crosses between the two at most once,
through a ``DLLx1`` lockup latch clocked by the launching side. In run ``release_1_1`` one latch
sits in chain 108 at position 435, on the core-domain tree.


Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low, asserted
asynchronously and released through two-register synchronizers in the top. In test mode the
synchronizers are bypassed and the pins act directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 40 ns (four ``pclk`` cycles)
     - The APB side sees the core reset and withdraws a configuration request before the core leaves
       reset, so no access is performed twice. In test mode, eight scan clock periods.
   * - ``presetn``
     - 30 ns (three ``pclk`` cycles)
     - The APB registers need one ``pclk`` edge, which the synchronizer gives to every pulse of this
       length. In test mode, six scan clock periods.

At power-up both resets are applied with ``clk`` and ``pclk`` running, because only the core reset
clears the configuration crossing's request. After ``rst_n`` rises, ``descK_tready`` comes up a few
core edges later, the partitions clear their sketch, and partition accesses end with
``apb_pslverr`` until ``STATUS[0]`` falls. The exact edges are given in the Serin-MBD interface (Top
ports, Partition registers, and Collisions and ordering), and the lengths are derived in the
Serin-MBD specification, Resets, Minimum lengths.


Port budgets
============

These are the budgets outside ``mbd_top`` that the chip must meet at its pins, in every mode at SS
and FF with 5% OCV, 30 ps of setup and 10 ps of hold uncertainty. They count from the mean clock
arrival at the port registers. Every input is driven by a ``BUFx4_ASAP7_75t_R``, and every output
drives 4 fF, or 8 fF on ``tlm_`` and ``apb_``. The partition's own budgets follow from these in the
Serin-MBD specification, Budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside
     - clock
     - reason
   * - ``descK_*``
     - 420 ps in and out
     - ``core_clk``
     - The parser is adjacent. The pins feed the partition directly, with no top register.
   * - ``tod``
     - 470 ps in
     - ``core_clk``
     - into a register at the north pins
   * - ``tlm_*``
     - 510 ps in and out
     - ``core_clk``
     - The telemetry receiver is distant. ``tlm_`` leaves from registers beside the north pins,
       ``tlm_tvalid`` and ``tlm_tlast`` through an AND with the synchronized core reset.
   * - ``apb_*``
     - 4.0 ns in and out
     - ``apb_clk``
     - the APB master's
   * - ``scan_in``, ``scan_out`` in func
     - 330 ps in and out
     - ``core_clk``
     - idle in func
   * - ``rst_n``, ``presetn``
     - 0 ps, the path to the synchronizer bounded at 941 ps, no hold check
     - ``core_clk``, ``apb_clk``
     - asserted asynchronously into their synchronizers
   * - reset synchronizers to ``tlm_tvalid``, ``tlm_tlast`` and ``apb_pready``
     - 2 ns with the port budget, 6 ns for ``apb_pready``, no hold check
     - ``core_clk``, ``apb_clk``
     - The gating keeps a transfer from being taken at an edge that samples the reset. A
       synchronizer's release never reaches these ports, because their registers still hold zero in
       that cycle, and the testbench checks all three low while the reset is asserted and in the
       cycle it releases. Its assertion is asynchronous, so the path gets a bound in place of the
       cycle.
   * - scan ports in shift
     - 2.0 ns in and out
     - the chain's phase clock
     - 40% of the 5 ns tester cycle
   * - other ports in shift
     - 2.0 ns in and out
     - ``scan_clk_p0``
     - 40% of the 5 ns tester cycle
   * - every port in capture
     - 2.0 ns in and out
     - ``capture_clk``
     - 40% of the 5 ns tester cycle

In capture, the path from ``rst_n`` through the pair copies' bypass to the partitions' ``descK_tready``
meets its output budget, since the gates on that bypass stand at the ``rst_n`` pin (sign-off and flat
timing of run ``release_1_1``; it missed by 199.4 ps on run ``mbd_top_spine_routed``).

In shift, the scan ports' budgets count from a register near each phase's mean arrival in flat
timing, which is usually inside a partition. The top alone holds no register on ``scan_clk_p1`` to
``scan_clk_p3``, so its hand-off SDC gives the scan ports their windows against the clock edge at the
pin instead (Scan, Scan timing at the pins). Counted from the edge at the pin with the budgets as
written, the chain heads on those phases missed hold by up to 364.8 ps at SS on 40 endpoints (run
``handoff_scan_windows``).


Supply
======

VDD and VSS enter through bumps on M9 that alternate at 50 um pitch in both directions, 4 columns by
15 rows from (21.444, 18.28) um, 30 of each, with VDD at the south-west corner. The array is centred
on the outline, and the M8 and M9 mesh is aligned to it, with each net's straps a quarter mesh pitch
either side of every bump centre, so the chip's bumps over the block must land on these sites. A
different outline moves them. Sign-off feeds each bump as 12 points on the three M9 straps of its net
under its 16 um pad, 360 on each net (``signoff/mbd_top.bumps.toml``, run ``mbd_top_route``).

Static drop is at most 3% per rail at 1.25 times the functional peak and in shift. The drops of the
two levels add, so the limit is shared out: 0.5% for the partition from its M6 pins and 1.9% for the
top from the bumps to those pins, 2.4% at the workload's power, which is 3.0% at 1.25 times.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - func, VDD / VSS
     - shift, VDD / VSS
     - run
   * - ``mbd_part``
     - 0.5%
     - 0.205% / 0.218%
     - 0.107% / 0.077%
     - sign-off of ``release_1_1`` and its shift variant
   * - ``mbd_top``
     - 1.9%
     - 1.074% / 1.040%
     - 0.493% / 0.477%
     - sign-off of ``release_1_1`` and its shift variant
   * - sum
     - 2.4%
     - 1.28% / 1.26%
     - 0.60% / 0.55%
     -

The sign-off solver sinks each partition's current at one node for each of its supply pin stripes,
so the top's worst node lies in a strip (``u_part3`` on VDD, ``u_part1`` on VSS) and the sum is an
upper bound. The maps in the hand-off views show the rail with the larger drop of each level and
mode.


Power
=====

Power is sign-off's figure at SS with the workload's activity in func and the shift simulation's in
shift, and with the specification's macro powers (3 mW for each ``fakeram_256x128`` and 2 mW for each
``fakeregfile_128x64`` at full rate, 0.2 mW each in shift). All figures are estimates, since the SRAM
views are typical-only.

.. list-table::
   :header-rows: 1

   * - level
     - func (mW)
     - shift (mW)
     - run
   * - ``mbd_part``, one copy
     - 22.29
     - 10.21
     - ``release_1_1`` and its shift variant
   * - of which its five macros
     - 11.01
     - 1.00
     -
   * - ``mbd_top``, in all
     - 185.28
     - 87.81
     - ``release_1_1`` and its shift variant
   * - of which the eight partitions and their macros
     - 178.34
     - 81.68
     -
   * - of which the top's own cells
     - 6.94
     - 6.13
     -

At 185.28 mW over the block's 0.142 mm2 the density is 1.3 W/mm2. Each macro's power is the
specification's figure alone. Sign-off reads the kit's memory views without their power groups
(``scripts/macro_power_libs.py``), so the macro figures above hold only the given power and the
switching of the nets that the macros drive (7 uW in all).


What the chip provides
======================

* Bumps on the 4 by 15 sites of the Supply section, VDD and VSS alternating, and no wiring over the
  block.
* The descriptor source of each strip beside its west pins, the telemetry receiver and the APB
  master at the north pins, and drivers and loads no weaker than the budgets' ``BUFx4_ASAP7_75t_R``
  and 4 fF (8 fF on ``tlm_`` and ``apb_``), with the port budgets above met at the pins.
* In functional mode, ``clk`` at 941 ps at the middle of the east edge and ``pclk`` at 10 ns on the
  north edge, and ``tod`` in ns, advancing at real time, in the core domain.
* ``rst_n`` and ``presetn`` asserted asynchronously for at least 40 ns and 30 ns, both at power-up
  with the clocks running.
* In test, the four phase clocks and the capture pulse on ``scan_clk_p0`` by the rules of Clocks and
  modes, ``scan_en`` and ``test_mode`` changed only with the clocks stopped low, and all 109 chains
  shifted together.

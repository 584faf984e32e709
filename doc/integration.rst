===========================
Serin-MBD integration notes
===========================

``mbd_top`` is placed in the chip as one hard block of 192.888 x 736.56 um (run
``mbd_top_route``). It contains the eight ``mbd_part`` strips, stacked north to south,
and the spine along its east edge. The descriptor pins of each strip sit on the west edge level
with the strip. APB, time and telemetry sit on the north edge within 140 um of the east end, and
clocks, resets, test controls and the scan pins sit on the east edge. Signals use M2 to M7 and the
supply mesh M8 and M9, so chip wiring does not cross the block. The ports, registers and the
outcome of every collision are specified in the Serin-MBD interface, and the design behind them in
the Serin-MBD specification. The block is not signed off yet.


Hand-off views
==============

Each stage of the flow saves its database and views under ``build/<block>/<stage>/``. The top
reads the partition through its abstract, which the top's floorplan builds first if it is missing.

.. list-table::
   :header-rows: 1

   * - view
     - command
     - files
   * - partition abstract, LEF and one Liberty view a corner
     - ``make -f flow/Makefile BLOCK=mbd_part abstract``
     - ``build/mbd_part/abstract/mbd_part.lef``, ``mbd_part_slow.lib``, ``mbd_part_typical.lib``,
       ``mbd_part_fast.lib``, and the SDC that each view was written from
       (``mbd_part_<corner>.sdc``)
   * - synthesized netlist, before scan
     - ``make synth BLOCK=mbd_part``, ``make synth BLOCK=mbd_top``
     - ``build/<block>/synth/<block>.v``, with ``mbd_part`` a black box in the top's
   * - scan chain map
     - ``make -f flow/Makefile BLOCK=<block> global-place``
     - ``build/<block>/global_place/scan_chains.tsv`` (chain, clock port, position, instance and
       place of every register and lockup latch)
   * - routed netlist, DEF and abstract LEF
     - ``make final BLOCK=mbd_part``, ``make final BLOCK=mbd_top``
     - ``build/<block>/final/<block>.v``, ``.def`` and ``.lef``
   * - constraints, all modes
     - none, kept in the repository
     - ``flow/sdc/mbd_top.sdc`` and ``flow/sdc/mbd_part.sdc``
   * - bump source points for static IR
     - ``make -f flow/Makefile BLOCK=mbd_top ir``
     - ``build/mbd_top/ir/bump_sources.toml``, kept as ``signoff/mbd_top.bumps.toml``

The abstract is written from the placement by default. Such a view has ideal clocks, and the
script drops its clock tree arcs. With ``ABSTRACT_STAGE=cts`` the view is written from the clock
tree database and keeps them. Each SDC serves every mode and reads the mode from ``SIGNOFF_MODE``
(``func`` when it is not set). It takes the mean clock arrival at the port registers from the
installed sign-off command's ``sdc.tcl``, so it must be read where that command is installed.

The final stage has not been reached at either level, so no routed netlist, DEF or final LEF exists
yet. The Makefile does not yet write GDS, SPEF or a Liberty view of ``mbd_top``.


Port budgets
============

These are the budgets outside ``mbd_top`` that the chip must meet at its pins. They are taken from
the mean clock arrival at the port registers, with 30 ps of setup and 10 ps of hold uncertainty and
5% OCV. Every input is driven by a ``BUFx4_ASAP7_75t_R``, and every output drives 4 fF, or 8 fF on
``tlm_`` and ``apb_``. The partition's own budgets follow from these in the Serin-MBD
specification, Budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside
     - clock
     - reason
   * - ``descK_*``
     - 420 ps in and out
     - ``core_clk``
     - parser adjacent. The pins feed the partition directly, with no top register.
   * - ``tod``
     - 470 ps in
     - ``core_clk``
     - into a register at the north pins
   * - ``tlm_*``
     - 510 ps in and out
     - ``core_clk``
     - telemetry is distant. ``tlm_`` leaves from registers beside the north pins.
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


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - SDC clock
     - pin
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
     - the pins of the same names
     - 5 ns, rising at 0, 1.25, 2.5 and 3.75 ns
     - shift
   * - ``capture_clk``
     - ``scan_clk_p0``
     - 5 ns, rising at 0
     - capture

=======  =============  ===========  =====================================================
mode     ``test_mode``  ``scan_en``  clocks running
=======  =============  ===========  =====================================================
func     0              0            ``clk`` and ``pclk``, every scan clock held low
shift    1              1            the four phases, ``clk`` and ``pclk`` held low
capture  1              0            ``scan_clk_p0``, every other clock held low
=======  =============  ===========  =====================================================

In shift each phase clock shifts its own chains. In capture, with ``scan_en`` low, the phase muxes
in ``mbd_test`` feed every partition tree from ``scan_clk_p0``, so capture has one root and does not
depend on four tester clocks arriving together. The tester must hold every scan clock low while
``scan_en`` or ``test_mode`` changes, because the clock muxes are not glitch-free.

.. list-table::
   :header-rows: 1

   * - chains
     - registers of
     - phase in shift
   * - ``scan_in[12K+5:12K]``, K even
     - group A of ``u_partK``
     - ``scan_clk_p0``
   * - ``scan_in[12K+5:12K]``, K odd
     - group A of ``u_partK``
     - ``scan_clk_p1``
   * - ``scan_in[12K+11:12K+6]``, K even
     - group B of ``u_partK``
     - ``scan_clk_p2``
   * - ``scan_in[12K+11:12K+6]``, K odd
     - group B of ``u_partK``
     - ``scan_clk_p3``
   * - ``scan_in[99:96]``
     - the top's own registers
     - ``scan_clk_p0``

``scan_out`` has the same numbering. Group A holds the registers of the western part of a strip and
group B those of the eastern part, split where the counts are equal. Every register passes ``QN`` to
the next one's scan input, so a chain inverts the data at each register, and the chain map gives the
count.


Resets
======

``rst_n`` and ``presetn`` are active low. They are asserted asynchronously and released through
two-register synchronizers in the top, and in test mode the pins act directly. ``rst_n`` must stay
low for at least 40 ns and ``presetn`` for at least 30 ns (Serin-MBD specification, Resets, Minimum
lengths). At power-up both must be applied with ``clk`` and ``pclk`` running, because only the core
reset clears the configuration crossing's request.

After ``rst_n`` rises, ``descK_tready`` comes up a few core edges later, the partitions then clear
their sketch, and partition accesses end with ``apb_pslverr`` until ``STATUS[0]`` falls. The exact
edges are given in the Serin-MBD interface (Top ports, Partition registers, and Collisions and
ordering).


Bumps and supply
================

The supply enters through VDD and VSS bumps that alternate at 50 um pitch in both directions, 6
columns by 10 rows from (9.298, 30.96) um, with VDD at the south-west corner (Serin-MBD
specification, Layers, power grid and bumps). The flow centres the array on the outline, and the
M8 and M9 mesh is aligned to it, so the chip's bumps over the block must land on these sites. A
different outline moves them.


Not signed off
==============

No ``signoff run`` has given a verdict on layout, timing or the decks at either level.

* Routing. Detailed routing of the partition stops at ``DRT-0073``, since the router cannot reach
  the pins of the macros turned by 90 degrees (runs ``mbd_part_pin_access`` and
  ``mbd_part_route``). The choice of fix, with its cost in outline, is open in the Serin-MBD
  specification, Floorplan, and may change the block's size.
* Partition timing. After global routing and repair, setup misses by 27 ps (run
  ``mbd_part_route``). Capture hold fails on 280 endpoints, by up to 98 ps, because the two
  register groups arrive 117 ps apart in capture (run ``mbd_part_cts_branch_order``).
* Top timing. The top is placed only, with no clock tree, no global route and no port buffers.
  Setup meets by 1.27 ps and hold misses by 18.2 ps at the fast corner, both with ideal clocks
  (run ``mbd_top_floorplan_entries4``).
* Partition views. They are written in func mode from the placement, with ideal clocks and
  typical-only SRAM models, so shift and capture paths between the top and the partitions are not
  timed at the top, and every top figure that uses them is an estimate.
* Static IR. The top's share of 1.9% is missed, with 3.82% on VDD and 4.48% on VSS in func and
  1.91% and 2.25% in shift (run ``mbd_top_ir``). The partition's own drop has not been run.
* Power. Every power figure is vectorless. The workload and shift simulations have not run on a
  netlist yet.

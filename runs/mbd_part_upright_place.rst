Partition with upright macros
=============================

The router found no access point on either macro type turned by 90 degrees (run
``mbd_part_pin_access``), so the floorplan now stands every macro upright with its pin edge vertical.
The strip keeps 53% utilization and becomes 159.408 x 88.56 um (doc/plan.rst, Floorplan). All figures
are at ``TABLE_ENTRIES`` = 4 and SS, with scan flops, clock gates, 5% OCV and the specification's
uncertainty.

Three arrangements
------------------

The router's pin access (``make -f flow/Makefile pin-access``, on the placed database) ends without
DRT-0073 in each of them, but only detailed routing showed whether the pins can be left.

.. list-table::
   :header-rows: 1

   * - sketch macros
     - ring macro
     - detailed routing
   * - two facing pairs (MY, R0) sharing a 10.8 um channel each
     - R0 at x = 130.842 um
     - DRT-0255 on pins of rows 1 and 3
   * - four in R0, each with its own channel, x = 14.58, 33.75, 52.92, 72.09 um
     - R0 at x = 130.842 um
     - DRT-0255 on pins of rows 1 and 3
   * - four in R0, pin edges midway between M5 strap pairs, x = 14.904 + 21.6 k um
     - R0 at x = 128.304 um, likewise
     - see ``mbd_part_route``

::

    Failed to find a path between pin  and source aps:
    ( 307 376 3 ) (Idx) / ( 71820 8076 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net u_sketch.gen_row\[3\].u_ram.read_data\[48\] in worker of routeBox ( 71820 7980 ) ( 75810 11970 ).

Only rows 1 and 3 failed, in both of the first two arrangements, and the facing pairs were not the
cause. The M5 straps (0.12 um wide, a VDD and VSS pair every 5.4 um from x = 1.38 um) stood at
x = 33.78 um, on the pin edge of row 1 at 33.75 um, and 0.2 um from that of row 3 at 72.09 um,
while rows 0 and 2 had their pin edges 2.1 to 2.4 um from the nearest pair. A pin's M4 stub needs the
M5 tracks just outside the edge to turn north or south, and a strap pair there blocks them. The
floorplan now puts every pin edge midway between two strap pairs (``between_straps`` in
``flow/mbd_part/floorplan.tcl``), and steps the sketch macros by four strap pitches.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - rotated macros, 235.116 x 60.48 um
     - upright macros, 159.408 x 88.56 um (second arrangement)
   * - placement, setup WNS / TNS
     - +6.5 ps / 0 (``mbd_part_reset_bound_place``)
     - +0.9 ps / 0
   * - design area after placement
     - 8,229 um2
     - 8,251 um2
   * - clock tree, setup WNS / TNS
     - -33.7 ps / -82 ps
     - -0.2 ps / -0.6 ps
   * - clock tree, hold WNS at FF
     - +10.0 ps
     - +7.9 ps, 1,467 hold buffers
   * - global route, setup WNS / TNS
     - -27 ps / -187 ps
     - -34.0 ps / -880 ps

The shorter strip takes about 76 um off the east-to-west wires, and the ``rst_n`` path to
``desc_tready``, which failed its bound after the first tree, now meets it.

Two repairs were added to the global-route stage (``flow/lib/eco_repair.tcl``). ``repair_timing``
takes no clock gating check as an endpoint, so the threshold registers' ICG enables (-20.7 ps) are
strengthened a drive step a pass. Hold misses from input ports (``rst_n`` into ``rec_tdata[19]`` at
-94 ps on the first arrangement's global route) are left by ``repair_timing -hold`` when the last gate
also carries the register's setup-critical data, so buffers go in ahead of the first gate after the
port.

Local ECO on both routed levels
===============================

The ECO stage was rebuilt to stay small and local. Each mode and corner gets a session of its own on
the routed database and its extraction. A session replays the journal of the sessions before it,
sizes cells on setup paths at the slow corner (to 10 ps above zero in the partition, 5 ps at the
top), repairs slew and capacitance by sizing or by a buffer beside the driver, and puts hold buffers
in front of failing endpoints, within 10 um of them, while each endpoint keeps 10 ps of setup slack.
The changed cells are legalized with every other cell locked, only their nets and the nets over
their sites lose their wires, and those nets are routed with every other routed net held as fixed
metal. Every mode and corner is then timed again on the new extraction, and the stage keeps its
input unless nothing got worse.

Both levels were run in copies of their build folders, from the routed databases of run
``mbd_part_clock_groups`` and of run ``mbd_top_pin_trees`` (route stage), with ``eco_repair`` set
to 1::

    make -f flow/Makefile BLOCK=mbd_part THREADS=8 eco
    FLOW_ECO_REPAIR=1 make -f flow/Makefile BLOCK=mbd_top THREADS=4 eco

Timing
------

The flow's own figures, before the stage and after the reroute on its extraction:

.. list-table::
   :header-rows: 1

   * - level, mode and corner
     - before (ps)
     - after (ps)
   * - partition func SS setup WNS
     - +6.8
     - +12.9
   * - partition capture FF hold WNS
     - -2.9
     - 0.0
   * - top func SS setup WNS
     - -72.6
     - -0.6
   * - top func FF hold WNS
     - -9.0
     - +4.4
   * - top shift FF hold WNS
     - -7.7
     - +2.4
   * - top capture SS hold WNS
     - -21.5
     - +37.1
   * - top capture FF hold WNS
     - -59.6
     - -13.1
   * - top slew pins at SS / FF
     - 6 / 6
     - 4 / 2

In the partition the stage changed 3 cells (a buffer resized on the worst setup path, two hold
buffers on the capture endpoint) and routed 16 nets again. At the top it swapped 116 cells to another
Vt or drive, added 209 buffers (slew and hold) and routed 640 nets again. Both reroutes ended with no
violation in the router's own report, after about 2 and 6 minutes of routing. A full partition sign-off run on that database passed
slack in every mode and corner, with only the pending row for the capture hold left to remove.

Routing
-------

The same sign-off run failed routing with 7 corner spacing markers, each between a rerouted net and a
held neighbour (``net3199``, the output of the resized buffer, in 3 of them). The router takes held
wires as fixed metal and does not apply its corner spacing rule against them. The stage therefore
got a DRC round (``flow/lib/eco_drc.tcl``): with every wire regular again, each 10 um tile that a
rerouted wire touches is checked with the router's own ``check_drc``, and the nets at its markers
lose their wires and are routed again, for at most three rounds. The check found every net of the 7
sign-off markers. It did not converge:

.. list-table::
   :header-rows: 1

   * - round
     - partition markers / nets released
     - top markers / nets released
   * - 1
     - 12 / 9
     - 63 / 84
   * - 2
     - 5 / 2
     - 28 / 39
   * - 3
     - 6 / 3
     - 18 / 18
   * - 4
     - 5 / 2
     -

In the partition the same two nets, ``net3199`` and the clock net
``clknet_4_10_0_u_record.gen_slot[0].slot_clk``, met held wires again in every round. Releasing both
sides of each marker, and later only the signal side, gave the same result. The stage refuses its
repairs while any net is left at a marker, so it is safe to run, but as it stands it would keep the
input on both levels and cost about 30 minutes a level. Both levels keep ``eco_repair`` 0.

What is open
------------

- A router pass that sees held wires with all their rules (a full detailed route with every net's
  guides took 17 minutes for its first iteration on the partition and had 269 violations at 60%
  of it, so it was stopped).
- The top's setup repair at SS is the largest gain on record (-72.6 ps to -0.6 ps), and it needs
  only sizing. Resizing keeps most pin shapes when a cell of the same footprint is chosen, which would
  leave fewer nets to reroute.
